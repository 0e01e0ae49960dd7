# a pin with its rate alone
100s/ {\([^ ]*\) [^ ]*}$/ {\1}/
