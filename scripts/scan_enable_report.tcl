source [file join [file dirname [info script]] .. flow config.tcl]

set def_file [flow_setting SCAN_ENABLE_DEF $results_dir/final.def]
set spef_file [flow_setting SCAN_ENABLE_SPEF $results_dir/final.spef]
set report_file [flow_setting SCAN_ENABLE_REPORT $reports_dir/scan_enable.txt]
set shift_sdc [flow_setting SHIFT_SDC_FILE $flow_root/constraints/rdi_shift.sdc]

# SESSIONS
# Each corner is timed in a session of its own, as at sign-off.
if {![info exists ::env(SCAN_ENABLE_CORNER)]} {
  set sessions {}
  foreach corner {slow fast} {
    set ::env(SCAN_ENABLE_CORNER) $corner
    lappend sessions [list $corner [open "|[list [info nameofexecutable] -exit -no_init -no_splash [info script]] 2>@1"]]
  }
  unset ::env(SCAN_ENABLE_CORNER)

  set failed 0
  set report [open $report_file w]
  foreach session $sessions {
    lassign $session corner channel
    set output [read $channel]
    if {[catch {close $channel}] || ![string match "*ENABLE done*" $output]} {
      append output "\nFAIL $corner: the session ended without its report"
    }
    if {[regexp -line {^FAIL} $output]} {
      set failed 1
    }
    puts $report $output
  }
  close $report
  puts [exec grep -E {^(ENABLE|FAIL)} $report_file]
  puts "Scan enable report written to $report_file"
  exit $failed
}

set corner $::env(SCAN_ENABLE_CORNER)
set_thread_count 2

# READ DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $lib_files($corner) {
  read_liberty $lib
}
read_def $def_file
set ::clock_tree_built 1
read_sdc $shift_sdc
read_spef $spef_file

# ENDPOINTS
# The enable reaches the SE pin of every scan flop and the test enable of every clock gate.
# Spare flops of a committed list have their enable tied low and are left out.
set spare_names {}
set spare_list [flow_setting SPARE_LIST ""]
if {$spare_list ne ""} {
  set stream [open $spare_list]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^([^#,][^,]*),SDF} $line -> name]} {
      dict set spare_names $name 1
    }
  }
  close $stream
}
set flop_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"] {
  if {![dict exists $spare_names [get_full_name [get_cells -of_objects $pin]]]} {
    lappend flop_pins $pin
  }
}
if {[dict size $spare_names]} {
  puts "ENABLE $corner: [dict size $spare_names] spare flops of [file tail $spare_list] left out"
}
set gate_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]
puts "ENABLE $corner: [llength $flop_pins] scan flop SE pins, [llength $gate_pins] clock gate SE pins"
if {[llength $flop_pins] == 0 || [llength $gate_pins] == 0} {
  puts "FAIL $corner: no scan flops or clock gates found"
}

# WORST PATHS
set delay [expr {$corner eq "slow" ? "max" : "min"}]
foreach {group targets} [list core_flops [list -to [get_clocks core_clk] -through $flop_pins] \
                             fabric_flops [list -to [get_clocks fabric_clk] -through $flop_pins] \
                             clock_gates [list -through $gate_pins]] {
  set paths [find_timing_paths -from [get_ports scan_en] {*}$targets -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "FAIL $corner $group: no timed path from scan_en"
    continue
  }
  set path [lindex $paths 0]
  puts [format "ENABLE %s %s %s slack %.1f ps at %s" $corner $group \
    [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
  report_checks -from [get_ports scan_en] {*}$targets -path_delay $delay -digits 1 -fields {slew cap fanout}
}

# UNTIMED ENDPOINTS
set timed {}
foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set timed [get_full_name [get_property $path endpoint]] 1
}
set untimed 0
foreach pin [concat $flop_pins $gate_pins] {
  if {![dict exists $timed [get_full_name $pin]]} {
    incr untimed
  }
}
puts "ENABLE $corner: $untimed of [expr {[llength $flop_pins] + [llength $gate_pins]}] enable pins without a timed path"
if {$untimed} {
  puts "FAIL $corner: $untimed enable pins untimed"
}
puts "ENABLE done"
