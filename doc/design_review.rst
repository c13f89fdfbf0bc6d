Design review
=============

The architecture was reviewed before design work by reviewers who had only the requirements and the
plan, and a second time by reading the plan against the requirements. Each row gives a failing case
that the review showed, how bad it was, what the specification now says, and the bench run or run
record that covers it. Bench runs are named by their ``+test`` plusarg (tb/rdi_tb.sv).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A configuration write, or a fabric reset, between a start write and the core's capture of the
       configuration hands the core new, reset or mixed values.
     - high
     - A start loads a snapshot that neither writes nor the fabric reset change until the acknowledge
       falls. The core copies it only for a start that it accepts.
     - ``handshake``
   * - R2
     - Lanes above ``H`` in the last pass reach the detection unit with hypotheses that don't exist,
       and an idle lane sets the window base for a negative step. The window rule also refused
       ``H = 1`` with a step that one lane allows.
     - high
     - Lane-valid mask ``h < H`` carried with each result. Invalid lanes never set the window base.
       The rule counts ``min(H, LANES)`` lanes.
     - ``window``, ``multipass``
   * - R3
     - A chirp with ``spec_tlast`` on beat 130 shifts every later chirp and frame by two beats
       without an error.
     - high
     - After beat 127 without ``spec_tlast``, capture discards up to and including the next
       ``spec_tlast`` and flags the frame.
     - ``malformed``
   * - R4
     - An early ``spec_tlast`` after an odd number of bins leaves the rest of the chirp with old or
       unknown contents, since the banks have no write mask.
     - medium
     - Capture writes zero words for the rest of the chirp, with a zero partner for a final odd bin.
     - ``malformed``
   * - R5
     - A port takes a transfer at the edge after its reset asserts, and the logic behind it loses it.
     - medium
     - Resets are synchronized for assertion and release. ``spec_tready``, ``det_tvalid`` and
       ``ctrl_ack`` fall one edge before the logic behind them enters reset.
     - ``resets``
   * - R6
     - Bin 127's result arrives after the sequencer has moved on, so pass flags taken from the
       sequencer are stale. A drain started when the counters end meets bin 127's buffer update.
     - medium
     - Bin, pass-0 flag, hypothesis base and lane-valid bits travel with each result. The drain starts
       after the final write of bin 127, and the lane clock stays on until bin 127 has left the lanes.
     - ``multipass``
   * - R7
     - Four banks with a channel each are wider than the western half of the core.
     - medium
     - Banks in back-to-back pairs with three shared channels, 109 um in all.
     - runs/r02_trial_placement.rst
   * - R8
     - The one-cycle loop budget was stated as 740 ps. With a scan flop at SS it is about 700 ps.
     - low
     - Budget restated. The loops still close.
     - runs/r02_trial_placement.rst

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A chirp without any ``spec_tlast`` makes capture discard the whole next chirp and wait for a
       33rd. Nothing but a core reset ends the frame.
     - high
     - An ``ABORT`` command ends a capture: the rest of the frame is stored as zeros, the frame is
       processed with its error flag, and the block returns to idle.
     - ``malformed``
   * - S2
     - A core reset in mid-capture leaves the source holding the rest of its frame, which the next
       start takes as the beginning of a new frame. Every later frame mixes two source frames with
       no error.
     - high
     - A core reset, an abort and every format error set ``FLUSH``. Outside capture the block then
       discards beats until the next accepted start. Software starts a frame only when the source is
       idle.
     - ``malformed``, ``resets``
   * - S3
     - A reset that drops ``ctrl_ack``, ``spec_tready`` or ``det_tvalid`` asynchronously can change
       them inside the setup window of a neighbour that is still running.
     - medium
     - The three outputs are cleared by registers on a clock edge, one edge before the logic behind
       them enters reset.
     - ``resets``
   * - S4
     - Lane clocks are gated off while idle, so a synchronous reset never clears the lanes' flags,
       and a stale last-pass result can start the drain during pass 0 of the first frame.
     - medium
     - The lane clock enable is forced on during a core reset, and the lanes' flags have a
       synchronous reset. The minimum reset length counts these edges.
     - ``resets``
   * - S5
     - One error flag can't serve both software, which clears it, and the detection beats of one
       frame.
     - medium
     - The core keeps a per-frame error flag for the beats, cleared at the next start. The fabric
       keeps a sticky ``FORMAT_ERROR`` event that only software clears.
     - ``malformed``
