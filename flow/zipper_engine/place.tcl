# Engine placement

# Build the scan enable's buffer tree with a third of the slew limit to spare, on placement
# estimates. In run 12 the routed tree reached 342.1 ps at four scan-enable pins against 320 ps,
# with the wire from the first buffer making most of it.
set slew_margin 33
set cap_margin 10
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
puts "place: repaired slew and capacitance with margins of $slew_margin% and $cap_margin%"
