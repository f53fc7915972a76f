# Engine floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the window banks
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_cells} {
        continue
    }
    if {![regexp {u_bank_g(\d)_p(\d)} [$inst getName] -> group parity]} {
        error "floorplan: macro [$inst getName] is not a window bank"
    }
    dict set banks $group,$parity $inst
}
if {[dict size $banks] != 8} {
    error "floorplan: found [dict size $banks] window banks, expected 8"
}
set bank_master [[dict get $banks 0,0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# Size the core from the synthesized area
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set width [expr {sqrt($area / $utilization / $aspect_ratio)}]
set height [expr {$width * $aspect_ratio}]

# Round the height to rows that also land on the M4 pin grid, and the width to whole M5 tracks and sites
set height [expr {round($height / 2.16) * 2.16}]
set width [expr {round($width / 0.432) * 0.432}]
puts [format "floorplan: cell and macro area %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $area $width $height [expr {100.0 * $area / ($width * $height)}]]

# Leave a margin above and below the core so that the edge rails get vias to the straps. A multiple of
# 2.16 um keeps both the rows and the banks' M4 pins on their grids.
set margin 2.16
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $width $die_height] \
    -core_area [list 0 $margin $width [expr {$height + $margin}]] -site $tech(site)
source $tech(tracks)

# Place the banks in four columns by bit group, each with its logic channel on the west side
set channel [expr {($width - 4 * $bank_width) / 5}]
for {set group 0} {$group < 4} {incr group} {
    set x [expr {floor(($channel + $group * ($bank_width + $channel)) / 0.108) * 0.108}]
    foreach parity {0 1} {
        set y [expr {$parity == 0 ? $margin + $height - $bank_height : $margin}]
        set inst [dict get $banks $group,$parity]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
        $inst setPlacementStatus FIRM
    }
}
puts [format "floorplan: logic channels %.2f um wide" $channel]

# Keep global placement out of the bank rows but for a strip along each bank's pin face. No
# signal layer crosses a bank, so other logic placed between banks makes its nets detour through
# the middle band and overflows global routing. The blockages are soft, so that repair and hold
# buffers can still use the area.
set strip 3.24
foreach parity {0 1} {
    set bottom [expr {round(($parity == 0 ? $margin + $height - $bank_height : $margin) * $dbu)}]
    set top [expr {$bottom + round($bank_height * $dbu)}]
    set left 0
    for {set group 0} {$group < 4} {incr group} {
        set box [[dict get $banks $group,$parity] getBBox]
        set right [expr {[$box xMin] - round(($macro_halo_x + $strip) * $dbu)}]
        if {$right > $left} {
            [odb::dbBlockage_create $block $left $bottom $right $top] setSoft
        }
        set left [expr {[$box xMax] + round($macro_halo_x * $dbu)}]
    }
    [odb::dbBlockage_create $block $left $bottom [expr {round($width * $dbu)}] $top] setSoft
}

# Keep north and south pins off the M5 supply straps
proc clear_of_straps {x} {
    set track [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
    set start [expr {$::strap_offset - $::strap_width}]
    set span [expr {3 * $::strap_width + $::strap_spacing + 0.1}]
    while {1} {
        set phase [expr {fmod($track - $start + 100 * $::strap_pitch, $::strap_pitch)}]
        if {$phase > $span} {
            return $track
        }
        set track [expr {$track + 0.048}]
    }
}

# Spread one edge's pins in order
proc place_edge {edge pins first last} {
    set count [llength $pins]
    set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0}]
    set index 0
    foreach pin $pins {
        set along [expr {$first + $index * $step}]
        switch $edge {
            west {
                set y [expr {round(($along - 0.012) / 0.048) * 0.048 + 0.012}]
                place_pin -pin_name $pin -layer M4 -location [list 0 $y] -pin_size {0.192 0.024} -force_to_die_boundary
            }
            east {
                set y [expr {round(($along - 0.012) / 0.048) * 0.048 + 0.012}]
                place_pin -pin_name $pin -layer M4 -location [list $::width $y] -pin_size {0.192 0.024} -force_to_die_boundary
            }
            north {
                place_pin -pin_name $pin -layer M5 -location [list [clear_of_straps $along] $::die_height] -pin_size {0.024 0.192} -force_to_die_boundary
            }
            south {
                place_pin -pin_name $pin -layer M5 -location [list [clear_of_straps $along] 0] -pin_size {0.024 0.192} -force_to_die_boundary
            }
        }
        incr index
    }
}

# Order a row port pair by bit group, data and flag of a bit side by side
proc row_pins {prefix group} {
    set pins {}
    for {set bit [expr {32 * $group}]} {$bit < 32 * ($group + 1)} {incr bit} {
        lappend pins "${prefix}_data\[$bit\]" "${prefix}_flag\[$bit\]"
    }
    return $pins
}

# Place row ports west and east between the bank rows, bit group 0 at the south and controls in the
# middle. Rows then cross the engine in the middle band, because no signal layer crosses a bank row.
set band_bottom [expr {$margin + $bank_height + $macro_halo_y + 0.5}]
set band_top [expr {$margin + $height - $bank_height - $macro_halo_y - 0.5}]
foreach {edge prefix} {west in east out} {
    set pins [concat [row_pins $prefix 0] [row_pins $prefix 1] ${prefix}_valid ${prefix}_start]
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend pins "${prefix}_cfg\[$bit\]"
    }
    lappend pins {*}[row_pins $prefix 2] {*}[row_pins $prefix 3]
    place_edge $edge $pins $band_bottom $band_top
}

# Place events in the channel between bit groups 1 and 2 on the north edge
set middle [expr {2 * ($bank_width + $channel) + $channel / 2}]
place_edge north {event_valid event_corrected[0] event_corrected[1] event_vetoed event_failed} \
    [expr {$middle - 2.0}] [expr {$middle + 2.0}]

# Place clock, reset and scan enable at the south centre, each chain's pins under its stripe
place_edge south {rst_n dec_clk scan_en} [expr {$width / 2 - 3.0}] [expr {$width / 2 + 3.0}]
for {set chain 0} {$chain < 8} {incr chain} {
    set stripe [expr {$width / 8}]
    place_edge south [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
        [expr {($chain + 0.25) * $stripe}] [expr {($chain + 0.75) * $stripe}]
}
