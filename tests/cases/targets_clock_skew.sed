s/"clock_skew_ns": [0-9][0-9.e+-]*/"clock_skew_ns": 0.16/
