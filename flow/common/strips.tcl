# Macro strip blockages

# Block the M4 strips that a macro's obstruction leaves open inside its outline
# The SRAM views stop their M4 obstruction 0.1 um short of the outline's east and west faces. The
# router landed vias in that strip that sign-off reads as spacing to the macro (engine run 37),
# so every strip without a signal pin is blocked while the router runs.
proc block_macro_strips {} {
    set block [ord::get_db_block]
    set layer [[$block getTech] findLayer M4]
    set blockages {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set width [$master getWidth]
        set height [$master getHeight]
        set orient [$inst getOrient]
        switch $orient {
            R0 {set mirror {0 0}}
            MY {set mirror {1 0}}
            MX {set mirror {0 1}}
            R180 {set mirror {1 1}}
            default {error "block_macro_strips: [$inst getName] is placed $orient"}
        }

        # Collect the M4 signal pin shapes in the master's frame
        set pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] eq $layer} {
                        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }

        # Find the open strips beside each M4 obstruction
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] ne $layer} {
                continue
            }
            set strips {}
            if {[$box xMin] > 0} {
                lappend strips [list 0 [$box yMin] [$box xMin] [$box yMax]]
            }
            if {[$box xMax] < $width} {
                lappend strips [list [$box xMax] [$box yMin] $width [$box yMax]]
            }
            if {[$box yMin] > 0} {
                lappend strips [list [$box xMin] 0 [$box xMax] [$box yMin]]
            }
            if {[$box yMax] < $height} {
                lappend strips [list [$box xMin] [$box yMax] [$box xMax] $height]
            }
            foreach strip $strips {
                lassign $strip x1 y1 x2 y2
                set open 0
                foreach pin $pins {
                    lassign $pin px1 py1 px2 py2
                    if {$px1 < $x2 && $px2 > $x1 && $py1 < $y2 && $py2 > $y1} {
                        set open 1
                        break
                    }
                }
                if {$open} {
                    continue
                }

                # Place the strip in the design's frame
                if {[lindex $mirror 0]} {
                    lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
                }
                if {[lindex $mirror 1]} {
                    lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
                }
                set outline [$inst getBBox]
                set left [$outline xMin]
                set bottom [$outline yMin]
                lappend blockages [odb::dbObstruction_create $block $layer \
                    [expr {$left + $x1}] [expr {$bottom + $y1}] [expr {$left + $x2}] [expr {$bottom + $y2}]]
            }
        }
    }
    puts "flow: blocked [llength $blockages] M4 strips inside macro outlines"
    return $blockages
}
