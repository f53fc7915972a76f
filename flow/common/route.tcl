# Detailed route

source flow/common/open.tcl
source flow/common/backend.tcl
set out [stage_dir route]
read_corners
read_stage grt
set_layers
set ::clock_tree_built 1
read_constraints $sdc_flow

# Route
detailed_route -output_drc $out/drc.rpt -drc_report_iter_step 10 -verbose 1
set markers [drt::detailed_route_num_drvs]

# Check antennas, and mend them with jumpers, since the kit has no diode cell. The kit's
# technology LEF states no antenna rules, so this finds nothing unless the LEF changes.
set antennas [check_antennas -report_file $out/antenna.rpt]
if {$antennas} {
    repair_antennas -jumper_only
    detailed_route -output_drc $out/drc.rpt -verbose 1
    set markers [drt::detailed_route_num_drvs]
    set antennas [check_antennas -report_file $out/antenna.rpt]
}

# Save before extraction, which drops the router's patches
write_stage route
write_def $out/route.def

# Extract and time
extract_corners $out/route.spef
report_stage route
set handle [open $out/route.rpt a]
puts $handle "router markers $markers"
puts $handle "antenna violations $antennas"
close $handle
report_paths route
puts "route: $markers router markers, $antennas antenna violations"
