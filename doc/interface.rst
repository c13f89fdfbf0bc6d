Tambov-RDI interface
====================

Tambov-RDI takes one lidar frame of range spectra on a stream input, integrates it over up to 32
velocity hypotheses, and sends one detection per range bin on a stream output. Software sets it up
and starts each frame through a register port on the fabric clock. A 144-bit point-cloud bus of the
SoC crosses the block on two fabric-clock register stages and is not touched otherwise.

Everything here is seen at the ports. The arithmetic that turns a frame into detections is given in
the plan (doc/plan.rst, sections "Number formats" and "Processing"), and the bench's reference model
follows it.

Ports
-----

All inputs are sampled on the rising edge of the clock named in the table. Every output that belongs
to a clock comes straight from a register of that clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.125 GHz (release 1.0) or 1.25 GHz (speed grade)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``fabric_clk``
     - in
     - 1
     -
     - Fabric clock, 600 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - Fabric reset, active low
   * - ``spec_tdata``
     - in
     - 32
     - core
     - Spectrum bin: I in bits 15:0, Q in bits 31:16, both signed
   * - ``spec_tvalid``
     - in
     - 1
     - core
     - Spectrum beat valid
   * - ``spec_tlast``
     - in
     - 1
     - core
     - Last bin of a chirp
   * - ``spec_tready``
     - out
     - 1
     - core
     - Spectrum beat accepted when high together with ``spec_tvalid``
   * - ``det_tdata``
     - out
     - 64
     - core
     - Detection beat, layout below
   * - ``det_tvalid``
     - out
     - 1
     - core
     - Detection beat valid
   * - ``det_tlast``
     - out
     - 1
     - core
     - High on the beat of bin 127
   * - ``det_tready``
     - in
     - 1
     - core
     - Receiver takes the beat
   * - ``ctrl_req``
     - in
     - 1
     - fabric
     - Register request
   * - ``ctrl_we``
     - in
     - 1
     - fabric
     - 1 for a write, 0 for a read
   * - ``ctrl_addr``
     - in
     - 8
     - fabric
     - Byte address
   * - ``ctrl_wdata``
     - in
     - 32
     - fabric
     - Write data
   * - ``ctrl_ack``
     - out
     - 1
     - fabric
     - Request completed, one cycle
   * - ``ctrl_rdata``
     - out
     - 32
     - fabric
     - Read data, valid while ``ctrl_ack`` is high
   * - ``ctrl_irq``
     - out
     - 1
     - fabric
     - Interrupt, active high level
   * - ``pcw_in_data``
     - in
     - 128
     - fabric
     - Point-cloud bus from the northern neighbour, data
   * - ``pcw_in_side``
     - in
     - 16
     - fabric
     - Point-cloud bus from the northern neighbour, sideband
   * - ``pcw_out_data``
     - out
     - 128
     - fabric
     - Point-cloud bus to the memory interconnect, data
   * - ``pcw_out_side``
     - out
     - 16
     - fabric
     - Point-cloud bus to the memory interconnect, sideband
   * - ``scan_en``
     - in
     - 1
     - shift
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - shift
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - Scan chain outputs, tied low in the RTL

Scan chains 0 to 6 hold core flip-flops and chain 7 holds fabric flip-flops. The chains are stitched
after placement. In functional mode ``scan_en`` must be 0 and ``scan_in`` is not read.

Point-cloud bus
---------------

``pcw_out_data`` and ``pcw_out_side`` equal ``pcw_in_data`` and ``pcw_in_side`` exactly two
``fabric_clk`` cycles earlier, every bit, in every state of the block. The two register stages have
no reset and no logic, so the bus keeps forwarding while either reset is asserted.

Register port
-------------

The master drives ``ctrl_req`` high with ``ctrl_we``, ``ctrl_addr`` and ``ctrl_wdata`` and holds all
four until it samples ``ctrl_ack`` high. The block raises ``ctrl_ack`` for exactly one cycle, in the
cycle after it first samples the request. A write takes effect at the edge that raises ``ctrl_ack``,
and read data is valid in the ``ctrl_ack`` cycle. The master may present its next request in the
cycle after ``ctrl_ack``, so a transfer takes at least two cycles. The block never acknowledges a
request in the cycle that follows its own acknowledge.

Addresses are byte addresses of 32-bit registers. Bits 1:0 of the address are ignored. An address
outside the map reads as 0 and ignores writes, and is acknowledged like any other. Bits of a register
outside its fields read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5244_0n01, 0x5244_0n02 from release 1.2, 0x5244_0n03 in release 1.4
     - 31:16 0x5244, 15:8 lane count ``LANES`` (n), 7:0 version: 0x01 in releases 1.0 and 1.1,
       0x02 in releases 1.2 and 1.3, 0x03 in release 1.4
   * - 0x04
     - ``COMMAND``
     - WO
     - 0
     - 0 ``START``, 1 ``ABORT``. Reads as 0.
   * - 0x08
     - ``STATUS``
     - RO
     - see below
     - 0 ``BUSY``, 1 ``CAPTURE``, 2 ``CORE_RESET``, 3 ``HANDSHAKE``, 4 ``FLUSH``
   * - 0x0C
     - ``EVENTS``
     - RW1C
     - 0
     - 0 ``FRAME_DONE``, 1 ``STARTED``, 2 ``DROPPED``, 3 ``REFUSED``, 4 ``FORMAT_ERROR``, 5 ``ABORTED``
   * - 0x10
     - ``IRQ_ENABLE``
     - RW
     - 0
     - 5:0, one enable for each bit of ``EVENTS``
   * - 0x14
     - ``HYP_COUNT``
     - RW
     - 0
     - 5:0 hypothesis count ``H``
   * - 0x18
     - ``SHIFT_BASE``
     - RW
     - 0
     - 15:0 signed range-migration rate of hypothesis 0, bins per chirp with 8 fractional bits
   * - 0x1C
     - ``SHIFT_STEP``
     - RW
     - 0
     - 15:0 signed rate increment from one hypothesis to the next, same format
   * - 0x20
     - ``PHASE_BASE``
     - RW
     - 0
     - 15:0 unsigned Doppler phase rate of hypothesis 0, one turn is 2^16
   * - 0x24
     - ``PHASE_STEP``
     - RW
     - 0
     - 15:0 unsigned phase rate increment from one hypothesis to the next

``ctrl_irq`` is high while any bit of ``EVENTS`` is set together with its bit of ``IRQ_ENABLE``. It
is a register output and follows a change of either register one cycle later.

Status
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``BUSY``
     - The core is capturing, processing or draining a frame.
   * - 1
     - ``CAPTURE``
     - The core is capturing a frame, which includes the zero fill after an early ``spec_tlast`` or
       an abort and the discard after a chirp of 0 to 30 without ``spec_tlast`` on beat 127.
   * - 2
     - ``CORE_RESET``
     - The core is in reset.
   * - 3
     - ``HANDSHAKE``
     - A command is on its way to the core, or the core's acknowledge has not fallen yet.
   * - 4
     - ``FLUSH``
     - The core discards spectrum beats outside capture.

``BUSY``, ``CAPTURE``, ``CORE_RESET`` and ``FLUSH`` are core levels, each carried to the fabric clock
by its own two-flop synchronizer. Each bit is exact on its own about three fabric cycles after the
core changes it, but during a change two bits can disagree for one read (``BUSY`` low with
``CAPTURE`` high, say). After ``fabric_rst_n`` rises, ``STATUS`` shows the core's state from the
third cycle on. While the core is in reset, ``STATUS`` shows ``CORE_RESET`` and ``FLUSH`` and
no other core bit. After both resets, ``STATUS`` reads 0x10 (``FLUSH``).

Events
~~~~~~

``EVENTS`` bits are sticky. Writing 1 to a bit clears it, and writing 0 leaves it. When an event
arrives in the cycle of a clearing write, the event wins and the bit stays set. A read returns the
bits as they were before the edge that raises ``ctrl_ack``, so an event that arrives in that cycle
shows at the next read.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``FRAME_DONE``
     - the last detection beat of a frame has been taken by the receiver
   * - 1
     - ``STARTED``
     - the core has accepted a start and capture has begun
   * - 2
     - ``DROPPED``
     - a command was not carried out: a start found the core busy, a command was written while
       ``HANDSHAKE`` or ``CORE_RESET`` was set, a command was still pending when the core left
       reset, or an abort found the core outside capture
   * - 3
     - ``REFUSED``
     - a start was written with a configuration that breaks the rules below, and nothing was sent to
       the core
   * - 4
     - ``FORMAT_ERROR``
     - the core found a chirp without ``spec_tlast`` on its 128th beat or a chirp with
       ``spec_tlast`` before its 128th beat. Before release 1.4 an abort that ended a capture set it
       too.
   * - 5
     - ``ABORTED``
     - an abort ended a capture

An event of the core reaches ``EVENTS`` about four fabric cycles after it happens in the core, and
at most 14 when it follows another event by less than about eight fabric cycles, since the crossing
carries one transfer at a time. A command's outcome can therefore show after ``HANDSHAKE`` has
fallen. A reset of either domain never sets an event. Events that the core raises within about
13.3 ns before a core reset may be lost, which is 15 core cycles at 1.125 GHz and 17 at 1.25 GHz.
The testbench does not reach this window.

Commands and configuration
--------------------------

The configuration registers may be written at any time. A write is always taken and shows at the next
read, but it never affects the frame in progress.

A write to ``COMMAND`` with bit 1 set is an abort, otherwise a write with bit 0 set is a start, and a
write with neither bit does nothing. The fabric checks a command in the cycle of its write:

1. While ``HANDSHAKE`` or ``CORE_RESET`` is set, the command is dropped: ``DROPPED`` is set and
   nothing else happens.
2. A start whose configuration is invalid is refused: ``REFUSED`` is set and nothing is sent.
3. Otherwise the fabric takes a snapshot of the five configuration registers, sets ``HANDSHAKE`` and
   sends the command to the core. Neither register writes nor a fabric reset change the snapshot
   until ``HANDSHAKE`` falls.

A configuration is valid when ``1 <= H <= 32`` and
``31 * (min(H, LANES) - 1) * |SHIFT_STEP| <= 3328``, where ``|SHIFT_STEP|`` is the magnitude of the
signed value and 3328 is 13 bins with 8 fractional bits. The second rule keeps all lanes of a pass
within one 16-bin window of the chirp store (plan, "Window rule").

The core takes a start only while it is idle, that is when no frame is in capture, processing or
drain. It then copies the snapshot, clears ``FLUSH`` and the frame's error flag, sets ``STARTED`` and
begins to capture with the next spectrum beat. A start that finds the core busy sets ``DROPPED`` and
leaves the running frame alone. An abort that finds the core in capture sets ``ABORTED`` (and, before
release 1.4, ``FORMAT_ERROR``) and ends the capture as described below; an abort at any other time
sets ``DROPPED``. From release 1.4 ``FORMAT_ERROR`` means a malformed chirp alone, also when the
chirp's early ``spec_tlast`` is taken in the same cycle as the abort. ``HANDSHAKE`` falls about eight fabric cycles after the command, and a new command can
then be written.

Frame capture
-------------

A frame is 32 chirps of 128 bins. Beat ``j`` of a chirp is bin ``j``. In a well-formed chirp
``spec_tlast`` is high on beat 127 and on no other beat. The block holds ``spec_tready`` high during
capture, except as stated here, and takes one beat a cycle.

- A chirp whose ``spec_tlast`` comes on beat ``j < 127`` ends there. Bins ``j+1`` to 127 of that chirp
  are stored as zero, the frame's error flag is set and ``FORMAT_ERROR`` is raised. ``spec_tready``
  is low for up to 66 cycles while the zeros are written, and capture then goes on with the next chirp.
- A chirp without ``spec_tlast`` on beat 127 ends at beat 127, where the block sets the frame's error
  flag and raises ``FORMAT_ERROR``. It then takes and discards beats up to and including the next
  beat with ``spec_tlast``. After chirp 31 the discard goes on as a flush (below) while the frame is
  processed.
- An abort during capture stores zero for every bin not yet received, in this chirp and in all later
  chirps of the frame. ``spec_tready`` is low while the zeros are written, which takes up to 2,100
  cycles. The frame is then processed as usual, with its error flag set.

Once chirp 31 has ended, the frame is processed and ``spec_tready`` stays low, unless ``FLUSH`` is
set.

Flush
~~~~~

``FLUSH`` is set, at once and also in mid-capture, by a core reset, by an abort that ends a capture
and by every format error, and is cleared when the core accepts a start. An abort that is dropped
leaves it as it is. While ``FLUSH`` is set and the core is not capturing, ``spec_tready`` is high
and every beat is discarded. This drains the rest of a source frame that a reset, an abort or a missing
``spec_tlast`` has cut off, so it can't be taken as the start of the next frame.

The block relies on the source to begin a frame only after a start. Software must write the next start
only after the source has stopped sending the old frame: after a format error, an abort or a core
reset, it waits until the source is known to be idle. Without ``FLUSH``, ``spec_tready`` is low while
the core is idle, so a source that begins its frame before the start has reached the core is held, not
lost.

Detection output
----------------

After the last pass the block sends 128 beats, one for each bin in order 0 to 127, with ``det_tlast``
on bin 127. A beat stays on ``det_tdata`` with ``det_tvalid`` high until ``det_tready`` is high at a
clock edge. ``det_tready`` may be low for any number of cycles, and the frame then waits. The core
stays busy until the last beat is taken.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Magnitude of the best hypothesis, unsigned
   * - 39:32
     - Index ``h`` of the best hypothesis (0 to 31)
   * - 47:40
     - Bin (0 to 127)
   * - 48
     - The frame's error flag
   * - 49
     - ``ABORTED``, the frame's abort flag, in release 1.4. Earlier releases send 0 here.
   * - 55:50
     - 0
   * - 63:56
     - ``FRAME``, the frame number, from release 1.2. Releases 1.0 and 1.1 send 0 here.

The error flag is that of the frame whose detections the beat carries. It is set by a malformed
chirp and by an abort that ends the capture. It is cleared when the next frame starts, so software
clearing ``FORMAT_ERROR`` never changes it.

From release 1.4 (level ``rdi_compact_eco2``) bit 49 tells an aborted frame from one with a bad
chirp. It is 1 when the frame whose detections the beat carries was ended by an abort in capture,
and 0 otherwise, also when the frame had a format error alone. A core reset and the next accepted
start clear it, and a fabric reset leaves it. It changes only when a start is accepted or an abort
is taken in capture, never during a drain, so all 128 beats of a frame carry the same value. A
frame with a format error that was also aborted has bits 48 and 49 set.

Frame number
~~~~~~~~~~~~

From release 1.2 (levels ``rdi_eco1`` and ``rdi_1250_eco1``) every beat carries the number of its
frame, so that software gathering the detections of several blocks can tell which frame a run of 128
beats belongs to after a dropped start, an aborted frame or a core reset.

- A core reset sets ``FRAME`` to 255, and each start that the core accepts adds one, modulo 256. The
  first frame after a core reset is therefore frame 0, and frame 255 is followed by frame 0.
- A start that never reaches the core does not count: the fabric drops it while ``HANDSHAKE`` or
  ``CORE_RESET`` is set, and refuses it for an invalid configuration. Neither does a start that the
  core drops because it is busy, or a command still pending when the core leaves reset. Each of
  these sets ``DROPPED`` or ``REFUSED``, never ``STARTED``.
- A frame aborted in capture was accepted, so it counts, and its beats carry its number.
- A fabric reset alone leaves ``FRAME`` unchanged.
- ``FRAME`` changes only when a start is accepted, which needs the core idle, so all 128 beats of a
  frame carry the same number.

Throughput
~~~~~~~~~~

With 32 hypotheses and ``det_tready`` held high, the block takes at most 33,750 core cycles from the
cycle that takes the last beat of chirp 31 to the cycle that sends the last detection beat. That is
30 us at 1.125 GHz and 27 us at 1.25 GHz, so both grades fit the 30 us scan flyback.
The passes alone take ``ceil(H / LANES) * 4096`` cycles, and the whole frame at most 200 cycles
more.

Resets
------

Each reset pin is sampled by a two-flop synchronizer in its own domain, so both assertion and release
take effect on clock edges, the second or third edge after the pin changes. The port that a domain's
logic serves is closed one edge before that logic enters reset: ``spec_tready`` and ``det_tvalid``
(core) and ``ctrl_ack`` (fabric) are low from the third or fourth rising edge of their clock after the
reset pin falls, and the rest of the domain is in reset from the edge after. A transfer at an earlier
edge is taken by logic that is still running. No port takes a transfer while the logic behind it is
in reset. On release the logic leaves reset at the fourth or fifth edge after the pin rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles, clock running
     - Stops the frame in any phase and returns the core to idle with ``FLUSH`` set. Lanes, clock
       gates, pipeline flags and the detection output are cleared. From release 1.2 ``FRAME`` is set
       to 255, so the next accepted start is frame 0, and in release 1.4 the abort flag of bit 49 is
       cleared. The chirp store and the detection
       buffer keep their contents, which no later frame reads before writing. A command that is pending
       when the core leaves reset is acknowledged and reported as ``DROPPED``. While it lasts,
       ``STATUS.CORE_RESET`` is set and the fabric drops every command.
   * - ``fabric_rst_n``
     - 16 ``fabric_clk`` cycles, clock running
     - Returns the registers, ``EVENTS``, ``IRQ_ENABLE`` and ``ctrl_irq`` to their reset values, and
       leaves ``FRAME`` and the abort flag as they were. A
       command already sent goes on in the core: a frame that has started runs to its end, and its
       events after the fabric reset are reported. The snapshot stays as it was until ``HANDSHAKE``
       falls.

An access may come in the first cycle after a reset pin rises. A register request is then held by
the master and acknowledged once the fabric logic has left reset, at most six cycles later. A
spectrum beat offered then is held or, with ``FLUSH`` set, discarded once the core has left reset. Both resets may be
applied together, in any order and overlap, and from any state, and leave the block idle with
``STATUS`` at 0x10 and ``EVENTS`` at 0.

A fabric reset in the middle of a start handshake leaves the start either carried out or not, and
``STARTED`` or ``DROPPED`` tells which unless the fabric was still in reset when the event arrived.
A command that is still pending in a core in reset when a fabric reset begins is withdrawn. It is
neither carried out nor reported.
A core reset in the middle of a start handshake always completes the handshake. A start that the
core took before the reset sets ``STARTED`` and its frame is lost to the reset. Otherwise the start
is reported as ``DROPPED``.

Requests that can meet
----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Start while the core is busy
     - Dropped, ``DROPPED`` set, the running frame goes on unchanged
   * - Start or abort while ``HANDSHAKE`` or ``CORE_RESET`` is set
     - Dropped at the fabric, ``DROPPED`` set
   * - Configuration write during a frame
     - Taken, applies from the next start
   * - Configuration write during the start handshake
     - Taken, the snapshot in flight is unchanged
   * - ``EVENTS`` clear in the cycle an event arrives
     - The event stays set
   * - Read of ``EVENTS`` or ``STATUS`` in the cycle they change
     - The old value, the new one from the next read
   * - ``det_tready`` low during the drain
     - The beat is held, the core stays busy, later starts are dropped
   * - Abort during processing or drain
     - Ignored, ``DROPPED`` set
   * - Abort that reaches the core within a cycle of the last beat of chirp 31
     - Either outcome: ``ABORTED`` with bits 48 and 49 (49 from release 1.4) and ``FLUSH`` set, or
       ``DROPPED`` with the frame unchanged
   * - Start that reaches the core within a cycle of the last detection beat
     - Either outcome: ``STARTED`` and a capture, or ``DROPPED``
   * - Core reset during capture, processing or drain
     - Frame lost, no detection beats, ``FLUSH`` set, no event
   * - Fabric reset during capture, processing or drain
     - Frame goes on to its end, later events reported
   * - Spectrum beats while idle without ``FLUSH``
     - Held (``spec_tready`` low)
