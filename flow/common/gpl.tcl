# Global placement and scan stitching

source flow/common/open.tcl
source flow/common/checks.tcl
set out [stage_dir gpl]
read_corner slow
read_stage pdn
set_layers
set unmatched [read_constraints $sdc_flow 1]
set_place_dont_use

# Rebuffer from scratch and buffer the ports
remove_buffers
buffer_ports -inputs -outputs -buffer_cell [lindex $tech(buffer) 0]

# Place for timing
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Stitch the scan chains along the placed flops
source flow/common/stitch.tcl
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage gpl

# Check constraints in every mode, the macros and the supplies
set failed_checks {}
set handle [open $out/gpl.rpt w]
set count [unconstrained_endpoints $out/unconstrained.rpt]
verdict $handle "unconstrained endpoints" [expr {$count ? [list "$count endpoints, see unconstrained.rpt"] : {}}]
verdict $handle "macro placement" [macro_problems]
verdict $handle "supply connections" [supply_problems]
verdict $handle "unmatched constraints flow" $unmatched
dict for {mode path} $sdc_files {
    verdict $handle "unmatched constraints $mode" [read_constraints $path]
}
close $handle
if {[llength $failed_checks]} {
    puts "gpl: FAIL $failed_checks"
    exit 1
}
puts "gpl: all checks pass"
