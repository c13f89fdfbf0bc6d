source [file join [file dirname [info script]] config.tcl]
set_thread_count [flow_setting LAYOUT_THREADS 4]

# READ DESIGN
# The metal-only ECO's DEF is the final layout as it stands: nothing is placed, sized, filled or
# routed here. This stage writes the database, the netlist and the parasitics from it, and reports.
read_libraries
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(METAL_ECO_DEF)
read_modes {func slow func fast shift slow shift fast}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# CHECKS
check_placement -verbose -report_file_name $reports_dir/6_eco_placement.rpt
check_antennas -report_file $reports_dir/6_eco_antennas.rpt
drt::check_drc -output_file $reports_dir/6_eco_check_drc.rpt

# OUTPUT
set fill_masters {}
foreach vt $vt_tags {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_db $results_dir/final.odb
write_verilog -remove_cells [concat $fill_masters [list $tap_master]] $results_dir/final.v

# PARASITICS
# As in the finishing stage, M8 and M9 take the extraction rules' resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef

# REPORTS
set timing_report $reports_dir/6_eco_timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $timing_report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/6_eco_limits.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_design_area
