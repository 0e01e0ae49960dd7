# the switching column renamed
1s/\tswitching_w\t/\tswitching\t/
