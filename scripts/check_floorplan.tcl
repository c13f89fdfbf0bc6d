set config_file [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join [file dirname [info script]] .. flow config.tcl]}]
source $config_file

set def_file [flow_setting CHECK_DEF $results_dir/2_place.def]
set level [flow_setting CHECK_LEVEL rdi]
set utilization_tolerance 1.0      ;# percentage points, covers the 2.16 um outline step
set aspect_tolerance 0.01
set channel_min 16.2               ;# 14 um of tapped row and a halo on each side
set row_min 14.0

# OUTLINE TARGETS
# Releases 1.0 to 1.2 keep the outline frozen at RTL freeze, twice as wide as tall at 48%. The
# compact derivative has a die of at most 19,000 um2 at an aspect of 1.5 to 2.0 and about 62%, and
# keeps release 1.0's pin order along each edge. A metal-only ECO on it and the low-power
# derivative keep all of that.
if {$level in {rdi_compact rdi_compact_eco2 rdi_compact_lp}} {
  set target_utilization 62.0
  set target_aspect {1.5 2.0}
  set target_die_area 19000.0
  set order_reference $flow_root/handoff/rdi.lef
} else {
  set target_utilization 48.0
  set target_aspect {2.0 2.0}
  set target_die_area ""
  set order_reference ""
}
set required_edges {
  spec_*       west
  ctrl_*       west
  core_clk     west
  fabric_clk   west
  core_rst_n   west
  fabric_rst_n west
  scan_*       west
  det_*        east
  pcw_in_*     north
  pcw_out_*    south
}
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}

set passed 0
set failed 0
proc result {ok name detail} {
  if {$ok} {
    incr ::passed
    puts "PASS  $name: $detail"
  } else {
    incr ::failed
    puts "FAIL  $name: $detail"
  }
}

proc layer_index {layer} {
  return [lsearch -exact $::layer_order $layer]
}

# SETTINGS
result [expr {abs($core_utilization * 100 - $target_utilization) < 1e-9}] settings.utilization "core_utilization $core_utilization"
result [expr {$core_aspect >= [lindex $target_aspect 0] && $core_aspect <= [lindex $target_aspect 1]}] settings.aspect "core_aspect $core_aspect"

set top_layer [lindex [split $signal_layers -] end]
set layers_ok [expr {[layer_index $top_layer] <= [layer_index M7] && [layer_index $max_signal_layer] <= [layer_index M7] \
  && [layer_index $::env(MAX_ROUTING_LAYER)] <= [layer_index M7] && [layer_index [lindex [split $clock_layers -] end]] <= [layer_index M7] \
  && [layer_index $pin_layer_horizontal] <= [layer_index M7] && [layer_index $pin_layer_vertical] <= [layer_index M7]}]
result $layers_ok settings.layers "signals $signal_layers, clocks $clock_layers, pins $pin_layer_horizontal and $pin_layer_vertical"

set edges_ok 1
set edge_detail {}
foreach {pattern edge} $required_edges {
  set found ""
  foreach {set_edge patterns} $pin_edges {
    if {$pattern in $patterns} {
      set found $set_edge
    }
  }
  if {$found ne $edge} {
    set edges_ok 0
    lappend edge_detail "$pattern on '$found', needs $edge"
  }
}
foreach edge {north south} {
  if {$edge ni $pin_middle_third} {
    set edges_ok 0
    lappend edge_detail "$edge pins not held to the middle third"
  }
}
result $edges_ok settings.pin_edges [expr {$edges_ok ? "as required" : [join $edge_detail "; "]}]
result [expr {$scan_core_chains == 7 && $scan_fabric_chain == 7}] settings.scan \
  "$scan_core_chains core chains, fabric chain $scan_fabric_chain"

# LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set core [$block getCoreArea]
set die [$block getDieArea]

# OUTLINE AND UTILIZATION
set aspect [expr {double([$core dx]) / [$core dy]}]
lassign $target_aspect aspect_low aspect_high
result [expr {$aspect >= $aspect_low * (1 - $aspect_tolerance) && $aspect <= $aspect_high * (1 + $aspect_tolerance)}] outline.aspect \
  [format "core %.3f x %.3f um, width over height %.4f (%s to %s)" [um [$core dx]] [um [$core dy]] $aspect $aspect_low $aspect_high]
if {$target_die_area ne ""} {
  set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
  set die_aspect [expr {double([$die dx]) / [$die dy]}]
  result [expr {$die_area <= $target_die_area && $die_aspect >= $aspect_low && $die_aspect <= $aspect_high}] outline.die \
    [format "die %.2f x %.2f um, %.1f um2 (at most %.0f), width over height %.4f" [um [$die dx]] [um [$die dy]] \
    $die_area $target_die_area $die_aspect]
}

# The starting utilization counts the synthesized netlist, before scan and repair. The outline was
# fixed from the netlist at RTL freeze, and a level that keeps a frozen outline names that netlist
# (OUTLINE_NETLIST); its own netlist is then reported beside it.
proc netlist_area {path} {
  set area 0.0
  set cells 0
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\($} $line -> master_name instance]} {
      set master [$::db findMaster $master_name]
      if {$master ne "NULL"} {
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr cells
      }
    }
  }
  close $handle
  return [list $area $cells]
}

set outline_netlist [flow_setting OUTLINE_NETLIST $netlist]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
lassign [netlist_area $outline_netlist] netlist_area netlist_cells
set utilization [expr {100.0 * $netlist_area / $core_area}]
result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] outline.utilization \
  [format "%.2f %% of %.1f um2 from %d cells and macros of %s (%.0f +- %.1f)" \
  $utilization $core_area $netlist_cells [string map [list $flow_root/ ""] $outline_netlist] \
  $target_utilization $utilization_tolerance]
if {[file normalize $outline_netlist] ne [file normalize $netlist]} {
  lassign [netlist_area $netlist] own_area own_cells
  puts [format "INFO  this level's netlist: %.2f %% from %d cells and macros on the same outline" \
    [expr {100.0 * $own_area / $core_area}] $own_cells]
}

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "INFO  placed utilization %.2f %%" [expr {100.0 * $placed_area / $core_area}]]

# MACROS
set banks {}
set buffers {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] \
    $bank_master   { lappend banks $inst } \
    $buffer_master { lappend buffers $inst }
}
result [expr {[llength $banks] == 8 && [llength $buffers] == 1}] macros.count \
  "[llength $banks] banks, [llength $buffers] detection buffer"

# The side that a macro's pins face, from the clock pin's place in the placed macro.
proc pin_side {inst} {
  set pin [[$inst findITerm clk] getBBox]
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  return [expr {[$pin xMin] < $middle ? "west" : "east"}]
}

set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set halo [expr {round($macro_halo * $dbu)}]
foreach {row edge} {north yMax south yMin} {
  set members {}
  foreach bank $banks {
    set box [$bank getBBox]
    if {[$box $edge] == [$core $edge]} {
      lappend members [list [$box xMin] $bank]
    }
  }
  set members [lsort -integer -index 0 $members]
  result [expr {[llength $members] == 4}] macros.$row.flush "[llength $members] banks flush with the $row core edge"
  if {[llength $members] != 4} {
    continue
  }

  set sides {}
  set orients {}
  set boxes {}
  foreach member $members {
    set bank [lindex $member 1]
    lappend sides [pin_side $bank]
    lappend orients [$bank getOrient]
    lappend boxes [$bank getBBox]
  }
  result [expr {$sides eq {west east west east}}] macros.$row.pins "pins face $sides, orientations $orients"

  lassign $boxes first second third fourth
  set abut [expr {[$second xMin] == [$first xMax] && [$fourth xMin] == [$third xMax]}]
  result $abut macros.$row.pairs "back-to-back pairs [expr {$abut ? {abut} : {do not abut}}]"

  set east_limit [$core xMax]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] >= [$fourth xMax]} {
      set east_limit [expr {min($east_limit, [$box xMin])}]
    }
  }

  # A space beside the banks that holds rows is a channel and must be wide enough for tapped rows.
  # One without rows carries routing alone.
  set spaces [list west [$core xMin] [$first xMin] middle [$second xMax] [$third xMin] east [$fourth xMax] $east_limit]
  set spaces_ok [expr {[$fourth xMax] < $core_middle_x}]
  set space_detail {}
  foreach {name low high} $spaces {
    set rows_inside 0
    foreach bank_row [$block getRows] {
      set box [$bank_row getBBox]
      if {[$box xMax] > $low && [$box xMin] < $high && [$box yMin] >= [$first yMin] - $halo \
          && [$box yMax] <= [$first yMax] + $halo} {
        set rows_inside 1
        break
      }
    }
    set width [um [expr {$high - $low}]]
    if {$rows_inside} {
      if {$width < $channel_min} {
        set spaces_ok 0
      }
      lappend space_detail [format "%s %.3f um with rows" $name $width]
    } else {
      lappend space_detail [format "%s %.3f um without rows" $name $width]
    }
  }
  result $spaces_ok macros.$row.channels \
    [format "spaces %s (at least %.1f with rows), banks end at x %.3f um, core middle at %.3f um" [join $space_detail ", "] \
    $channel_min [um [$fourth xMax]] [um $core_middle_x]]
}

if {[llength $buffers] == 1} {
  set buffer [lindex $buffers 0]
  set box [$buffer getBBox]
  set offset [expr {abs(([$box yMin] + [$box yMax]) - ([$core yMin] + [$core yMax])) / 2}]
  set ok [expr {[$box xMax] == [$core xMax] && [$buffer getOrient] eq "R0" && [pin_side $buffer] eq "west" \
    && [um $offset] <= 1.0}]
  result $ok macros.detection_buffer [format "%s, pins %s, east edge at %.3f (core %.3f), %.3f um off mid-height" \
    [$buffer getOrient] [pin_side $buffer] [um [$box xMax]] [um [$core xMax]] [um $offset]]
}

# KEEP-OUTS AND ROWS
set macro_boxes {}
foreach inst [concat $banks $buffers] {
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc overlaps {box llx lly urx ury} {
  lassign $box x0 y0 x1 y1
  return [expr {$llx < $x1 && $urx > $x0 && $lly < $y1 && $ury > $y0}]
}

set halo_failures {}
foreach inst [concat $banks $buffers] {
  set box [$inst getHalo]
  if {$box eq "NULL" || min([$box xMin], [$box yMin], [$box xMax], [$box yMax]) < $halo} {
    lappend halo_failures [$inst getName]
  }
}
result [expr {[llength $halo_failures] == 0}] keepout.halos \
  "[llength $halo_failures] macros without a halo of $macro_halo um[expr {[llength $halo_failures] ? ", such as [lindex $halo_failures 0]" : ""}]"

set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $macro_boxes {
    if {[overlaps $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result [expr {[llength $intruders] == 0}] keepout.cells \
  "[llength $intruders] cells within $macro_halo um of a macro[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}]"

set short_rows 0
set blocked_rows 0
set shortest 1e9
foreach row [$block getRows] {
  set box [$row getBBox]
  set shortest [expr {min($shortest, [um [$box dx]])}]
  if {[um [$box dx]] < $row_min} {
    incr short_rows
  }
  foreach keepout $macro_boxes {
    if {[overlaps $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      incr blocked_rows
      break
    }
  }
}
result [expr {$short_rows == 0 && $blocked_rows == 0}] keepout.rows \
  [format "%d rows, shortest %.3f um, %d under %.0f um, %d inside a keep-out" \
  [llength [$block getRows]] $shortest $short_rows $row_min $blocked_rows]

set untapped 0
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [$box xMin]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    incr untapped
  }
}
result [expr {$untapped == 0}] keepout.taps "$untapped rows without a $tap_master"

# PINS
set edge_failures {}
set high_pins {}
set die_width [$die dx]
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_ports
  set name [$bterm getName]
  set edge ""
  foreach {pattern required} $required_edges {
    if {[string match $pattern $name]} {
      set edge $required
      break
    }
  }
  set placed ""
  set middle 0
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[layer_index $layer] > [layer_index M7]} {
        lappend high_pins "$name on $layer"
      }
      if {[$shape xMin] == [$die xMin]} {
        set placed west
      } elseif {[$shape xMax] == [$die xMax]} {
        set placed east
      } elseif {[$shape yMax] == [$die yMax]} {
        set placed north
      } elseif {[$shape yMin] == [$die yMin]} {
        set placed south
      }
      set middle [expr {([$shape xMin] + [$shape xMax]) / 2.0 - [$die xMin]}]
    }
  }
  if {$edge eq ""} {
    lappend edge_failures "$name has no required edge"
  } elseif {$placed ne $edge} {
    lappend edge_failures "$name on '$placed', needs $edge"
  } elseif {$edge in {north south} && ($middle < $die_width / 3.0 || $middle > 2.0 * $die_width / 3.0)} {
    lappend edge_failures "$name outside the middle third of the $edge edge"
  }
}
result [expr {[llength $edge_failures] == 0}] pins.edges \
  "$signal_ports signal ports, [llength $edge_failures] misplaced[expr {[llength $edge_failures] ? ", such as [lindex $edge_failures 0]" : ""}]"

# The order of the signal pins along each edge, from west to east or south to north, against a
# reference abstract where the level keeps one.
proc edge_order {pins} {
  set order {}
  foreach edge {west east north south} {
    set members {}
    foreach {name edge_of position} $pins {
      if {$edge_of eq $edge} {
        lappend members [list $position $name]
      }
    }
    set names {}
    foreach member [lsort -real -index 0 $members] {
      lappend names [lindex $member 1]
    }
    dict set order $edge $names
  }
  return $order
}

if {$order_reference ne ""} {
  set reference_pins {}
  set stream [open $order_reference]
  set name ""
  set signal 0
  foreach line [split [read $stream] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE { if {$name eq ""} { lassign [list [lindex $words 1] [lindex $words 3]] reference_width reference_height } }
      PIN { set name [lindex $words 1]; set signal 0 }
      USE { set signal [expr {[lindex $words 1] eq "SIGNAL"}] }
      RECT {
        if {$name ne "" && $signal} {
          lassign [lrange $words 1 4] x0 y0 x1 y1
          if {$x0 == 0} {
            lappend reference_pins $name west [expr {$y0 + $y1}]
          } elseif {$x1 == $reference_width} {
            lappend reference_pins $name east [expr {$y0 + $y1}]
          } elseif {$y1 == $reference_height} {
            lappend reference_pins $name north [expr {$x0 + $x1}]
          } else {
            lappend reference_pins $name south [expr {$x0 + $x1}]
          }
          set name ""
        }
      }
    }
  }
  close $stream

  set own_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] == [$die xMin]} {
      lappend own_pins [$bterm getName] west [expr {[$box yMin] + [$box yMax]}]
    } elseif {[$box xMax] == [$die xMax]} {
      lappend own_pins [$bterm getName] east [expr {[$box yMin] + [$box yMax]}]
    } elseif {[$box yMax] == [$die yMax]} {
      lappend own_pins [$bterm getName] north [expr {[$box xMin] + [$box xMax]}]
    } else {
      lappend own_pins [$bterm getName] south [expr {[$box xMin] + [$box xMax]}]
    }
  }
  set reference_order [edge_order $reference_pins]
  set own_order [edge_order $own_pins]
  set order_failures {}
  foreach edge {west east north south} {
    set expected [dict get $reference_order $edge]
    set found [dict get $own_order $edge]
    if {$expected ne $found} {
      set index 0
      while {[lindex $expected $index] eq [lindex $found $index]} {
        incr index
      }
      lappend order_failures "$edge edge: [lindex $found $index] at place [expr {$index + 1}], the reference has [lindex $expected $index]"
    }
  }
  result [expr {[llength $order_failures] == 0}] pins.order \
    [expr {[llength $order_failures] ? [join $order_failures "; "] : "the order along every edge of [file tail $order_reference]"}]
}

result [expr {[llength $high_pins] == 0}] pins.layers \
  "[llength $high_pins] signal ports above M7[expr {[llength $high_pins] ? ", such as [lindex $high_pins 0]" : ""}]"

# ROUTING LAYERS
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [layer_index [$layer getName]] > [layer_index M7]} {
      incr high_wires
      break
    }
  }
}
result [expr {$high_wires == 0}] routing.layers "$high_wires signal nets routed above M7"

# SCAN CHAINS
proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# A repeater is a cell with one input and one output, a buffer or an inverter.
proc repeater_output {inst} {
  set inputs 0
  set output ""
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$inputs == 1 && $output ne "" && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] eq "NULL"} {
    return $output
  }
  return ""
}

proc repeater_input {inst} {
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# Walks back from an input pin through repeaters and clock gates to the port that drives it.
proc source_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {[lindex $driver 0] eq "port"} {
      return [lindex $driver 1]
    }
    if {[llength $driver] == 0} {
      return ""
    }
    set inst [[lindex $driver 1] getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set iterm [$inst findITerm CLK]
    } elseif {[repeater_output $inst] ne ""} {
      set iterm [repeater_input $inst]
    } else {
      return ""
    }
  }
  return ""
}

# Scan inputs and outputs reached from a net through repeaters.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[set output [repeater_output $inst]] ne "" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $found
}

set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[$inst findITerm SI] ne "NULL"} {
    dict set flops [$inst getId] [source_port [$inst findITerm CLK]]
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend plain_flops [$inst getName]
  }
}
result [expr {[llength $plain_flops] == 0}] scan.flops \
  "[dict size $flops] scan flops, [llength $plain_flops] without scan[expr {[llength $plain_flops] ? ", such as [lindex $plain_flops 0]" : ""}]"

set chain_of {}
set chain_failures {}
set sync_ends {}
for {set index 0} {$index <= 7} {incr index} {
  set domain [expr {$index == $scan_fabric_chain ? "fabric_clk" : "core_clk"}]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last ""
  set end ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_failures "chain $index breaks after $length flops with [llength $loads] scan loads"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {[dict exists $chain_of [$target getId]]} {
      lappend chain_failures "chain $index meets [$target getName] a second time"
      break
    }
    dict set chain_of [$target getId] $index
    if {[dict get $flops [$target getId]] ne $domain} {
      lappend chain_failures "chain $index holds [$target getName] of [dict get $flops [$target getId]]"
    }
    set last $target
    incr length
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend chain_failures "chain $index stops at [$target getName] without QN"
      break
    }
  }
  if {$end ne "" && $end ne "scan_out\[$index\]"} {
    lappend chain_failures "chain $index ends on $end"
  }
  if {$last ne "" && [regexp $sync_first_stage [$last getName]]} {
    lappend sync_ends "chain $index ends on [$last getName]"
  }
  puts "INFO  chain $index: $length flops of $domain"
}

# Spare flops of a committed list are on no chain by design. Each is left out once its clock,
# data, scan input and scan enable are found on tie cells.
set spares {}
set spare_list [flow_setting SPARE_LIST ""]
if {$spare_list ne ""} {
  set stream [open $spare_list]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^([^#,][^,]*),(SDF[^,]*),} $line -> name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend chain_failures "spare flop $name of the list is not in the layout"
        continue
      }
      foreach pin {CLK D SI SE} {
        set net [[$inst findITerm $pin] getNet]
        set driver [expr {$net eq "NULL" ? {} : [net_driver $net]}]
        if {[lindex $driver 0] ne "pin" || ![string match TIE* [[[[lindex $driver 1] getInst] getMaster] getName]]} {
          lappend chain_failures "spare flop $name has $pin off a tie cell"
        }
      }
      dict set spares [$inst getId] $name
    }
  }
  close $stream
}

set unchained 0
dict for {id domain} $flops {
  if {[dict exists $spares $id]} {
    continue
  }
  if {![dict exists $chain_of $id]} {
    incr unchained
  }
  if {$domain ni {core_clk fabric_clk}} {
    lappend chain_failures "a scan flop has no clock port behind it"
  }
}
result [expr {[llength $chain_failures] == 0 && $unchained == 0}] scan.chains \
  "[dict size $chain_of] flops on chains, [dict size $spares] tied-off spares, $unchained on none[expr {[llength $chain_failures] ? ", [lindex $chain_failures 0]" : ""}]"
result [expr {[llength $sync_ends] == 0}] scan.chain_ends \
  [expr {[llength $sync_ends] ? [join $sync_ends "; "] : "no chain ends on a synchronizer's first stage"}]

set stray_enables 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  if {$enable ne "NULL" && ![dict exists $spares [$inst getId]] && [source_port $enable] ne "scan_en"} {
    incr stray_enables
  }
}
result [expr {$stray_enables == 0}] scan.enable "$stray_enables scan or gate enables not driven from scan_en, [dict size $spares] spares tied low"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0 ? 1 : 0}]
