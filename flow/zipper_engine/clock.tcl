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

# Find the leaf buffers of the free register tree. A bank must never hang below a clock gate,
# which would stop its clock whenever that gate's enable is low.
set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tree_buffer} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
        continue
    }
    set registers 0
    foreach load [$output getITerms] {
        set master [[$load getInst] getMaster]
        if {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
            incr registers
        }
    }
    if {$registers && ![gated $inst]} {
        set box [$inst getBBox]
        lappend leaves [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
puts "clock: [llength $leaves] leaf buffers on the free register tree"

# Hang each bank on a buffer of its own beside its clock pins, fed from the same net as the
# nearest leaf buffer. The banks then run about 40 ps behind the register mean. Feeding them
# from one level up would clock them with the registers, but the wires to eight banks load the
# root of the tree and push the port registers to the edge of sign-off's 47 ps window.
set master [[ord::get_db] findMaster $tree_buffer]
set dbu [$block getDbUnitsPerMicron]
foreach bank $banks {
    set pin [[$bank findITerm wclk] getBBox]
    set x [$pin xMin]
    set y [$pin yMin]
    set nearest {}
    set distance 1e30
    foreach leaf $leaves {
        lassign $leaf inst leaf_x leaf_y
        set here [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$here < $distance} {
            set distance $here
            set nearest $inst
        }
    }
    set name [string map {. _} [$bank getName]]
    set buffer [odb::dbInst_create $block $master ${name}_clock_buffer]
    $buffer setLocation [expr {$x - 2 * $dbu - [$master getWidth]}] $y
    $buffer setPlacementStatus PLACED
    set feed [[$nearest findITerm A] getNet]
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach clock_pin {rclk wclk} {
        [$bank findITerm $clock_pin] connect $net
    }
    puts [format "clock: %s hung on %s beside leaf %s, %.1f um away" [$bank getName] [$feed getName] \
        [$nearest getName] [expr {$distance / double($dbu)}]]
}
global_connect
