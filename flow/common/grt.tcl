# Global route and timing repair

source flow/common/open.tcl
source flow/common/backend.tcl
set out [stage_dir grt]
read_corners
read_stage cts
set_layers
set ::clock_tree_built 1
read_constraints $sdc_flow
set_place_dont_use
unset_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}

# Reserve tracks for the detailed router. M2 and M3 carry the pin access and are the most used,
# so they keep the kit's quarter. M4 and M5 are about a quarter used, so less is held back there.
foreach {layer adjustment} {M2 0.25 M3 0.25 M4 0.15 M5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route
pin_access
global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage grt routed

# Repair slew, capacitance and timing on routed estimates. The scan enable stays held here:
# freed, its repair stopped the engine's global router with GRT-0183 (heap underflow) in run 12,
# so its tree is built with margin at placement instead.
repair_design
repair_setup 10
scan_enable free
repair_timing -hold -hold_margin $grt_hold_margin -max_buffer_percent 40
scan_enable held

# Legalize the repairs and route their nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
estimate_parasitics -global_routing

# Repair again on the new routes. In engine run 22 the first repair left setup at +10.6 ps and
# hold at +6.0 ps on its own estimates, and the routes of the repaired nets took them to -36.6
# and -6.7 ps. Each round routes the whole block again, because a second incremental route
# of the engine stopped with GRT-0116 in run 23.
# A level that sets grt_slew_margin also repairs slew and capacitance with margins in the first
# round, with the scan enable free so that its top net is mended too. In engine run 27 three
# nets that this stage read at up to 380 ps reached 450.7 ps after extraction (limit 320 ps),
# and nothing after this stage moves a wire-dominated slew.
set slew_repair [info exists grt_slew_margin]
for {set round 1} {$round <= 3} {incr round} {
    scan_enable held
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    scan_enable free
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
    set slews [sta::max_slew_violation_count]
    scan_enable held
    puts [format "grt: round %d, setup %.1f ps at the slow corner, hold %.1f ps at the fast corner, %d slew misses" \
        $round $setup $hold $slews]
    if {$setup >= 0 && $hold >= 0 && !($slew_repair && ($round == 1 || $slews > 0))} {
        break
    }
    if {$round == 3} {
        puts "grt: misses left after the last round"
        break
    }
    if {$slew_repair && ($round == 1 || $slews > 0)} {
        scan_enable free
        repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
        scan_enable held
    }
    repair_setup 10
    scan_enable free
    repair_timing -hold -hold_margin $grt_hold_margin -max_buffer_percent 40
    scan_enable held
    detailed_placement
    global_route -congestion_iterations 50 -congestion_report_file $out/congestion_round$round.rpt
    estimate_parasitics -global_routing
}

# Check antennas
check_antennas -report_file $out/antenna.rpt

# Report and save
report_stage grt
report_paths grt
write_stage grt
