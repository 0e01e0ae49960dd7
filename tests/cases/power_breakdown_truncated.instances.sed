# the last rows of the table cut off
90001,$d
