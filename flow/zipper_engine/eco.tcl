# Engine timing ECO

source flow/common/open.tcl
source flow/common/backend.tcl
set out [stage_dir eco]
read_corners
read_stage route
set_layers
foreach corner {slow fast} {
    read_spef -corner $corner $build/route/route.spef
}
set ::clock_tree_built 1
read_constraints $sdc_flow
set_place_dont_use
unset_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}

# Find the misses on extracted parasitics
set setup_worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
scan_enable free
set hold_worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
scan_enable held
puts [format "eco: worst setup %.1f ps at the slow corner, worst hold %.1f ps at the fast corner" $setup_worst $hold_worst]

if {$setup_worst >= 0 && $hold_worst >= 0} {
    puts "eco: nothing to mend, the routed database passes unchanged"
    write_stage eco
    extract_corners $out/eco.spef
    report_stage eco
    return
}

# Note each cell's master and place, and lock the cells so that only new and resized ones move
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Mend setup, then hold with the shift paths included
global_route -start_incremental
if {$setup_worst < 0} {
    repair_setup 5
}
scan_enable free
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
scan_enable held
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# Reroute every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} {
            lappend touched $net
        }
    }
}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: rerouting [llength $touched] nets"
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -verbose 1
set markers [drt::detailed_route_num_drvs]

# Save before extraction, then time
write_stage eco
extract_corners $out/eco.spef
report_stage eco
report_paths eco
set handle [open $out/eco.rpt a]
puts $handle "rerouted nets [llength $touched]"
puts $handle "router markers $markers"
close $handle
