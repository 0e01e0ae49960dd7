set north_gap 40
set west_channel 0
