source [file join [file dirname [info script]] config.tcl]
set_thread_count [flow_setting LAYOUT_THREADS 4]

# READ DESIGN
# The final reports time each mode at both corners.
read_libraries
read_db [flow_setting FINISH_INPUT $results_dir/4_route.odb]
read_modes {func slow func fast shift slow shift fast}

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to the wires on M1.
# Each gap takes fillers of its neighbours' threshold voltage.
set fill_masters {}
foreach vt $vt_tags {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# CHECKS
check_placement -verbose -report_file_name $reports_dir/5_placement.rpt
check_antennas -report_file $reports_dir/5_antennas.rpt
drt::check_drc -output_file $reports_dir/5_drc.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports_dir/5_grid_$net.rpt
}

# OUTPUT
# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells [concat $fill_masters [list $tap_master]] $results_dir/final.v

# PARASITICS
# The platform gives M8 and M9 no resistance, which stops the grid analysis. The values are those
# of the extraction rules. Signals never reach these layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef

# REPORTS
set timing_report $reports_dir/5_final_timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $timing_report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/5_final_limits.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
foreach scene {func_slow func_fast} {
  puts "Scene $scene"
  report_clock_latency -scenes $scene -digits 1
}
report_wire_length -summary -detailed_route
report_design_area
