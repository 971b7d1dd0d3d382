# ==============================================================================
# routed_hold_repair.tcl
# laypnr repair after the clock feeds change
# ==============================================================================

# The moved feeds change the hold of the paths into and out of their groups,
# so one more routed repair follows with the margins of the first.
repair_routed_timing {*}$timing_options
