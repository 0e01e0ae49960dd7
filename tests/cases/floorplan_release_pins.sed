/^    - rec_tdata\[0\] + NET/,/FIXED/ s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 1000 )/
