/^    - sb_out\[5\] /,/FIXED/s/+ FIXED ( \([0-9]*\)480 /+ FIXED ( \1720 /
