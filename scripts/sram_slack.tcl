source [file join [file dirname [info script]] .. flow config.tcl]

set def_file [flow_setting SRAM_SLACK_DEF $results_dir/final.def]
set spef_file [flow_setting SRAM_SLACK_SPEF $results_dir/final.spef]
set report_file [flow_setting SRAM_SLACK_REPORT $reports_dir/sram_slack.txt]
set shift_sdc [flow_setting SHIFT_SDC_FILE $flow_root/constraints/rdi_shift.sdc]

# SESSIONS
# One mode and corner a session, as at sign-off: setup at SS and hold at FF.
if {![info exists ::env(SRAM_SLACK_SCENE)]} {
  set sessions {}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set ::env(SRAM_SLACK_SCENE) [list $mode $corner]
      lappend sessions [open "|[list [info nameofexecutable] -exit -no_init -no_splash [info script]] 2>@1"]
    }
  }
  unset ::env(SRAM_SLACK_SCENE)

  set failed 0
  set report [open $report_file w]
  foreach channel $sessions {
    set output [read $channel]
    if {[catch {close $channel}] || ![string match "*SRAM done*" $output]} {
      append output "\nFAIL: a session ended without its report"
    }
    if {[regexp -line {^FAIL} $output]} {
      set failed 1
    }
    puts $report $output
  }
  close $report
  puts [exec grep -E {^(SRAM|FAIL)} $report_file]
  exit $failed
}

lassign $::env(SRAM_SLACK_SCENE) mode corner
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
read_sdc [expr {$mode eq "func" ? $sdc_file : $shift_sdc}]
read_spef $spef_file

# WORST PATHS
# A path meets an SRAM only at its start or its end, since the macros are sequential.
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]
set srams [get_cells -filter "ref_name =~ fakeram*"]
if {[llength $srams] != 9} {
  puts "FAIL $mode $corner: [llength $srams] SRAMs found, 9 expected"
}

proc touches_sram {path} {
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {[get_property $pin is_port]} {
      continue
    }
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      return 1
    }
  }
  return 0
}

# Paths belong to the search that found them, so each is reported before the next search.
proc describe {path} {
  return [format "slack %.1f ps from %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set worst {}
foreach direction {-from -to} {
  set paths [find_timing_paths $direction $srams -path_delay $delay -group_path_count 1]
  if {[llength $paths]} {
    lappend worst [list [get_property [lindex $paths 0] slack] [describe [lindex $paths 0]]]
  }
}
if {[llength $worst] == 0} {
  puts "FAIL $mode $corner: no path through an SRAM"
} else {
  puts "SRAM $mode $corner $check through_sram [lindex [lsort -real -index 0 $worst] 0 1]"
}

set other ""
foreach path [find_timing_paths -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 \
                -unique_paths_to_endpoint] {
  if {![touches_sram $path] && ($other eq "" || [get_property $path slack] < [lindex $other 0])} {
    set other [list [get_property $path slack] [describe $path]]
  }
}
if {$other eq ""} {
  puts "FAIL $mode $corner: no path clear of the SRAMs"
} else {
  puts "SRAM $mode $corner $check elsewhere [lindex $other 1]"
}
puts "SRAM done"
