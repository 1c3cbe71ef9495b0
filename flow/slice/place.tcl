# Setup repair on the placed slice

# The merge grant and the steering valids each select a few hundred register
# inputs from one port, and the placer's buffering leaves their trees slow, so
# the placed slice is repaired before it is judged and handed to the tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement
estimate_parasitics -placement
