# Times in ps, capacitance in fF, as in the ASAP7 libraries.

# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 50 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 50 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# Clocks are propagated once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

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

# Core ports and chains 0 to 6
set core_ports [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n spec_tdata[*] spec_tvalid spec_tlast det_tready scan_en
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {spec_tready det_tdata[*] det_tvalid det_tlast
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_ports -max 4000 $core_inputs
set_input_delay {*}$core_ports -min 0 $core_inputs
set_output_delay {*}$core_ports -max 4000 $core_outputs
set_output_delay {*}$core_ports -min 0 $core_outputs

# Fabric ports and chain 7
set fabric_ports [at_mean_arrival fabric_clk]
set fabric_inputs [get_ports {fabric_rst_n ctrl_req ctrl_we ctrl_addr[*] ctrl_wdata[*]
  pcw_in_data[*] pcw_in_side[*] scan_in[7]}]
set fabric_outputs [get_ports {ctrl_ack ctrl_rdata[*] ctrl_irq pcw_out_data[*] pcw_out_side[*]
  scan_out[7]}]
set_input_delay {*}$fabric_ports -max 4000 $fabric_inputs
set_input_delay {*}$fabric_ports -min 0 $fabric_inputs
set_output_delay {*}$fabric_ports -max 4000 $fabric_outputs
set_output_delay {*}$fabric_ports -min 0 $fabric_outputs

# SCAN ENABLE
# scan_en is timed like any input here, so its tree to every SE and clock-gate TE pin is checked.
# It has the shift budget against each clock.
set_input_delay {*}$fabric_ports -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_ports -min 0 -add_delay [get_ports scan_en]

# CLOCK CROSSINGS
# In shift and capture both clock ports are driven from the tester's one scan clock, so the two
# clocks are timed together and paths between them get ordinary setup and hold checks.
