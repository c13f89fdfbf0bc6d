# Flow settings with the detection port on the west edge. The floorplan check must fail on them:
#   FLOW_CONFIG=tests/cases/wrong_pin_side.tcl openroad -exit scripts/check_floorplan.tcl
source [file join [file dirname [info script]] .. .. flow config.tcl]

set pin_edges {
  west  {spec_* ctrl_* det_* core_clk core_rst_n fabric_clk fabric_rst_n scan_*}
  north {pcw_in_*}
  south {pcw_out_*}
}
