/^    - rec_tdata\[50\] /,/FIXED/s/+ FIXED ( 1693040 289380 )/+ FIXED ( 1693040 291060 )/
