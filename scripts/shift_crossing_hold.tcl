source [file join [file dirname [info script]] .. flow config.tcl]

# SHIFT-MODE CROSSING HOLD
# In shift mode both clock ports come from the tester's one scan clock, and the top may bring the
# two pins of an instance up to 31 ps apart (Tambov-RDI integration, "Clocks, resets and modes").
# That margin comes out of the hold slack at FF of the paths between the domains, so each level
# must keep each direction at or above the figure of the released level rdi on its final layout:
# 47.1 ps from core_clk to fabric_clk and 31.2 ps from fabric_clk to core_clk. The compact
# derivative, a new layout, must keep the 31 ps itself in each direction.
set def_file [flow_setting CROSSING_DEF $results_dir/final.def]
set spef_file [flow_setting CROSSING_SPEF $results_dir/final.spef]
set shift_sdc [flow_setting SHIFT_SDC_FILE $flow_root/constraints/rdi_shift.sdc]
set report_file [flow_setting CROSSING_REPORT $reports_dir/shift_crossing_hold.txt]
set floors [list \
  core_clk fabric_clk [flow_setting CROSSING_FLOOR_CORE_TO_FABRIC 47.1] \
  fabric_clk core_clk [flow_setting CROSSING_FLOOR_FABRIC_TO_CORE 31.2]]
set corner fast
set_thread_count [flow_setting CROSSING_THREADS 4]

set failures 0
set summary [list "Shift-mode hold between the clock domains at FF, slack in ps" \
  "layout $def_file" "parasitics $spef_file" "constraints $shift_sdc" ""]
set details ""

proc fail {text} {
  incr ::failures
  lappend ::summary "FAIL $text"
  puts "FAIL $text"
}

proc finish {} {
  file mkdir [file dirname $::report_file]
  set report [open $::report_file w]
  puts $report [join $::summary "\n"]
  puts $report ""
  puts -nonewline $report $::details
  close $report
  puts "Report written to $::report_file"
  if {$::failures} {
    puts "SHIFT CROSSING HOLD FAIL"
    exit 1
  }
  puts "SHIFT CROSSING HOLD PASS"
  exit 0
}

# READ DESIGN
# One corner, FF, with the clocks propagated through the built trees. The layout is a DEF, read
# with the LEFs, or a database (.odb). A file that is missing or fails to read ends the check.
foreach {what path} [list layout $def_file parasitics $spef_file constraints $shift_sdc] {
  if {![file readable $path]} {
    fail "$what $path cannot be read"
  }
}
if {$failures} {
  finish
}
if {[catch {
  foreach lib $lib_files($corner) {
    read_liberty $lib
  }
  if {[file extension $def_file] eq ".odb"} {
    read_db $def_file
  } else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    read_def $def_file
  }
  set ::clock_tree_built 1
  read_sdc $shift_sdc
} message]} {
  fail "reading the design: $message"
  finish
}

# PARASITICS
# The SPEF must be that of this layout: any warning while it is read, such as an instance that
# is not on the net the SPEF gives it, fails the check.
utl::teeStringBegin
set status [catch {read_spef $spef_file} message]
set spef_log [utl::teeStringEnd]
if {$status} {
  fail "reading the parasitics: $message"
  finish
}
set spef_warnings [regexp -all -line -inline {^\[(?:WARNING|ERROR) [^\]]+\].*$} $spef_log]
if {[llength $spef_warnings]} {
  fail "$spef_file does not match the layout: [llength $spef_warnings] warnings, first: [lindex $spef_warnings 0]"
  finish
}

if {[catch {
  foreach clock {core_clk fabric_clk} {
    set found [get_clocks -quiet $clock]
    if {[llength $found] == 0} {
      fail "no clock $clock in $shift_sdc"
    } elseif {![get_property [lindex $found 0] is_propagated]} {
      fail "clock $clock is not propagated"
    }
  }

  # Every driver of a net with a load must have its parasitics. Cell outputs left open (unused RAM
  # read bits, carry outputs) have no wire and so no entry in the SPEF.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "the parasitic annotation could not be read back"
  } else {
    set open_outputs 0
    set missing {}
    foreach line [split $annotation "\n"] {
      if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        # An input port without parasitics
        lappend missing $name
        continue
      }
      # A pin without a net reads back as NULL.
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "NULL" || [llength $net] == 0 ||
          [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
          [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
        incr open_outputs
      } else {
        lappend missing $name
      }
    }
    append details [format "Parasitics: %d drivers unannotated, of which %d drive no load\n\n" \
      $unannotated $open_outputs]
    if {[llength $missing]} {
      fail "[llength $missing] drivers with loads have no parasitics in $spef_file, first [lindex $missing 0]"
    } elseif {$open_outputs != $unannotated} {
      fail "the list of unannotated drivers could not be read back ($open_outputs of $unannotated)"
    }
  }
} message]} {
  fail "checking the design: $message"
}
if {$failures} {
  finish
}

# WORST PATHS
# Paths are launched by one clock and captured by the other; a port path counts with the clock of
# its input delay, as scan_en is timed against fabric_clk. A direction without a path fails.
if {[catch {
  foreach {from to floor} $floors {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
                 -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      fail "$from to $to: no hold path found"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      fail "$from to $to: the worst path has no slack ($slack)"
      continue
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    # The floors are given to 0.1 ps, and the slack is held to them as printed: on the released
    # layout core_clk to fabric_clk reads 47.08 ps, which is its floor of 47.1 ps.
    set shown [format %.1f $slack]
    set verdict [expr {$shown >= $floor ? "PASS" : "FAIL"}]
    set line [format "%s %s to %s: hold %+.1f ps at FF, floor %.1f ps (%s, from %s)" \
      $verdict $from $to $slack $floor $endpoint $startpoint]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    lappend summary $line
    puts $line

    append details [format "Worst hold path, %s to %s: slack %.3f ps\n" $from $to $slack]
    with_output_to_variable text [list report_checks -from [get_clocks $from] -to [get_clocks $to] \
      -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 2]
    append details $text "\n"
    append details "Ten worst endpoints, $from to $to\n"
    with_output_to_variable text [list report_checks -from [get_clocks $from] -to [get_clocks $to] \
      -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 2]
    append details $text "\n"
  }
} message]} {
  fail "timing the paths: $message"
}
finish
