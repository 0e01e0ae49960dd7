# the pilot tracker gate's enable without its activity
/"::so::activity(u_pilot_tracker\.u_clock_gate\.u_cell\.GATE)"/d
