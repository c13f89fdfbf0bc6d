source [file join [file dirname [info script]] config.tcl]
set_thread_count [flow_setting LAYOUT_THREADS 4]

# SCRATCH DESIGN
# The scratch DEF (scripts/eco_metal.py patch) holds the region of the edits, every net there but
# the routed ones as special wiring, and a pin on each net's own wires where its branch lands.
# The router moves no special wire, so the rest of the layout stays exactly as released.
set eco_dir [flow_setting METAL_ECO_DIR $results_dir/eco]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $eco_dir/scratch.def
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    puts "Routed here: [$net getName], [llength [$net getITerms]] cell pins, [llength [$net getBTerms]] targets"
  }
}

# ROUTE
# Branches stay on M2 to M5, since the masks from V5 up are frozen. The router's own check in the
# scratch design is not the sign-off: it reports a target pin's line end against held wiring where
# the spliced DEF has none, and it misses corner spacing to special wiring. The iterations are
# capped, and the spliced DEF is checked instead (flow/eco_drc.tcl).
set_routing_layers -signal M2-M5
global_route
detailed_route -droute_end_iter [flow_setting METAL_ECO_ROUTE_ITERATIONS 16] \
  -output_drc $eco_dir/scratch_drc.rpt -verbose 1
write_def $eco_dir/routed.def

# SPLICE
set lef_options {}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  lappend lef_options --lef $lef
}
puts [exec python3 [file join $flow_root scripts eco_metal.py] splice --def $eco_dir/patched.def \
  --routed $eco_dir/routed.def --plan $eco_dir/plan.json {*}$lef_options --out $eco_dir/spliced.def]
