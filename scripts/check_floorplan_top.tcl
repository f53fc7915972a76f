# Top floorplan and scan check

set design zipper_decoder
source build/tech/tech.tcl
source flow/$design/setup.tcl
set floorplan $::env(CHECK_DB)
set placed [expr {[info exists ::env(CHECK_PLACED_DB)] ? $::env(CHECK_PLACED_DB) : ""}]
puts "check: $floorplan against the $design settings"
read_db $floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set limit [expr {round($channel_limit * $dbu)}]
set failures 0

proc result {name ok detail} {
    puts [format "%-4s %-32s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc note {name detail} {
    puts [format "%-4s %-32s %s" INFO $name $detail]
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# Check the aspect ratio, width to height 5:2
set ratio [expr {double([$core dx]) / [$core dy]}]
result "aspect ratio" [expr {abs($ratio / $aspect_ratio - 1) <= 0.01}] \
    [format "width/height %.4f (%.3f x %.3f um), target %.1f within 1%%" $ratio \
        [microns [$core dx]] [microns [$core dy]] $aspect_ratio]

# Find the engines and FIFO banks
set engines [dict create]
set fifo_banks {}
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$master getName] eq $engine_cell && [regexp {^u_engine(\d)$} [$inst getName] -> index]} {
        dict set engines $index $inst
    } elseif {[$master getName] in $macro_cells} {
        lappend fifo_banks $inst
    } else {
        lappend others [$inst getName]
    }
}
set complete [expr {[lsort [dict keys $engines]] eq {0 1 2 3} && [llength $fifo_banks] == 6 && [llength $others] == 0}]
result "hard objects found" $complete \
    "[dict size $engines] of 4 engines, [llength $fifo_banks] of 6 FIFO banks, [llength $others] others $others"

# Check the engine row, R0 and west to east by name
set row_faults {}
set positions {}
set previous ""
for {set index 0} {$index < 4} {incr index} {
    if {![dict exists $engines $index]} {
        lappend row_faults "u_engine$index missing"
        continue
    }
    set inst [dict get $engines $index]
    set box [$inst getBBox]
    lappend positions [format "%.3f,%.3f" [microns [$box xMin]] [microns [$box yMin]]]
    if {[$inst getOrient] ne "R0"} {
        lappend row_faults "u_engine$index [$inst getOrient]"
    }
    if {[dict exists $engines 0] && [$box yMin] != [[[dict get $engines 0] getBBox] yMin]} {
        lappend row_faults "u_engine$index not level with u_engine0"
    }
    if {$previous ne "" && [$box xMin] < [$previous xMax]} {
        lappend row_faults "u_engine$index not east of u_engine[expr {$index - 1}]"
    }
    set previous $box
}
result "engines R0 in a row west to east" [expr {[llength $row_faults] == 0}] "at $positions um $row_faults"

# Check the FIFO bank orientation
set turned {}
foreach inst $fifo_banks {
    if {[$inst getOrient] ni {R0 MY}} {
        lappend turned "[$inst getName] [$inst getOrient]"
    }
}
result "FIFO banks R0 or MY" [expr {[llength $turned] == 0}] \
    "[expr {[llength $fifo_banks] - [llength $turned]}] of [llength $fifo_banks] upright $turned"

# Check the two FIFO columns
# Column A (R0) faces the west edge and column B (MY) faces u_engine0. Sorted from south to north,
# the banks must alternate between the columns, so that every gap in one column is flanked by a
# bank of the other.
set columns [dict create]
foreach inst $fifo_banks {
    dict lappend columns [[$inst getBBox] xMin] $inst
}
set lefts [lsort -integer [dict keys $columns]]
set column_faults {}
set sequence {}
if {[llength $lefts] != 2} {
    lappend column_faults "[llength $lefts] columns"
} else {
    foreach left $lefts orient {R0 MY} label {A B} {
        set members [dict get $columns $left]
        if {[llength $members] != 3} {
            lappend column_faults "column $label holds [llength $members]"
        }
        foreach inst $members {
            if {[$inst getOrient] ne $orient} {
                lappend column_faults "[$inst getName] [$inst getOrient] in column $label"
            }
        }
    }
    set column_a [[lindex [dict get $columns [lindex $lefts 0]] 0] getBBox]
    set column_b [[lindex [dict get $columns [lindex $lefts 1]] 0] getBBox]
    if {[$column_a xMax] > [$column_b xMin]} {
        lappend column_faults "columns overlap"
    }
    if {[$column_a xMin] < [$core xMin] || ([dict exists $engines 0] && [$column_b xMax] > [[[dict get $engines 0] getBBox] xMin])} {
        lappend column_faults "columns outside the west band"
    }
    foreach entry [lsort -integer -index 0 [lmap inst $fifo_banks {list [[$inst getBBox] yMin] [[$inst getBBox] xMin]}]] {
        lappend sequence [expr {[lindex $entry 1] == [lindex $lefts 0] ? "A" : "B"}]
    }
    if {$sequence ni {{A B A B A B} {B A B A B A}}} {
        lappend column_faults "not staggered"
    }
}
result "FIFO columns of three, staggered" [expr {[llength $column_faults] == 0}] \
    "columns at x [lmap left $lefts {format %.3f [microns $left]}] um, south to north $sequence $column_faults"

# Find the largest free square
# A square of side s fits where the core, shrunk by s/2, is not covered by a hard object grown
# by s/2. Coordinates are scaled by four and s is counted in half database units, so every test
# is exact and a square that only touches an object or the core edge still fits.
proc square_at {side boxes} {
    set cx0 [expr {4 * [$::core xMin] + $side}]
    set cy0 [expr {4 * [$::core yMin] + $side}]
    set cx1 [expr {4 * [$::core xMax] - $side}]
    set cy1 [expr {4 * [$::core yMax] - $side}]
    if {$cx0 > $cx1 || $cy0 > $cy1} {
        return {}
    }
    set grown {}
    set xs [list $cx0 $cx1]
    set ys [list $cy0 $cy1]
    foreach box $boxes {
        set x0 [expr {4 * [$box xMin] - $side}]
        set y0 [expr {4 * [$box yMin] - $side}]
        set x1 [expr {4 * [$box xMax] + $side}]
        set y1 [expr {4 * [$box yMax] + $side}]
        lappend grown [list $x0 $y0 $x1 $y1]
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    foreach x [lsort -integer -unique $xs] {
        if {$x < $cx0 || $x > $cx1} {
            continue
        }
        foreach y [lsort -integer -unique $ys] {
            if {$y < $cy0 || $y > $cy1} {
                continue
            }
            set covered 0
            foreach box $grown {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                return [list [expr {$x / 4.0}] [expr {$y / 4.0}]]
            }
        }
    }
    return {}
}

set boxes [lmap inst [concat [dict values $engines] $fifo_banks] {$inst getBBox}]
set low 0
set high [expr {2 * min([$core dx], [$core dy]) + 1}]
while {$high - $low > 1} {
    set side [expr {($low + $high) / 2}]
    if {[llength [square_at $side $boxes]]} {
        set low $side
    } else {
        set high $side
    }
}
lassign [square_at $low $boxes] centre_x centre_y
result "no free square over the limit" [expr {$low <= 2 * $limit}] \
    [format "largest %.3f um centred at %.3f,%.3f um, limit %.1f um" [microns [expr {$low / 2.0}]] \
        [microns $centre_x] [microns $centre_y] $channel_limit]

# Check the north and south bands
if {[dict size $engines]} {
    set engine_boxes [lmap inst [dict values $engines] {$inst getBBox}]
    set south [expr {[tcl::mathfunc::min {*}[lmap box $engine_boxes {$box yMin}]] - [$core yMin]}]
    set north [expr {[$core yMax] - [tcl::mathfunc::max {*}[lmap box $engine_boxes {$box yMax}]]}]
    result "north and south bands" [expr {$north <= $limit && $south <= $limit}] \
        [format "north %.3f um, south %.3f um, limit %.1f um" [microns $north] [microns $south] $channel_limit]
} else {
    result "north and south bands" 0 "no engines"
}

# Check the pin sides
set west_band [expr {[dict exists $engines 0] ? [[[dict get $engines 0] getBBox] xMin] : [$core xMin]}]
set misplaced {}
set north_pins {}
set clock_x ""
set count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] isSpecial]} {
        continue
    }
    incr count
    switch -glob -- $name {
        in_* - dsp_clk - dsp_rst_n - dec_rst_n { set side west }
        out_* { set side east }
        dec_clk - scan_* - test_mode { set side south }
        default { set side none }
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    switch $side {
        west { set ok [expr {[$box xMin] == [$die xMin]}] }
        east { set ok [expr {[$box xMax] == [$die xMax]}] }
        south { set ok [expr {[$box yMin] == [$die yMin]}] }
        none { set ok 0 }
    }
    if {!$ok} {
        lappend misplaced "$name not $side"
    }
    if {[$box yMax] == [$die yMax]} {
        lappend north_pins $name
    }
    if {$name eq "dec_clk"} {
        set clock_x [$box xMax]
    }
}
result "pin sides" [expr {[llength $misplaced] == 0}] "[llength $misplaced] of $count misplaced [lrange $misplaced 0 4]"
result "no pins on the north edge" [expr {[llength $north_pins] == 0}] "[llength $north_pins] [lrange $north_pins 0 4]"
result "dec_clk in the west band" [expr {$clock_x ne "" && $clock_x <= $west_band}] \
    [format "east end at %s um, band ends at %.3f um" [expr {$clock_x eq "" ? "none" : [microns $clock_x]}] [microns $west_band]]

# Check the routing layers, signals up to M7 and supplies on M8 and M9
set technology [[ord::get_db] getTech]
set signal_top [[$technology findLayer M7] getRoutingLevel]
set layer_faults {}
foreach {kind layers} [list signal $signal_layers clock $clock_layers "technology signal" $tech($design,signal)] {
    if {[[$technology findLayer [lindex $layers end]] getRoutingLevel] > $signal_top} {
        lappend layer_faults "$kind layers reach [lindex $layers end]"
    }
}
if {$supply_layers ne {M8 M9} || $tech($design,supply) ne {M8 M9}} {
    lappend layer_faults "supply layers $supply_layers"
}

proc highest_signal_pin {block} {
    set highest 0
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] isSpecial]} {
            continue
        }
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
    return $highest
}
set highest [highest_signal_pin $block]
if {$highest > $signal_top} {
    lappend layer_faults "signal pins reach M$highest"
}
result "routing layers" [expr {[llength $layer_faults] == 0}] \
    "signals [join $signal_layers -], clock [join $clock_layers -], supply [join $supply_layers -], pins up to M$highest $layer_faults"

# Follow a net through buffers and inverters to the ports and pins it reaches
proc buffer_output {inst} {
    if {[[$inst getMaster] isBlock]} {
        return NULL
    }
    set inputs 0
    set outputs {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            incr inputs
        } elseif {[$term isOutputSignal]} {
            lappend outputs [$term getNet]
        }
    }
    if {$inputs == 1 && [llength $outputs] == 1} {
        return [lindex $outputs 0]
    }
    return NULL
}

proc reached {net} {
    set ports {}
    set pins {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set output [buffer_output [$term getInst]]
            if {$output ne "NULL"} {
                lappend pending $output
            } else {
                lappend pins $term
            }
        }
    }
    return [list $ports $pins]
}

# Check the engine chains on scan port bits 8e + c
set port_faults {}
dict for {engine inst} $engines {
    for {set chain 0} {$chain < 8} {incr chain} {
        set port [expr {8 * $engine + $chain}]
        set bterm [$block findBTerm "scan_in\[$port\]"]
        set loads {}
        if {$bterm ne "NULL"} {
            foreach term [lindex [reached [$bterm getNet]] 1] {
                lappend loads "[[$term getInst] getName]/[[$term getMTerm] getName]"
            }
        }
        if {$loads ne [list "u_engine$engine/scan_in\[$chain\]"]} {
            lappend port_faults "scan_in\[$port\] reaches $loads"
        }
        set ports [lindex [reached [[$inst findITerm "scan_out\[$chain\]"] getNet]] 0]
        if {$ports ne [list "scan_out\[$port\]"]} {
            lappend port_faults "u_engine$engine/scan_out\[$chain\] reaches $ports"
        }
    }
}
result "engine chains on ports 8e + c" [expr {[dict size $engines] == 4 && [llength $port_faults] == 0}] \
    "[expr {8 * [dict size $engines]}] chains [lrange $port_faults 0 3]"

# Checks of the placed database
if {$placed eq ""} {
    puts "check: no placed database given, so the top's chains and band utilization are not checked"
} else {
    puts "check: $placed"
    set placed_db [odb::dbDatabase_create]
    odb::read_db $placed_db $placed
    set placed_block [[$placed_db getChip] getBlock]

    # Compare the core, hard objects and pins with the floorplan
    proc outline {block} {
        set shapes [dict create]
        foreach box [list [$block getCoreArea] [$block getDieArea]] name {core die} {
            dict set shapes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                dict set shapes [$inst getName] [list [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach bterm [$block getBTerms] {
            if {[[$bterm getNet] isSpecial]} {
                continue
            }
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    dict lappend shapes [$bterm getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin]]
                }
            }
        }
        return $shapes
    }
    set before [outline $block]
    set after [outline $placed_block]
    set changed {}
    foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        if {![dict exists $before $name] || ![dict exists $after $name] || [dict get $before $name] ne [dict get $after $name]} {
            lappend changed $name
        }
    }
    result "floorplan unchanged by placement" [expr {[llength $changed] == 0}] \
        "core, [llength $boxes] hard objects and $count pins, [llength $changed] changed [lrange $changed 0 4]"

    # Check the supply mesh and the signal routes
    set mesh {}
    foreach net [$placed_block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $signal_top} {
                    lappend mesh [[$box getTechLayer] getName]
                }
            }
        }
    }
    set mesh [lsort -unique $mesh]
    set highest [highest_signal_pin $placed_block]
    foreach net [$placed_block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        foreach guide [$net getGuides] {
            set highest [expr {max($highest, [[$guide getLayer] getRoutingLevel])}]
        }
    }
    result "supply mesh and signal layers" [expr {$mesh eq $supply_layers && $highest <= $signal_top}] \
        "supply wires above M7 on [expr {[llength $mesh] ? $mesh : "none"}], signal pins and routes up to M$highest"

    # Trace a clock pin back to its port through buffers, inverters and clock gates
    proc clock_source {iterm} {
        set net [$iterm getNet]
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [$bterm getName]
                }
            }
            set next NULL
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    foreach input [[$term getInst] getITerms] {
                        if {[$input isInputSignal] && ($next eq "NULL" || [[$input getMTerm] getName] eq "CLK")} {
                            set next $input
                        }
                    }
                }
            }
            if {$next eq "NULL"} {
                return ""
            }
            set net [$next getNet]
        }
        return ""
    }

    # Trace the top's own chains from scan_in through SI and QN to scan_out
    puts "check: tracing the top's scan chains"
    set scan_flops 0
    foreach inst [$placed_block getInsts] {
        if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
            incr scan_flops
        }
    }
    set chained 0
    set lengths {}
    set chain_faults {}
    set visited [dict create]
    dict for {domain ports} $scan_chains {
        foreach port $ports {
            set bterm [$placed_block findBTerm "scan_in\[$port\]"]
            set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
            set members {}
            set ends 0
            while {$net ne "NULL"} {
                lassign [reached $net] ports_reached pins
                set next {}
                foreach term $pins {
                    if {[[$term getMTerm] getName] eq "SI"} {
                        lappend next [$term getInst]
                    }
                }
                if {[llength $next] == 0} {
                    set ends [expr {"scan_out\[$port\]" in $ports_reached}]
                    break
                }
                if {[llength $next] > 1} {
                    lappend chain_faults "chain $port forks after [llength $members] flops"
                    break
                }
                set flop [lindex $next 0]
                if {[dict exists $visited [$flop getName]]} {
                    lappend chain_faults "chain $port meets [$flop getName] again"
                    break
                }
                dict set visited [$flop getName] $port
                lappend members $flop
                set net [[$flop findITerm QN] getNet]
            }
            set length [llength $members]
            incr chained $length
            lappend lengths "$port:$length"
            if {$length == 0 || !$ends} {
                lappend chain_faults "chain $port does not run from scan_in to scan_out"
            }
            if {$length > $scan_chain_limit} {
                lappend chain_faults "chain $port has $length flops"
            }
            set clocks [lsort -unique [lmap flop $members {clock_source [$flop findITerm CLK]}]]
            if {$length && $clocks ne [list $domain]} {
                lappend chain_faults "chain $port holds $clocks flops"
            }

            # Keep synchronizers off the whole chain, not only its end
            foreach flop $members {
                foreach pattern $scan_exclude {
                    if {[string match $pattern [$flop getName]]} {
                        lappend chain_faults "chain $port holds synchronizer [$flop getName]"
                    }
                }
            }
        }
    }
    set domains [join [dict values [dict map {domain ports} $scan_chains {format "%s on %s" $domain [join $ports ,]}]] ", "]
    result "top chains by domain and length" [expr {[llength $chain_faults] == 0}] \
        "$domains, at most $scan_chain_limit, $lengths [lrange $chain_faults 0 3]"
    result "every top scan flop on a chain" [expr {$chained == $scan_flops}] "$chained of $scan_flops"

    # Report band utilization over the area that the hard objects leave free
    if {[dict size $engines] == 4} {
        set first [[dict get $engines 0] getBBox]
        set last [[dict get $engines 3] getBBox]
        set bands [dict create \
            "west band" [list [$core xMin] [$core yMin] [$first xMin] [$core yMax]] \
            "south band" [list [$first xMin] [$core yMin] [$last xMax] [$first yMin]] \
            "north band" [list [$first xMin] [$first yMax] [$last xMax] [$core yMax]] \
            "engine gaps" [list [$first xMin] [$first yMin] [$last xMax] [$first yMax]] \
            "east band" [list [$last xMax] [$core yMin] [$core xMax] [$core yMax]]]
        set used [dict create]
        foreach band [dict keys $bands] {
            dict set used $band,cells 0.0
            dict set used $band,taps 0.0
        }
        foreach inst [$placed_block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || ![$inst isPlaced]} {
                continue
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set kind [expr {[$master getType] eq "CORE_WELLTAP" ? "taps" : "cells"}]
            dict for {band rect} $bands {
                lassign $rect x0 y0 x1 y1
                if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                    dict set used $band,$kind [expr {[dict get $used $band,$kind] + [$box getDX] * [$box getDY]}]
                    break
                }
            }
        }
        dict for {band rect} $bands {
            lassign $rect x0 y0 x1 y1
            set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
            foreach box $boxes {
                set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
                set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
                if {$dx > 0 && $dy > 0} {
                    set free [expr {$free - double($dx) * $dy}]
                }
            }
            set cells [dict get $used $band,cells]
            set taps [dict get $used $band,taps]
            note "utilization, $band" [format "%.1f%% cells, %.1f%% with taps, of %.0f um2 free" \
                [expr {100 * $cells / $free}] [expr {100 * ($cells + $taps) / $free}] [expr {$free / $dbu / $dbu}]]
        }
    } else {
        note "utilization of the bands" "not measured without the four engines"
    }
}

if {$failures} {
    puts "check: FAIL, $failures checks failed"
    exit 1
}
puts "check: PASS"
