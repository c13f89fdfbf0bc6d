source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] spares.tcl]
set_thread_count [flow_setting LAYOUT_THREADS 4]

# READ DESIGN
# Libraries of both corners are read here, but the tree is built and placed against the slow
# corner alone. The other scenes join once the tree stands.
read_libraries
read_db $results_dir/2_place.odb
define_scene func_slow -liberty $lib_files(slow)
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
flow_hook PRE_CTS_TCL

set block [ord::get_db_block]

# CELLS
use_repair_cells

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and above, which
# has 19, so a tree built to the stock value comes out long and over-buffered.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# registers around them. Their clock pins are taken off before the tree is built and hung on
# the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_clock_pins [list $inst [$iterm getNet]]
  $iterm disconnect
}

# CLOCK TREES
# One tree a clock: the core tree, and the fabric tree for the register port, the crossing logic
# and the pass-through stages. The skew bound is given because the builder otherwise spends
# skew on data paths. Buffers and bound are settings (flow/config.tcl).
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -apply_ndr none {*}$clock_tree_options
report_cts -out_file $reports_dir/3_cts_tree.rpt

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own in the ungated tree near its clock pin. The buffer is moved
# up the tree, one level at a time, until the SRAM is clocked ahead of the registers around it:
# the SRAM inputs need 50 ps of hold, and its outputs have setup to spare.
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_clock_lead 25             ;# ps at SS, ahead of the nearest leaf
set sram_clock_max_levels 4

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc clock_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Buffers below the root that drive register clock pins, walking only through buffers and
# inverters, so that gated branches are left out.
proc clock_leaf_buffers {root_net} {
  set leaves {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV)} $master_name]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[regexp {^(SDF|DFF)} $master_name]} {
        set drives_registers 1
      }
    }
    if {$drives_registers && [clock_driver $net] ne ""} {
      lappend leaves [[clock_driver $net] getInst]
    }
  }
  return $leaves
}

estimate_parasitics -placement
foreach entry $sram_clock_pins {
  lassign $entry sram root_net
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  foreach leaf [clock_leaf_buffers $root_net] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf buffer of [$root_net getName] for [$sram getName]"
  }
  set leaf_arrival [get_property [get_pins [clock_pin_name [$nearest findITerm Y]]] arrival_max_rise]

  set name [string map {. _ \\ {} [ _ ] {}} [$sram getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED

  set parent_net [clock_input_net $nearest]
  for {set level 1} {$level <= $sram_clock_max_levels} {incr level} {
    [$buffer findITerm A] connect $parent_net
    estimate_parasitics -placement
    set sram_arrival [get_property [get_pins [clock_pin_name $pin]] arrival_max_rise]
    set upper_driver [clock_driver $parent_net]
    if {$sram_arrival <= $leaf_arrival - $sram_clock_lead || $upper_driver eq ""
        || [clock_input_net [$upper_driver getInst]] in {"" NULL}} {
      break
    }
    [$buffer findITerm A] disconnect
    set parent_net [clock_input_net [$upper_driver getInst]]
  }
  puts [format "SRAM clock: %s on %s, %d levels above %s, %.1f ps against %.1f ps at the leaf" \
    [$sram getName] [$parent_net getName] $level [$nearest getName] $sram_arrival $leaf_arrival]
}
global_connect
detailed_placement

# CONSTRAINTS WITH THE TREE
# Port budgets follow the mean clock arrival only once the tree is built, so the constraints are
# read again, now for both modes.
read_modes {func fast shift slow shift fast}
set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_clock_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# REPAIR
set cts_setup_margin 10            ;# ps, for the wires to come
set cts_hold_margin 10             ;# ps, against extraction after routing
flow_hook PRE_REPAIR_TIMING_TCL

repair_design

repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose
if {[llength $spare_cluster_cells] || [llength $spare_cluster_pitch]} {
  spare_cells_check
}

# REPORTS
estimate_parasitics -placement
set timing_report $reports_dir/3_cts_timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $timing_report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/3_cts_limits.rpt
foreach scene {func_slow func_fast} {
  puts "Scene $scene"
  report_clock_latency -scenes $scene -digits 1
  report_clock_skew -scenes $scene -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_design_area

# OUTPUT
write_db $results_dir/3_cts.odb
write_def $results_dir/3_cts.def
