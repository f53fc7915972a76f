# Back-end stage helpers

# Read the slow and fast Liberty as two corners
proc read_corners {} {
    define_corners slow fast
    foreach corner {slow fast} {
        puts "flow: reading $corner Liberty"
        foreach lib [concat $::tech(libs,$corner) $::tech(macro_libs)] {
            read_liberty -corner $corner $lib
        }
    }
}

# Hold the scan enable at 0 for functional timing, or leave it free so that hold repair and
# reports see the shift paths. Setup of shift paths at the functional period means nothing,
# because shift runs at 10 ns.
proc scan_enable {state} {
    set port [get_ports $::scan_enable]
    if {$state eq "held"} {
        set_case_analysis 0 $port
    } else {
        unset_case_analysis $port
    }
}

# Repair setup without SLVT first, then with it on the paths that still fail, and hold the
# SLVT share to the cap by returning the cells with the most slack to LVT
proc repair_setup {margin} {
    repair_timing -setup -setup_margin $margin -repair_tns 100
    if {[sta::worst_slack_cmd max] < [sta::time_ui_sta $margin]} {
        unset_dont_use $::tech(slvt_cells)
        repair_timing -setup -setup_margin $margin -repair_tns 100
        set_dont_use $::tech(slvt_cells)
    }
    lassign [slvt_count] slvt total
    set excess [expr {$slvt - int(floor($::tech(slvt_cap_pct) / 100.0 * $total))}]
    if {$excess <= 0} {
        return
    }
    set ranked {}
    foreach inst [get_cells -hierarchical *] {
        if {![string match $::tech(slvt_cells) [get_property $inst ref_name]]} {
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
        replace_cell $name [lindex [get_lib_cells */$lvt] 0]
    }
    puts "flow: returned $excess SLVT cells to LVT"
}

# Clock latency of every register of one clock at one corner, in ps: {pin latency ...}. Macro
# clock pins go in a list of their own.
proc clock_latencies {corner clock} {
    set macros [::clock_arrival::macros]
    set registers {}
    set banks {}
    set all [::clock_arrival::latencies]
    if {[dict exists $all $clock]} {
        dict for {pin corners} [dict get $all $clock] {
            if {![dict exists $corners $corner]} {
                continue
            }
            set latency [sta::time_sta_ui [dict get $corners $corner]]
            set cell [[[$pin instance] cell] name]
            if {$cell in $macros} {
                lappend banks [sta::get_full_name $pin] $latency
            } else {
                lappend registers [sta::get_full_name $pin] $latency
            }
        }
    }
    return [list $registers $banks]
}

# Clock pins of the registers at ports: those that data inputs reach and those that drive outputs.
# The scan ports are left out, as sign-off leaves them out: on top run 35 the list then holds
# sign-off's 134 dec_clk port registers, against 138 with them.
proc port_registers {} {
    set inputs {}
    foreach port [all_inputs] {
        if {![sta::is_clock_src [sta::get_port_pin $port]] && ![string match scan_* [get_name $port]]} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match scan_* [get_name $port]]} {
            lappend outputs $port
        }
    }
    set pins {}
    foreach path [find_timing_paths -path_delay max -from $inputs -group_path_count 1000000 -endpoint_path_count 1] {
        set clock_path [$path target_clk_path]
        if {$clock_path ne "NULL"} {
            dict set pins [get_full_name [$clock_path pin]] 1
        }
    }
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
        dict set pins [get_full_name $pin] 1
    }
    return [dict keys $pins]
}

# Summarize timing, clocks, cells and area of a stage in NAME.rpt, and print the summary
proc report_stage {stage {name ""}} {
    set out $::build/$stage
    if {$name eq ""} {
        set name $stage
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set handle [open $out/$name.rpt w]

    # Setup in functional mode, hold with the scan enable free so that shift paths count too
    foreach check {setup hold} side {max min} {
        scan_enable [expr {$check eq "hold" ? "free" : "held"}]
        foreach corner {slow fast} {
            set scene [sta::find_scene $corner]
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            set failing 0
            set banks 0
            foreach path [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
                    -group_path_count 100000 -endpoint_path_count 1] {
                incr failing
                if {[[[[get_property $path endpoint] instance] cell] name] in $::macro_cells} {
                    incr banks
                }
            }
            puts $handle [format "%-5s %-4s worst %8.1f ps  total %10.1f ps  failing endpoints %d (%d on banks)" \
                $check $corner $worst $total $failing $banks]
        }
    }
    scan_enable held

    # Clock latency, skew, and the spread of the registers at ports, which sign-off holds to
    # 5% of the period from the mean, for each clock
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set at_ports [port_registers]
        foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
            set period [get_property [get_clocks $clock] period]
            foreach corner {slow fast} {
                lassign [clock_latencies $corner $clock] registers banks
                set times [dict values $registers]
                if {![llength $times]} {
                    continue
                }
                set low [tcl::mathfunc::min {*}$times]
                set high [tcl::mathfunc::max {*}$times]
                set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
                puts $handle [format "clock %-4s registers %d  latency min %.1f mean %.1f max %.1f ps  skew %.1f ps  %s" \
                    $corner [llength $times] $low $mean $high [expr {$high - $low}] $clock]
                set worst 0.0
                set over 0
                set count 0
                foreach pin $at_ports {
                    if {[dict exists $registers $pin]} {
                        set off [expr {abs([dict get $registers $pin] - $mean)}]
                        set worst [expr {max($worst, $off)}]
                        incr over [expr {$off > 0.05 * $period}]
                        incr count
                    }
                }
                puts $handle [format "clock %-4s port registers %d  farthest from the mean %.1f ps, %d over %.1f ps  %s" \
                    $corner $count $worst $over [expr {0.05 * $period}] $clock]
                if {[llength $banks]} {
                    set times [dict values $banks]
                    puts $handle [format "clock %-4s macro clock pins %d  latency min %.1f max %.1f ps  %s" \
                        $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $clock]
                }
            }
        }
    }

    # Cells and area
    set counts [dict create cells 0 buffers 0 hold 0 clock 0 physical 0]
    set areas [dict create cells 0.0 macros 0.0 physical 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        if {[$master isBlock]} {
            dict set areas macros [expr {[dict get $areas macros] + $area}]
            continue
        }
        if {[$master getType] ne "CORE"} {
            dict incr counts physical
            dict set areas physical [expr {[dict get $areas physical] + $area}]
            continue
        }
        dict incr counts cells
        dict set areas cells [expr {[dict get $areas cells] + $area}]
        switch -glob [$master getName] {
            HB* { dict incr counts hold }
            BUF* { dict incr counts buffers }
        }
        if {[string match clkbuf* [$inst getName]] || [string match *_clock_buffer [$inst getName]]} {
            dict incr counts clock
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
    lassign [slvt_count] slvt total
    puts $handle [format "cells %d, %.1f um2 (buffers %d, delay cells %d, clock buffers %d)" \
        [dict get $counts cells] [dict get $areas cells] [dict get $counts buffers] [dict get $counts hold] [dict get $counts clock]]
    puts $handle [format "physical cells %d, %.1f um2" [dict get $counts physical] [dict get $areas physical]]
    puts $handle [format "utilization %.1f%% (cells and macros)" \
        [expr {100 * ([dict get $areas cells] + [dict get $areas macros]) / $core_area}]]
    puts $handle [format "SLVT %d of %d cells, %.1f%%" $slvt $total [expr {100.0 * $slvt / $total}]]
    close $handle
    puts [exec cat $out/$name.rpt]
}

# Report the worst paths of both checks at their own corners
proc report_paths {stage} {
    set out $::build/$stage
    report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $out/setup_paths.rpt
    report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $out/hold_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
}

# Extract as sign-off does, with the resistance of every cut layer from the kit's setRC.tcl,
# since the rules and the technology LEF give the cuts none, and annotate both corners from
# the one SPEF. The kit gives kohm a cut and the database takes ohm.
proc extract_corners {spef} {
    set handle [open $::tech(platform)/setRC.tcl]
    set cuts 0
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)\s*$} $line -> layer kohms]} {
            set cut [[ord::get_db_tech] findLayer $layer]
            if {$cut eq "NULL" || ![string is double -strict $kohms]} {
                error "extract_corners: cannot apply '$line'"
            }
            $cut setResistance [expr {round(10000.0 * $kohms) / 10.0}]
            incr cuts
        }
    }
    close $handle
    if {$cuts != 8} {
        error "extract_corners: $::tech(platform)/setRC.tcl gives $cuts cut resistances, not V1 to V8"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::tech(platform)/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Signal nets that the router's markers name in its report
proc marked_nets {report} {
    set block [ord::get_db_block]
    set nets {}
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^\s*srcs:} $line]} {
            continue
        }
        foreach source [lrange [split [string trim $line]] 1 end] {
            if {[regexp {^net:(.+)$} $source -> name]} {
                set net [$block findNet $name]
                if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
                    lappend nets $net
                }
            }
        }
    }
    close $handle
    return $nets
}
