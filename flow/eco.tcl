source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] spares.tcl]
set_thread_count [flow_setting LAYOUT_THREADS 4]

# READ DESIGN
# Each mode is timed at both corners, so that every repair sees setup at SS and hold at FF in
# functional and shift mode alike.
read_libraries
read_db [flow_setting ECO_INPUT $results_dir/final.odb]
read_modes {func slow func fast shift slow shift fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
use_repair_cells
set block [ord::get_db_block]

# PARASITICS
# The sign-off parasitics are used where they are given (ECO_SPEF), else the routed layout is
# extracted here. The kit has one set of RC rules, so one file serves every scene.
remove_fillers
if {[flow_setting ECO_SPEF ""] ne ""} {
  read_spef $::env(ECO_SPEF)
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results_dir/eco_before.spef
  read_spef $results_dir/eco_before.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Cells are recorded before the repair, so that only new, resized and moved cells are placed
# again and only their nets are routed again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
set eco_setup_margin 0             ;# ps
set eco_hold_margin 5              ;# ps, on extracted wires
flow_hook PRE_REPAIR_TIMING_TCL
global_route -start_incremental

repair_design

repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# PLACEMENT OF CHANGED CELLS
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Every net on a new, resized or moved cell loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $changed] cells new or resized, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports_dir/6_eco_congestion.rpt
check_placement -verbose
if {[llength $spare_cluster_cells] || [llength $spare_cluster_pitch]} {
  spare_cells_check
}

# DETAILED ROUTE
detailed_route -output_drc $reports_dir/6_eco_drc.rpt -verbose 1
write_db $results_dir/4_eco.odb

# FILL AND OUTPUT
# As in the finishing stage, the database and DEF go out ahead of extraction.
set fill_masters {}
foreach vt $vt_tags {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
drt::check_drc -output_file $reports_dir/6_eco_check_drc.rpt
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells [concat $fill_masters [list $tap_master]] $results_dir/final.v

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_design_area
