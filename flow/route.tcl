source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] spares.tcl]
set_thread_count [flow_setting LAYOUT_THREADS 4]

# READ DESIGN
# Each mode is timed at both corners, so that every repair sees setup at SS and hold at FF in
# functional and shift mode alike.
read_libraries
read_db $results_dir/3_cts.odb
read_modes {func slow func fast shift slow shift fast}
set_wire_rc -clock -layer M5
use_repair_cells

# GLOBAL ROUTE
# Signals stay on M2 to M7. M8 and M9 carry the supply mesh alone.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
flow_hook PRE_GLOBAL_ROUTE_TCL
global_route -congestion_report_file $reports_dir/4_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
set route_setup_margin 0           ;# ps
# A hold margin just under zero leaves out the padding for coupling that the repair would
# otherwise add to every end near zero. No limit asks for it, and it did not lift the worst ends.
# Hold is repaired again on extracted wires after routing.
set route_hold_margin -0.01        ;# ps
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

flow_hook PRE_REPAIR_TIMING_TCL
global_route -start_incremental

repair_design

repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/4_congestion_repair.rpt
check_placement -verbose
if {[llength $spare_cluster_cells] || [llength $spare_cluster_pitch]} {
  spare_cells_check
}

# ANTENNAS
# The ASAP7 technology file carries no antenna rules, so the check is expected to find nothing.
# Should it find a net, the repair uses wire jumpers, since the library has no diode.
if {[check_antennas -report_file $reports_dir/4_antennas_global.rpt] > 0} {
  repair_antennas -jumper_only
  check_antennas -report_file $reports_dir/4_antennas_repaired.rpt
}

# REPORTS AFTER GLOBAL ROUTE
estimate_parasitics -global_routing
set timing_report $reports_dir/4_global_timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $timing_report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/4_global_limits.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_wire_length -summary -global_route
report_design_area
write_db $results_dir/4_global.odb
write_guides $results_dir/4_global.guide

# DETAILED ROUTE
flow_hook PRE_DETAILED_ROUTE_TCL
detailed_route -output_drc $reports_dir/4_route_drc.rpt -verbose 1

# OUTPUT
write_db $results_dir/4_route.odb
write_def $results_dir/4_route.def
report_wire_length -summary -detailed_route
