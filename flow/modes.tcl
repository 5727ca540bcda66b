# Both modes in one session, so that repairs hold scan shift as well as the functional mode: func on
# the flow's slow and fast corners, shift on scenes of its own. Port budgets count from the built tree.

set ::clock_tree_built 1
set_mode func
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
source $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_mode func
