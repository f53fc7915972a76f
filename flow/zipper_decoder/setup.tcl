# Top set-up

# Design
set top zipper_decoder
set rtl_files [concat [lsort [glob rtl/top/*.sv]] [lsort [glob rtl/common/*.sv]]]
set macro_cells {fakeregfile_64x64}
set engine_cell zipper_engine

# Engine views
# The engines are hard blocks here. Each stage reads their abstract and the Liberty of its own corner,
# and Yosys takes the slow view as a black box in place of the engine RTL.
set engine_views build/zipper_decoder/views
lappend tech(macro_lefs) $engine_views/$engine_cell.lef
foreach corner {slow fast typical} {
    lappend tech(libs,$corner) $engine_views/${engine_cell}_$corner.lib
}
if {[info commands ::ord::get_db] eq ""} {
    lappend tech(macro_libs) $engine_views/${engine_cell}_slow.lib
}

# The engine's layout joins the top's in the finishing stage
set macro_layouts [list $engine_views/$engine_cell.gds]

# The engine's own report gives its mean clock insertion, to which the top's registers are tapped
set engine_report $engine_views/$engine_cell.rpt

# Clock and run
set clock_port dec_clk
set clock_period 941
set threads 10

# Constraints by mode; the flow times func with scan_en free
set sdc_files [dict create func constraints/zipper_decoder_func.sdc shift constraints/zipper_decoder_shift.sdc]
set sdc_flow constraints/zipper_decoder_func.sdc

# Layers
set signal_layers $tech(zipper_decoder,signal)
set clock_layers $tech(zipper_decoder,clock)
set supply_layers $tech(zipper_decoder,supply)
set supply_layer [lindex $supply_layers end]
set rc_file build/tech/zipper_decoder.rc.tcl

# Floorplan
set aspect_ratio 2.5
set band_north_south 12.0
set band_east 8.0
set fifo_strip_outer 3.0
set fifo_column_gap 0.5
set fifo_strip_inner 3.0
set channel_limit 12.0
set macro_halo_x 0.54
set macro_halo_y 0.54

# Power grid
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 10.8
set strap_offset 5.4
set fifo_strap_pitch 2.976
set fifo_strap_offset 1.2
# An M8 row of 0.62 um takes a stack of eight cuts, whose M6 landing (0.60 um) stays under the
# deck's 640 nm limit for M6.
set mesh_row_width 0.62
set mesh_row_spacing 1.0
set mesh_row_pitch 3.24
# Eight column pairs span one 50 um bump pitch, and the quarter-pitch offset puts three columns
# of the pad's net under every 16 um bump pad of either rail.
set mesh_column_width 2.0
set mesh_column_spacing 1.125
set mesh_column_pitch 6.25
set mesh_column_offset 1.5625
set stack_cut_pitch 0.078
set mesh_cut_pitch 0.114

# Global route
# Run 11 routed with hold 17 ps worse than its global-route estimate on the status registers.
# The margin stays below that, because the egress port paths keep only about 16 ps of hold at
# FF against the mean arrival, and a larger margin puts hold buffers on them.
set grt_hold_margin 12

# ECO
# Mend hold to 6 ps, because flat timing reads paths into an engine worse than the top does
# with the engine's view. In top run 35 the ECO held every path at 2 ps or more, and flat
# timing read -0.2 ps at FF from scan_in[3] into u_engine0.
set eco_hold_target 6.0

# Aim the top's registers 25 ps inside the skew limit across the hierarchy. The limit is the
# specification's, and the margin covers the difference between the engine's view and flat
# timing (17.6 ps at the earliest engine register in top run 38).
set skew_limit 100.0
set eco_skew_margin 25.0

# Aim each egress register 10 ps inside the output budget from the dec_clk pin, which is the
# period less the output delay and the setup uncertainty (941 - 380 - 28 ps).
set egress_ports {out_valid out_type out_data[*]}
set egress_limit 533.0
set eco_egress_margin 10.0

# Scan
set scan_chains [dict create dsp_clk {32} dec_clk {33 34 35}]
set scan_chain_limit 1000
set scan_exclude {*u_sync_* *u_reset_*}
set scan_enable scan_en

# Placement
set place_density 0.60

# Clock trunk and H-tree
# The trunk runs 6 um below the engine pins, in the middle of the 12 um south band.
set trunk_depth 6.0
set trunk_pitch 150.0
# The trunk keeps each layer's minimum width, because the deck takes only the widths in each
# layer's width table, and a wider M6 wire is an even multiple of the minimum (M6.W.3).
set trunk_width 1*
set trunk_spacing 0.064
set tap_stages_max 24
set leaf_distance 10.0
# A leaf buffer's registers span at most 60 um (half perimeter), in runs of 40 um
set leaf_span 60.0
set leaf_group_span 40.0
# A delay stage adds about 19 ps, so the tolerance is half that, or a tap flips between early and late
set tap_tolerance 10.0
set leaf_tolerance 10.0
set leaf_rounds_max 10
set register_distance 30.0
# A port register further than port_tolerance from the top's mean moves to a leaf within
# port_leaf_tolerance of it, which leaves room under sign-off's 47 ps (5% of the period) for the
# change from global-route estimates to extraction.
set port_tolerance 30.0
set port_leaf_tolerance 15.0
# The top's registers, the egress registers among them, lead the engines' register mean by
# 15 ps, so that egress data reaches the ports within 533 ps of the clock pin edge while every
# dec_clk register stays within 100 ps of every other. The egress registers keep to the top's
# own mean, because the output budget's minimum counts from the mean arrival, and egress
# registers that led it took a hold delay cell of 118 to 135 ps on their port paths at global
# route in trials with 25 and 45 ps of lead.
set top_lead 15.0
set egress_lead 15.0
