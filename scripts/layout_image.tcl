source [file join [file dirname [info script]] .. flow config.tcl]

set def_file [flow_setting LAYOUT_DEF $results_dir/2_place.def]
set image_file [flow_setting LAYOUT_IMAGE $flow_root/runs/placed.png]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# VIEW
# The picture shows cells, macros and pins. Supply nets are left out, since the straps above M5
# would cover the cells. save_image wrote nothing until the console had printed a line, so one
# is printed first.
puts "Drawing $def_file"
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true

# The viewer leaves out cells shorter than a pixel, so a pixel stays under the 0.27 um row height.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
file delete -force $image_file
save_image -area $area -resolution 0.25 $image_file
if {![file exists $image_file]} {
  puts "Error: no picture written to $image_file"
  exit 1
}
