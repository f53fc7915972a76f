# Repair and detailed placement

source flow/common/open.tcl
set out [stage_dir place]
read_corner slow
read_stage gpl
set_layers
read_constraints $sdc_flow 1
set_place_dont_use
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then legalize
repair_design
detailed_placement
estimate_parasitics -placement

# Repair setup without SLVT
repair_timing -setup
estimate_parasitics -placement

# Allow SLVT on the paths that still fail, then hold the share to the cap. Cells
# with the most slack go back to LVT first.
set cap [expr {$tech(slvt_cap_pct) / 100.0}]
if {[sta::worst_slack_cmd max] < 0} {
    unset_dont_use $tech(slvt_cells)
    repair_timing -setup
    set_dont_use $tech(slvt_cells)
    estimate_parasitics -placement
}
lassign [slvt_count] slvt total
set excess [expr {$slvt - int(floor($cap * $total))}]
if {$excess > 0} {
    set ranked {}
    foreach inst [get_cells -hierarchical *] {
        if {![string match $tech(slvt_cells) [get_property $inst ref_name]]} {
            continue
        }
        set slack 1e30
        foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
        lappend ranked [list $slack [get_name $inst] [get_property $inst ref_name]]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
        lassign $entry slack name cell
        regsub {_SL$} $cell _L lvt
        replace_cell $name [get_lib_cells */$lvt]
    }
    puts "place: returned $excess SLVT cells to LVT"
    estimate_parasitics -placement
}

# Legalize the repaired cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report
lassign [slvt_count] slvt total
set handle [open $out/place.rpt w]
puts $handle [format "Worst slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "Total negative slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "SLVT cells %d of %d (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
close $handle
report_worst_slack -max
report_tns
write_stage place
