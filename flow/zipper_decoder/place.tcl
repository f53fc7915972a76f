# Top placement

# Time the engines' registers beside the top's own while the clocks are ideal. An engine's
# timing view carries its own clock insertion in its arcs, so ideal clocks put the top's
# registers that far ahead of the engines' and time the paths across an engine pin against the
# wrong edges. The clock tree taps the top's registers at the engines' mean register arrival, so
# every sink gets the engine's mean insertion as ideal latency and the engine clock pins none.
# Ports move with the clock, as their budgets follow the mean register arrival after the tree.
set handle [open $engine_report]
if {![regexp {clock slow registers \d+\s+latency min [\d.]+ mean ([\d.]+)} [read $handle] -> engine_insertion]} {
    error "place: no slow clock latency in $engine_report"
}
close $handle
set_clock_latency $engine_insertion [get_clocks $clock_port]
set_clock_latency 0 [get_pins u_engine*/$clock_port]
puts [format "place: ideal dec_clk latency %.1f ps at every sink but the engine clock pins" $engine_insertion]

# Put each egress register, with the inverter and port buffer behind it, against its pin on the
# east edge. Global placement left them among the gearbox logic, and in run 11 the path from
# register to port took 354 ps, against the 533 ps from the clock pin edge that the output
# budget leaves.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
set egress_registers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![string match out_* [$bterm getName]]} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set chain {}
    set net [$bterm getNet]
    while {[llength $chain] < 4} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        lappend chain $driver
        set cell [[$driver getMaster] getName]
        if {[regexp {^(SDF|DFF)} $cell] || ![regexp {^(BUF|INV)} $cell]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {![regexp {^(SDF|DFF)} [[[lindex $chain end] getMaster] getName]]} {
        error "place: no register behind port [$bterm getName]"
    }

    # Give the register and its inverter the strongest drive of their kind, and the whole chain
    # SLVT. At global route this took the clock-to-port delay from 119.5 ps (SDFHx1, INVx1 and
    # BUFx2 in LVT) to 75.3 ps, with 15.6 ps of hold left at the port at FF.
    foreach inst $chain {
        set name [[$inst getMaster] getName]
        regsub {^SDFHx\d+_} $name SDFHx4_ name
        regsub {^INVx\d+_} $name INVx2_ name
        regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL name
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "place: no master $name"
        }
        $inst swapMaster $master
    }
    set x $pin_x
    foreach inst $chain {
        set x [expr {$x - [[$inst getMaster] getWidth]}]
        $inst setLocation $x $pin_y
        $inst setPlacementStatus PLACED
        incr moved
    }
    lappend egress_registers [list [lindex $chain end] [expr {[llength $chain] > 1 ? [lindex $chain end-1] : "NULL"}]]
}

# Drive an egress register's other load, the next scan flop's SI, through a buffer beside it
# when that flop stands more than scan_load_distance away. The chains are stitched before the
# registers move here, and in run 19 out_data[77]_reg drove an SI 87 um away, 21.4 fF, which took
# 168.8 ps from its clock to QN.
set scan_load_distance 10.0
set buffered 0
lassign $tech(buffer) cell input pin
set master [[ord::get_db] findMaster $cell]
foreach entry $egress_registers {
    lassign $entry register next
    lassign [$register getLocation] x y
    foreach output [$register getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        set others {}
        set distance 0
        foreach load [[$output getNet] getITerms] {
            if {$load eq $output || [$load getInst] eq $next} {
                continue
            }
            lappend others $load
            lassign [[$load getInst] getLocation] load_x load_y
            set distance [expr {max($distance, abs($load_x - $x) + abs($load_y - $y))}]
        }
        if {![llength $others] || $distance <= $scan_load_distance * $dbu} {
            continue
        }
        set buffer [odb::dbInst_create $block $master scan_out_buffer_$buffered]
        $buffer setLocation [expr {$x - [$master getWidth]}] $y
        $buffer setPlacementStatus PLACED
        set scan_net [odb::dbNet_create $block scan_out_buffer_${buffered}_net]
        foreach load $others {
            $load disconnect
            $load connect $scan_net
        }
        [$buffer findITerm $input] connect [$output getNet]
        [$buffer findITerm $pin] connect $scan_net
        incr buffered
    }
}

# Drive a moved egress register's D through a buffer beside its driver when that driver stands
# more than data_load_distance away, and keep the buffer out of later repairs. The placement
# estimate of such a net reads low: in trial run 25 an AOI21x1 drove out_data[72]_reg/D over
# about 100 um, estimated at 15.8 fF after placement and extracted at 23.17 fF against the
# cell's 23.04 fF, so the margin repair never took it up. The buffer is a BUFx12f, because in
# top run 35 a BUFx4f drove out_data[2]_reg/D over that wire with 355.6 ps of slew.
set data_load_distance 40.0
set data_buffered 0
set data_buffers {}
regsub {^BUFx2_} $cell BUFx12f_ data_cell
set data_master [[ord::get_db] findMaster $data_cell]
if {$data_master eq "NULL"} {
    error "place: no master $data_cell"
}
foreach entry $egress_registers {
    set register [lindex $entry 0]
    set data [$register findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        continue
    }
    set data_net [$data getNet]
    set driver NULL
    foreach iterm [$data_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        continue
    }
    lassign [$register getLocation] x y
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) <= $data_load_distance * $dbu} {
        continue
    }
    set buffer [odb::dbInst_create $block $data_master egress_data_buffer_$data_buffered]
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    set buffered_net [odb::dbNet_create $block egress_data_buffer_${data_buffered}_net]
    $data disconnect
    $data connect $buffered_net
    [$buffer findITerm $input] connect $data_net
    [$buffer findITerm $pin] connect $buffered_net
    lappend data_buffers [$buffer getName]
    puts "place: [$register getName]/D buffered beside [[$driver getInst] getName] by [$buffer getName]"
    incr data_buffered
}

# Connect the buffers' supplies before they are made untouchable. global_connect passes over
# a dont_touch cell, and in top run 28 all 50 buffers were left off VDD and VSS.
global_connect
foreach name $data_buffers {
    set_dont_touch [get_cells $name]
}
puts "place: $data_buffered egress data inputs buffered beside their drivers"
detailed_placement
puts "place: $buffered egress registers drive their scan loads through a buffer"
puts "place: moved $moved egress registers, inverters and port buffers against their pins"

# Build the scan enable's buffer tree with a third of the slew limit to spare. Timing holds
# scan_en constant after placement, so the resizer never repairs its tree again, and run 11's
# routed tree reached 363 ps at the egress scan-enable pins against 320 ps.
# The estimate comes first: without it the repair timed wire load models and, in run 19, changed
# nothing. test_mode is freed as well. Held at 0, it makes the output of the reset pipeline's
# bypass gate a constant that the repair never reads, and in run 20 that gate drove the bypass
# of the four engine resets over 127 um, with 362.7 ps of slew in the shift mode.
set slew_margin 33
set cap_margin 10
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports test_mode]
puts "place: repaired slew and capacitance with scan_en and test_mode free and margins of $slew_margin% and $cap_margin%"

# Delay the input of each of the top's own dec_clk scan chains by two hold cells, about 40 ps
# each at the fast corner. Port budgets count from the mean register arrival, and once the engines'
# registers join that mean, as when the decoder is timed flat, it lies earlier at the fast corner
# than the top's own (19.7 ps in top run 40). With one cell, flat timing read -5.0 ps of hold
# from scan_in[33] in that run, whose first flop sits on a late leaf, and these paths kept 114 ps
# or more of setup slack with the scan enable free.
set delay_master [[ord::get_db] findMaster HB3xp67_ASAP7_75t_R]
foreach chain [dict get $scan_chains dec_clk] {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    set loads [$net getITerms]
    lassign [$bterm getFirstPinLocation] found x y
    foreach stage {1 2} {
        set delay [odb::dbInst_create $block $delay_master scan_in_delay_${chain}_$stage]
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        set delayed [odb::dbNet_create $block scan_in_delay_${chain}_${stage}_net]
        foreach load $loads {
            $load disconnect
            $load connect $delayed
        }
        [$delay findITerm A] connect $net
        [$delay findITerm Y] connect $delayed
        set net $delayed
    }
    puts "place: scan_in\[$chain\] delayed by two hold cells ahead of its loads"
}
detailed_placement
