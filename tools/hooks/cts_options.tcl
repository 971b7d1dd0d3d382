# ==============================================================================
# cts_options.tcl
# laypnr clock tree bounds
# ==============================================================================

# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and
# the bound covers the whole tree with a reserve for routing.
lappend tree_options -max_skew $clock_skew -max_slew $clock_slew
