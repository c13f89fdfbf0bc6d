# RELEASE 1.3'S OUTLINE, PINS AND GRID
# The derivative replaces release 1.4 in the SoC's floorplan, so die, pin places and straps are
# release 1.3's, from the same settings.
source [file join [file dirname [info script]] rdi_compact.tcl]

# SPARE CELLS
# Release 1.3's mix, with the AO21 replaced by an AND2 and an OR2: the metal-only ECO 2 could not
# reach the AO21's adjacent input pins on M2, and reached both of these.
set spare_cluster_cells {TIELOx1 TIEHIx1 SDFHx1 INVx1 INVx1 NAND2x1 NOR2x1 AND2x2 OR2x2 AND2x2 OR2x2 OA21x2 BUFx2}

# CLOCK TREE
# Nearly nine tenths of the tree's power is in its leaves. Leaves that aim at 45 ps at SS in place
# of the libraries' 32.6 ps drive more pins each, so fewer buffers switch; the sign-off limit is
# 60 ps at TT. Release 1.3's buffers are kept: with only the two smallest, the insertion delay at
# SS went past 300 ps and the port registers in shift mode past 30 ps from their mean
# (runs/r27_power_measures.rst).
set clock_tree_options {-max_slew 45}
