# Scan stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster [lindex $tech(buffer) 0]]
set inverter_master [$db findMaster [lindex $tech(inverter) 0]]

# Trace a clock pin back to its port through buffers, inverters and clock gates
proc clock_domain {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next NULL
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} {
                continue
            }
            foreach input [[$term getInst] getITerms] {
                if {[$input isInputSignal] && ($next eq "NULL" || [[$input getMTerm] getName] eq "CLK")} {
                    set next $input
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

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in bands of four rows, turning at the end of each band
proc serpentine {flops upward} {
    set band_height [expr {4 * round($::tech(row_height) * $::dbu)}]
    set keyed {}
    foreach flop $flops {
        lassign $flop name x y
        set band [expr {$y / $band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list [expr {$upward ? $band : -$band}] $along $name $flop]
    }
    set ordered {}
    foreach entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {
        lappend ordered [lindex $entry 3]
    }
    return $ordered
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "stitch: net $name exists"
    }
    return $net
}

proc new_cell {master name location} {
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            set net [$term getNet]
            if {$net eq "NULL"} {
                set net [new_net "[$inst getName]_scan"]
                $term connect $net
            }
            return $net
        }
    }
}

# Collect scan flops by clock domain, whatever size placement gave them
set domains [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
        continue
    }
    set domain [clock_domain [$inst findITerm CLK]]
    if {![dict exists $scan_chains $domain]} {
        error "stitch: [$inst getName] is clocked from '$domain', which has no chains"
    }
    dict lappend domains $domain [list [$inst getName] {*}[centre $inst]]
}

# Give each domain's chains stripes of equal flop count, west to east by scan_in pin
set chains {}
dict for {domain ports} $scan_chains {
    set located {}
    foreach port $ports {
        set pin [lindex [[$block findBTerm "scan_in\[$port\]"] getBPins] 0]
        lappend located [list $port [[lindex [$pin getBoxes] 0] xMin]]
    }
    set ports [lmap entry [lsort -integer -index 1 $located] {lindex $entry 0}]
    set flops [lsort -integer -index 1 [lsort -index 0 [dict get $domains $domain]]]
    set count [llength $ports]
    set total [llength $flops]
    for {set stripe 0} {$stripe < $count} {incr stripe} {
        set first [expr {$stripe * $total / $count}]
        set last [expr {($stripe + 1) * $total / $count - 1}]
        set members [lrange $flops $first $last]
        if {[llength $members] > $scan_chain_limit} {
            error "stitch: chain of [llength $members] flops in $domain exceeds $scan_chain_limit"
        }

        # Run north in the west half and back south in the east half
        set half [expr {[llength $members] / 2}]
        set ordered [concat [serpentine [lrange $members 0 [expr {$half - 1}]] 1] \
            [serpentine [lrange $members $half end] 0]]
        lappend chains [list [lindex $ports $stripe] $domain $ordered]
    }
}

# Stitch each chain from scan_in through SI and QN to scan_out
set handle [open $out/scan_chains.rpt w]
foreach chain [lsort -integer -index 0 $chains] {
    lassign $chain port domain ordered
    set head_port [$block findBTerm "scan_in\[$port\]"]
    set tail_port [$block findBTerm "scan_out\[$port\]"]
    set first [$block findInst [lindex $ordered 0 0]]
    set last [$block findInst [lindex $ordered end 0]]
    foreach pattern $scan_exclude {
        if {[string match $pattern [$last getName]]} {
            error "stitch: chain $port would end on synchronizer [$last getName]"
        }
    }

    # Buffer scan_in into the first flop
    set port_net [$head_port getNet]
    set head [new_cell $buffer_master "scan_in${port}_buffer" [centre $first]]
    [$head findITerm A] connect $port_net
    set previous [new_net "scan_in${port}_buffered"]
    [$head findITerm Y] connect $previous

    # Link each flop's SI to the previous QN; every stage inverts
    foreach flop $ordered {
        set inst [$block findInst [lindex $flop 0]]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # Free scan_out from its tie, which it may share with other ports, and drive it with an
    # inverter where the chain inverts an odd number of times
    set tie_net [$tail_port getNet]
    $tail_port disconnect

    # Rename the freed tie net, which still carries the port's name, so that a
    # written netlist does not short the port to the tie
    if {$tie_net ne "NULL" && [$tie_net getName] eq [$tail_port getName]} {
        $tie_net rename "scan_out${port}_tie"
    }
    set tail_net [new_net "scan_out${port}_chain"]
    $tail_port connect $tail_net
    set length [llength $ordered]
    set master [expr {$length % 2 ? $inverter_master : $buffer_master}]
    set tail [new_cell $master "scan_out${port}_driver" [centre $last]]
    [$tail findITerm A] connect $previous
    [$tail findITerm Y] connect $tail_net

    puts $handle "chain $port domain $domain length $length output [$master getName]"
    set position 0
    foreach flop $ordered {
        incr position
        puts $handle "  $position [lindex $flop 0]"
    }
    puts "stitch: chain $port, $length flops, output through [$master getName]"
}
close $handle

# Remove tie and buffer cells left without loads
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} {
            continue
        }
        set loaded 0
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                set net [$term getNet]
                if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
                    set loaded 1
                }
            }
        }
        if {!$loaded} {
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {[$term isOutputSignal] && $net ne "NULL"} {
                    $term disconnect
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}
