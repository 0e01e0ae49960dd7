/^    - cfg_tdata\[0\] /,/FIXED/s/LAYER Metal3 /LAYER Metal2 /
