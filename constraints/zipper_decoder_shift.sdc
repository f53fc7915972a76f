# Zipper decoder, scan shift mode

# Clocks
create_clock -name dec_clk -period 10000 [get_ports dec_clk]
create_clock -name dsp_clk -period 10000 [get_ports dsp_clk]
set_clock_uncertainty -setup 28 [get_clocks dec_clk]
set_clock_uncertainty -setup 32 [get_clocks dsp_clk]
set_clock_uncertainty -hold 8 [get_clocks {dec_clk dsp_clk}]

# Mode pins
# Hold scan_en high so that every chain shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode high so that each reset reaches its flops straight from the pin.
set_case_analysis 1 [get_ports test_mode]

# Engine configuration chain
# Each engine drives out_cfg[7:6] from tie cells, and its timing model has no arc to those pins, so
# hold them at 0 to keep the next engine's in_cfg[7:6] from showing as unconstrained.
set_case_analysis 0 [get_pins {u_engine*/out_cfg[6] u_engine*/out_cfg[7]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The FIFO macros have only a typical view, so their cells get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set dsp_arrival [at_mean_arrival dsp_clk]
set dec_arrival [at_mean_arrival dec_clk]

# Scan chains
# Chain 32 is the top's own dsp_clk chain, and every other chain is on dec_clk.
set dec_scan_in {}
set dec_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    if {$chain != 32} {
        lappend dec_scan_in "scan_in\[$chain\]"
        lappend dec_scan_out "scan_out\[$chain\]"
    }
}
set_input_delay {*}$dsp_arrival -max 3000 [get_ports {scan_in[32]}]
set_input_delay {*}$dsp_arrival -min 0 [get_ports {scan_in[32]}]
set_input_delay {*}$dec_arrival -max 3000 [get_ports $dec_scan_in]
set_input_delay {*}$dec_arrival -min 0 [get_ports $dec_scan_in]
set_output_delay {*}$dsp_arrival -max 3000 [get_ports {scan_out[32]}]
set_output_delay {*}$dsp_arrival -min 0 [get_ports {scan_out[32]}]
set_output_delay {*}$dec_arrival -max 3000 [get_ports $dec_scan_out]
set_output_delay {*}$dec_arrival -min 0 [get_ports $dec_scan_out]

# Ingress, dsp_clk
set ingress_ports [get_ports {in_valid in_type in_data[*] in_rel[*]}]
set_input_delay {*}$dsp_arrival -max 480 $ingress_ports
set_input_delay {*}$dsp_arrival -min 0 $ingress_ports

# Egress, dec_clk
set egress_ports [get_ports {out_valid out_type out_data[*]}]
set_output_delay {*}$dec_arrival -max 380 $egress_ports
set_output_delay {*}$dec_arrival -min 0 $egress_ports

# Clock domain crossings
# The FIFO pointers cross as Gray codes into two-flop synchronizers, and the type column is read only
# after the write pointer that covers it has passed its synchronizer. The at-speed bound is kept in
# shift, where no chain crosses between the clocks.
set_max_delay 900 -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks dec_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks dec_clk] -to [get_clocks dsp_clk]
# Drop hold across the crossings, where the two clocks have no fixed phase.
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks dec_clk]
set_false_path -hold -from [get_clocks dec_clk] -to [get_clocks dsp_clk]

# Asynchronous resets
# In test mode each reset pin drives the synchronous resets of its domain directly. It is still
# asynchronous to both clocks, so it keeps the crossing bound and no hold check.
set_max_delay 900 -ignore_clock_latency -from [get_ports {dsp_rst_n dec_rst_n}]
set_false_path -hold -from [get_ports {dsp_rst_n dec_rst_n}]
