# Engine set-up

# Design
set top zipper_engine
set rtl_files [concat [lsort [glob rtl/engine/*.sv]] [lsort [glob rtl/common/*.sv]]]
set macro_cells {fakeregfile_128x64}

# Clock and run
set clock_period 941
set threads 8

# Constraints by mode; the flow times func with scan_en free
set sdc_files [dict create func constraints/zipper_engine_func.sdc shift constraints/zipper_engine_shift.sdc]
set sdc_flow constraints/zipper_engine_func.sdc

# Layers
set signal_layers $tech(zipper_engine,signal)
set clock_layers $tech(zipper_engine,clock)
set supply_layer $tech(zipper_engine,supply)
set rc_file build/tech/zipper_engine.rc.tcl

# Floorplan
set utilization 0.52
set utilization_tolerance 0.01
set aspect_ratio 1.5

# Keep 1.08 um clear beside each bank so that logic and hold buffers stay off the 210 M4 pins
# on its west face, 0.144 um apart, and leave the router room to reach them. Rows are cut
# symmetrically, so the east face gets the same. Above and below, 0.54 um keeps rail ends
# and endcaps off the macro edge.
set macro_halo_x 1.08
set macro_halo_y 0.54

# Power grid
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.976
set strap_offset 1.488

# Scan
set scan_chains [dict create dec_clk {0 1 2 3 4 5 6 7}]
set scan_chain_limit 1000
set scan_exclude {*u_sync_* *u_reset_*}
set scan_enable scan_en

# Placement
set place_density 0.60

# Global route
# Hold is repaired with the margin that the block loses when the top is timed flat
set grt_hold_margin 6

# Repair slew with a quarter of the limit to spare on routed estimates, since extraction read
# up to 18% more on the nets of engine run 27 (380 ps at global route, 450.7 ps after routing)
set grt_slew_margin 25
set grt_cap_margin 10

# ECO
set eco_hold_target 2.0
