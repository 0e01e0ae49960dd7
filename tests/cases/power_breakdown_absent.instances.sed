# one register renamed
s/^u_pilot_tracker\.early_x\[5\]\$_DFF_PP0_\t/u_pilot_tracker.early_x_5\t/
