source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] scan.tcl]

# READ DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $lib_files(slow) {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_sdc $sdc_file
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# OUTLINE
# The outline was fixed at RTL freeze from the frozen netlist at 48% starting utilization and 2:1
# (flow/config.tcl). The utilization of the netlist in hand is printed against it.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width $frozen_core_width
set core_height $frozen_core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f %%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# CHIRP STORE
# Banks stand in back-to-back pairs, R0 with its pins to the west and MY with its pins to the east,
# so that one channel serves the pins of two banks.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
  error "expected 8 $bank_master banks, found [llength $banks]"
}

set bank_master_db [[ord::get_db] findMaster $bank_master]
set bank_width [microns [$bank_master_db getWidth]]
set bank_height [microns [$bank_master_db getHeight]]
set row_y [list [expr {$core_top - $bank_height}] $core_bottom]

set index 0
foreach y $row_y {
  set x $core_left
  foreach {space orient} $bank_columns {
    set x [expr {$x + $space}]
    place_macro -macro_name [lindex $banks $index] -location [list $x $y] -orientation $orient -exact
    set x [expr {$x + $bank_width}]
    incr index
  }
}

# DETECTION BUFFER
set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $buffer_master} {
    lappend buffers [$inst getName]
  }
}
if {[llength $buffers] != 1} {
  error "expected one $buffer_master, found [llength $buffers]"
}
set buffer_master_db [[ord::get_db] findMaster $buffer_master]
set buffer_width [microns [$buffer_master_db getWidth]]
set buffer_height [microns [$buffer_master_db getHeight]]
set track_pitch 0.048               ;# M4, the layer of the macro pins
set buffer_y [expr {$core_bottom + [snap_down [expr {($core_height - $buffer_height) / 2}] $track_pitch]}]
place_macro -macro_name [lindex $buffers 0] -location [list [expr {$core_right - $buffer_width}] $buffer_y] -orientation R0 -exact

# KEEP-OUTS
# Each macro carries a halo in the database as well as the row cut below, so that placers and
# the floorplan check see the same keep-out.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
    set box [$inst getBBox]
    puts [format "Macro %s %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

# TAPS AND ROWS
# The platform script cuts the rows a halo away from every macro and drops the pieces that get
# no tap, which is why the channels are wider than 14 um.
source $platform_dir/openRoad/tapcell.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ROUTING-ONLY GAPS
# A row piece under 14 um still gets its end caps, so a gap narrower than a channel would take
# cells on untapped rows. Such pieces go, with their end caps, and the gap carries routing alone.
set row_min [expr {round(14.0 * $dbu)}]
set short_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < $row_min} {
    lappend short_rows [$row getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master} {
    continue
  }
  set origin [$inst getLocation]
  foreach box $short_rows {
    if {[lindex $origin 0] >= [$box xMin] && [lindex $origin 0] < [$box xMax] && [lindex $origin 1] == [$box yMin]} {
      odb::dbInst_destroy $inst
      break
    }
  }
}
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < $row_min} {
    odb::dbRow_destroy $row
  }
}
if {[llength $short_rows]} {
  puts "Rows: [llength $short_rows] pieces under 14 um removed with their end caps"
}

# SCAN FLOPS
scan_swap_flops

# Every signal pin of a given abstract is placed where the abstract has it, with its layer and
# shape, so that a new layout keeps the pins of a released one.
proc place_pins_from_lef {path} {
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  set placed 0
  set pin ""
  set signal 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN {
        set pin [lindex $words 1]
        set signal 0
      }
      USE {
        set signal [expr {[lindex $words 1] eq "SIGNAL"}]
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$pin eq "" || !$signal} {
          continue
        }
        lassign [lrange $words 1 4] x0 y0 x1 y1
        place_pin -pin_name $pin -layer $layer -placed_status \
          -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
          -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        incr placed
        set pin ""
      }
    }
  }
  set signals 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
      incr signals
    }
  }
  if {$placed != $signals} {
    error "$path places $placed pins, the design has $signals"
  }
  puts "Pins: $placed placed as in $path"
}

# Every signal pin keeps the edge, layer, shape and order along its edge that a given abstract has,
# at a place scaled to this die and moved onto a track of its layer, so that a new outline keeps the
# pin order of a released one.
proc place_pins_in_order {path die_width die_height} {
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  set pins {}
  set pin ""
  set signal 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        if {$pin eq ""} {
          set old_width [lindex $words 1]
          set old_height [lindex $words 3]
        }
      }
      PIN {
        set pin [lindex $words 1]
        set signal 0
      }
      USE {
        set signal [expr {[lindex $words 1] eq "SIGNAL"}]
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$pin eq "" || !$signal} {
          continue
        }
        lappend pins [list $pin $layer {*}[lrange $words 1 4]]
        set pin ""
      }
    }
  }

  # Edge and place along it
  set edges {west {} east {} north {} south {}}
  foreach entry $pins {
    lassign $entry name layer x0 y0 x1 y1
    if {$x0 == 0} {
      dict lappend edges west [list [expr {($y0 + $y1) / 2.0}] $entry]
    } elseif {$x1 == $old_width} {
      dict lappend edges east [list [expr {($y0 + $y1) / 2.0}] $entry]
    } elseif {$y1 == $old_height} {
      dict lappend edges north [list [expr {($x0 + $x1) / 2.0}] $entry]
    } elseif {$y0 == 0} {
      dict lappend edges south [list [expr {($x0 + $x1) / 2.0}] $entry]
    } else {
      error "$path: pin $name lies on no edge"
    }
  }

  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set placed 0
  dict for {edge members} $edges {
    set along_y [expr {$edge in {west east}}]
    set scale [expr {$along_y ? $die_height / $old_height : $die_width / $old_width}]
    set previous -1
    foreach member [lsort -real -index 0 $members] {
      lassign $member position entry
      lassign $entry name layer x0 y0 x1 y1
      set grid [$block findTrackGrid [$tech findLayer $layer]]
      set tracks [expr {$along_y ? [$grid getGridY] : [$grid getGridX]}]

      # The scaled place moves to the nearest track, and on to two tracks past the pin before it.
      set origin [lindex $tracks 0]
      set step [expr {[lindex $tracks 1] - $origin}]
      set index [expr {round(($position * $scale * $dbu - $origin) / $step)}]
      if {$previous >= 0} {
        set index [expr {max($index, $previous + 2)}]
      }
      set previous $index
      set track [expr {$origin + $index * $step}]

      set width [expr {$x1 - $x0}]
      set height [expr {$y1 - $y0}]
      set along [expr {double($track) / $dbu}]
      switch -- $edge {
        west  { set location [list [expr {$width / 2.0}] $along] }
        east  { set location [list [expr {$die_width - $width / 2.0}] $along] }
        north { set location [list $along [expr {$die_height - $height / 2.0}]] }
        south { set location [list $along [expr {$height / 2.0}]] }
      }
      place_pin -pin_name $name -layer $layer -placed_status -location $location -pin_size [list $width $height]
      incr placed
    }
  }

  set signals 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
      incr signals
    }
  }
  if {$placed != $signals} {
    error "$path orders $placed pins, the design has $signals"
  }
  puts "Pins: $placed placed in the order of $path"
}

# PINS
# Each bit of the point-cloud bus leaves the south edge straight below where it enters the north
# edge, so that the bus runs north to south without jogs. The outputs follow their inputs and take
# no region of their own.
set mirrored {}
set followers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match pcw_in_* $name]} {
    set follower [string map {pcw_in_ pcw_out_} $name]
    lappend mirrored $name $follower
    dict set followers $follower 1
  }
}
set_io_pin_constraint -mirrored_pins $mirrored

set edge_names {west left east right north top south bottom}
foreach {edge patterns} $pin_edges {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[dict exists $followers $name]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {[llength $names] == 0} {
    continue
  }
  set side [dict get $edge_names $edge]
  if {$edge in $pin_middle_third} {
    set region "$side:[expr {$die_width / 3}]-[expr {2 * $die_width / 3}]"
  } else {
    set region "$side:*"
  }
  set_io_pin_constraint -pin_names $names -region $region
}
if {$pin_source_lef ne ""} {
  place_pins_from_lef $pin_source_lef
} elseif {$pin_order_lef ne ""} {
  place_pins_in_order $pin_order_lef $die_width $die_height
} else {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_straps
add_pdn_stripe -grid core -layer M6 {*}$m6_straps
add_pdn_stripe -grid core -layer M7 {*}$m7_straps
# M8 carries the current across the bank rows to the VSS and VDD straps of M9, so its straps
# stand every 5.4 um, and M9 takes the largest width that the M8 rules allow.
add_pdn_stripe -grid core -layer M8 {*}$m8_straps
add_pdn_stripe -grid core -layer M9 {*}$m9_straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays above M6 break the kit's cut spacing on V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The grid halo stays inside the row halo, so that the rails beside a macro still meet core straps.
define_pdn_grid -name srams -macro -cells [list $bank_master $buffer_master] -voltage_domains CORE \
  -halo [expr {$macro_halo / 2}]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.0 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# OUTPUT
write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
