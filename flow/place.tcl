source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] checks.tcl]

# READ DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $lib_files(slow) {
  read_liberty $lib
}
set_dont_use $dont_use_cells
read_db $results_dir/1_floorplan.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
flow_hook PRE_GLOBAL_PLACE_TCL

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN STITCH
scan_stitch_chains
scan_enable_tree
global_connect

# SPARE CELLS
if {[llength $spare_cluster_cells] || [llength $spare_cluster_pitch]} {
  spare_cells_insert
}

# PORT BUFFERS
# Every switching port meets a buffer, so that the block's pins see one known load and drive. The
# buffers are kept from later repairs, which would otherwise take some out again.
buffer_ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match "BUF*" [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}

# A level may also put each port's own buffer at its pin. Timing-driven placement buffers some ports
# itself and places that buffer near the logic, up to 60 um from the pin, and a driver outside then
# sees the long port net through its resistance, which no timing view models. The port net is then
# kept from later repairs, which would otherwise rebuffer it.
if {$port_buffers_at_pins} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if {![string match "BUF*" [$master getName]]} {
      continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $net setDoNotTouch 1
    incr moved
  }
  puts "Port buffers: $moved placed at their pins"
}

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
flow_hook PRE_REPAIR_TIMING_TCL
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose
if {[llength $spare_cluster_cells] || [llength $spare_cluster_pitch]} {
  spare_cells_check
}

# FLOW CHECKS
check_macros
check_supplies
check_constrained_endpoints $reports_dir/2_place_unconstrained.rpt

# REPORTS
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set timing_report $reports_dir/2_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $timing_report
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/2_place_limits.rpt
report_design_area

# Threshold voltage mix
set vt_counts {}
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} {
    continue
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
    dict incr vt_counts $vt
    incr cell_count
  }
}
dict for {vt count} $vt_counts {
  puts [format "Threshold voltage %s: %d of %d cells, %.1f %%" $vt $count $cell_count [expr {100.0 * $count / $cell_count}]]
}

# Lane region density
# The region runs from the east banks, past a channel or a halo, to the detection buffer's halo,
# over the full core height.
set core [$block getCoreArea]
set lane_left [$core xMin]
set lane_right [$core xMax]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] eq $bank_master} {
    set lane_left [expr {max($lane_left, [$box xMax] + round($lane_region_gap * $dbu))}]
  } else {
    set lane_right [expr {min($lane_right, [$box xMin] - round($macro_halo * $dbu))}]
  }
}
set lane_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set overlap [expr {min([$box xMax], $lane_right) - max([$box xMin], $lane_left)}]
  if {$overlap > 0} {
    set lane_area [expr {$lane_area + double($overlap) * [$box dy]}]
  }
}
set region_area [expr {double($lane_right - $lane_left) * [$core dy]}]
puts [format "Lane region: x %.2f to %.2f um, cell density %.1f %%" \
  [expr {double($lane_left) / $dbu}] [expr {double($lane_right) / $dbu}] [expr {100.0 * $lane_area / $region_area}]]

flow_hook POST_PLACE_TCL

# OUTPUT
write_db $results_dir/2_place.odb
write_def $results_dir/2_place.def
write_verilog $results_dir/2_place.v
