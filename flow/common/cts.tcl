# Clock tree and timing repair

source flow/common/open.tcl
source flow/common/backend.tcl
set out [stage_dir cts]
read_corners
read_stage place
set_layers
read_constraints $sdc_flow
set_place_dont_use

# Build the tree and legalize its buffers
source flow/$design/clock.tcl
detailed_placement

# Source the constraints again, so that clocks are propagated and port budgets count from the
# mean register arrival
set ::clock_tree_built 1
read_constraints $sdc_flow
estimate_parasitics -placement
report_stage cts tree

# Repair setup at the slow corner
set setup_margin 10
repair_setup $setup_margin
estimate_parasitics -placement

# Repair hold at the fast corner with the delay cells freed and the shift paths included. The
# margin covers the 4 to 6 ps that hold inside the block loses when the top is timed flat.
set hold_margin 6
unset_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
scan_enable free
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
scan_enable held
estimate_parasitics -placement

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report and save
report_stage cts
report_paths cts
write_stage cts
