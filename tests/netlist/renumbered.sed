# Renumbers every net and instance name that the synthesizer invents
# (_00395_ becomes _700395_): the same netlist, which make check-fingerprint
# must pass, since the fingerprint reads none of these names.
s/\b_\([0-9][0-9]*\)_\b/_7\1_/g
