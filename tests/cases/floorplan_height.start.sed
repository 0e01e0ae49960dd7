/^ROW ROW_2[6-9][0-9] /d
