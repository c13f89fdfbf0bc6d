# CONSTRAINED ENDPOINTS
# In functional mode two kinds of endpoint are untimed on purpose: the first stage of each reset
# synchronizer, which its reset pin reaches under a set_max_delay bound, and the scan input of the
# first flop in a chain, which the case analysis on scan_en leaves unused. Any other untimed
# endpoint stops the flow. Spare cells, where a level has them, are left out, since their clock and
# data pins are tied low.
proc check_constrained_endpoints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set allowed_ports {core_rst_n fabric_rst_n scan_in*}
  set spares [expr {[llength $::spare_cluster_cells] > 0}]
  set failures {}
  foreach line $lines {
    set pin_name [string trim $line]
    if {![string match "  *" $line] || $pin_name eq "" || ($spares && [string match spare_* $pin_name])} {
      continue
    }
    set driver_ports {}
    foreach start [get_fanin -to [get_pins $pin_name] -startpoints_only -flat] {
      lappend driver_ports [get_full_name $start]
    }
    set allowed [llength $driver_ports]
    foreach port $driver_ports {
      set matched 0
      foreach pattern $allowed_ports {
        if {[string match $pattern $port]} {
          set matched 1
        }
      }
      if {!$matched} {
        set allowed 0
      }
    }
    if {!$allowed} {
      lappend failures $pin_name
    }
  }
  if {[llength $failures]} {
    error "[llength $failures] unconstrained endpoints, first [lindex $failures 0]"
  }
  puts "Constrained endpoints: all timed but the reset synchronizer inputs and scan chain heads"
}

# MACROS
# Every macro must be placed and fixed inside the core, on the manufacturing grid, with no overlap.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      error "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "Macros: [llength $boxes] fixed inside the core, on grid, without overlap"
}

# SUPPLIES
# Every supply pin of every instance must sit on a supply net of its kind, and both nets must pass
# the grid's connectivity check.
proc check_supplies {} {
  set block [ord::get_db_block]
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ne "POWER" && $kind ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        incr open_pins
      }
    }
  }
  if {$open_pins} {
    error "$open_pins supply pins are not on a supply net of their kind"
  }
  foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
  }
  puts "Supplies: every supply pin connected, VDD and VSS grids connected"
}
