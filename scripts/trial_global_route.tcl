source [file join [file dirname [info script]] .. flow config.tcl]
set_thread_count [flow_setting LAYOUT_THREADS 8]

# READ DESIGN
read_libraries
read_db $results_dir/3_cts.odb
read_modes {func slow func fast}
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
# As the route stage has it, before any repair, so that arrangements are compared as placed.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $reports_dir/trial_congestion.rpt -allow_congestion -verbose

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 1 \
  > $reports_dir/trial_global_timing.rpt
report_wire_length -summary -global_route

write_def $results_dir/trial_global.def
