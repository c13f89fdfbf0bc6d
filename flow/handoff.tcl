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
# The view is written from the functional constraints as this corner's hand-off session applied
# them, with clocks, derates and loads only. Case analysis, exceptions and port delays are left
# out, so that the view holds an arc for every port that some mode times (scan, and the hold of
# the resets), and each mode's hand-off constraints choose among them. Driving cells are left out
# too, because a view counts the driver into every arc and the integrator gives its own.
set applied $handoff_dir/sdc/rdi_func_$corner.applied.sdc
set source [open $applied]
set commands [split [string map [list "\\\n" ""] [read $source]] "\n"]
close $source
set view_sdc $handoff_dir/sdc/view_$corner.sdc
set target [open $view_sdc w]
foreach command $commands {
  if {![regexp {^(set_driving_cell|set_case_analysis|set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_input_delay|set_output_delay) } $command]} {
    puts $target $command
  }
}
close $target
set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $results_dir/final.spef

# VIEWS
# The writer's first line names the tool and its version, so it gives way to this script's name,
# and a rebuild with the same layout gives the same file.
proc restamp {path stamp} {
  set source [open $path]
  set lines [split [read $source] "\n"]
  close $source
  if {![regexp {generated-by} [lindex $lines 0]]} {
    error "$path does not start with the writer's stamp"
  }
  set target [open $path w]
  puts -nonewline $target [join [lreplace $lines 0 0 $stamp] "\n"]
  close $target
}

write_timing_model -library_name rdi_$corner $handoff_dir/rdi_$corner.lib
restamp $handoff_dir/rdi_$corner.lib "/* Written by flow/handoff.tcl from the final layout at the $corner corner. */"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/rdi.lef
  restamp $handoff_dir/rdi.lef "# Written by flow/handoff.tcl from the final layout."
}
