proc spare_master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$::vt_first]
  if {$master eq "NULL"} {
    error "Spares: no cell ${name}_ASAP7_75t_$::vt_first"
  }
  return $master
}

# The first tie-low cell of the cluster drives its inputs.
proc spare_tie_index {} {
  set index 0
  foreach name $::spare_cluster_cells {
    if {[[spare_master $name] getType] eq "CORE_TIELOW"} {
      return $index
    }
    incr index
  }
  error "Spares: spare_cluster_cells holds no tie-low cell"
}

# CLUSTER SITES
# The core is cut into a whole number of steps near the pitch each way, and the centre of each cell
# of that grid moves to the nearest row position that holds the whole cluster in one row. Rows stop a
# halo short of every macro, so clusters keep out of macros and halos. A point that lands within half
# a step of an earlier cluster, as a point deep inside a macro does, is dropped. Each site is a row
# and the x of its first cell, in database units.
proc spare_cluster_sites {} {
  if {![llength $::spare_cluster_cells] || ![llength $::spare_cluster_pitch]} {
    error "Spares: spare_cluster_cells and spare_cluster_pitch must both be set"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $::spare_cluster_pitch pitch_x pitch_y
  if {$pitch_y eq ""} {
    set pitch_y $pitch_x
  }
  set width 0
  foreach name $::spare_cluster_cells {
    incr width [[spare_master $name] getWidth]
  }

  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] >= $width} {
      lappend segments [list $row [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2.0}] \
        [[$row getSite] getWidth]]
    }
  }

  set core [$block getCoreArea]
  set columns [expr {max(1, round(double([$core dx]) / ($pitch_x * $dbu)))}]
  set lines [expr {max(1, round(double([$core dy]) / ($pitch_y * $dbu)))}]
  set step_x [expr {double([$core dx]) / $columns}]
  set step_y [expr {double([$core dy]) / $lines}]
  set spacing [expr {min($step_x, $step_y) / 2}]

  set sites {}
  set centres {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
      set y [expr {[$core yMin] + ($line + 0.5) * $step_y}]
      set best ""
      foreach segment $segments {
        lassign $segment row left right middle site_width
        set start [expr {min(max($x - $width / 2.0, $left), $right - $width)}]
        set start [expr {$left + int(($start - $left) / $site_width) * $site_width}]
        set distance [expr {hypot($start + $width / 2.0 - $x, $middle - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $row $start]
          set best_distance $distance
          set best_centre [list [expr {$start + $width / 2.0}] $middle]
        }
      }
      if {$best eq ""} {
        error "Spares: no row holds a cluster of [expr {double($width) / $dbu}] um"
      }
      set taken 0
      foreach centre $centres {
        if {hypot([lindex $centre 0] - [lindex $best_centre 0], [lindex $centre 1] - [lindex $best_centre 1]) < $spacing} {
          set taken 1
          break
        }
      }
      if {!$taken} {
        lappend sites $best
        lappend centres $best_centre
      }
    }
  }
  return $sites
}

# INSERTION
# Cells are named spare_<cluster>_<index>, with the index of the cell in spare_cluster_cells, and
# each cluster's tie-low net spare_<cluster>_low. Gates, ties and nets are dont_touch. The flops
# are left free, since the tree builder can stop at a dont_touch flop, and each stage checks instead
# that they survive.
proc spare_cells_insert {} {
  set block [ord::get_db_block]
  set tie_index [spare_tie_index]
  set cluster 0
  foreach site [spare_cluster_sites] {
    lassign $site row x
    set y [[$row getBBox] yMin]
    set low [odb::dbNet_create $block spare_${cluster}_low]
    set index 0
    foreach name $::spare_cluster_cells {
      set master [spare_master $name]
      set inst [odb::dbInst_create $block $master spare_${cluster}_$index]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set flop 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
          set flop 1
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT" || ($index == $tie_index && [$mterm getIoType] eq "OUTPUT")} {
          [$inst findITerm [$mterm getName]] connect $low
        }
      }
      if {!$flop} {
        $inst setDoNotTouch 1
      }
      set x [expr {$x + [$master getWidth]}]
      incr index
    }
    $low setDoNotTouch 1
    incr cluster
  }
  global_connect
  puts "Spares: [expr {$cluster * [llength $::spare_cluster_cells]}] cells in $cluster clusters"
}

# CHECK
# Every spare must still stand with its own cell, its inputs on its cluster's tie-low net, which
# holds nothing else, and its outputs open. No other cell may carry the prefix.
proc spare_cells_check {} {
  set block [ord::get_db_block]
  set clusters [llength [spare_cluster_sites]]
  set tie_index [spare_tie_index]
  set faults {}
  set expected {}
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set low spare_${cluster}_low
    set net [$block findNet $low]
    if {$net eq "NULL"} {
      lappend faults "net $low is missing"
    } else {
      foreach iterm [$net getITerms] {
        if {![string match spare_${cluster}_* [[$iterm getInst] getName]]} {
          lappend faults "net $low reaches [[$iterm getInst] getName]"
        }
      }
    }
    set index 0
    foreach name $::spare_cluster_cells {
      set inst_name spare_${cluster}_$index
      set tie [expr {$index == $tie_index}]
      dict set expected $inst_name 1
      incr index
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        lappend faults "$inst_name is missing"
        continue
      }
      set master [$inst getMaster]
      if {[$master getName] ne [[spare_master $name] getName]} {
        lappend faults "$inst_name is [$master getName], not $name"
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {([$mterm getIoType] eq "INPUT" || $tie) && $net_name ne $low} {
          lappend faults "$inst_name/[$mterm getName] is on '$net_name', not $low"
        } elseif {[$mterm getIoType] eq "OUTPUT" && !$tie && $net_name ne ""} {
          lappend faults "$inst_name/[$mterm getName] drives $net_name"
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $expected [$inst getName]]} {
      lappend faults "[$inst getName] is no spare of the settings"
    }
  }
  if {[llength $faults]} {
    error "Spares: [llength $faults] faults, such as [lindex $faults 0]"
  }
  puts "Spares: all [dict size $expected] cells of $clusters clusters in place, tied low and open"
}
