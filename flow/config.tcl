# DESIGN
set design rdi
set flow_root [file normalize [file join [file dirname [info script]] ..]]

proc flow_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Hooks carry tool settings that stay outside the layout scripts, as in the OpenROAD flow.
proc flow_hook {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    uplevel #0 [list source $::env($name)]
  }
}

set netlist     [flow_setting SYNTH_NETLIST_FILES $flow_root/build/synth/rdi.v]
set sdc_file    [flow_setting SDC_FILE $flow_root/constraints/rdi_func.sdc]
set results_dir [flow_setting RESULTS_DIR $flow_root/build/flow]
set reports_dir [flow_setting REPORTS_DIR $results_dir/reports]
file mkdir $results_dir $reports_dir

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
# Threshold voltages as in synthesis; the first gives taps and scan buffers.
set vt_tags {}
foreach vt [flow_setting SYNTH_VT {LVT SLVT}] {
  lappend vt_tags [string range $vt 0 end-2]
}
set vt_first [lindex $vt_tags 0]

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set bank_master fakeram_256x64
set buffer_master fakeram7_128x64
set macro_lefs [list $platform_dir/lef/$bank_master.lef $platform_dir/lef/$buffer_master.lef]

# LIBERTY BY CORNER
# The SRAM views are typical only and go into every corner.
foreach {corner tag} {slow SS typical TT fast FF} {
  set lib_files($corner) {}
  foreach vt $vt_tags {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend lib_files($corner) [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib.gz]] 0]
    }
    lappend lib_files($corner) $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  lappend lib_files($corner) $lib_dir/$bank_master.lib $lib_dir/$buffer_master.lib
}

# FLOORPLAN
set site asap7sc7p5t
set core_utilization 0.48
set core_aspect 2.0                ;# width over height
set core_margin 2.16
# Frozen outline: 4,994.8 um2 of cells and 5,979.1 um2 of macros at 48% need 22,864 um2, and the
# height steps by 2.16 um to keep rows and M4 pin tracks aligned, so the core is 211.68 x 105.84 um.
set frozen_core_width 211.68
set frozen_core_height 105.84
set outline_step 2.16              ;# lcm of the 0.27 um row and the 0.048 um M4 track pitch
set macro_halo 1.08
set bank_channel 16.416            ;# 14 um of tapped row plus a halo on each side
# The four banks of each row from west to east: the space before each bank and its orientation.
# R0 has its pins on the west edge, MY on the east edge.
set bank_columns [list $bank_channel R0 0 MY $bank_channel R0 0 MY]
set lane_region_gap $bank_channel  ;# from the east banks to the lane region
set tap_master TAPCELL_ASAP7_75t_$vt_first

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_edges {
  west  {spec_* ctrl_* core_clk core_rst_n fabric_clk fabric_rst_n scan_*}
  east  {det_*}
  north {pcw_in_*}
  south {pcw_out_*}
}
set pin_middle_third {north south}
set pin_source_lef ""               ;# an abstract whose pin positions are kept, if given
set pin_order_lef ""                ;# an abstract whose pin order along each edge is kept, if given

# SCAN
set scan_core_chains 7
set scan_fabric_chain 7
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_buffer_master BUFx2_ASAP7_75t_$vt_first
set scan_enable_buffer_master BUFx4_ASAP7_75t_$vt_first
set scan_enable_fanout 24
set sync_first_stage {(^|[./])stage1(\$\S*|_reg)?$}

# POWER GRID
# The core straps from M5 to M8, which a level may strengthen; the rest of the grid is in the
# floorplan script.
set m5_straps {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_straps {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set m7_straps {-width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0}
set m8_straps {-width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0}
# The first M9 strap is centred 3.5 um into the core, so that VSS has a strap at both the west and
# the east edge: the detection buffer at the east edge dropped 28 mV on VSS when its nearest VSS
# strap lay 41 um away.
set m9_straps {-width 2.0 -spacing 23.0 -pitch 50.0 -offset 3.5}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set max_signal_layer M7
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER) M7

# PLATFORM SCRIPTS
set ::env(TAP_CELL_NAME) $tap_master
set ::env(MACRO_ROWS_HALO_X) $macro_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_halo

# PLACEMENT
# Fractional drives are barred to ease routing, as in synthesis, and repairs add no clock gates or
# flops without scan.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL*}
set place_density 0.60
set place_setup_margin 0
set port_buffers_at_pins 0         ;# 1 puts each port's buffer at its pin (flow/place.tcl)

# SPARE CELLS
# A level that carries spare cells for metal-only fixes sets both, for example to the mix below
# every 26 um (flow/spares.tcl). Empty settings place none.
set spare_cluster_cells {}         ;# cells of one cluster, without the threshold suffix
set spare_cluster_pitch {}         ;# um between cluster sites, one value or x and y
# A cluster holds what the frame-number ECO drew on most: a scan flop, two inverters, the two-input
# gates, one AND-OR and one OR-AND term and a buffer, since its wider terms (OR3, AO221, AO32, OA22)
# each take two of these. Both tie cells stand in each cluster, the low one tying every input.
set spare_mix_frame_eco {TIELOx1 TIEHIx1 SDFHx1 INVx1 INVx1 NAND2x1 NOR2x1 AND2x2 OR2x2 AO21x1 OA21x2 BUFx2}

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 20              ;# ps, port registers must sit within 30 ps of the mean
set clock_tree_options {}          ;# further options of the tree builder

# THREADS
set_thread_count [flow_setting LAYOUT_THREADS 8]

# STAGES AFTER THE TREE
# These stages read both corners' libraries and time the modes at the corners given. The SRAM
# views are typical and serve in each corner.
set shift_sdc_file [flow_setting SHIFT_SDC_FILE $flow_root/constraints/rdi_shift.sdc]
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* ICG* SDF*}
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc read_libraries {} {
  foreach corner {slow fast} {
    foreach lib $::lib_files($corner) {
      read_liberty $lib
    }
  }
}

# Hold between the clocks in shift mode is repaired to at least these slacks (from, to, ps), where a
# level promises the SoC more than the mode's own check. The repair then reads the shift constraints
# with a hold uncertainty between the clocks of the mode's 10 ps plus that slack.
set shift_crossing_hold {}

proc read_modes {scenes} {
  set ::clock_tree_built 1
  uplevel #0 [list read_sdc -mode func $::sdc_file]
  set shift_sdc $::shift_sdc_file
  if {[llength $::shift_crossing_hold]} {
    set shift_sdc $::results_dir/shift_repair.sdc
    set stream [open $shift_sdc w]
    puts $stream [list source $::shift_sdc_file]
    foreach {from to slack} $::shift_crossing_hold {
      puts $stream "set_clock_uncertainty -hold [expr {10 + $slack}] -from \[get_clocks $from\] -to \[get_clocks $to\]"
    }
    close $stream
  }
  uplevel #0 [list read_sdc -mode shift $shift_sdc]
  foreach {mode corner} $scenes {
    define_scene ${mode}_$corner -mode $mode -liberty $::lib_files($corner)
  }
  uplevel #0 [list source $::platform_dir/setRC.tcl]
}

# Delay cells are freed for hold repair in front of the SRAM pins, which need 50 ps of hold at
# every corner.
proc use_repair_cells {} {
  set_dont_use $::repair_dont_use
  unset_dont_use $::hold_delay_cells
}

# LEVEL
# The speed grade reads its own settings last, in place of those above that it changes.
flow_hook FLOW_LEVEL_CONFIG
