# Times in ps, capacitance in fF, as in the ASAP7 libraries.

# CLOCKS
create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name fabric_clk -period 1666.67 [get_ports fabric_clk]
set_clock_uncertainty -setup 50 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# Clocks are propagated once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift is off in functional mode, which also holds the clock gates' test enable low.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they take a wider derate at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# Spectrum input and detection output
set core_ports [at_mean_arrival core_clk]
set core_inputs [get_ports {spec_tdata[*] spec_tvalid spec_tlast det_tready}]
set core_outputs [get_ports {spec_tready det_tdata[*] det_tvalid det_tlast}]
set_input_delay {*}$core_ports -max 355 $core_inputs
set_input_delay {*}$core_ports -min 0 $core_inputs
set_output_delay {*}$core_ports -max 355 $core_outputs
set_output_delay {*}$core_ports -min 0 $core_outputs

# Register port
set fabric_ports [at_mean_arrival fabric_clk]
set ctrl_inputs [get_ports {ctrl_req ctrl_we ctrl_addr[*] ctrl_wdata[*]}]
set ctrl_outputs [get_ports {ctrl_ack ctrl_rdata[*] ctrl_irq}]
set_input_delay {*}$fabric_ports -max 830 $ctrl_inputs
set_input_delay {*}$fabric_ports -min 0 $ctrl_inputs
set_output_delay {*}$fabric_ports -max 830 $ctrl_outputs
set_output_delay {*}$fabric_ports -min 0 $ctrl_outputs

# Point-cloud bus
set bus_inputs [get_ports {pcw_in_data[*] pcw_in_side[*]}]
set bus_outputs [get_ports {pcw_out_data[*] pcw_out_side[*]}]
set_input_delay {*}$fabric_ports -max 750 $bus_inputs
set_input_delay {*}$fabric_ports -min 0 $bus_inputs
set_output_delay {*}$fabric_ports -max 750 $bus_outputs
set_output_delay {*}$fabric_ports -min 0 $bus_outputs

# Scan chains
# Chains 0 to 6 hold core flip-flops and chain 7 fabric ones. The delays only keep the ports from
# being unconstrained, since the chain ends are cut below.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_ports -max 355 $core_scan_inputs
set_input_delay {*}$core_ports -min 0 $core_scan_inputs
set_output_delay {*}$core_ports -max 355 $core_scan_outputs
set_output_delay {*}$core_ports -min 0 $core_scan_outputs
set_input_delay {*}$fabric_ports -max 830 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_ports -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_ports -max 830 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_ports -min 0 [get_ports {scan_out[7]}]

# Scan data moves only while scan_en is 1, which this mode holds at 0. Shift mode times the chains.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# CLOCK CROSSINGS
# The clocks are asynchronous. Every crossing ends in a two-flop synchronizer or is data held
# stable until a synchronized request samples it, so its delay is bounded to one core period and
# hold is not checked.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# ASYNCHRONOUS RESETS
# Each reset pin goes only to the first stage of its domain's reset synchronizer, so it is bounded
# like a crossing and has no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
