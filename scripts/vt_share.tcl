set slvt_cap 35.0                  ;# percent of cells, from the specification
set usage "usage: tclsh vt_share.tcl NETLIST.v|LAYOUT.def"

if {[llength $argv] != 1} {
  puts stderr $usage
  exit 2
}
set path [lindex $argv 0]
if {[catch {open $path r} channel]} {
  puts stderr "vt_share: cannot read $path"
  exit 2
}

# MASTERS
# A DEF names each cell's master in its COMPONENTS section, a netlist at the head of each
# instance. Only the kit's standard cells count: the SRAMs have no threshold voltage, and taps,
# fillers and decaps carry no logic.
set masters {}
switch -- [string tolower [file extension $path]] {
  .def {
    set inside 0
    set found 0
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*COMPONENTS\s+\d+} $line]} {
        set inside 1
        set found 1
      } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
        break
      } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
        lappend masters $master
      }
    }
    if {!$found} {
      puts stderr "vt_share: $path has no COMPONENTS section"
      exit 2
    }
  }
  .v {
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(} $line -> master]} {
        lappend masters $master
      }
    }
  }
  default {
    puts stderr $usage
    exit 2
  }
}
close $channel

set counts [dict create L 0 R 0 SL 0 SRAM 0]
set physical 0
foreach master $masters {
  if {![regexp {^(\w+)_ASAP7_75t_(L|R|SL|SRAM)$} $master -> base vt]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
    incr physical
    continue
  }
  dict incr counts $vt
}

# SHARE
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts stderr "vt_share: no standard cells found in $path"
  exit 2
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "%s: %d cells (LVT %d, RVT %d, SLVT %d, SRAM %d), %d physical cells left out" \
  $path $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] [dict get $counts SRAM] $physical]
if {$share > $slvt_cap} {
  puts [format "FAIL: SLVT share %.1f %% is over the cap of %.0f %%" $share $slvt_cap]
  exit 1
}
puts [format "PASS: SLVT share %.1f %% is within the cap of %.0f %%" $share $slvt_cap]
