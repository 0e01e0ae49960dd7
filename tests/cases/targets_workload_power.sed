s/"power_mw": [0-9][0-9.e+-]*/"power_mw": 25.3/
