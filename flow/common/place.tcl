# Repair and detailed placement

source flow/common/open.tcl
set out [stage_dir place]
read_corner slow
read_stage gpl
set_layers
read_constraints $sdc_flow 1
set_place_dont_use

# Give every load of a tie cell a tie of its own. Synthesis shares one tie among all constant
# inputs, and at the top the FIFO write masks and the reset synchronizers put 397 pins on one
# tie high, with 4.7 ns of slew.
foreach tie [list $tech(tie_hi) $tech(tie_lo)] {
    repair_tie_fanout [join $tie /]
}

# Give every output port a driver of its own. Two ports on one net are joined at the level
# above, as the engine's constant out_cfg[6] and out_cfg[7] were by one tie low. The extra
# port gets a tie of the same kind, or a buffer on the shared net.
set block [ord::get_db_block]
set split 0
foreach net [$block getNets] {
    set outputs {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend outputs $bterm
        }
    }
    set shared [expr {[llength [$net getBTerms]] - [llength $outputs]}]
    set tie ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set master [[$iterm getInst] getMaster]
            if {[regexp {^TIE(HI|LO)} [$master getName]]} {
                set tie [list $master [[$iterm getMTerm] getName]]
            }
        }
    }
    foreach bterm [lrange $outputs [expr {$shared ? 0 : 1}] end] {
        set name [$bterm getName]
        lassign [$bterm getFirstPinLocation] found x y
        $bterm disconnect
        set port_net [odb::dbNet_create $block port_driver_net_$split]
        $bterm connect $port_net
        if {$tie ne ""} {
            lassign $tie master pin
            set inst [odb::dbInst_create $block $master port_driver_$split]
            [$inst findITerm $pin] connect $port_net
        } else {
            lassign $tech(buffer) cell input output
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] port_driver_$split]
            [$inst findITerm $input] connect $net
            [$inst findITerm $output] connect $port_net
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        puts "place: $name gets its own driver [$inst getName]"
        incr split
    }
}
puts "place: $split output ports given a driver of their own"

# Cap fanout in every repair from here on. The cap keeps a net's slew from resting on its
# placement estimate: in engine run 21 a BUFx5 from setup repair drove 86 loads in a 21 by
# 16 um cluster, with 434.7 ps of slew after routing against 320 ps. It comes ahead of the
# level's margin repair, since a later repair without the margin rebuilt the top's scan enable
# tree in a trial on the flow of 0549264 (80 scan-enable pins up to 359 ps at global route).
set_max_fanout 40 [current_design]

# Place the level's own cells that need it
if {[file exists flow/$design/place.tcl]} {
    source flow/$design/place.tcl
}
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then legalize
repair_design
detailed_placement
estimate_parasitics -placement

# Repair setup without SLVT, with the scan enable held at 0. Left free, the scan enable's path to
# every scan flop is timed at the functional period, and in top run 19 the repair took four
# buffers out of its tree for that path, leaving 80 scan-enable pins on one buffer at 477 ps.
set_case_analysis 0 [get_ports $scan_enable]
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

# Repair slew and capacitance again with the level's margins, because setup repair buffers long
# nets without them. In top run 20 a buffer from setup repair drove out_data[2]_reg/D over
# 170 um, with 342.2 ps of slew after routing against 320 ps, and an AOI21x1 drove
# out_data[72]_reg/D over 100 um, 23.12 fF against its 23.04 fF.
# The scan enable is freed for it, so that its tree keeps the margin too.
if {[info exists slew_margin]} {
    unset_case_analysis [get_ports $scan_enable]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    set_case_analysis 0 [get_ports $scan_enable]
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
