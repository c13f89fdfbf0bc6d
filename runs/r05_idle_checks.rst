r05: clock gating and idle checks
=================================

Two of the three mutants that survived r03 and r04 changed only what the core does while it has
nothing to do: a lane clock gate's test enable stuck at 1, which keeps that lane's clock running,
and the sequencer's frame end stuck at 0, which keeps the sequencer counting after a frame so that
the window, whose clock stops, holds its last bank reads and the chirp store is read on every cycle
while the core is idle. The plan makes clock gating mandatory ("Lanes are clock-gated outside
processing") and the power figure rests on it, but no test looked at either: the ports show neither.
The RTL is frozen and was not changed; the answer is a bench that watches both.

The main bench may not reach inside ``dut`` and also runs on the netlists, so the checks are in an
extra bench of the RTL, tests/idle/rdi_idle_tb.sv, listed under ``[[extra_bench]]`` in
signoff/rdi.toml with two runs, ``+test=frames`` (a one-pass and a three-pass frame with idle time
around them) and ``+test=interrupts`` (an aborted capture, beats that ``FLUSH`` discards while
idle, a core reset during processing, and a frame after it). Both check every detection beat
against the reference model and take under a second each. Hierarchical names such as
``dut.u_frame.phase`` build on the RTL but not for the mutants: signoff flattens the RTL with Yosys
for them and renames every net, and the bench with its state check, built on the files of that
mutant run, stops at ``Can't find definition of 'u_frame' in dotted scope/variable:
'dut.u_frame'``. Only the kit cells and the macros stay instances there,
so the bench binds a probe into every ``ICGx2_ASAP7_75t_L`` (nine clock gates) and every
``fakeram_256x64`` (eight banks), and takes the core's phase from its own ports. The core is
"quiet" (idle or capturing) from the tenth core edge after a core reset, and from eight cycles
after the last detection beat of a frame, until the cycle that takes the last spectrum beat of the
next capture or until an abort is written. It is "idle" until the bench asks for a start. While
quiet no lane, window or detection clock may rise and no bank may be read (chip enable without
write enable). While idle the capture clock may not rise and no bank may be enabled. A check prints
``BENCH FAIL`` and raises ``$error``. ``make idle-bench`` builds the bench with
``RDI_IDLE_STATE_CHECK``, which also holds both windows against ``u_frame.phase`` (IDLE or CAPTURE,
out of reset) and the sequencer's ``busy``: the windows covered 9,902 of the 9,925 idle or capture
cycles in ``frames`` and 10,751 of 12,496 in ``interrupts``, where the zero fill after the abort is
the part left out.

Each check fails on a bad copy of the RTL in build/idle-case (``make idle-case-lane`` and
``make idle-case-store``, now part of ``make cases``): tests/cases/lane_clock_on.patch holds lane 5's
clock enable high and gives ``BENCH FAIL frames: lane clock u_engine.g_lane[5].u_gate.u_icg rose
while the core is idle or capturing`` at 42 ns, the first edge of idle after power-on.
tests/cases/sequencer_runs_on.patch takes the frame end out of the sequencer and gives ``BENCH FAIL
frames: chirp store read: u_engine.u_store.g_bank[7].u_bank.u_ram chip enable 1, write enable 0,
address 85 while the core is idle or capturing`` at 7.87 us, in the idle time after the first
frame, with every detection beat still correct.

``signoff run signoff/rdi.toml --only bench,coverage,mutants --out build/signoff-mutants -j 4`` at
commit 79c21e1 (5 minutes) passed all three checks:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 66 s
   PASS  bench        16 of 16 items passed, 66 s
   PASS  mutants      2 of 2 items passed, 282 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 23 (all): rtl/rdi_sequencer.sv:153: u_engine.u_sequencer.shift_pass_step[17]
                 stuck at 1 in 'shift_rate[lane] + shift_pass_step', ...
   all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control  100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

From build/signoff-mutants/mutants/mutants.csv:

.. code-block:: text

   13,all,caught,rdi_idle_tb.test=interrupts,rtl/rdi_clock_gate.sv:9: u_engine.g_lane[0].u_gate.test_enable
      stuck at 1 at pin SE of u_engine.g_lane[2].u_gate.u_icg
   27,all,caught,rdi_idle_tb.test=interrupts,"rtl/rdi_sequencer.sv:104: u_engine.u_sequencer.frame_end stuck at 0
      as the condition of 'running <= 1'b0;', in the logic of u_engine.u_sequencer.running"

Mutant 13 failed at 42 ns (``lane clock u_engine.g_lane[2].u_gate.u_icg rose while the core is
idle or capturing``) and mutant 27 at 6.19 us, after the aborted frame (``chirp store read:
u_engine.u_store.g_bank[7].u_bank.u_ram ... address 87``). The design's own runs come first in the
mutant check, so both were missed by the main bench, as in r03.

.. list-table::
   :header-rows: 1

   * - Mutants caught
     - r04 (main bench)
     - r05, main bench alone
     - r05, with the idle bench
   * - All (bar 26 of 30)
     - 27 of 30
     - 27 of 30
     - 29 of 30
   * - Control (bar 14 of 20)
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - Lane clock gate test enable stuck at 1
     - survived
     - survived
     - caught (13, ``interrupts``)
   * - Sequencer frame end stuck at 0
     - survived
     - survived
     - caught (27, ``interrupts``)
   * - Sequencer ``shift_pass_step`` bit 17 stuck at 1
     - survived
     - survived
     - survived (23)
   * - Lines, branches covered
     - 99.6%, 99.3%
     - 99.6%, 99.3%
     - 99.6%, 99.3%

The third survivor stays listed with the analysis of r03: bit 17 of the per-pass shift step lands in
the adder of lane 5 alone, a lane takes its pair from position bits 11:4, which bit 17 can't change,
and lane 5 sets the window only for a negative step, whose lane multiples already have bit 17 set
under the start rule. No input that the rules allow shows it at a port.

An extra bench counts for coverage and mutants but not at a release: signoff leaves it out of
``--release``, where the design's own bench alone binds, and there the figures are the middle column
(27 of 30, one above the bar). Coverage gained nothing from the idle bench.

Not checked: the detection buffer (``fakeram7_128x64``) while idle; the zero fill after an abort,
the first ten core edges after a core reset and the eight cycles after the last detection beat,
which lie outside the bench's windows; the netlists, since gate-level simulation runs the main bench
alone and this bench relies on the RTL's instance names of the clock gates and banks (it fails when
it does not find a lane gate for each lane that ID reports, one window gate, two other gates and
eight banks); and ``scan_en``
high, which the bench never drives. The frame-end check needs a frame whose base lane has a rate of
zero or below, so that the held window lies inside the chirp; with positive rates only, the held
reads fall outside it and the store is not read.
