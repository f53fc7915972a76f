# Engine floorplan and scan check

set design zipper_engine
source build/tech/tech.tcl
source flow/$design/setup.tcl
set placed $::env(CHECK_DB)
set floorplan build/$design/floorplan/floorplan.odb
puts "check: $placed against the $design settings"
read_db $placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc result {name ok detail} {
    puts [format "%-4s %-32s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# Utilization at floorplan, cells and macros before taps
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan
set floorplan_block [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE"} {
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set floorplan_core [$floorplan_block getCoreArea]
set used [expr {$area / ([microns [$floorplan_core dx]] * [microns [$floorplan_core dy]])}]
result "utilization at floorplan" [expr {abs($used - $utilization) <= $utilization_tolerance}] \
    [format "%.1f%%, target %.0f%% within %.0f points" [expr {100 * $used}] [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]
set same [expr {[$floorplan_core dx] == [$core dx] && [$floorplan_core dy] == [$core dy]}]
result "core unchanged since floorplan" $same [format "%.3f x %.3f um" [microns [$core dx]] [microns [$core dy]]]

# Aspect ratio, width to height 2:3
set ratio [expr {double([$core dx]) / [$core dy]}]
result "aspect ratio" [expr {abs($ratio / (1.0 / $aspect_ratio) - 1) <= 0.02}] [format "width/height %.3f, target %.3f within 2%%" $ratio [expr {1.0 / $aspect_ratio}]]

# Banks by name
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_bank_g(\d)_p(\d)} [$inst getName] -> group parity]} {
        dict set banks $group,$parity $inst
    }
}
result "window banks found" [expr {[dict size $banks] == 8}] "[dict size $banks] of 8"

# Orientation: nothing turned, banks R0 with pins west
set turned {}
foreach inst [$block getInsts] {
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend turned "[$inst getName] [$inst getOrient]"
    }
}
result "no 90 or 270 degree rotation" [expr {[llength $turned] == 0}] [lrange $turned 0 4]
set wrong {}
dict for {key inst} $banks {
    if {[$inst getOrient] ne "R0"} {
        lappend wrong "[$inst getName] [$inst getOrient]"
    }
}
result "banks R0, pins west" [expr {[llength $wrong] == 0}] $wrong

# Banks flush with their edges, columns by bit group west to east
set loose {}
set columns {}
for {set group 0} {$group < 4} {incr group} {
    if {![dict exists $banks $group,0] || ![dict exists $banks $group,1]} {
        continue
    }
    set north [[dict get $banks $group,0] getBBox]
    set south [[dict get $banks $group,1] getBBox]
    if {[$north yMax] != [$core yMax]} {
        lappend loose "g$group p0 [format %.3f [microns [expr {[$core yMax] - [$north yMax]}]]] um below the north edge"
    }
    if {[$south yMin] != [$core yMin]} {
        lappend loose "g$group p1 [format %.3f [microns [expr {[$south yMin] - [$core yMin]}]]] um above the south edge"
    }
    lappend columns [list $group [$north xMin] [$south xMin]]
}
result "banks flush with north and south" [expr {[llength $loose] == 0}] $loose
set order_ok 1
set previous -1
foreach column $columns {
    lassign $column group north_x south_x
    if {$north_x != $south_x || $north_x <= $previous} {
        set order_ok 0
    }
    set previous $north_x
}
result "bank columns by bit group" $order_ok [lmap column $columns {format "g%d %.2f" [lindex $column 0] [microns [lindex $column 1]]}]

# Keep-outs: no row or cell within the halo of a bank
set intrusions {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - round($macro_halo_x * $dbu)}]
    set x1 [expr {[$box xMax] + round($macro_halo_x * $dbu)}]
    set y0 [expr {max([$box yMin] - round($macro_halo_y * $dbu), [$core yMin])}]
    set y1 [expr {min([$box yMax] + round($macro_halo_y * $dbu), [$core yMax])}]
    foreach row [$block getRows] {
        set rect [$row getBBox]
        if {[$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0} {
            lappend intrusions "row [$row getName] at [$inst getName]"
        }
    }
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} {
            continue
        }
        set rect [$other getBBox]
        if {[$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0} {
            lappend intrusions "[$other getName] at [$inst getName]"
        }
    }
}
result "bank keep-outs clear" [expr {[llength $intrusions] == 0}] \
    [format "%.2f um east and west, %.2f um north and south; %s" $macro_halo_x $macro_halo_y [lrange $intrusions 0 3]]

# Soft blockages over the bank rows, one in front of each bank and one east of the last column
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
result "bank row placement blockages" [expr {$soft == 10}] "$soft of 10"

# Pin sides
proc pin_box {bterm} {
    set pin [lindex [$bterm getBPins] 0]
    return [lindex [$pin getBoxes] 0]
}
set misplaced {}
set rows [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] isSpecial]} {
        continue
    }
    switch -glob $name {
        in_* { set side west }
        out_* { set side east }
        event_* { set side north }
        default { set side south }
    }
    set box [pin_box $bterm]
    switch $side {
        west { set ok [expr {[$box xMin] == [$die xMin]}] }
        east { set ok [expr {[$box xMax] == [$die xMax]}] }
        north { set ok [expr {[$box yMax] == [$die yMax]}] }
        south { set ok [expr {[$box yMin] == [$die yMin]}] }
    }
    if {!$ok} {
        lappend misplaced "$name not $side"
    }
    if {[regexp {^(in|out)_(data|flag)\[(\d+)\]$} $name -> direction kind bit]} {
        dict lappend rows $direction [list [expr {$bit / 32}] [$box yMin]]
    }
}
result "pin sides" [expr {[llength $misplaced] == 0}] [lrange $misplaced 0 4]
set disordered {}
dict for {direction pins} $rows {
    for {set group 0} {$group < 3} {incr group} {
        set top_of_group [tcl::mathfunc::max {*}[lmap pin $pins {expr {[lindex $pin 0] == $group ? [lindex $pin 1] : -1}}]]
        set bottom_of_next [tcl::mathfunc::min {*}[lmap pin $pins {expr {[lindex $pin 0] == $group + 1 ? [lindex $pin 1] : 1e12}}]]
        if {$top_of_group >= $bottom_of_next} {
            lappend disordered "${direction}_* group $group"
        }
    }
}
result "row pins by bit group south to north" [expr {[llength $disordered] == 0 && [dict size $rows] == 2}] $disordered

# Scan chains, traced from scan_in through SI and QN to scan_out, across buffers and inverters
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
proc loads {net} {
    set found {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend found $term
        }
    }
    return $found
}

proc output_of {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getNet]
        }
    }
    return NULL
}

# Follow a net through buffers and inverters, which placement's repairs can put inside a chain,
# to the output ports and the other input pins that it reaches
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
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
        incr scan_flops
    }
}
set expected [llength [concat {*}[dict values $scan_chains]]]
set lengths {}
set chain_faults {}
set chained 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port]} {
        continue
    }
    set net [$bterm getNet]
    set length 0
    set domains {}
    set last ""
    set visited [dict create]
    while {1} {
        lassign [reached $net] ports_reached pins
        set next {}
        foreach term $pins {
            if {[[$term getMTerm] getName] eq "SI"} {
                lappend next [$term getInst]
            }
        }
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            lappend chain_faults "chain $port forks after $length flops"
            break
        }
        set next [lindex $next 0]
        if {[dict exists $visited [$next getName]]} {
            lappend chain_faults "chain $port loops at [$next getName]"
            break
        }
        dict set visited [$next getName] 1
        incr length
        lappend domains [clock_source [$next findITerm CLK]]
        set last $next
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    incr chained $length
    lappend lengths "$port:$length"
    set domains [lsort -unique $domains]
    if {[llength $domains] != 1} {
        lappend chain_faults "chain $port spans domains $domains"
    }
    if {$length > $scan_chain_limit} {
        lappend chain_faults "chain $port has $length flops"
    }
    if {$last ne ""} {
        foreach pattern $scan_exclude {
            if {[string match $pattern [$last getName]]} {
                lappend chain_faults "chain $port ends on synchronizer [$last getName]"
            }
        }
        set reaches_port [expr {"scan_out\[$port\]" in [lindex [reached [[$last findITerm QN] getNet]] 0]}]
        if {!$reaches_port} {
            lappend chain_faults "chain $port does not reach scan_out\[$port\]"
        }
    }
}
set counted [expr {[llength [lsearch -all -regexp $lengths {:[1-9]}]]}]
result "scan chain count" [expr {$counted == $expected}] "$counted of $expected stitched"
result "scan chain length" [expr {[llength $chain_faults] == 0}] "at most $scan_chain_limit; $lengths [lrange $chain_faults 0 3]"
result "every scan flop on a chain" [expr {$chained == $scan_flops}] "$chained of $scan_flops"

# Routing layers: signals and supplies up to M5
set layer_faults {}
if {[lindex $tech($design,signal) end] ne "M5" || [lindex $signal_layers end] ne "M5"} {
    lappend layer_faults "top signal layer [lindex $signal_layers end]"
}
if {$supply_layer ne "M5"} {
    lappend layer_faults "supply layer $supply_layer"
}
set highest 0
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
}
set top_layer [[[ord::get_db] getTech] findRoutingLayer $highest]
if {[$top_layer getName] ne "M5"} {
    lappend layer_faults "pins or supply wires reach [$top_layer getName]"
}
result "routing layers up to M5" [expr {[llength $layer_faults] == 0}] "signals [join $signal_layers -], supply $supply_layer; $layer_faults"

if {$failures} {
    puts "check: FAIL, $failures checks failed"
    exit 1
}
puts "check: PASS"
