# Power grid

source flow/common/open.tcl
set out [stage_dir pdn]
read_stage floorplan

# Build the level's grid
source flow/$design/pdn.tcl

# Check each supply net
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $out/$net.errors
}

# Check that no signal pin sits on a supply wire
set block [ord::get_db_block]
set supply_shapes {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            lappend supply_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set clashes {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            foreach shape $supply_shapes {
                lassign $shape shape_layer x0 y0 x1 y1
                if {$shape_layer eq $layer && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                    lappend clashes [$bterm getName]
                }
            }
        }
    }
}
if {[llength $clashes]} {
    error "pdn: signal pins on supply wires: $clashes"
}

# Report
set handle [open $out/pdn.rpt w]
foreach net {VDD VSS} {
    set shapes 0
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach pin [$bterm getBPins] {
            incr shapes [llength [$pin getBoxes]]
        }
    }
    puts $handle "$net: $shapes pin shapes on $supply_layer"
}
close $handle
write_stage pdn
