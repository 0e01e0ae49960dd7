# Options of laypnr's own that the flow's stages take, sourced at the end of
# flow/settings.tcl. Another router leaves them out.

# CLOCK TREE
# The tree builder spends skew on timing unless a limit bounds it. With the
# clock gates of release 1.1 it built parts of the tree from inverters, which
# the macro clock buffers' walk down the buffers of the tree does not pass, so
# it is held to buffers.
set cts_options [list -max_skew $max_skew -no_inverters]

# ESTIMATES
# The platform's per-layer values price clock wires 5 to 10% above extraction,
# and unevenly, so a tree balanced on them came out 135 ps skewed once routed.
# With the extraction rules loaded the estimates foretell extraction.
set estimate_commands [list [list set_extraction_rules_file $platform/rcx_patterns.rules]]

# ECO ROUTE
# The ECO's touched nets are routed first and keep to their guides, without
# timing and without the antenna cure at the end, so that the router moves as
# few other wires as it can. The nets are named by the ECO stage.
set eco_route_options [list -no_timing -skip_antennas]
set eco_first_nets_option -first_nets
