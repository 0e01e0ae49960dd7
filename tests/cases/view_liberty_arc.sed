/pin("sb_in\[5\]")/,/^    }$/{
  /timing_type : setup_rising/,/values(/s/values("[-0-9.]*,/values("1.0,/
}
