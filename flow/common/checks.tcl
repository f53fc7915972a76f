# Stage checks

# Count endpoints that no constraint reaches
proc unconstrained_endpoints {path} {
    check_setup -verbose -unconstrained_endpoints > $path
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> count]} {
        return $count
    }
    return 0
}

# List macros that are unplaced, rotated, outside the core or overlapping
proc macro_problems {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set problems {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            lappend problems "$name is [$inst getPlacementStatus]"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            lappend problems "$name is turned [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name lies outside the core"
        }
        foreach {other x0 y0 x1 y1} $boxes {
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend problems "$name overlaps $other"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    return $problems
}

# List supply pins that are not on a supply net of their kind
proc supply_problems {} {
    set problems {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $problems
}

# Print one check and keep its verdict
proc verdict {handle name problems} {
    set state [expr {[llength $problems] ? "FAIL" : "PASS"}]
    puts $handle [format "%-4s %-28s %d" $state $name [llength $problems]]
    foreach problem [lrange $problems 0 19] {
        puts $handle "       $problem"
    }
    puts [format "check: %-4s %s (%d)" $state $name [llength $problems]]
    if {[llength $problems]} {
        lappend ::failed_checks $name
    }
}
