source [file join [file dirname [info script]] config.tcl]

# One mode and one corner a session, as at sign-off, since each corner picks its own reference
# register. The slow session gives the late side of every budget and the fast session the early
# side. The fast session runs second and joins the two into the hand-off file.
set mode [flow_setting HANDOFF_MODE func]
set corner [flow_setting HANDOFF_CORNER slow]
set handoff_dir [flow_setting HANDOFF_DIR $flow_root/build/handoff]
set sdc_source [dict get [list func $sdc_file shift [flow_setting SHIFT_SDC_FILE $flow_root/constraints/rdi_shift.sdc]] $mode]
set work_dir $handoff_dir/sdc
file mkdir $work_dir

# READ DESIGN
foreach lib $lib_files($corner) {
  read_liberty $lib
}
read_db $results_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc_source
read_spef $results_dir/final.spef

# CONSTRAINTS AS APPLIED
# The writer's own header names the tool and this corner's libraries, so it is left out.
set applied $work_dir/rdi_${mode}_$corner.applied.sdc
write_sdc -digits 4 $applied
set source [open $applied]
set text [read $source]
close $source
set commands [lsearch -all -inline -not -regexp [split [string map [list "\\\n" ""] $text] "\n"] {^# (generated-by|libraries):}]

# REFERENCE PINS
# OpenSTA counts a budget from the clock's arrival at the reference pin as the check sees it: the
# launching side late and the capturing side early for setup, and the reverse for hold.
proc reference_arrival {pin clock side} {
  with_output_to_variable report [list report_arrival -digits 4 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late] || ![string is double -strict $early]} {
    error "no arrival of $clock at the reference pin $pin"
  }
  return [expr {$side eq "early" ? $early : $late}]
}

set resolved {}
foreach command $commands {
  if {![regexp {^set_(input|output)_delay (\S+) (.*)$} $command -> direction value options]
      || ![regexp {^(.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $options -> before pin after]} {
    lappend resolved $command
    continue
  }
  if {[regexp {(^| )-(clock_fall|rise|fall)( |$)} $options]} {
    error "a reference pin with an edge option is not resolved: $command"
  }
  if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock]} {
    error "a reference pin without a clock: $command"
  }
  set sides {}
  foreach side {min max} {
    if {[regexp "(^| )-${side}( |\$)" $options]} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {min max}
  }
  regsub -all {(^| )-(min|max)( |$)} "$before$after" " " options
  foreach side $sides {
    set arrival_side [expr {($direction eq "input") == ($side eq "max") ? "late" : "early"}]
    set arrival [reference_arrival $pin $clock $arrival_side]
    set delay [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
    lappend resolved [format "set_%s_delay %.4f -%s %s" $direction $delay $side [string trim $options]]
  }
}

set target [open $work_dir/rdi_${mode}_$corner.sdc w]
puts $target [join $resolved "\n"]
close $target

# HAND-OFF FILE
proc read_lines {path} {
  set source [open $path]
  set lines [split [string trimright [read $source] "\n"] "\n"]
  close $source
  return $lines
}

if {$corner eq "fast"} {
  set late_lines [read_lines $work_dir/rdi_${mode}_slow.sdc]
  set early_lines [read_lines $work_dir/rdi_${mode}_fast.sdc]
  set shape {{line} {regsub {^(set_\S+_delay) \S+ } $line {\1 }}}
  if {[lmap line $late_lines {apply $shape $line}] ne [lmap line $early_lines {apply $shape $line}]} {
    error "the slow and fast sessions wrote different constraints for mode $mode"
  }

  set source_name [expr {[string first $flow_root/ $sdc_source] == 0 ? [string range $sdc_source [string length $flow_root/] end] : [file tail $sdc_source]}]
  set target [open $handoff_dir/rdi_$mode.sdc w]
  puts $target "# Written by flow/handoff_sdc.tcl from $source_name and the final layout."
  puts $target "#"
  puts $target "# Port delays count from the clock edge at the block's clock port, with the driving cells below."
  puts $target "# The block's own budgets count from the clock arrival at a reference register, which is taken"
  puts $target "# from the final layout and its parasitics, at SS for -max and at FF for -min. An input delay"
  puts $target "# adds that register's late arrival to -max and its early arrival to -min. An output delay"
  puts $target "# takes its early arrival off -max and its late arrival off -min."
  puts $target "#"
  puts $target "# The block's own timing credits the clock path that a launching register shares with the"
  puts $target "# reference register, which a plain delay can't carry, so output paths read up to a tenth of"
  puts $target "# the clock insertion delay worse here. The timing views give clock to output without derates,"
  puts $target "# so keep the derates below when timing them."
  foreach late $late_lines early $early_lines {
    puts $target [expr {[regexp {^set_\S+_delay \S+ -min } $early] ? $early : $late}]
  }
  close $target
}
