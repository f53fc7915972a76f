# Detailed route

source flow/common/open.tcl
source flow/common/backend.tcl
source flow/common/strips.tcl
set out [stage_dir route]
read_corners
read_stage grt
set_layers
set ::clock_tree_built 1
read_constraints $sdc_flow

# Route
set strips [block_macro_strips]
detailed_route -output_drc $out/drc.rpt -drc_report_iter_step 10 -verbose 1
set markers [drt::detailed_route_num_drvs]

# Take up the nets of a few last markers and route them again in this session. Engine runs 9
# and 21 ended with one or two markers at a bank's M4 pin face, and the router on the reread
# database then showed hundreds of violations that it did not mend. The first result is kept
# beside the stage for comparison.
if {$markers > 0 && $markers <= 10} {
    write_db $out/route_first.odb
    file copy -force $out/drc.rpt $out/drc_first.rpt
    set nets [marked_nets $out/drc.rpt]
    puts "route: $markers markers left, taking up [llength $nets] nets: [lmap net $nets {$net getName}]"
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $out/drc.rpt -droute_end_iter 3 -verbose 1
    set markers [drt::detailed_route_num_drvs]
    puts "route: $markers markers after the second route"
}

# Check antennas, and mend them with jumpers, since the kit has no diode cell. The kit's
# technology LEF states no antenna rules, so this finds nothing unless the LEF changes.
set antennas [check_antennas -report_file $out/antenna.rpt]
if {$antennas} {
    repair_antennas -jumper_only
    detailed_route -output_drc $out/drc.rpt -verbose 1
    set markers [drt::detailed_route_num_drvs]
    set antennas [check_antennas -report_file $out/antenna.rpt]
}

# Lift the strip blockages, which the next router run sets again
foreach strip $strips {
    odb::dbObstruction_destroy $strip
}

# Save before extraction, which drops the router's patches
write_stage route
write_def $out/route.def

# Extract, read the constraints again so that the port budgets follow the extracted clock
# arrival, and time
extract_corners $out/route.spef
read_constraints $sdc_flow
report_stage route
set handle [open $out/route.rpt a]
puts $handle "router markers $markers"
puts $handle "antenna violations $antennas"
close $handle
report_paths route
puts "route: $markers router markers, $antennas antenna violations"
