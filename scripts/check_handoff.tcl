source [file join [file dirname [info script]] .. flow config.tcl]

set views_dir [flow_setting HANDOFF_VIEWS $flow_root/handoff]
set check_dir [flow_setting HANDOFF_CHECK_DIR $flow_root/build/handoff/check]
set report_file $check_dir/readback.txt
set sdc_sources [list func $sdc_file shift [flow_setting SHIFT_SDC_FILE $flow_root/constraints/rdi_shift.sdc]]
set checks {slow setup fast hold}
file mkdir $check_dir

# TOLERANCES
# Port slack of the view against the block's own, in ps. The view may read up to 2.5 ps better,
# because a driving cell sees a pin of the view as one capacitance, where the block's extracted
# port net shields part of its load behind wire resistance (2 ps on a few register port inputs).
# The view may read worse by the credit that the block's own timing takes for the clock path
# that a launching register shares with the reference register of an output budget. That is
# about the derate spread, a tenth, of the largest clock latency at a register, which each block
# session measures on the final layout (261 ps at SS and 155 ps at FF in release 1.0). Where the
# block's worst path of a port takes a larger clock reconvergence credit, that credit is the
# port's limit: on the frame-number ECO of release 1.0 the reference register of the shift-mode
# outputs became one in the window crossbar, and scan_out[3] took 17.6 ps at FF.
set optimism_limit 2.5
set derate_spread 0.10

set groups {
  stream   {spec_* det_*}
  register {ctrl_*}
  bus      {pcw_*}
  reset    {*_rst_n}
  scan     {scan_*}
}

set group_order {}
foreach {group patterns} $groups {
  lappend group_order "$group in" "$group out"
}
lappend group_order "other in" "other out"

proc group_of {port direction} {
  set suffix [expr {$direction eq "input" ? "in" : "out"}]
  foreach {group patterns} $::groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return "$group $suffix"
      }
    }
  }
  return "other $suffix"
}

# PORT SLACKS
# One line a port: name, direction, the worst slack of its paths or "none", whether that path
# passes an SRAM macro, whose timing view is typical only, whether it ends on a path delay
# bound that ignores clock latency, and the clock reconvergence credit of that path. A bound that
# ignores clock latency can't be carried by a view, which folds the block's clock latency into its
# checks, so these ports are listed but not held to the limits.
# Clock ports are listed with "clock" in place of a slack.
proc port_slacks {check} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set lines {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      continue
    }
    if {$name in $clock_ports} {
      lappend lines [list PORT $name $direction clock 0 0 0]
      continue
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    with_output_to_variable ends [list report_checks $side $port -path_delay $delay -format end -digits 4]
    set slacks [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $ends]
    set slack none
    set sram 0
    set free 0
    set credit 0
    if {[llength $slacks]} {
      set slack [tcl::mathfunc::min {*}[lmap {match value} $slacks { set value }]]
      with_output_to_variable path [list report_checks $side $port -path_delay $delay -format full]
      set sram [regexp {\(fakeram} $path]
      if {[regexp {data arrival time(.*?)data required time} $path -> required]} {
        set free [expr {[regexp -line {\s(max|min)_delay$} $required] && ![regexp {clock network delay} $required]}]
      }
      if {[regexp -line {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism$} $path -> value]} {
        set credit [expr {abs($value)}]
      }
    }
    lappend lines [list PORT $name $direction $slack $sram $free $credit]
  }
  return [lsort -index 1 $lines]
}

if {[info exists ::env(CHECK_SCENE)]} {
  lassign $::env(CHECK_SCENE) side mode corner
  set check [dict get $checks $corner]

  # BLOCK
  # The final layout with its parasitics, under the block's own constraints.
  if {$side eq "block"} {
    foreach lib $lib_files($corner) {
      read_liberty $lib
    }
    read_db $results_dir/final.odb
    set ::clock_tree_built 1
    read_sdc [dict get $sdc_sources $mode]
    read_spef $results_dir/final.spef
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set lines [list [list DIE [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]]
    set latency 0.0
    foreach pin [all_registers -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && $arrival > $latency} {
        set latency $arrival
      }
    }
    if {$latency <= 0.0} {
      puts "FAIL block $mode $corner: no clock arrival at any register"
      exit 1
    }
    lappend lines [list LATENCY $latency]
    lappend lines {*}[port_slacks $check]
  }

  # VIEW
  # The abstract and the timing view in a wrapper, under the hand-off constraints alone, with the
  # kit's cells for the driving cells. Four sessions run side by side, one thread each.
  if {$side eq "view"} {
    set_thread_count 1
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs [list $views_dir/rdi.lef]] {
      read_lef $lef
    }
    foreach lib $lib_files($corner) {
      read_liberty $lib
    }
    read_liberty $views_dir/rdi_$corner.lib
    read_verilog $check_dir/rdi_wrapper.v
    link_design rdi_wrapper
    read_sdc $views_dir/rdi_$mode.sdc
    set cell [lindex [get_lib_cells */rdi] 0]
    set lines {}
    foreach line [port_slacks $check] {
      lappend line [expr {[$cell find_liberty_port [lindex $line 1]] ne "NULL"}]
      lappend lines $line
    }
  }

  set target [open $check_dir/${side}_${mode}_$corner.txt w]
  puts $target [join $lines "\n"]
  close $target
  puts "SCENE done"
  exit 0
}

set failures 0
set notes {}
proc fail {text} {
  incr ::failures
  puts "FAIL $text"
}

proc scene_lines {side mode corner} {
  set path $::check_dir/${side}_${mode}_$corner.txt
  if {![file exists $path]} {
    puts "FAIL $path is missing"
    exit 1
  }
  set source [open $path]
  set lines [split [string trim [read $source]] "\n"]
  close $source
  return $lines
}

# BLOCK PORTS
# The block's sessions run first, in the layout tool, which reads the final database.
set block_ports {}
set die {}
foreach {mode sdc} $sdc_sources {
  foreach {corner check} $checks {
    foreach line [scene_lines block $mode $corner] {
      switch -- [lindex $line 0] {
        DIE {
          set die [lrange $line 1 2]
        }
        PORT {
          dict set block_ports [lindex $line 1] [lindex $line 2]
        }
      }
    }
  }
}

# WRAPPER
set directions {}
set widths {}
dict for {port direction} $block_ports {
  set bus $port
  set width 0
  if {[regexp {^(\w+)\[(\d+)\]$} $port -> bus bit]} {
    set width [expr {$bit + 1}]
  }
  dict set directions $bus $direction
  if {![dict exists $widths $bus] || $width > [dict get $widths $bus]} {
    dict set widths $bus $width
  }
}
set declarations {}
set connections {}
dict for {bus direction} $directions {
  set width [dict get $widths $bus]
  lappend declarations "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$bus;"
  lappend connections "    .$bus\($bus\)"
}
set wrapper [open $check_dir/rdi_wrapper.v w]
puts $wrapper "module rdi_wrapper ([join [dict keys $directions] {, }]);"
puts $wrapper [join $declarations "\n"]
puts $wrapper "  rdi u_rdi (\n[join $connections ",\n"]\n  );"
puts $wrapper "endmodule"
close $wrapper

# ABSTRACT
# Every port of the block is a pin of the abstract, on its specified edge and layer, and the
# abstract is as large as the die.
read_lef $tech_lef
read_lef $views_dir/rdi.lef
set master [[ord::get_db] findMaster rdi]
if {$master eq "NULL"} {
  fail "abstract: no macro rdi in $views_dir/rdi.lef"
} else {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {abs($width - [lindex $die 0]) > 1e-3 || abs($height - [lindex $die 1]) > 1e-3} {
    fail [format "abstract: size %.3f x %.3f um, die %.3f x %.3f um" $width $height {*}$die]
  }
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      dict set lef_pins [$mterm getName] $mterm
    }
  }
  foreach port [dict keys $lef_pins] {
    if {![dict exists $block_ports $port]} {
      fail "abstract: pin $port is no port of the block"
    }
  }
  set checked 0
  dict for {port direction} $block_ports {
    if {![dict exists $lef_pins $port]} {
      fail "abstract: no pin $port"
      continue
    }
    set required ""
    foreach {edge patterns} $pin_edges {
      foreach pattern $patterns {
        if {[string match $pattern $port]} {
          set required $edge
        }
      }
    }
    set layer [expr {$required in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
    set shapes 0
    foreach pin [[dict get $lef_pins $port] getMPins] {
      foreach box [$pin getGeometry] {
        incr shapes
        set placed "no edge"
        if {[$box xMin] == 0} {
          set placed west
        } elseif {[$box xMax] == [$master getWidth]} {
          set placed east
        } elseif {[$box yMax] == [$master getHeight]} {
          set placed north
        } elseif {[$box yMin] == 0} {
          set placed south
        }
        set shape_layer [[$box getTechLayer] getName]
        set position [expr {([$box xMin] + [$box xMax]) / 2.0 / [$master getWidth]}]
        if {$placed ne $required || $shape_layer ne $layer} {
          fail "abstract: $port on $placed $shape_layer, specified $required $layer"
        } elseif {$required in $pin_middle_third && ($position < 1.0 / 3 || $position > 2.0 / 3)} {
          fail [format "abstract: %s at %.1f%% of the %s edge, outside its middle third" $port [expr {100 * $position}] $required]
        }
      }
    }
    if {!$shapes} {
      fail "abstract: pin $port has no shape"
    }
    incr checked
  }
  puts [format "ABSTRACT %d pins checked for edge and layer, size %.3f x %.3f um" $checked $width $height]
}

# VIEW SESSIONS
# Each mode and corner is read in a fresh session of its own.
set sessions {}
foreach {mode sdc} $sdc_sources {
  foreach {corner check} $checks {
    file delete $check_dir/view_${mode}_$corner.txt
    set ::env(CHECK_SCENE) [list view $mode $corner]
    lappend sessions [list $mode $corner [open "|[list [info nameofexecutable] -exit -no_init -no_splash [info script]] 2>@1"]]
  }
}
unset ::env(CHECK_SCENE)
foreach session $sessions {
  lassign $session mode corner channel
  set output [read $channel]
  set status [catch {close $channel}]
  set log [open $check_dir/view_${mode}_$corner.log w]
  puts -nonewline $log $output
  close $log
  if {$status || ![regexp -line {^SCENE done$} $output]} {
    puts "FAIL view $mode $corner: the session ended without its report, see $check_dir/view_${mode}_$corner.log"
    exit 1
  }
}

# COMPARISON
set rows {}
set limits {}
set details {}
foreach {mode sdc} $sdc_sources {
  foreach {corner check} $checks {
    set view {}
    foreach line [scene_lines view $mode $corner] {
      dict set view [lindex $line 1] [lrange $line 2 end]
    }
    set worst {}
    set largest {}
    set counts {}
    set pessimism_limit ""
    foreach line [scene_lines block $mode $corner] {
      if {[lindex $line 0] eq "LATENCY"} {
        set pessimism_limit [expr {$derate_spread * [lindex $line 1]}]
        dict set limits "$mode $check" $pessimism_limit
      }
    }
    if {$pessimism_limit eq ""} {
      fail "$mode $check: the block's timing gives no clock latency"
      continue
    }
    foreach line [scene_lines block $mode $corner] {
      if {[lindex $line 0] ne "PORT"} {
        continue
      }
      lassign $line - port direction block_slack sram free credit
      if {![dict exists $view $port]} {
        fail "$mode $check: port $port is missing from the view"
        continue
      }
      lassign [dict get $view $port] - view_slack - - - liberty
      if {!$liberty} {
        fail "$mode $check: the timing view has no pin $port"
        continue
      }
      if {$block_slack eq "clock" || ($block_slack eq "none" && $view_slack eq "none")} {
        continue
      }
      if {$view_slack eq "none"} {
        fail "$mode $check: no arc of the view times $port (block slack $block_slack ps)"
        continue
      }
      if {$block_slack eq "none"} {
        fail "$mode $check: the view times $port (slack $view_slack ps), which the block's constraints leave untimed"
        continue
      }
      set difference [expr {$view_slack - $block_slack}]
      set mark [expr {$sram ? "SRAM path" : ($free ? "bound without clock latency" : "")}]
      lappend details [format "%-6s %-6s %-22s %10.2f %10.2f %8.2f  %s" $mode $check $port $block_slack $view_slack $difference $mark]
      if {!$free && ($difference > $optimism_limit || -$difference > max($pessimism_limit, $credit))} {
        fail [format "%s %s: %s reads %.2f ps %s in the view (block %.2f, view %.2f)" $mode $check $port \
          [expr {abs($difference)}] [expr {$difference > 0 ? "better" : "worse"}] $block_slack $view_slack]
      }

      # Worst port of each group, and the largest difference in it
      set group [group_of $port $direction]
      dict incr counts $group
      if {![dict exists $worst $group] || $block_slack < [lindex [dict get $worst $group] 1]} {
        dict set worst $group [list $port $block_slack $view_slack $sram $free]
      }
      if {![dict exists $largest $group] || abs($difference) > abs([dict get $largest $group])} {
        dict set largest $group $difference
      }
    }
    foreach group $group_order {
      if {[dict exists $worst $group]} {
        lappend rows [list $mode $check $group {*}[dict get $worst $group] [dict get $counts $group] [dict get $largest $group]]
      }
    }
  }
}

# REPORT
set header [format "%-6s %-6s %-13s %5s %-22s %10s %10s %8s %8s  %s" mode check group ports "worst port" block view diff largest note]
set lines [list "Hand-off views in $views_dir against the final layout, slack in ps" "" $header]
foreach row $rows {
  lassign $row mode check group port block_slack view_slack sram free ports largest
  set note [expr {$sram ? "estimate, SRAM path" : ($free ? "bound ignores clock latency, not held" : "")}]
  lappend lines [format "%-6s %-6s %-13s %5d %-22s %10.2f %10.2f %8.2f %8.2f  %s" $mode $check $group $ports $port \
    $block_slack $view_slack [expr {$view_slack - $block_slack}] $largest $note]
}
lappend lines "" [format "Limits: view at most %.1f ps better, and worse by at most a tenth of the largest clock latency, or by the port's own clock reconvergence credit where larger:" $optimism_limit]
dict for {scene limit} $limits {
  lappend lines [format "  %s %.1f ps" $scene $limit]
}
lappend lines "" "Each port" [format "%-6s %-6s %-22s %10s %10s %8s" mode check port block view diff] {*}$details
set target [open $report_file w]
puts $target [join $lines "\n"]
close $target

puts [join [lrange $lines 0 [expr {[llength $rows] + 4 + [dict size $limits]}]] "\n"]
puts "Report written to $report_file"
if {$failures} {
  puts "HANDOFF CHECK FAIL: $failures findings"
  exit 1
}
puts "HANDOFF CHECK PASS"
