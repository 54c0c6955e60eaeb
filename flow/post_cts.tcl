# PORT DELAYS ON THE BUILT TREE
# The SDC is read again once the tree exists, so that port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(PRW_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
