source [file join [file dirname [info script]] config.tcl]

# One corner a session: with several corners loaded, a timing view takes the slow corner's clock to
# output at the fast corner too.
set corner [flow_setting HANDOFF_CORNER slow]
set handoff_dir [flow_setting HANDOFF_DIR $flow_root/build/handoff]
file mkdir $handoff_dir

# READ DESIGN
foreach lib $lib_files($corner) {
  read_liberty $lib
}
read_db $results_dir/final.odb

# CONSTRAINTS
# The view is written from the functional constraints without the driving cells of the inputs,
# because a view counts the driver into every arc and the integrator gives its own.
set ::clock_tree_built 1
set source [open $sdc_file]
set lines [split [read $source] "\n"]
close $source
set view_sdc $handoff_dir/view_constraints.sdc
set target [open $view_sdc w]
foreach line $lines {
  if {![string match "set_driving_cell*" $line]} {
    puts $target $line
  }
}
close $target
read_sdc $view_sdc
read_spef $results_dir/final.spef

# VIEWS
write_timing_model -library_name rdi_$corner $handoff_dir/rdi_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/rdi.lef
}
