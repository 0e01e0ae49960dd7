source flow/settings.tcl
source flow/corners.tcl
set results $::env(RESULTS)

read_db $results/eco_routed.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# BASE WIRING
# Each net in the list gets back the paths that it had in the base DEF,
# encoded anew. A token that this reader does not know stops the stage.
proc encode_paths {net paths} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    set tokens [regsub -all {\)} [regsub -all {\(} $path { ( }] { ) }]
    set layer [$::tech findLayer [lindex $tokens 0]]
    if {$layer eq "NULL"} {
      error "[$net getName]: no layer in '$path'"
    }
    $encoder newPath $layer ROUTED
    set x {}
    set y {}
    set index 1
    while {$index < [llength $tokens]} {
      set token [lindex $tokens $index]
      if {$token eq "("} {
        set close [lsearch -exact -start $index $tokens ")"]
        set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
        if {[lindex $values 0] ne "*"} { set x [lindex $values 0] }
        if {[lindex $values 1] ne "*"} { set y [lindex $values 1] }
        if {[llength $values] == 2} {
          $encoder addPoint $x $y
        } elseif {[llength $values] == 3} {
          $encoder addPoint $x $y [lindex $values 2]
        } else {
          error "[$net getName]: unread point in '$path'"
        }
        set index [expr {$close + 1}]
      } elseif {$token eq "RECT"} {
        set values [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
        $encoder addRect {*}$values
        set index [expr {$index + 7}]
      } elseif {[$::tech findVia $token] ne "NULL"} {
        $encoder addTechVia [$::tech findVia $token]
        incr index
      } elseif {[$::block findVia $token] ne "NULL"} {
        $encoder addVia [$::block findVia $token]
        incr index
      } else {
        error "[$net getName]: unread token '$token' in '$path'"
      }
    }
  }
  $encoder end
}

set restored 0
set net {}
set paths {}
set stream [open $results/eco_restore.txt]
foreach line [split [read $stream] "\n"] {
  if {[string match "net *" $line]} {
    if {$net ne ""} {
      encode_paths $net $paths
      incr restored
    }
    set name [string range $line 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name"
    }
    set paths {}
  } elseif {[string match "path *" $line]} {
    lappend paths [string range $line 5 end]
  } elseif {$line ne ""} {
    error "unread line in eco_restore.txt: $line"
  }
}
close $stream
if {$net ne ""} {
  encode_paths $net $paths
  incr restored
}
puts "nets given back their base wiring: $restored"

# CHECKS
check_placement -verbose
drt::check_drc -output_file $results/final_drc.rpt
set antennas [check_antennas -report_file $results/final_antennas.rpt]
set report [open $results/final_report.txt w]
puts $report "antenna_violations $antennas"
close $report
if {[file size $results/final_drc.rpt] > 0 || $antennas > 0} {
  error "the layout has rule or antenna violations after the ECO"
}

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $results/final_pg.v
