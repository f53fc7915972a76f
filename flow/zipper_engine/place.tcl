# Engine placement

# Build the scan enable's buffer tree with a third of the slew limit to spare, on placement
# estimates. In run 12 the routed tree reached 342.1 ps at four scan-enable pins against 320 ps,
# with the wire from the first buffer making most of it.
set slew_margin 33
set cap_margin 10
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
puts "place: repaired slew and capacitance with margins of $slew_margin% and $cap_margin%"

# Give the reset pin's asynchronous clears an input buffer of their own. Their removal checks
# need delay after the pin, while the same pin reaches the output clock gates' enables and the
# input registers' synchronous clear with setup to meet. In run 21 hold repair put an HB4xp67
# on each side of the one input buffer, and the enables missed setup by 49 ps after routing.
set bterm [$block findBTerm rst_n]
set port_net [$bterm getNet]
set input_buffer NULL
foreach iterm [$port_net getITerms] {
    set input_buffer [$iterm getInst]
}
if {[llength [$port_net getITerms]] != 1 || ![string match BUF* [[$input_buffer getMaster] getName]]} {
    error "place: rst_n does not end on one input buffer"
}
set clears {}
foreach load [[[$input_buffer findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal] && [[$load getMTerm] getName] in {RESETN SETN}} {
        lappend clears $load
    }
}
set clear_buffer [odb::dbInst_create $block [$input_buffer getMaster] rst_n_clear_buffer]
$clear_buffer setLocation {*}[$input_buffer getLocation]
$clear_buffer setPlacementStatus PLACED
set clear_net [odb::dbNet_create $block rst_n_clear]
foreach load $clears {
    $load disconnect
    $load connect $clear_net
}
[$clear_buffer findITerm A] connect $port_net
[$clear_buffer findITerm Y] connect $clear_net
detailed_placement
puts "place: rst_n drives [llength $clears] asynchronous clears through [$clear_buffer getName]"
