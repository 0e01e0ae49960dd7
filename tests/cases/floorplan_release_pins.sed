s/^    - rec_tdata\[0\] + NET rec_tdata\[0\] /    - rec_tdata[1] + NET rec_tdata[1] /
t
s/^    - rec_tdata\[1\] + NET rec_tdata\[1\] /    - rec_tdata[0] + NET rec_tdata[0] /
