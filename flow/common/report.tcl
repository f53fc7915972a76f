# Placed design report

source flow/common/open.tcl
source flow/common/checks.tcl
set out [stage_dir report]
read_corner slow
read_stage place
set_layers
set unmatched [read_constraints [dict get $sdc_files func]]
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the functional mode at the slow corner
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $out/paths.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $out/endpoints.rpt
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total_negative [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

# Rank register groups by worst slack, bit indices folded
set groups [dict create]
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq ""} {
        continue
    }
    set name [string map {\\ {}} [get_full_name $pin]]
    regsub {\[\d+\](_reg)?(/\w+)?$} $name {\1} name
    if {![dict exists $groups $name] || $slack < [dict get $groups $name]} {
        dict set groups $name $slack
    }
}
set handle [open $out/groups.rpt w]
foreach {name slack} [lrange [lsort -stride 2 -index 1 -real $groups] 0 79] {
    puts $handle [format "%8.1f  %s" $slack $name]
}
close $handle

# Count cells by type and area
report_cell_usage -verbose -file $out/cells.rpt
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set physical_area 0.0
set cells 0
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    } else {
        set physical_area [expr {$physical_area + $area}]
        incr physical
    }
}
lassign [slvt_count] slvt total

# Summarize
set failed_checks {}
set handle [open $out/report.rpt w]
puts $handle [format "Core                 %.3f x %.3f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $handle [format "Worst slack          %.1f ps" $worst]
puts $handle [format "Total negative slack %.1f ps" $total_negative]
puts $handle [format "Cells                %d, %.1f um2" $cells $cell_area]
puts $handle [format "Taps and endcaps     %d, %.1f um2" $physical $physical_area]
puts $handle [format "Macros               %.1f um2" $macro_area]
puts $handle [format "Utilization          %.1f%% (cells and macros), %.1f%% with taps" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * ($cell_area + $macro_area + $physical_area) / $core_area}]]
puts $handle [format "SLVT                 %d of %d cells, %.1f%% (cap %d%%)" $slvt $total [expr {100.0 * $slvt / $total}] $tech(slvt_cap_pct)]
puts $handle ""

# Check the constraints, the placement, the macros and the supplies
set share [expr {100.0 * $slvt / $total}]
verdict $handle "SLVT share" [expr {$share > $tech(slvt_cap_pct) ? [list [format "%.1f%%" $share]] : {}}]
set count [unconstrained_endpoints $out/unconstrained.rpt]
verdict $handle "unconstrained endpoints" [expr {$count ? [list "$count endpoints, see unconstrained.rpt"] : {}}]
verdict $handle "unmatched constraints func" $unmatched
set legal [catch {check_placement -verbose -report_file_name $out/placement.rpt} message]
verdict $handle "legal placement" [expr {$legal ? [list $message] : {}}]
verdict $handle "macro placement" [macro_problems]
verdict $handle "supply connections" [supply_problems]
close $handle

puts [exec cat $out/report.rpt]
if {[llength $failed_checks]} {
    puts "report: FAIL $failed_checks"
    exit 1
}
