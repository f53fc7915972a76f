# Top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# Find the engines and the FIFO macros
set engines [dict create]
set fifo_banks [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $engine_cell} {
        if {![regexp {^u_engine(\d)$} [$inst getName] -> index]} {
            error "floorplan: engine [$inst getName] is not one of u_engine0 to u_engine3"
        }
        dict set engines $index $inst
    } elseif {$master in $macro_cells} {
        if {![regexp {u_fifo_bank(\d)} [$inst getName] -> index]} {
            error "floorplan: macro [$inst getName] is not a FIFO bank"
        }
        dict set fifo_banks $index $inst
    }
}
if {[dict size $engines] != 4 || [dict size $fifo_banks] != 6} {
    error "floorplan: found [dict size $engines] engines and [dict size $fifo_banks] FIFO banks, expected 4 and 6"
}
set engine_master [[dict get $engines 0] getMaster]
set engine_width [microns [$engine_master getWidth]]
set engine_height [microns [$engine_master getHeight]]
set bank_master [[dict get $fifo_banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
puts [format "floorplan: engine %.3f x %.3f um, FIFO bank %.3f x %.3f um" \
    $engine_width $engine_height $bank_width $bank_height]

# Size the core from the engine row
# The height is cut to whole rows, which takes the remainder off the north band. Engines and banks
# sit on the 0.048 um M4 and M5 track pitch so that their pins land on the top's tracks.
set row_height $tech(row_height)
set height [expr {floor(($engine_height + 2 * $band_north_south) / $row_height) * $row_height}]
set width [snap [expr {$aspect_ratio * $height}] 0.432]

# Leave a margin above and below the core so that the edge rails get their vias to the straps
set margin 2.16
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $width $die_height] \
    -core_area [list 0 $margin $width [expr {$height + $margin}]] -site $tech(site)
source $tech(tracks)
set row_bottom [snap [expr {$margin + $band_north_south}] 0.048]

# Lay out the west band across the row
set column_a [snap $fifo_strip_outer 0.054]
set column_b [snap [expr {$column_a + $bank_width + $fifo_column_gap}] 0.054]
set west_band [snap [expr {$column_b + $bank_width + $fifo_strip_inner}] 0.432]
set strip_outer $column_a
set column_gap [expr {$column_b - $column_a - $bank_width}]
set strip_inner [expr {$west_band - $column_b - $bank_width}]

# Share the rest of the row between the engine gaps and the east band
set gap [expr {floor(($width - $west_band - 4 * $engine_width - $band_east) / 3 / 0.432) * 0.432}]
set east_band [expr {$width - $west_band - 4 * $engine_width - 3 * $gap}]
if {$gap < 0} {
    error [format "floorplan: engines %.3f um wide leave no gap in a core %.3f um wide" $engine_width $width]
}

# Place the engines west to east
dict for {index inst} $engines {
    set x [expr {$west_band + $index * ($engine_width + $gap)}]
    place_macro -macro_name [$inst getName] -location [list $x $row_bottom] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# Stagger the FIFO columns along the engine height
# Column B is offset by half a period, so every gap in one column is flanked by a bank of the other.
# Column A faces its pins west to the ingress registers, and column B is mirrored to face the read side.
set period [expr {($engine_height - $bank_height) / 2.5}]
if {$period > 2 * $bank_height} {
    error [format "floorplan: column period %.3f um is too long to stagger the FIFO banks" $period]
}
dict for {index inst} $fifo_banks {
    set step [expr {$index / 2 + ($index % 2) * 0.5}]
    set y [snap [expr {$row_bottom + $step * $period}] 0.048]
    if {$index % 2} {
        place_macro -macro_name [$inst getName] -location [list $column_b $y] -orientation MY -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $column_a $y] -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
}

# Find the largest free square in the core
# A square of side s fits where the core, shrunk by s/2, is not covered by the hard objects grown
# by s/2. Bisection on s gives the widest channel.
proc hard_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    return $boxes
}

proc square_fits {side core boxes} {
    set half [expr {$side / 2.0}]
    lassign $core cx0 cy0 cx1 cy1
    set cx0 [expr {$cx0 + $half}]
    set cy0 [expr {$cy0 + $half}]
    set cx1 [expr {$cx1 - $half}]
    set cy1 [expr {$cy1 - $half}]
    if {$cx0 > $cx1 || $cy0 > $cy1} {
        return 0
    }
    set grown {}
    set xs [list $cx0 $cx1]
    set ys [list $cy0 $cy1]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set box [list [expr {$x0 - $half}] [expr {$y0 - $half}] [expr {$x1 + $half}] [expr {$y1 + $half}]]
        lappend grown $box
        lappend xs [lindex $box 0] [lindex $box 2]
        lappend ys [lindex $box 1] [lindex $box 3]
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    foreach x $xs {
        foreach y $ys {
            if {$x < $cx0 || $x > $cx1 || $y < $cy0 || $y > $cy1} {
                continue
            }
            set covered 0
            foreach box $grown {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                return 1
            }
        }
    }
    return 0
}

set core_box [list 0 $margin $width [expr {$margin + $height}]]
set low 0.0
set high $height
while {$high - $low > 0.001} {
    set side [expr {($low + $high) / 2}]
    if {[square_fits $side $core_box [hard_boxes]]} {
        set low $side
    } else {
        set high $side
    }
}
set widest_channel $low

# Report the derived sizes
set handle [open $out/channels.rpt w]
foreach {label value} [list \
    "core width" $width "core height" $height "engine width" $engine_width "engine height" $engine_height \
    "west band" $west_band "strip to column A (c1)" $strip_outer "gap between columns (c2)" $column_gap \
    "strip from column B (c3)" $strip_inner "gap between engines" $gap "east band" $east_band \
    "south band" $band_north_south "north band" [expr {$height - $band_north_south - $engine_height}] \
    "FIFO column period" $period "gap inside a column" [expr {$period - $bank_height}] \
    "region beside a column A gap" [expr {$strip_outer + $bank_width + $column_gap}] \
    "region beside a column B gap" [expr {$column_gap + $bank_width + $strip_inner}] \
    "widest channel" $widest_channel] {
    puts $handle [format "%-30s %8.3f um" $label $value]
    puts [format "floorplan: %-30s %8.3f um" $label $value]
}
close $handle
if {$widest_channel > $channel_limit} {
    error [format "floorplan: a free square of %.3f um fits in the core, over the %.1f um channel limit" \
        $widest_channel $channel_limit]
}

# Keep south pins off the top's M5 straps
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
        set y [expr {round(($along - 0.012) / 0.048) * 0.048 + 0.012}]
        switch $edge {
            west {
                place_pin -pin_name $pin -layer M4 -location [list 0 $y] -pin_size {0.192 0.024} -force_to_die_boundary
            }
            east {
                place_pin -pin_name $pin -layer M4 -location [list $::width $y] -pin_size {0.192 0.024} -force_to_die_boundary
            }
            south {
                place_pin -pin_name $pin -layer M5 -location [list [clear_of_straps $along] 0] -pin_size {0.024 0.192} -force_to_die_boundary
            }
        }
        incr index
    }
}

proc bus {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Place ingress along the west edge in FIFO bank order, controls and dsp_clk at the middle
set ingress [concat [bus in_data 0 127] [bus in_rel 0 63] {dsp_clk dsp_rst_n in_valid in_type} [bus in_rel 64 255]]
place_edge west $ingress $row_bottom [expr {$row_bottom + $engine_height}]
place_edge west dec_rst_n [expr {$margin + 2.0}] [expr {$margin + 2.0}]

# Place egress along the east edge, controls at the middle
set egress [concat [bus out_data 0 63] {out_valid out_type} [bus out_data 64 127]]
place_edge east $egress $row_bottom [expr {$row_bottom + $engine_height}]

# Place dec_clk and test_mode at the south-west corner
place_edge south {dec_clk test_mode} 1.5 3.0

# Place each engine chain's scan pins under the engine's own
dict for {index inst} $engines {
    set origin [microns [lindex [$inst getLocation] 0]]
    for {set chain 0} {$chain < 8} {incr chain} {
        foreach direction {scan_in scan_out} {
            set box [[lindex [[$engine_master findMTerm "$direction\[$chain\]"] getMPins] 0] getBBox]
            set x [expr {$origin + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
            place_edge south "$direction\[[expr {8 * $index + $chain}]\]" $x $x
        }
    }
}

# Place the top's own chains, dsp_clk and one dec_clk chain in the west band, one in the middle gap
# beside scan_en and one in the east band
set middle [expr {$west_band + 2 * $engine_width + 1.5 * $gap}]
place_edge south {scan_in[34] scan_en scan_out[34]} [expr {$middle - 1.5}] [expr {$middle + 1.5}]
foreach {chain x} [list 32 [expr {$west_band / 2 - 2.0}] 33 [expr {$west_band / 2 + 2.0}] \
    35 [expr {$width - $east_band / 2}]] {
    place_edge south [list "scan_in\[$chain\]" "scan_out\[$chain\]"] [expr {$x - 0.5}] [expr {$x + 0.5}]
}
