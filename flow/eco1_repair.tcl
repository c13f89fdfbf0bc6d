# HOLD MARGIN
# The released layout passed hold at both corners. The timing ECO stage also pads endpoints whose
# hold slack is under its margin, and run again on a released layout it padded 114 endpoints that
# the ECO never touched, with 65 buffers. On an ECO level it repairs only real misses, since a
# margin just under zero leaves the padding out.
set eco_hold_margin -0.01
