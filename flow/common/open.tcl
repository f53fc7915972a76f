# Stage set-up

set design $::env(FLOW_DESIGN)
set build build/$design
source build/tech/tech.tcl
source flow/$design/setup.tcl
set_thread_count $threads
suppress_message STA 1212

proc stage_dir {stage} {
    file mkdir $::build/$stage
    return $::build/$stage
}

proc read_physical {} {
    read_lef $::tech(tech_lef)
    foreach lef [concat $::tech(cell_lefs) $::tech(macro_lefs)] {
        read_lef $lef
    }
}

proc read_corner {corner} {
    puts "flow: reading $corner Liberty"
    foreach lib [concat $::tech(libs,$corner) $::tech(macro_libs)] {
        read_liberty $lib
    }
}

proc read_stage {stage} {
    puts "flow: reading $::build/$stage/$stage.odb"
    read_db $::build/$stage/$stage.odb
}

proc write_stage {stage} {
    set path [stage_dir $stage]/$stage.odb
    write_db $path
    puts "flow: wrote $path"
}

# Read one SDC and list the patterns in it that match nothing
proc read_constraints {path {scan_free 0}} {
    if {$scan_free} {
        set ::flow_scan_free 1
    } else {
        unset -nocomplain ::flow_scan_free
    }
    set ::flow_unmatched {}
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$command ::flow_found_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [uplevel 1 [list ::flow_found_COMMAND {*}$args]]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                lappend ::flow_unmatched "COMMAND $args"
            }
            return $found
        }]
    }
    set status [catch {read_sdc $path} message]
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$command {}
        rename ::flow_found_$command ::$command
    }
    unset -nocomplain ::flow_scan_free
    if {$status} {
        error "reading $path failed: $message"
    }
    foreach pattern $::flow_unmatched {
        puts "flow: $path: $pattern matches nothing"
    }
    return $::flow_unmatched
}

proc set_layers {} {
    source $::rc_file
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

proc set_place_dont_use {} {
    set_dont_use $::tech(dont_use,place)
    set_dont_use $::tech(slvt_cells)
}

proc slvt_count {} {
    set total 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        incr total
        if {[string match $::tech(slvt_cells) [$master getName]]} {
            incr slvt
        }
    }
    return [list $slvt $total]
}
