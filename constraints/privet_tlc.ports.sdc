# clocks
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# A partition's view times the hold checks at its inputs with its own clock
# path at the early derate, where the capture clock of a hold check takes the
# late one; flat timing of trial-14 read u_port2/rst at -7.8 ps at FF, where
# the views gave +11.4. The gap is the clock latency at its latest register
# times (1 - 0.95 / 1.05): 213.6 ps at FF in the views' clock files gives
# 20.3 ps, so the hold checks at the partitions' inputs take 21 ps more. At
# SS the gap reaches 31.5 ps (330.9 ps); in trial-14's sign-off at SS no
# partition input was among the ten worst hold endpoints, the tenth of which
# kept 40.7 ps.
set partition_clock_pins [get_pins -quiet u_port*/clk]
if {[llength $partition_clock_pins] > 0} {
  set_clock_uncertainty -hold 29 $partition_clock_pins
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only, so their delays and setup times take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival csr_clk]

# receive and request
set core_inputs [get_ports {rx* req*}]
set_input_delay {*}$core -max 350 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

# delivery
set delivery_inputs [get_ports dlv*]
set_input_delay {*}$core -max 500 $delivery_inputs
set_input_delay {*}$core -min 0 $delivery_inputs

# ras
set ras_outputs [get_ports ras*]
set_output_delay {*}$core -max 450 $ras_outputs
set_output_delay {*}$core -min 0 $ras_outputs

# register port
set register_inputs [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set_input_delay {*}$register -max 4500 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set register_outputs [get_ports {csr_ack csr_err csr_rdata*}]
set_output_delay {*}$register -max 4500 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# scan, chains 0 to 7 on clk and chain 8 on csr_clk
# The tester's pins take the budgets of the receive inputs and RAS outputs.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 350 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 450 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$core -max 350 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$register -max 350 [get_ports {scan_in[8]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$register -max 450 [get_ports {scan_out[8]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[8]}]

# resets
# rst_n and csr_rst_n are asynchronous and reach the first stage of their
# synchronizers (and the bypass in test mode). The path is bounded without
# clock latency and has no hold check.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {rst_n csr_rst_n}]
set_false_path -hold -from [get_ports {rst_n csr_rst_n}]

# register clock and core clock
# The clocks are asynchronous. The bridge passes a four-phase request and
# acknowledge through two-stage synchronizers and holds its data meanwhile,
# so every path between the clocks is bounded by one core period, without
# clock latency, and has no hold check. No clock group is set, because that
# would drop the bound.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks csr_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks csr_clk]
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]
