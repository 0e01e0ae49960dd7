/u_record_output\.u_clock_gate\.u_cell /,/;/s/\.SCE([^)]*)/.SCE(scan_mode)/
