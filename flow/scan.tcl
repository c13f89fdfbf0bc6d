proc scan_signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# FLOP SWAP
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
      continue
    }
    if {![dict exists $::scan_flop_map $base]} {
      continue
    }

    # The scan flop has two more pins, so odb cannot swap the master in place: a new instance takes
    # over the nets and the name.
    set name [$inst getName]
    set scan_master [$db findMaster [dict get $::scan_flop_map $base]$suffix]
    set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
    foreach iterm [scan_signal_iterms $inst] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$scan_inst findITerm $pin] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }

  # Every register must now be a scan flop.
  set left {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend left "[$inst getName] ($master_name)"
    }
  }
  if {[llength $left] > 0} {
    error "[llength $left] registers have no scan flop, such as [lindex $left 0]"
  }
  puts "Scan: $swapped flops swapped to scan flops"
}

# CLOCK DOMAIN OF A FLOP
# Walks back from a clock pin through clock gates, buffers and inverters to the clock port.
proc scan_clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set inputs {}
      foreach candidate [scan_signal_iterms $inst] {
        if {[$candidate isInputSignal]} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set next [lindex $inputs 0]
    }
    set iterm $next
  }
  return ""
}

# ORDER BY LOCATION
# Points are taken in a serpentine over horizontal bands, west to east and back, so that each
# chain or buffer serves one part of the die. Each point is a list that ends in x and y.
proc scan_order_points {points band_height} {
  set keyed {}
  foreach point $points {
    set x [lindex $point end-1]
    set y [lindex $point end]
    set band [expr {int($y / $band_height)}]
    lappend keyed [list $band [expr {$band % 2 == 0 ? $x : -$x}] $point]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc scan_order {flops band_height} {
  set points {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend points [list $inst $x $y]
  }
  set ordered {}
  foreach point [scan_order_points $points $band_height] {
    lappend ordered [lindex $point 0]
  }
  return $ordered
}

proc scan_is_sync_first_stage {inst} {
  return [regexp $::sync_first_stage [$inst getName]]
}

# A chain never ends on a synchronizer's first stage: the last other flop is moved to the end.
proc scan_fix_chain_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![scan_is_sync_first_stage [lindex $chain $index]]} {
      set flop [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $flop]]
    }
  }
  error "scan chain holds only synchronizer first stages"
}

proc scan_has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc scan_drives_loads {inst} {
  foreach iterm [scan_signal_iterms $inst] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [scan_has_loads [$iterm getNet]]} {
      return 1
    }
  }
  return 0
}

# Drops the tie or buffer that drove a scan output in the RTL, and a tie left without loads.
proc scan_free_output {net} {
  if {[llength [$net getBTerms]] != 1} {
    error "scan output net [$net getName] is shared with other ports"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    if {[scan_drives_loads $inst]} {
      continue
    }
    set inputs {}
    foreach pin [scan_signal_iterms $inst] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[scan_has_loads $input]} {
        continue
      }
      foreach pin [$input getITerms] {
        set driver [$pin getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $input
    }
  }
}

proc scan_output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $output connect $net
  }
  return $net
}

# STITCH
# Core flops fill chains 0 to 6 and fabric flops chain 7, after a first global placement.
proc scan_stitch_chain {index chain} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # SDFH has QN alone, so the shifted data is inverted at every flop of the chain.
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [scan_output_net $inst]
  }

  # The chain end drives the port through a buffer, since its QN net carries functional loads too.
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  scan_free_output $port_net
  set last [lindex $chain end]
  set driver [odb::dbInst_create $block [$db findMaster $::scan_buffer_master] "scan_out_driver_$index"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $port_net
  lassign [$last getLocation] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
}

proc scan_stitch_chains {} {
  set block [ord::get_db_block]
  set core_flops {}
  set fabric_flops {}
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set port [scan_clock_port [$inst findITerm CLK]]
    switch -- $port {
      core_clk   { lappend core_flops $inst }
      fabric_clk { lappend fabric_flops $inst }
      default    { error "scan flop [$inst getName] has no clock port behind it" }
    }
  }

  set band [expr {[[$block getCoreArea] dy] / 12}]
  set ordered [scan_order $core_flops $band]
  set count [llength $ordered]
  set chains $::scan_core_chains
  for {set index 0} {$index < $chains} {incr index} {
    set first [expr {$index * $count / $chains}]
    set last [expr {($index + 1) * $count / $chains - 1}]
    set chain [scan_fix_chain_end [lrange $ordered $first $last]]
    scan_stitch_chain $index $chain
    puts "Scan: chain $index, core_clk, [llength $chain] flops"
  }

  set chain [scan_fix_chain_end [scan_order $fabric_flops $band]]
  scan_stitch_chain $::scan_fabric_chain $chain
  puts "Scan: chain $::scan_fabric_chain, fabric_clk, [llength $chain] flops"
}

# SCAN ENABLE TREE
# scan_en is held at 0 by case analysis in the functional constraints, so repair leaves its net
# alone. The tree is built here by location: each buffer drives one run of neighbouring loads.
proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set buffer_master [$db findMaster $::scan_enable_buffer_master]
  set port_net [[$block findBTerm scan_en] getNet]
  set band [expr {[[$block getCoreArea] dy] / 24}]

  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }

  if {[llength $loads] <= $::scan_enable_fanout} {
    puts "Scan: scan_en drives [llength $loads] loads, already buffered"
  }

  set level 0
  while {[llength $loads] > $::scan_enable_fanout} {
    set keyed {}
    foreach load $loads {
      set inst [$load getInst]
      set box [$inst getBBox]
      lappend keyed [list $load $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set ordered [scan_order_points $keyed $band]

    set drivers {}
    set count [llength $ordered]
    set groups [expr {($count + $::scan_enable_fanout - 1) / $::scan_enable_fanout}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $ordered [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
      set name "scan_enable_buffer_${level}_$group"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member load inst x y
        $load disconnect
        $load connect $net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $port_net
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      lappend drivers [$buffer findITerm A]
    }
    puts "Scan: scan_en level $level, $groups buffers for $count loads"
    set loads $drivers
    incr level
  }
}
