# Engine clock tree

set block [ord::get_db_block]
set tree_buffer BUFx12_ASAP7_75t_L

# Take the bank clock pins off the tree. The tree builder would put the banks on a macro tree of
# their own, clocked well before or after the registers, and every bank input would then need
# hold buffers.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_cells} {
        continue
    }
    foreach pin {rclk wclk} {
        [$inst findITerm $pin] disconnect
    }
    lappend banks $inst
}
puts "clock: took the clock pins of [llength $banks] banks off the tree"

# Build the register tree on M5 estimates. Clusters of at most 30 sinks within 18 um gave
# 31 ps of skew at the slow corner, against 43 ps with the default clustering.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 18 -repair_clock_nets

# Tell whether a clock buffer sits below a clock gate
proc gated {inst} {
    while {1} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 1
        }
        if {[llength [$net getBTerms]]} {
            return 0
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [string match ICG* [[$driver getMaster] getName]]} {
            return 1
        }
        set inst $driver
    }
}

# Find the leaf buffers of the free register tree: buffers that drive registers and no other
# tree buffer. A bank must never hang below a clock gate, which would stop its clock whenever
# that gate's enable is low. Registers that the tree builder left on an upper net of the free
# tree are noted too: in run 8 two of them sat on a level-2 net with a 50 um branch and broke
# sign-off's clock slew limit (78 ps at the typical corner against 60).
set leaves {}
set upper {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tree_buffer} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
        continue
    }
    set registers {}
    set buffers 0
    foreach load [$output getITerms] {
        set master [[$load getInst] getMaster]
        if {[$master getName] eq $tree_buffer && [[$load getMTerm] getName] eq "A"} {
            incr buffers
        } elseif {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
            lappend registers $load
        }
    }
    if {![llength $registers] || [gated $inst]} {
        continue
    }
    if {$buffers} {
        lappend upper {*}$registers
    } else {
        set box [$inst getBBox]
        lappend leaves [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
puts "clock: [llength $leaves] leaf buffers on the free register tree"

# Move the registers on upper nets to the nearest leaf, which also puts them at the leaves'
# latency
proc nearest_leaf {x y} {
    set nearest {}
    set distance 1e30
    foreach leaf $::leaves {
        lassign $leaf inst leaf_x leaf_y
        set here [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$here < $distance} {
            set distance $here
            set nearest $inst
        }
    }
    return [list $nearest $distance]
}
set dbu [$block getDbUnitsPerMicron]
foreach iterm $upper {
    set register [$iterm getInst]
    set box [$register getBBox]
    lassign [nearest_leaf [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] leaf distance
    set from [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [[$leaf findITerm Y] getNet]
    puts [format "clock: %s moved from %s to leaf %s, %.1f um away" [$register getName] $from [$leaf getName] \
        [expr {$distance / double($dbu)}]]
}
puts "clock: [llength $upper] registers moved from upper nets to leaves"

# Find the M5 strap pairs. A bank's clock buffer sits under one, because the rails between the
# last strap and a bank's keep-out are fed from one end only: in run 12 a buffer 0.7 um from the
# strap put 3.95 mV of drop on its VSS rail, against 3.5 mV for the engine's whole share.
set strap_x {}
foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $supply_layer
                && [$box getDY] > [$box getDX]} {
                lappend strap_x [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
}
set strap_x [lsort -integer -unique $strap_x]
if {![llength $strap_x]} {
    error "clock: no $supply_layer straps found"
}

# Hang each bank on a buffer of its own beside its clock pins, fed from the same net as the
# nearest leaf buffer. The banks then run about 40 ps behind the register mean. Feeding them
# from one level up would clock them with the registers, but the wires to eight banks load the
# root of the tree and push the port registers to the edge of sign-off's 47 ps window.
set master [[ord::get_db] findMaster $tree_buffer]
set half_width [expr {[$master getWidth] / 2}]
foreach bank $banks {
    set pin [[$bank findITerm wclk] getBBox]
    set x [$pin xMin]
    set y [$pin yMin]
    lassign [nearest_leaf $x $y] nearest distance
    set name [string map {. _} [$bank getName]]
    set buffer [odb::dbInst_create $block $master ${name}_clock_buffer]

    # Centre the buffer on the last strap pair that leaves it 0.2 um clear of the keep-out
    set limit [expr {$x - round(($macro_halo_x + 0.2) * $dbu) - $half_width}]
    set centre ""
    for {set index 0} {$index < [llength $strap_x] - 1} {incr index} {
        set middle [expr {([lindex $strap_x $index] + [lindex $strap_x $index+1]) / 2}]
        if {[lindex $strap_x $index+1] - [lindex $strap_x $index] < $dbu && $middle <= $limit} {
            set centre $middle
        }
    }
    if {$centre eq ""} {
        error "clock: no strap pair west of [$bank getName]"
    }
    $buffer setLocation [expr {$centre - $half_width}] $y
    $buffer setPlacementStatus PLACED
    set feed [[$nearest findITerm A] getNet]
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach clock_pin {rclk wclk} {
        [$bank findITerm $clock_pin] connect $net
    }
    puts [format "clock: %s hung on %s beside leaf %s, %.1f um away, buffer under the straps at x = %.3f um" \
        [$bank getName] [$feed getName] [$nearest getName] [expr {$distance / double($dbu)}] \
        [expr {$centre / double($dbu)}]]
}
global_connect
