source [file join [file dirname [info script]] .. flow config.tcl]

set def_file [flow_setting CLASSES_DEF $results_dir/2_place.def]
set spef_file [flow_setting CLASSES_SPEF ""]
set report_file [flow_setting CLASSES_REPORT $reports_dir/path_classes.txt]
set near_ps [flow_setting CLASSES_NEAR_PS 40]   ;# 5% of the 800 ps period
set lookup_ps [flow_setting CLASSES_LOOKUP_PS 1e6]

# CLASSES
# Each setup endpoint of functional mode at SS falls into the first class whose rule matches its
# worst path. A path counts at the SRAMs when it starts or ends at a macro pin, and at the ports
# when it starts at an input or ends at an output.
set classes {
  sram         "paths at the SRAMs"
  port         "ports"
  loop         "one-cycle loops (position, phase, I and Q sums)"
  interpolate  "lane interpolation into sample_i and sample_q"
  product      "rotation products"
  window       "window crossbar and pair select"
  sequencer    "sequencer rate registers and counters"
  detect       "detection"
  lane         "other lane registers (offset, weight, table)"
  other        "other"
}
set rules {
  loop         {u_lane\.(position|phase|acc_i|acc_q)\[}
  interpolate  {u_lane\.sample_[iq]\[}
  product      {u_lane\.product_}
  window       {(u_window\.|u_lane\.(near|far)_[iq]\[)}
  sequencer    {u_sequencer\.}
  detect       {u_detect\.}
  lane         {u_lane\.}
}

# READ DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $lib_files(slow) {
  read_liberty $lib
}
read_def $def_file
if {$spef_file ne ""} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
source $platform_dir/setRC.tcl
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

# A port's name has no instance part.
proc is_port {object} {
  return [expr {[string first / [get_full_name $object]] < 0}]
}

proc pin_is_macro {pin} {
  if {[is_port $pin]} {
    return 0
  }
  return [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]
}

# The start of the worst path is looked up for endpoints within CLASSES_LOOKUP_PS of failing.
proc endpoint_class {end_pin slack} {
  set name [get_full_name $end_pin]
  set start_pin $end_pin
  if {$slack < $::lookup_ps} {
    set paths [find_timing_paths -to $end_pin -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
      return ""
    }
    set start_pin [get_property [lindex $paths 0] startpoint]
  }
  if {[pin_is_macro $end_pin] || [pin_is_macro $start_pin]} {
    return sram
  }
  if {[is_port $end_pin] || [is_port $start_pin]} {
    return port
  }
  foreach {class pattern} $::rules {
    if {[regexp $pattern $name]} {
      return $class
    }
  }
  return other
}

# ENDPOINTS
set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input"]
set endpoints [concat [all_registers -data_pins] $macro_inputs [all_outputs]]
set seen {}
foreach {class title} $classes {
  dict set count $class 0
  dict set near $class 0
  dict set failing $class 0
  dict set worst $class ""
  dict set worst_end $class ""
}
set untimed 0
puts "[llength $macro_inputs] SRAM inputs, [llength $endpoints] endpoints"
foreach pin $endpoints {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack > 1e9} {
    incr untimed
    continue
  }
  set class [endpoint_class $pin $slack]
  if {$class eq ""} {
    incr untimed
    continue
  }
  dict incr count $class
  if {$slack < $near_ps} {
    dict incr near $class
  }
  if {$slack < 0} {
    dict incr failing $class
  }
  if {[dict get $worst $class] eq "" || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
    dict set worst_end $class $name
  }
}

set timed 0
foreach {class title} $classes {
  incr timed [dict get $count $class]
}
if {$timed == 0} {
  puts "Error: no timed endpoint in $def_file"
  exit 1
}

# REPORT
set report [open $report_file w]
set header [format "%-48s %9s %9s %9s %9s  %s" class endpoints "< $near_ps ps" "< 0" "worst ps" "worst endpoint"]
puts $report $header
puts $header
foreach {class title} $classes {
  set value [dict get $worst $class]
  set line [format "%-48s %9d %9d %9d %9s  %s" $title [dict get $count $class] [dict get $near $class] \
    [dict get $failing $class] [expr {$value eq "" ? "-" : [format %.1f $value]}] [dict get $worst_end $class]]
  puts $report $line
  puts $line
}
puts $report "untimed endpoints: $untimed"
puts "untimed endpoints: $untimed"
close $report
