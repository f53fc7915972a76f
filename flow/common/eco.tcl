# Timing ECO

source flow/common/open.tcl
source flow/common/backend.tcl
source flow/common/strips.tcl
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

# Find the misses on extracted parasitics. The SPEF is read again each time, because a repair
# puts estimates on the nets that it touches, and a threshold swap leaves the wires unchanged.
proc misses {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::build/route/route.spef
    }
    scan_enable held
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    scan_enable free
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
    scan_enable held
    puts [format "eco: worst setup %.1f ps at the slow corner, worst hold %.1f ps at the fast corner" $setup $hold]
    return [list $setup $hold]
}

# Pins over their slew limit, or with the capacitance limit too, at any corner
proc slew_violators {{checks -max_slew}} {
    sta::redirect_string_begin
    report_check_types {*}$checks -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin] && $pin ni $pins} {
            lappend pins $pin
        }
    }
    return $pins
}

set block [ord::get_db_block]
set faster {_R _L _L _SL}
set slower {_SL _L _L _R}

# Run the block's own clock ECO, if it has one, on the routed tree
if {[file exists flow/$top/eco.tcl]} {
    source flow/$top/eco.tcl
}

lassign [misses] setup_worst hold_worst

# Leave the router's last markers to sign-off. The route stage already routes their nets again
# in its own session, and on this reread database the router showed hundreds of new violations
# and did not converge (runs 12 and 21).
set block [ord::get_db_block]
set marked [marked_nets $build/route/drc.rpt]
if {[llength $marked]} {
    puts "eco: the route left markers on [llength $marked] nets, which this stage does not route again: [lmap net $marked {$net getName}]"
}

if {$setup_worst >= 0 && $hold_worst >= 0 && ![llength [slew_violators]]} {
    puts "eco: nothing to mend, the routed database passes unchanged"
    write_stage eco
    extract_corners $out/eco.spef
    read_constraints $sdc_flow
    report_stage eco
    return
}

# Note each cell's footprint: its master without the threshold flavour, place and connections
proc footprint {inst} {
    regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} cell
    set connections [lmap iterm [$inst getITerms] {
        set net [$iterm getNet]
        list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }]
    return [list $cell {*}[$inst getLocation] $connections]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [footprint $inst]
}

# Worst path of one check over every path group, and the worst slack of the paths through a cell.
# Setup is read in functional mode and hold with the scan enable free, as in the stage reports.
proc worst_path {side corner limit} {
    scan_enable [expr {$side eq "min" ? "free" : "held"}]
    return [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack \
        -slack_max $limit -group_path_count 1 -endpoint_path_count 1] 0]
}
proc cell_slack {inst side} {
    scan_enable [expr {$side eq "min" ? "free" : "held"}]
    set slack 1e30
    foreach pin [get_pins -of_objects $inst] {
        set value [get_property $pin slack_$side]
        if {[string is double -strict $value]} {
            set slack [expr {min($slack, $value)}]
        }
    }
    return $slack
}

# Leave dont_touch cells as they are. The top's egress data buffers are dont_touch, and in top
# run 32 a swap of one stopped this stage with ODB-0368.
proc untouchable {inst} {
    set db_inst [sta::sta_to_db_inst $inst]
    return [expr {$db_inst ne "NULL" && [$db_inst isDoNotTouch]}]
}

# Swap a cell to the next threshold flavour in a map, keeping the swap only while the other
# check through the cell stays at its floor and no more pins break their slew or capacitance
# limits. An SLVT cell can have a lower capacitance limit than its LVT twin: in top run 19 three
# AOI21 cells swapped for slew broke it. Returns 1 when the swap was kept.
proc swap_flavour {inst map other floor} {
    if {[untouchable $inst]} {
        return 0
    }
    set cell [get_property $inst ref_name]
    if {![regexp {^(.*_ASAP7_75t)(_[A-Z]+)$} $cell -> base flavour] || ![dict exists $map $flavour]} {
        return 0
    }
    set before [cell_slack $inst $other]
    set limits [llength [slew_violators {-max_slew -max_capacitance}]]
    set name [get_full_name $inst]
    replace_cell $name [lindex [get_lib_cells */$base[dict get $map $flavour]] 0]
    set after [cell_slack $inst $other]
    if {$after < min($floor, $before) || [llength [slew_violators {-max_slew -max_capacitance}]] > $limits} {
        replace_cell $name [lindex [get_lib_cells */$cell] 0]
        return 0
    }
    set check [expr {$other eq "max" ? "setup" : "hold"}]
    if {$before < 1e20} {
        puts [format "eco: %s from %s to %s (%s slack through it %.1f to %.1f ps)" $name $cell \
            [get_property $inst ref_name] $check $before $after]
    } else {
        puts "eco: $name from $cell to [get_property $inst ref_name] (no $check path through it)"
    }
    return 1
}

# Mend setup and then hold by threshold swaps alone, which keep every pin in place, so the
# routing stands, while a full detailed route of this block takes over two hours. Setup swaps
# go towards SLVT from the end of the worst path, and skip registers, clock gates and delay
# cells. Hold swaps go towards RVT on the data cells of the worst hold path, the launching
# register included, but never on the capturing register, whose hold time would change.
set setup_target 5.0
set hold_target $eco_hold_target

# Mend slew first, by swapping the driver of each pin over its limit towards SLVT. Run 12's
# detailed route left 22 pins up to 34 ps over 320 ps at SS on long nets of RVT buffers.
set tried {}
for {set round 0} {$round < 100} {incr round} {
    set swapped 0
    foreach name [slew_violators] {
        set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $name]] -filter "direction == output"]
        if {![llength $drivers]} {
            puts "eco: $name is over its slew limit, and its driver is not a cell"
            lappend tried $name
            continue
        }
        set inst [[lindex $drivers 0] instance]
        if {[get_full_name $inst] in $tried} {
            continue
        }
        if {[swap_flavour $inst $faster min $hold_target]} {
            set swapped 1
        } else {
            lappend tried [get_full_name $inst]
        }
    }
    if {!$swapped} {
        break
    }
}
set left [slew_violators]
puts "eco: [llength $left] pins over their slew limit after swaps[expr {[llength $left] ? ": [join $left {, }]" : ""}]"

set skipped {}
for {set round 0} {$round < 100} {incr round} {
    set path [worst_path max slow $setup_target]
    if {$path eq ""} {
        break
    }
    set swapped 0
    foreach pin [lreverse [[$path path] pins]] {
        if {[sta::is_clock $pin]} {
            continue
        }
        set inst [$pin instance]
        if {[sta::sta_to_db_inst $inst] eq "NULL" || [regexp {^(HB|SDF|DFF|ICG|fake)} [get_property $inst ref_name]] || [get_full_name $inst] in $skipped} {
            continue
        }
        if {[swap_flavour $inst $faster min $hold_target]} {
            set swapped 1
            break
        }
        lappend skipped [get_full_name $inst]
    }
    if {!$swapped} {
        puts "eco: no cell left to swap on the worst setup path to [get_full_name [get_property $path endpoint]]"
        break
    }
}
# Name of a pin's instance, or "" for a port. A path that starts or ends at a port has a pin
# on the top instance, which has no database instance, and in top run 35 one such hold path
# stopped this stage.
proc instance_name {pin} {
    set inst [$pin instance]
    return [expr {[sta::sta_to_db_inst $inst] eq "NULL" ? "" : [get_full_name $inst]}]
}

set stuck {}
set stuck_pins {}
for {set round 0} {$round < 200} {incr round} {
    set path ""
    scan_enable free
    foreach candidate [find_timing_paths -path_delay min -scenes fast -sort_by_slack \
            -slack_max $hold_target -group_path_count 1000 -endpoint_path_count 1] {
        if {[get_full_name [get_property $candidate endpoint]] ni $stuck} {
            set path $candidate
            break
        }
    }
    if {$path eq ""} {
        break
    }
    set endpoint [get_property $path endpoint]
    set capture [instance_name $endpoint]
    set swapped 0
    foreach pin [[$path path] pins] {
        if {[sta::is_clock $pin]} {
            continue
        }
        set inst [$pin instance]
        if {[sta::sta_to_db_inst $inst] eq "NULL" || [get_full_name $inst] eq $capture || [regexp {^(ICG|fake)} [get_property $inst ref_name]]} {
            continue
        }
        if {[swap_flavour $inst $slower max $setup_target]} {
            set swapped 1
            break
        }
    }
    if {!$swapped} {
        puts "eco: no data cell left to swap on the worst hold path to [get_full_name $endpoint]"
        lappend stuck [get_full_name $endpoint]
        lappend stuck_pins $endpoint
    }
}

# An endpoint that no data cell can mend is fed straight from a register, as from one pre-start
# flag to the next in run 12. Delay the launching register's leaf buffer towards RVT, or else
# speed the capturing register's leaf towards SLVT. Either moves every register on that leaf,
# so the swap is kept only while setup holds and no other endpoint falls under the hold target.
proc worst_now {side corner} {
    scan_enable [expr {$side eq "min" ? "free" : "held"}]
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}
proc hold_failures {limit} {
    scan_enable free
    return [lmap path [find_timing_paths -path_delay min -scenes fast -slack_max $limit \
        -group_path_count 10000 -endpoint_path_count 1] {get_full_name [get_property $path endpoint]}]
}
proc leaf_of {inst} {
    if {[sta::sta_to_db_inst $inst] eq "NULL"} {
        return ""
    }
    foreach pin [get_pins -of_objects $inst] {
        if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
            foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                return [$driver instance]
            }
        }
    }
    return ""
}
foreach pin $stuck_pins {
    set name [get_full_name $pin]
    scan_enable free
    set path [lindex [find_timing_paths -path_delay min -scenes fast -to $pin] 0]
    set slack [get_property $path slack]
    if {$slack >= $hold_target} {
        continue
    }
    set launch [leaf_of [[get_property $path startpoint] instance]]
    set capture [leaf_of [[get_property $path endpoint] instance]]
    set failures [hold_failures $hold_target]
    set setup_before [worst_now max slow]
    set mended 0
    foreach {leaf map} [list $launch $slower $capture $faster] {
        if {$leaf eq "" || [untouchable $leaf]} {
            continue
        }
        set cell [get_property $leaf ref_name]
        if {![regexp {^(.*_ASAP7_75t)(_[A-Z]+)$} $cell -> base flavour] || ![dict exists $map $flavour]} {
            continue
        }
        set leaf_name [get_full_name $leaf]
        replace_cell $leaf_name [lindex [get_lib_cells */$base[dict get $map $flavour]] 0]
        scan_enable free
        set after [get_property [lindex [find_timing_paths -path_delay min -scenes fast -to $pin] 0] slack]
        set added 0
        foreach failure [hold_failures $hold_target] {
            if {$failure ni $failures} {
                incr added
            }
        }
        set setup_after [worst_now max slow]
        if {$after <= $slack || $added || $setup_after < min($setup_target, $setup_before)} {
            replace_cell $leaf_name [lindex [get_lib_cells */$cell] 0]
            puts [format "eco: leaf %s kept as %s (hold at %s %.1f to %.1f ps, %d new hold failures, setup %.1f ps)" \
                $leaf_name $cell $name $slack $after $added $setup_after]
            continue
        }
        puts [format "eco: leaf %s from %s to %s (hold at %s %.1f to %.1f ps)" \
            $leaf_name $cell [get_property $leaf ref_name] $name $slack $after]
        set mended 1
        break
    }
    if {!$mended} {
        puts [format "eco: %s stays at %.1f ps of hold" $name $slack]
    }
}

lassign [misses] setup_worst hold_worst
set slew_left [slew_violators]

# Mend the hold that swaps left with delay cells, with only new cells free to move. The
# incremental global route starts here, after the swaps, so that it leaves their nets alone.
if {$hold_worst < 0 || [llength $slew_left]} {
    global_route -start_incremental
}
if {$hold_worst < 0} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    scan_enable free
    repair_timing -hold -hold_margin $hold_target -max_buffer_percent 10
    scan_enable held
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
}

# Split each net that the swaps left over its slew limit with one buffer for its late loads,
# halfway between the driver and their centre, with only the new buffer free to move. In top
# run 35 the wire from an egress data buffer to out_data[2]_reg/D gave 355.6 ps at the pin
# against 320 ps. In top run 36 the 28 late pins of one net each got a buffer of their own.
set dbu [$block getDbUnitsPerMicron]
set late_loads [dict create]
foreach name $slew_left {
    set load [get_pins $name]
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"] 0]
    if {$driver eq ""} {
        puts "eco: $name is over its slew limit, and its driver is not a cell"
        continue
    }
    dict lappend late_loads [get_full_name $driver] $load
}
set split 0
dict for {driver_name loads} $late_loads {
    set driver_box [[sta::sta_to_db_inst [[get_pins $driver_name] instance]] getBBox]
    set x 0.0
    set y 0.0
    foreach load $loads {
        set box [[sta::sta_to_db_inst [$load instance]] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $loads]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $loads]}]
    }
    set x [expr {($x + ([$driver_box xMin] + [$driver_box xMax]) / 2.0) / 2.0 / $dbu}]
    set y [expr {($y + ([$driver_box yMin] + [$driver_box yMax]) / 2.0) / 2.0 / $dbu}]
    set cell [expr {[llength $loads] > 8 ? "BUFx12f_ASAP7_75t_L" : "BUFx4f_ASAP7_75t_L"}]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    incr split
    insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
        -buffer_name eco_slew_buffer_$split -net_name eco_slew_net_$split
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    puts [format "eco: %d late loads of %s split by eco_slew_buffer_%d (%s) at (%.1f, %.1f) um" \
        [llength $loads] $driver_name $split $cell $x $y]
}

# Reroute every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} {
            lappend touched $net
        }
    }
}
set handle [open $build/route/drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {[llength $touched]} {
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    puts "eco: rerouting [llength $touched] nets"

    # Route, and take up the nets of any pin that the router finds without an access point
    # The router can stop with DRT-1231 at a pin of a net that was not touched, beside the new
    # cells (run 12, and the kit notes), and routes once those nets' wires are gone too.
    set strips [block_macro_strips]
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $out/drc.rpt -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
        if {$message ne "DRT-1231" || ![llength $pins] || $attempt >= 3} {
            error "eco: detailed route failed ($message) on attempt $attempt"
        }
        foreach {line pin} $pins {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL"} {
                set iterm [$block findITerm [string map {\\ {}} $pin]]
            }
            if {$iterm eq "NULL"} {
                error "eco: no pin $pin in the design"
            }
            set net [$iterm getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts "eco: took up [$net getName] at $pin, which had no access point"
        }
    }
    set markers [drt::detailed_route_num_drvs]
    foreach strip $strips {
        odb::dbObstruction_destroy $strip
    }
}

# Save before extraction, then time, with the port budgets read again on the extracted clock
# arrival
write_stage eco
extract_corners $out/eco.spef
read_constraints $sdc_flow
report_stage eco
report_paths eco
set handle [open $out/eco.rpt a]
puts $handle "rerouted nets [llength $touched]"
puts $handle "router markers $markers"
close $handle
