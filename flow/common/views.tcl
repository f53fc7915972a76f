# Views for the top

source flow/common/open.tcl
set_thread_count 1
set corner $::env(FLOW_CORNER)
set out [stage_dir views]

# Read the routed block at one corner with its extracted parasitics
read_corner $corner
read_stage final
read_spef $build/final/final.spef

# Drop the driving cells from the constraints. write_timing_model would count the clock
# port's driver into every arc and make hold at the top look better than flat timing.
set handle [open $sdc_flow]
set lines [split [read $handle] "\n"]
close $handle
set view_sdc $out/${top}_$corner.sdc
set handle [open $view_sdc w]
foreach line $lines {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $handle $line
    }
}
close $handle

# Constrain with the built tree, and with scan free so that the model keeps the shift arcs
set ::clock_tree_built 1
set unmatched [read_constraints $view_sdc 1]
if {[llength $unmatched]} {
    error "views: constraints match nothing: $unmatched"
}
report_worst_slack -max
report_worst_slack -min

# Write the timing model
set view_lib $out/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $view_lib

# Strip the supply pins, which the model writes as signal inputs that the LEF calls power and ground
set handle [open $view_lib]
set text [read $handle]
close $handle
set count [regsub -all {\n\s*pin\("(VDD|VSS)"\) \{[^\}]*\}} $text {} text]
if {$count != 2} {
    error "views: expected the VDD and VSS pins in $view_lib, found $count"
}
set handle [open $view_lib w]
puts -nonewline $handle $text
close $handle
puts "views: wrote $view_lib"

# Write the abstract and the layout once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
    file copy -force $build/final/final.gds $out/$top.gds
    puts "views: wrote $out/$top.lef and $out/$top.gds"
}
