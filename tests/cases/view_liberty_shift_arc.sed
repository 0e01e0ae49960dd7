/pin("scan_in\[3\]")/,/^    }$/{
  /timing_type : hold_rising/,/values(/s/values("[-0-9.]*,/values("0.0,/
}
