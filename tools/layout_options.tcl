# Options of laypnr's own that the flow's stages take, sourced at the end of
# flow/settings.tcl. Another router leaves them out.

# CLOCK TREE
# the tree builder spends skew on timing unless a limit bounds it
set cts_options [list -max_skew $max_skew]
