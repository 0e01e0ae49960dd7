set north_gap 40
