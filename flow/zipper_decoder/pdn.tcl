# Top power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, band straps and the mesh; the M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Space the stacked cuts for the deck, which wants wider V6 and V8 spacing than pdngen's arrays
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $mesh_cut_pitch

# Stack from the engines' M5 supply pins to the mesh
define_pdn_grid -name engines -voltage_domains CORE -macro -cells $engine_cell \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid engines -layers {M5 M8} -cut_pitch $stack_cut_pitch

# Cross the FIFO banks' M4 supply pins with M5 straps and stack those to the mesh
define_pdn_grid -name fifo_banks -voltage_domains CORE -macro -cells $macro_cells \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid fifo_banks -layer M5 -width $strap_width -spacing $strap_spacing -pitch $fifo_strap_pitch -offset $fifo_strap_offset
add_pdn_connect -grid fifo_banks -layers {M4 M5}
add_pdn_connect -grid fifo_banks -layers {M5 M8} -cut_pitch $stack_cut_pitch

pdngen
