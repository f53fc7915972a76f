# Top pictures

source flow/common/open.tcl
read_corner slow
read_stage grt
set_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set whole [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set corner {0 0 70 70}

# Draw the whole top and its south-west corner without the supply wires
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $whole -width 1000 $build/grt/top.png
save_image -area $corner -width 1000 $build/grt/southwest.png
puts "image: wrote $build/grt/top.png and southwest.png"

# Route again, then draw and dump the routing congestion map
global_route -congestion_iterations 50
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $build/grt/congestion.csv
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $whole -width 1000 $build/grt/congestion.png
save_image -area $corner -width 1000 $build/grt/southwest_congestion.png
puts "image: wrote $build/grt/congestion.png, southwest_congestion.png and congestion.csv"
exit
