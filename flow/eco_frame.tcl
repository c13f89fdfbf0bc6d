source [file join [file dirname [info script]] config.tcl]
set_thread_count [flow_setting LAYOUT_THREADS 4]

# READ DESIGN
# The start is the grade's released final layout. The patch (new nets, new cells with their
# connections, and existing pins moved to other nets) is derived from the patched RTL's netlist.
read_libraries
read_db $::env(FRAME_ECO_INPUT)
read_modes {func slow}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(FRAME_ECO_PATCH)

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

# Fill comes out first, since it holds every free site.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# NEW LOGIC
set touched {}
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "ECO: net $name exists already"
  }
  odb::dbNet_create $block $name
}
set new_cells {}
set new_flops {}
foreach cell $eco_cells {
  lassign $cell name master_name kind pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    set net [find_net $net_name]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
  lappend new_cells $inst
  if {$kind eq "flop"} {
    lappend new_flops $inst
  }
}

# Pins of existing cells that move to another net: the port buffers of the new outputs and the
# read data of ID. The port buffers stay exempt from repairs, as the flow left them.
foreach edit $eco_reconnect {
  lassign $edit inst_name pin net_name
  set inst [find_inst $inst_name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    dict set touched [$old_net getName] $old_net
    $iterm disconnect
  }
  set net [find_net $net_name]
  $iterm connect $net
  dict set touched [$net getName] $net
  $inst setDoNotTouch $kept
}

# CLOCK AND SCAN
# The new flip-flops join the detection output register, on the ungated leaf of its bit nearest
# to the new outputs' buffers. They take that bit's scan enable and follow it in its chain. A
# leaf under a clock gate would never clock them, since a start is taken only while the core is
# idle and the detection unit's gates are closed.
set buffer_x 0
set buffer_y 0
set buffers 0
foreach edit $eco_reconnect {
  lassign $edit inst_name pin
  if {[string match {*det_tdata*} [lindex $edit 2]]} {
    lassign [[find_inst $inst_name] getLocation] x y
    set buffer_x [expr {$buffer_x + $x}]
    set buffer_y [expr {$buffer_y + $y}]
    incr buffers
  }
}
set buffer_x [expr {$buffer_x / $buffers}]
set buffer_y [expr {$buffer_y / $buffers}]

set anchors {}
foreach inst [$block getInsts] {
  if {![string match {u_detect.output_beat*} [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend anchors [list [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}] $inst]
}
set anchor ""
foreach candidate [lsort -real -index 0 $anchors] {
  set inst [lindex $candidate 1]
  set clock_net [[$inst findITerm CLK] getNet]
  set driver [$clock_net getFirstOutput]
  if {$driver eq "NULL" || [string match {ICG*} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set scan_loads {}
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend scan_loads $iterm
    }
  }
  if {[llength $scan_loads] == 1} {
    set anchor $inst
    set next_scan_input [lindex $scan_loads 0]
    break
  }
}
if {$anchor eq ""} {
  error "ECO: no bit of the detection output register on an ungated leaf with a direct scan successor"
}
set clock_net [[$anchor findITerm CLK] getNet]
set enable_net [[$anchor findITerm SE] getNet]
puts "ECO: new flip-flops on [$clock_net getName] after [$anchor getName] in its chain"

set chain_net [[$anchor findITerm QN] getNet]
dict set touched [$chain_net getName] $chain_net
$next_scan_input disconnect
foreach flop $new_flops {
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $enable_net
  [$flop findITerm SI] connect $chain_net
  set chain_net [[$flop findITerm QN] getNet]
}
$next_scan_input connect $chain_net
foreach net [list $clock_net $enable_net] {
  dict set touched [$net getName] $net
}

# PLACEMENT
# The flip-flops start on their clock leaf's register. Each gate starts at the mean of the cells
# that it connects to, which settles in a few rounds since the new logic is shallow. The
# legalizer then moves only the new cells, into the nearest free sites.
lassign [$anchor getLocation] anchor_x anchor_y
foreach flop $new_flops {
  $flop setLocation $anchor_x $anchor_y
}
set gates {}
foreach inst $new_cells {
  if {$inst ni $new_flops} {
    lappend gates $inst
    $inst setLocation $anchor_x $anchor_y
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $gates {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        lassign [$neighbour getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}
foreach inst $new_cells {
  $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved} {
  error "ECO: $moved cells of the released layout moved"
}
check_placement -verbose

# ROUTING
# Only the nets on new cells and on moved pins are routed again.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $new_cells] cells added ([llength $new_flops] flip-flops), [llength $eco_reconnect] pins moved, [dict size $touched] nets routed again"
set stream [open $results_dir/eco_frame_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] "\n"]
close $stream
global_route -end_incremental -congestion_report_file $reports_dir/5_frame_congestion.rpt
detailed_route -output_drc $reports_dir/5_frame_drc.rpt -verbose 1

# FILL AND OUTPUT
set fill_masters {}
foreach vt $vt_tags {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
write_db $results_dir/5_frame.odb
