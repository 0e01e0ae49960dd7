# a fill cell with 1 mW of internal power
0,/^FILLER_[^\t]*\tsg13g2_fill_8\t0.0\t0.0\t0.0\t0.0$/s/\t0.0\t0.0\t0.0\t0.0$/\t0.001\t0.0\t0.0\t0.001/
