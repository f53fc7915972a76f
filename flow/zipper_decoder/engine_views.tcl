# Engine views for the top

source flow/common/open.tcl
set_thread_count 1
set corner $::env(FLOW_CORNER)
set stage $::env(FLOW_ENGINE_STAGE)
set out build/zipper_decoder/views
file mkdir $out

# Read the engine at one corner
read_corner $corner
read_stage $stage
set_layers

# Drop the driving cells from the engine constraints, because write_timing_model would count the
# clock port's driver into every arc and make the top's hold look better than flat timing.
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
set unmatched [read_constraints $view_sdc 1]
if {[llength $unmatched]} {
    error "views: constraints match nothing: $unmatched"
}

# Write the timing model from placement estimates
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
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

# Mark the view as an estimate
regsub {comment\s*:\s*"";} $text "comment : \"estimate from the $stage database, ideal clock\";" text
set handle [open $view_lib w]
puts -nonewline $handle $text
close $handle
puts "views: wrote $view_lib from $stage, an estimate with an ideal clock"

# Write the abstract once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
    puts "views: wrote $out/$top.lef from $stage"
}
