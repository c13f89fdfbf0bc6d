r27: the power measures of the low-power derivative, each in a layout of its own
==================================================================================

Each measure of the plan (section "Power recovery") was laid out on release 1.3's die and pins,
taken through routing and the ECO stage (the whole layout takes about two minutes), and measured by
the sign-off command's power check alone (``signoff run signoff/rdi_compact_lp.toml -D
build=FOLDER --only power``), which is the only figure on the locked window. The trial layouts
were made with the level's make rules in build/lp_trials/NAME (``make LEVEL=rdi_compact_lp
BUILD=... LEVEL_FLOW_CONFIG=...``), eight layout threads, from the power RTL at eco/power_recovery.patch
as committed with this record. Slack and hold are the router's estimate after the ECO stage, at SS
and FF. Release 1.4's figure is r24's.

.. list-table::
   :header-rows: 1

   * - Layout
     - Measures
     - Logic (mW)
     - Clock network (mW)
     - Flip-flops (mW)
     - Other combinational (mW)
     - Total (mW)
     - Insertion at SS (ps)
     - Setup, hold (ps)
   * - release 1.4 (r24)
     - none
     - 28.706
     - 5.028
     - 12.754
     - 10.924
     - 57.477
     - 228 to 251
     - +28.2, +8.9
   * - A
     - the power RTL, release 1.3's flow
     - 24.399
     - 3.699
     - 10.392
     - 10.308
     - 53.190
     - 254 to 266
     - +12.5, +9.5
   * - B1
     - A, clock buffers BUFx4 and BUFx6f, root BUFx12f
     - 24.327
     - 3.695
     - 10.395
     - 10.237
     - 53.120
     - 283 to 292
     - +15.7, +9.4
   * - B2
     - B1, leaves aiming at 45 ps
     - 24.113
     - 3.442
     - 10.340
     - 10.331
     - 52.903
     - 277 to 288
     - +24.8, +9.0
   * - B3 (chosen)
     - A, leaves aiming at 45 ps with release 1.3's buffers
     - 24.272
     - 3.581
     - 10.423
     - 10.269
     - 53.061
     - 246 to 254
     - +31.3, +9.3
   * - C
     - A, slack above 15 ps given back for power in the ECO stage
     - 24.430
     - 3.700
     - 10.391
     - 10.339
     - 53.220
     - as A
     - +12.3, +9.5
   * - C2
     - as C with 5 ps
     - 24.430
     - 3.700
     - 10.391
     - 10.339
     - 53.220
     - as A
     - +12.3, +9.5

The RTL's gates
---------------

The gates of the power patch were measured together in layout A and apart by unit
(scripts/power_breakdown.py with ``--compare``), since each acts on units of its own:

.. list-table::
   :header-rows: 1

   * - Gate
     - Unit
     - Expected (mW)
     - Measured (mW)
   * - Chirp-store write gates
     - chirp store
     - -1.1
     - -1.075
   * - Lane data path gates, lanes 2 to 5 (no hypothesis in the sixth pass), and result gates
     - lanes 2 to 5
     - -1.7 and part of -0.6
     - -0.481, -0.584, -0.562, -0.513
   * - Lane result gates, lanes 0 and 1 (a hypothesis in every pass)
     - lanes 0 and 1
     - part of -0.6
     - -0.153, -0.118
   * - Sequencer rate gate
     - sequencer
     - -0.4
     - -0.408
   * - Detection update and stored-magnitude gates
     - detection
     - -0.15
     - -0.227
   * - (shared upper tree, fewer leaves behind it)
     - clock tree, shared
     - 
     - -0.141

Together they cut the logic by 4.31 mW, to 85.0% of release 1.4's. The lanes gained less than the
first count: a lane whose data path stops still clocks its flags, valid bits and result tags, its
result gate loads once a bin in every pass, and the sixth pass is 4,096 of the frame's 24,736
cycles. The flip-flops fell by 2.36 mW and the clock network by 1.33 mW, while the combinational
cells fell by 0.61 mW, of which the stopped lanes gave most.

The clock tree
--------------

Smaller buffers alone (B1) changed the clock network by 4 uW and lengthened the insertion delay by
27 ps, within noise of the placement. Leaves aiming at 45 ps in place of the libraries' 32.6 ps
cut the clock network by 0.12 mW with release 1.3's buffers (B3) and by 0.26 mW with the smaller
ones (B2), where each leaf then drives more pins with less charge of its own. The combinational
cells moved by up to 0.09 mW between these layouts, which we take as the noise of placement
between runs.

B2 was laid out as the level first and its own checks run. Its clock report at SS, extracted,
ended the choice:

.. code-block:: text

   B2  CLOCK func slow core_clk: 6067 registers, insertion 261.6 to 304.0 ps, mean 272.4 ps, skew 42.3 ps
   B2  PORTS shift slow core_clk: 6067 port registers, farthest +31.5 ps from the mean at u_engine.u_store.g_bank\[3\].data\[33\]$_DFF_P_/CLK
   B1  CLOCK func slow core_clk: 6067 registers, insertion 261.1 to 306.5 ps, mean 275.9 ps, skew 45.4 ps
   B1  PORTS shift slow core_clk: 6067 port registers, farthest +30.6 ps from the mean at u_engine.u_store.g_bank\[3\].data\[50\]$_DFF_P_/CLK
   A   CLOCK func slow core_clk: 6067 registers, insertion 239.3 to 276.8 ps, mean 249.6 ps, skew 37.5 ps
   A   PORTS shift slow core_clk: 6067 port registers, farthest +27.2 ps from the mean at u_engine.u_store.g_bank\[3\].write_data\[33\]$_DFF_P_/CLK
   B3  CLOCK func slow core_clk: 6067 registers, insertion 227.5 to 259.2 ps, mean 236.5 ps, skew 31.8 ps
   B3  PORTS shift slow core_clk: 6067 port registers, farthest +22.7 ps from the mean at u_engine.u_store.g_bank\[0\].data\[39\]$_DFF_P_/CLK

With only the two smallest buffers the insertion delay passes the plan's 300 ps, and in shift
mode, where every register is a port register, the farthest passes the plan's 30 ps (the sign-off
command's own bound in shift mode is 5% of the 10 ns period). B3 keeps release 1.3's buffers, has the shortest tree and the least skew of all
four, and still gives 0.13 mW, so the level takes it. (A's row of this listing is C's layout, whose
tree is A's.)

Slack given back for power
--------------------------

The ECO stage's repair was asked to give setup slack above 15 ps, then 5 ps, back for power (C and
C2). It changed no cell in either case, and the hold repair that must follow it padded 524 more
endpoints with hold buffers, so the logic rose by 0.03 mW. The SLVT cells stay as the repairs left
them, and the measure was dropped. Of the 582 SLVT flip-flops (1.62 mW in A), 534 are in the
lanes, whose one-cycle loops set the slack; we did not try a swap of our own.

The level's layout
------------------

``make LEVEL=rdi_compact_lp gds`` with B2's settings gave a final DEF equal to B2's (sha256
48722a5f...), which shows that a trial folder repeats the level's build. With B3's settings in
flow/rdi_compact_lp.tcl the level was built again for its whole sign-off run (r28).
