# Worst and total slack, then one line a port: direction, then arrival,
# required and slack, late and early, rise and fall, in ns (INF where untimed)
proc write_port_table {file_name} {
  set table [open $file_name w]
  puts $table [format "setup_wns_ns %.6f" [sta::worst_slack -max]]
  puts $table [format "setup_tns_ns %.6f" [sta::total_negative_slack -max]]
  puts $table [format "hold_wns_ns %.6f" [sta::worst_slack -min]]
  puts $table [format "hold_tns_ns %.6f" [sta::total_negative_slack -min]]
  foreach object [get_ports *] {
    set line [list port [get_full_name $object] [get_property $object direction]]
    foreach kind {arrival required slack} {
      foreach side {max min} {
        foreach edge {rise fall} {
          lappend line ${kind}_${side}_$edge=[get_property $object ${kind}_${side}_$edge]
        }
      }
    }
    puts $table [join $line " "]
  }
  close $table
}
