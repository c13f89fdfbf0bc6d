set top $env(SYNTH_TOP)
set out $env(SYNTH_DIR)
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# Standard cells at the slow corner come first, since the first library sets the units.
read_liberty {*}$env(SYNTH_LIBS)

# CELLS
# Fractional drive strengths are barred by the platform to ease routing. DFFHQx4 and DFFLQx4 have
# no scan twin for the swap after the floorplan, and no scan flop has an asynchronous reset.
# Clock gates and scan flops come only from the RTL's own instances.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFASRHQN*
  DHL* DLL*
  ICG* SDF*
}

# REGISTERS
# Registers keep their names and polarity, and constant or duplicate ones stay, so that the
# netlist pairs register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n fabric_rst_n}

# THRESHOLD VOLTAGE
# The leakiest twin of a cell is priced this much larger, which bounds the SLVT share.
set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]

# DESIGN
read_rtl -top $top {*}$env(SYNTH_SOURCES)
if {$env(SYNTH_LANES) ne ""} {
  read_rtl -parameter LANES=$env(SYNTH_LANES)
}

# CONSTRAINTS
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Clock gates with a constant enable would otherwise be removed.
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

# SYNTHESIS
synthesize -stages $out/stages
write_netlist $out/$top.v

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
report_estimate > $out/estimate.txt

# The SLVT share is held to its cap here, since synthesis has no direct limit on it.
set cells [get_cells *]
set slvt [llength [get_cells * -filter "ref_name =~ *_ASAP7_75t_SL"]]
set share [expr {100.0 * $slvt / [llength $cells]}]
set cell_area 0.0
set macro_area 0.0
foreach cell $cells {
  if {[get_property $cell is_macro]} {
    set macro_area [expr {$macro_area + [get_property $cell area]}]
  } else {
    set cell_area [expr {$cell_area + [get_property $cell area]}]
  }
}
set summary [open $out/summary.txt w]
puts $summary [format "cells %d" [llength $cells]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "slvt_cells %d" $slvt]
puts $summary [format "slvt_pct %.1f" $share]
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
close $summary
if {$share > $env(SYNTH_SLVT_CAP)} {
  error [format "SLVT cells are %.1f%% of all cells, above the cap of %s%%" $share $env(SYNTH_SLVT_CAP)]
}
