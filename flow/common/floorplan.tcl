# Floorplan

source flow/common/open.tcl
set out [stage_dir floorplan]
read_stage scan

# Size the core, place macros and pins
source flow/$design/floorplan.tcl

# Check that every port is placed
set block [ord::get_db_block]
set unplaced {}
foreach bterm [$block getBTerms] {
    if {![[$bterm getNet] isSpecial] && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports left unplaced: $unplaced"
}

# Insert taps, cutting rows around the macros
tapcell -distance $tech(tap_distance) -tapcell_master $tech(tap_cell) -endcap_master $tech(tap_cell) \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Report
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set handle [open $out/floorplan.rpt w]
puts $handle [format "Core %.3f x %.3f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $handle [format "%-24s %-20s %s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
            [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}
close $handle
report_design_area
write_stage floorplan
