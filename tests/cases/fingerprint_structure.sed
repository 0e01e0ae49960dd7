# Moves the D pin of the register u_record_output.g_entry[0].record[0] onto
# the port net rec_tready: one connection changes, and no cell. The check
# must fail on the structure alone, every cell count being equal.
/^  sg13g2_dfrbpq_[0-9] \\u_record_output\.g_entry\[0\]\.record\[0\]\$_DFF_PP0_  ($/,/^  );$/s/^    \.D([^)]*)/    .D(rec_tready)/
