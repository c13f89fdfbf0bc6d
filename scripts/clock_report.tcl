source [file join [file dirname [info script]] .. flow config.tcl]

set def_file [flow_setting CLOCK_DEF $results_dir/final.def]
set spef_file [flow_setting CLOCK_SPEF $results_dir/final.spef]
set report_file [flow_setting CLOCK_REPORT $reports_dir/clock_report.txt]
set modes [flow_setting CLOCK_MODES [list func $flow_root/constraints/rdi_func.sdc shift $flow_root/constraints/rdi_shift.sdc]]
set corners {slow fast}

# SCENES
# Each mode and corner is timed in a session of its own, as at sign-off, so that no corner's
# latency leaks into another. The first call starts the sessions side by side and collects
# their reports.
if {![info exists ::env(CLOCK_SCENE)]} {
  set sessions {}
  foreach {mode sdc} $modes {
    foreach corner $corners {
      set ::env(CLOCK_SCENE) [list $mode $sdc $corner]
      lappend sessions [list $mode $corner [open "|[list [info nameofexecutable] -exit -no_init -no_splash [info script]] 2>@1"]]
    }
  }
  unset ::env(CLOCK_SCENE)

  set failed 0
  set report [open $report_file w]
  foreach session $sessions {
    lassign $session mode corner channel
    set output [read $channel]
    set status [catch {close $channel}]
    set lines [lsearch -all -inline -regexp [split $output \n] {^(SCENE|CLOCK|SRAM|PORTS|TREE|FAIL|Error|\[ERROR)}]
    if {$status != 0 || [lsearch -regexp $lines {^SCENE done}] < 0} {
      lappend lines "FAIL $mode $corner: the session ended without its report"
    }
    if {[lsearch -regexp $lines {^FAIL}] >= 0} {
      set failed 1
    }
    puts $report [join $lines \n]
    puts [join $lines \n]
  }
  close $report
  puts "Clock report written to $report_file"
  exit $failed
}

lassign $::env(CLOCK_SCENE) mode sdc corner
set_thread_count 1

# READ DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $lib_files($corner) {
  read_liberty $lib
}
read_def $def_file

# CLOCK SLEW LIMITS
# The timers do not give back the clock-path limit of set_max_transition, so the constraints are
# run a second time in a bare interpreter where that command only takes note. Every other command
# does nothing there, and clocks stand for their name patterns. Limits keep the SDC's time unit,
# which is the libraries' (ps).
proc clock_slew_limits {sdc} {
  set reader [interp create]
  $reader eval {
    set limits {}
    proc unknown {args} {
      return ""
    }
    proc get_clocks {args} {
      return [list clocks {*}[lsearch -all -inline -not -glob $args -*]]
    }
    proc all_clocks {} {
      return [list clocks *]
    }
    rename source source_file
    proc source {file} {
      if {[file extension $file] eq ".sdc"} {
        uplevel #0 [list source_file $file]
      }
    }
    proc set_max_transition {args} {
      set clock_path 0
      set value ""
      set patterns {}
      foreach arg $args {
        if {$arg eq "-clock_path"} {
          set clock_path 1
        } elseif {[string match -* $arg]} {
          continue
        } elseif {[string is double -strict $arg]} {
          set value $arg
        } elseif {[lindex $arg 0] eq "clocks"} {
          lappend patterns {*}[lrange $arg 1 end]
        }
      }
      if {$clock_path && $value ne ""} {
        foreach pattern $patterns {
          lappend ::limits $pattern $value
        }
      }
    }
  }
  $reader eval [list source $sdc]
  set limits [$reader eval {set limits}]
  interp delete $reader
  return $limits
}

set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef_file

set slew_limits {}
foreach {pattern value} [clock_slew_limits $sdc] {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[string match $pattern $name]
        && (![dict exists $slew_limits $name] || $value < [dict get $slew_limits $name])} {
      dict set slew_limits $name $value
    }
  }
}

set prefix "$mode $corner"
puts "SCENE $prefix: $def_file"

# Pins are named as the database names them, with brackets escaped, so that get_pins finds them
# literally. The timer's own names carry no escapes.
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc slew {pin} {
  set value [get_property [get_pins $pin] slew_max]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return ""
  }
  return $value
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# CLOCK NETWORK
# Walks from the clock port through every cell that passes the clock on (buffers, inverters,
# gates and muxes) and stops at register and macro clock pins.
set register_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}

proc clock_network {port} {
  set tree {}
  set registers {}
  set macros {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [pin_name $iterm]
      if {[[$inst getMaster] isBlock]} {
        lappend macros $name
      } elseif {[dict exists $::register_clock_pins [plain $name]]} {
        lappend registers $name
      } else {
        lappend tree $name
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend tree [pin_name $output]
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $tree $registers $macros]
}

# Latency of a pin's rising edge, midway between early and late, as the port budgets count it.
# A pin that no rising edge reaches gets an empty value.
proc latency {pin} {
  set pin [get_pins $pin]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e9 || abs($late) > 1e9} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# PORT REGISTERS
# Registers that a path from an input ends at or a path to an output starts from.
set port_registers {}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
foreach {side ends} [list endpoint [list -from $inputs] startpoint [list -to [all_outputs]]] {
  foreach path [find_timing_paths {*}$ends -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path $side]
    if {[get_property $pin is_port]} {
      continue
    }
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# REPORT
set slew_file [file join [file dirname $::report_file] clock_slew_${mode}_${corner}.tsv]
set slews [open $slew_file w]
puts $slews "clock\tpin\tslew_ps"
set failed 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  lassign [clock_network $port] tree registers macros
  if {![llength $registers]} {
    puts "FAIL $prefix $clock_name: no register is reached from $port"
    set failed 1
    continue
  }

  # An ICG whose test enable is held at 1 passes no rising edge in the timer, so in shift mode
  # the registers behind the gates have no latency here. They are counted and left out.
  set latencies {}
  set untimed 0
  foreach pin $registers {
    set time [latency $pin]
    if {$time eq ""} {
      incr untimed
    } else {
      dict set latencies $pin $time
    }
  }
  if {![dict size $latencies]} {
    puts "FAIL $prefix $clock_name: no register has a clock edge"
    set failed 1
    continue
  }
  set values [dict values $latencies]
  set average [mean $values]
  puts [format "CLOCK %s %s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $prefix $clock_name [llength $registers] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    $average [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  if {$untimed} {
    puts "CLOCK $prefix $clock_name: $untimed registers get no rising edge from the timer and are left out"
  }

  set offsets {}
  if {[llength $macros]} {
    foreach pin $macros {
      if {[latency $pin] ne ""} {
        lappend offsets [expr {[latency $pin] - $average}]
      }
    }
  }
  if {[llength $offsets]} {
    puts [format "SRAM %s %s: %d clock pins, %+.1f to %+.1f ps from the mean" $prefix $clock_name \
      [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }

  set worst_offset 0.0
  set worst_pin ""
  set count 0
  dict for {pin time} $latencies {
    if {![dict exists $port_registers [plain [file dirname $pin]]]} {
      continue
    }
    incr count
    if {abs($time - $average) >= abs($worst_offset)} {
      set worst_offset [expr {$time - $average}]
      set worst_pin $pin
    }
  }
  if {$count} {
    puts [format "PORTS %s %s: %d port registers, farthest %+.1f ps from the mean at %s" \
      $prefix $clock_name $count $worst_offset $worst_pin]
  }

  set pins [concat $tree $registers $macros]
  set pin_slews {}
  set unmeasured {}
  set worst_slew 0.0
  set worst_slew_pin ""
  foreach pin $pins {
    set value [slew $pin]
    if {$value eq ""} {
      lappend unmeasured $pin
      continue
    }
    dict set pin_slews $pin $value
    puts $slews [format "%s\t%s\t%.1f" $clock_name $pin $value]
    if {$value > $worst_slew} {
      set worst_slew $value
      set worst_slew_pin $pin
    }
  }
  set summary [format "TREE %s %s: %d pins, largest slew %.1f ps at %s" \
    $prefix $clock_name [llength $pins] $worst_slew $worst_slew_pin]
  if {[llength $unmeasured]} {
    append summary ", [llength $unmeasured] pins without a slew such as [lindex $unmeasured 0]"
  }

  if {![dict exists $slew_limits $clock_name]} {
    puts "$summary, no limit in the constraints"
    continue
  }
  set limit [dict get $slew_limits $clock_name]
  puts [format "%s, limit %.1f ps" $summary $limit]
  if {[llength $unmeasured]} {
    puts "FAIL $prefix $clock_name: [llength $unmeasured] pins of the tree have no slew to check"
    set failed 1
  }
  set over {}
  dict for {pin value} $pin_slews {
    if {$value > $limit} {
      lappend over [list $pin $value]
    }
  }
  if {[llength $over]} {
    puts [format "FAIL %s %s: %d pins over the slew limit of %.1f ps" $prefix $clock_name [llength $over] $limit]
    foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
      puts [format "FAIL %s %s: slew %.1f ps at %s" $prefix $clock_name [lindex $item 1] [lindex $item 0]]
    }
    set failed 1
  }
}
close $slews
puts "SCENE done"
exit $failed
