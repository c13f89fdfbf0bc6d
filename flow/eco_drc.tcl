source [file join [file dirname [info script]] config.tcl]
set_thread_count [flow_setting LAYOUT_THREADS 4]

# READ DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(METAL_ECO_CHECK_DEF)

# CHECK
# A box (dbu) limits the check to the region of the edits.
set box [flow_setting METAL_ECO_CHECK_BOX ""]
if {$box eq ""} {
  drt::check_drc -output_file $::env(METAL_ECO_CHECK_REPORT)
} else {
  drt::check_drc -box $box -output_file $::env(METAL_ECO_CHECK_REPORT)
}
