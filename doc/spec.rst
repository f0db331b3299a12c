Weight dot engine: specification
================================

The weight dot engine (WDE) is the block of our LLM serving accelerator that multiplies quantized weights by
activations. For each of its ``LANES`` lanes it computes the dot product of one broadcast INT8 activation
vector with one output channel's weights, quantized per channel to 2, 3, 4 or 8 bits with a BF16 scale for
every group of 32 weights. It is a flat hard macro on ASAP7, clocked at 1.0 GHz, and the accelerator carries 64
of them, one per serving slice.

``LANES`` is 6, which gives eight SRAM macros and 192-bit weight and result buses. The plan allowed 6 to 8
lanes after trial synthesis, against a planned 50,000 placed cells. The trial synthesis gave 104,960 cells at
8 lanes (110,657 placed) and 81,535 at 6, so 6 comes nearer the plan (see Sizing below). The ports, registers and the outcome of every request that can meet another are in
*Weight dot engine: interface*. This document gives the function, the arithmetic, the micro-architecture,
clocking, reset, scan and the floorplan.

Targets
-------

======================================  ===================================================
Item                                    Target
======================================  ===================================================
Core clock clk                          1.0 GHz in mode func, 100 MHz in mode shift
APB clock pclk                          100 MHz, asynchronous to clk
Uncertainty                             setup 30 ps (clk), 200 ps (pclk); hold 8 ps
Corners                                 setup and hold at SS (0.63 V, 100 C), hold also at FF, 5% OCV
4-bit pass at LENGTH 4,096              576 cycles between result transfers, plus pipeline fill once
SLVT share                              at most 28% of cells
Static IR drop                          at most 2% per rail, counting 1.5 mW per SRAM macro
Outline                                 1.5:1, long side north-south, 52% starting utilization
Layers                                  signals M1 to M7, supplies on M8 and M9 (rails M1, M2)
======================================  ===================================================

Function
--------

A job is started by the host through the APB registers with a weight width ``w`` (WIDTH: 2, 3, 4 or 8), a
vector length ``L`` (LENGTH: 32 to 4,096, a multiple of 32) and a pass count ``P`` (PASSES). The activation
source sends vectors of ``L`` INT8 values, sixteen a beat. For every vector the engine runs ``P`` passes.
In each pass every lane reads one pass stream of weights from its own port and produces one FP32 result,
the dot product of the vector with those weights. The results of all lanes leave together in one transfer
on the res port.

Stream format
~~~~~~~~~~~~~

A lane's pass stream is ``L/32`` records, one for each group ``g`` of 32 consecutive elements
``32g .. 32g+31``. A record is a BF16 group scale followed by the group's 32 weights, each ``w`` bits in
two's complement, packed LSB first with no padding. Within the pass stream, record ``g`` starts at bit
``g·(16 + 32w)``. Its scale takes bits 0 to 15 of the record, and weight ``m`` (multiplying element
``32g+m``) takes bits ``16 + w·m`` to ``16 + w·m + w − 1``, its least significant bit first. Records cross
beat boundaries freely. Stream bit ``b`` of a pass is bit ``b mod 32`` of the lane's beat ``⌊b/32⌋`` of that
pass, and the pass's last beat is padded with ignored bits, so the pass has

    B = ⌈L·(16 + 32w) / 1024⌉

beats: 5 at 4 bits and ``L`` = 32, 576 at 4 bits and ``L`` = 4,096, 320 at 2 bits, 448 at 3 bits and 1,088
at 8 bits for ``L`` = 4,096.

An activation vector is ``L/16`` beats. Element ``16k + j`` is byte ``j`` (bits ``8j+7:8j``) of beat ``k``,
as a signed INT8.

Arithmetic
~~~~~~~~~~

The reference model (``model/wde_model.sv``) and the RTL follow these rules bit for bit.

For group ``g`` with weights ``q_m`` and activations ``a_m``, the group sum ``S = Σ a_m·q_m`` is an exact
integer. Its magnitude is below 2^20, so it needs 21 bits signed and converts to FP32 exactly. The integer
zero converts to +0.

The scale is a BF16 value, the upper half of an FP32 word. An exponent field of 0 (zero or subnormal) is read
as zero of its sign. An exponent field of 255 is infinity with a zero fraction and NaN otherwise.

The product ``p = S·scale`` is formed as follows:

* a NaN scale gives NaN;
* an infinite scale gives NaN when ``S`` is 0 and infinity of the product's sign otherwise;
* ``S`` = 0 or a zero scale gives zero, negative exactly when ``S`` and the scale differ in sign (``S`` = 0
  counts as positive);
* otherwise the exact product is rounded to 24 significant bits, to nearest with ties to even, as if the
  exponent range were unbounded. A rounded magnitude of 2^128 or more gives infinity, and one below 2^-126
  gives zero of the product's sign.

The accumulator ``acc`` is +0.0 at the start of every pass, and each group's product is added in group order,
``acc ← acc + p``:

* a NaN operand gives NaN, and so does the sum of infinities of opposite sign;
* an infinite operand otherwise gives that infinity;
* an exact sum of zero gives +0, except (−0) + (−0), which gives −0;
* otherwise the exact sum is rounded to 24 significant bits, to nearest with ties to even, with the exponent
  unbounded. A rounded magnitude of 2^128 or more gives infinity, and one below 2^-126 gives zero with the
  sign of the exact sum.

Every NaN that the engine produces is the quiet NaN 0x7FC00000. The pass result is ``acc`` after the last
group. Because no subnormal is ever produced or read, the accumulator never holds one.

Units
-----

All lanes run in lockstep: they share the width, the record layout and the pass position, so one sequencer
drives every aligner and the activation selector with the same control each cycle.

==========================  ==========  ==============================================================
Unit                        Count       Contents
==========================  ==========  ==============================================================
Weight ring (``wde_ring``)  per lane    fakeram_256x64, a two-beat gather into 64-bit words, writes in
                                        even cycles and reads in odd cycles, 9-bit pointers, wt_ready
                                        from occupancy, the lane's pass and vector beat counts
Aligner (``wde_aligner``)   per lane    64-bit read register, a refill buffer of two words, a funnel
                                        shifter onto sixteen 2-bit slices, scale register, slice mask
Sequencer                   one         record and pass position, the take of each cycle (shift, mask,
(``wde_sequencer``)                     element offset, scale place), group-end and pass-end tags
Activation buffer           one         ingress port registers, two fakeram_256x128 banks, bank states,
(``wde_act_buffer``)                    group window prefetch, selector, broadcast register
Slice multiply-add          per lane    sixteen INT8 x 2-bit products shifted by slice place, a two-stage
(``wde_slice_mac``)                     adder tree, group sum, the group's scale carried along
Scale and accumulate        per lane    exact integer to FP32, BF16 multiply, accumulate, two lanes
(``wde_scale_acc``)         pair        interleaved over a two-cycle add loop
Result FIFO                 one         four entries of 32·LANES bits, output register at the east pins
(``wde_result_fifo``)
Pass control                one         enable, job configuration copy, vector and pass counts, bank
(``wde_pass_ctrl``)                     switch, stop, the stall register, counters, and
                                        the stall register's copy, two cause registers and their counts
APB registers               one (pclk)  register file, status copy and its handshake, synchronizers
(``wde_apb_regs``)
==========================  ==========  ==============================================================

Slices and takes
~~~~~~~~~~~~~~~~

A slice is 2 bits of one weight. A weight of ``w`` bits takes one slice at 2 bits, two at 3 and 4 bits and
four at 8 bits. The top slice of a weight is signed and the others are unsigned, and slice ``k`` of a
weight counts ``4^k``. A 3-bit weight takes two slices: its low two bits, and its top bit sign-extended to
two bits. The sixteen slices of a lane therefore hold 16, 8, 8 or 4 weights.

Each cycle the sequencer issues one *take*: a run of stream bits that the aligners move onto the slices. A
take holds the weights of one group only, and may also hold a scale, which the aligner keeps for its group.

* At 2, 4 and 8 bits a take is one whole beat. Records are multiples of 16 bits, so a beat holds weights
  of one group only, possibly with the group's scale in its low half or the next group's scale in its
  high half. A record takes 2.5, 4.5 or 8.5 cycles on average, so the stream moves 32 bits a cycle. A pass
  takes ``B`` cycles, and ``B`` + 1 at an odd ``B`` once the ring's words in hand are spent, because the
  pass's last ring word holds a single beat.
* At 3 bits weights straddle beats, and the slices hold eight weights at most. A group takes four cycles:
  its scale with weights 0 to 7 (40 bits), then weights 8 to 15, 16 to 23 and 24 to 31 (24 bits each). A
  pass takes ``L/8`` cycles (512 at ``L`` = 4,096), and the stream moves 28 bits a cycle, less than the
  ring delivers.

At every width a group takes at least two cycles, so each lane ends a group at most once every two cycles,
and the two lanes of a pair end their groups together.

Pipeline
~~~~~~~~

======  ==============================================================================================
Stage   Work
======  ==============================================================================================
RD      ring read in odd cycles; activation window prefetch (read side)
RQ      ring read register (64 bits) into the aligner's refill buffer; activation read register
        (128 bits) into the window buffer (read side)
AL      aligner shift into the slice register; selector into the broadcast register
MU      slice products and the first adder level
AD      rest of the adder tree, cycle sum
GS      group sum; at group end it goes with its scale to the pair's queue
F1, F2  integer to FP32 and the scale multiply
F3, F4  accumulate, a two-cycle loop with the pair's two lanes interleaved
RF      result FIFO write at the pass end
======  ==============================================================================================

The read side (RD, RQ, the refill buffers and the activation window) runs on its own free space and is never
held by the stall. A fakeram's read data is valid only in the cycle after the access, so every read word is
caught in the cycle that it lands. A ring read is issued in an odd cycle whenever its word will find room in
the refill buffer as it lands, counting the words that the next cycle's take pops. If that take is held
instead, the landing is refused and the ring reads the same word again at the next read slot. The refill
buffer therefore sustains one 64-bit word every two cycles, the 32 bits a cycle that a pass needs, and drops
no read slot at a pass end, whose last take pops two words, nor on release from a stall. The compute side (AL to RF and the sequencer) is held by the stall.

Stall
~~~~~

Inside a pass the stall has three sources:

* ``ring_empty[i]``: lane ``i``'s refill buffer will be short of a take that the next advance needs, because
  its ring has not delivered;
* ``act_unready``: the activation window of a take that the next advance needs is not loaded;
* ``fifo_full``: the result FIFO holds four results, counting one written in this cycle, while a started pass
  has not yet written its result.

Each source computes its condition from its own registers. The sequencer registers, with each take, what
the next advance will need (refill words and activation windows), once for the case that the pipeline
advances and once for the case that it is held, and every aligner and the activation buffer compares both
with its own fill. Pass control picks the pair that matches its own ``stall_q`` and registers their OR
once, in ``stall_q``, placed in the middle of the compute array. No stall path crosses the die twice. ``stall_q`` drives the enable of every compute-side register and
of the sequencer, mostly through clock-gate enables. A condition that arises in cycle ``t`` sets ``stall_q``
at edge ``t+1`` and holds the pipeline from edge ``t+2``: the whole compute side is held within two cycles,
and every source allows for the one advance that still happens after its condition arises. The path from
``stall_q`` to the farthest clock-gate enable is an ordinary single-cycle path with no exception. Assertions
in the RTL check the two-cycle bound and that the result FIFO is never written while full.

The stall holds nothing on the read side, nor activation ingress, weight fill, the FIFO's output side or the
APB registers.

Under these rules ``act_unready`` never rises. The window prefetch reads a bank only once its vector is
complete, so inside a pass it never waits for ingress. With three window slots it refills a freed slot four
cycles after the group that held it ends, and the group that needs the new window is checked at least five
cycles later, because two consecutive groups take at least five takes at every width. We keep the source
because the requirements name an unready activation bank as a stall source. ``make prove-unready`` proves
with SBY that it stays low at ``L`` = 32 and 64, and a bounded check to depth 30 finds no rise at any ``L``.
The proof leaves ingress, the rings and the result FIFO free, and the same proof with a prefetch of two
slots fails. No testbench run raises ``act_unready``, so its logic is not exercised in simulation.

Stall causes
~~~~~~~~~~~~

The core counts the cause of each stall cycle for the host (see the interface document). The stall
register's D input is the OR of the input term (``take_short``, the ring and window conditions picked by
``stall_q``) and the result term (``fifo_full``). Both terms select on ``stall_q`` and are already timed
against it, and ``stall_q`` drives every pipeline enable with the least slack of any class at SS. So the cause
logic does not tap ``stall_q``. A copy of it, ``stall_copy_q``, is loaded from the same OR beside it and
kept from merging by a keep attribute, and the two terms are built again on the copy. The copy's load falls
on the D side of ``stall_q``, and the ``stall_q`` net gains no pin.

Two cause registers are loaded from the rebuilt terms at the edge that loads ``stall_q``, so a cause
register at 1 implies ``stall_q`` at 1 in the same cycle. Each cause count steps with its register, at the
same edge as STALL_COUNT. Assertions in the RTL check that the copy equals ``stall_q`` and that a cause
register never stands at 1 without it. The status word has 130 bits, with the two counts at the
top, and crosses through the same handshake. The APB side keeps a copy of both counts with the others and a
shadow of each, loaded by an accepted STALL_COUNT read.

The cause counting takes three flops beside ``stall_q``, 64 counter flops and 64 held-word flops on clk, and 64 copy
and 64 shadow flops on pclk.

Pass start
~~~~~~~~~~

A pass starts only when its bank is ready with its first window loaded and every lane's refill buffer holds
the pass's first takes. Until then the sequencer issues empty takes and the stages behind it drain, so the
last result of a vector leaves even when the next vector has not arrived, for example when the host waits
for a result before sending the next inputs. Stalls therefore happen only inside a pass (and for
``fifo_full``). In the sustained workload the next pass's data is present before the current pass ends,
so passes follow one another without a gap and the interval between result transfers equals the pass's
take count, plus one at an odd ``B`` at 2, 4 and 8 bits.

Pass and vector control
~~~~~~~~~~~~~~~~~~~~~~~

The activation buffer has two banks. A bank goes from free to filling, to ready once it holds a vector, to in
use while the passes of that vector run, and back to free once the window prefetch has read the last window
of the vector's last pass.
Ingress fills the free banks in turn, starting with bank A at the start of a job. The engine runs ``P``
passes on a ready bank, then moves to the other. Each group's window of 32 activations (two bank words) is
prefetched, and the selector rotates the window by the take's element offset and spreads the bytes onto
the slices. The broadcast register is the one source of activations for every slice multiplier of every
lane.

Each ring counts its pass's ``B`` beats with the job's copy of ``L`` and ``w``. Beats are gathered in pairs
into 64-bit ring words, and a lone last beat of a pass (odd ``B``) is written as a half word, so every pass
starts on a ring word. act_ready and wt_ready are high only while a job runs with its configuration taken and
the core domain is out of reset, and only while the port's buffer has room.

The core counts the vectors that each port has begun. When it sees the enable cleared it fixes the last
vector as the highest begun on any port, lets each port finish exactly its beats up to that vector, runs the
remaining passes, and reports stopped once its banks, rings and pipeline are empty of the job. A lane can run
ahead of the compute side by at most the 256 words of its ring (fewer than 256 vectors), so 9-bit vector
counts compared modulo 512 are enough.

Configuration and reset
-----------------------

The register file is in the pclk domain (see the interface document for the map). The enable crosses to
the core through a two-flop synchronizer. The core copies WIDTH, LENGTH and PASSES only at the clk edge at
which the synchronized enable starts a job from stopped. They are a qualified crossing, loaded by the
synchronized enable, and hold still around that edge:

* A write to them is refused unless the enable is 0 and a fresh status copy shows the core stopped.
* presetn clears the enable one pclk edge before it sets them to their reset values. The synchronized
  enable is 0 within three clk cycles and the 1 ns bound of the crossing, well inside that pclk period. A
  job that the core starts in that window runs the configuration that was written and stops at its last
  begun vector.

A free-running toggle handshake returns the enable level that the core has seen, its stopped flag and the
four counters. The APB copy is stale after presetn, after every CTRL write and from the first pclk edge at
which the APB side sees the core reset, until a copy that the core sampled after that event returns. This
closes two windows: a configuration write just after an enable (the old copy still reads stopped) and a
quick enable pulse while the core is busy. The core's status word has no reset, so it changes only with an
acknowledge toggle and a core reset never changes a word that the APB side may be loading. The reset of the
acknowledge alone can look like an answer, which then returns the word from before the reset.

Resets are synchronous inside each domain, because no ASAP7 scan flop has an asynchronous reset. Each reset
pin enters its domain through a two-flop synchronizer.

* rst_n alone clears the core. Both clocks must run. The minimum low time is four pclk periods (40 ns), so
  that the APB side sees the core reset through its own synchronizer (at most three pclk edges) and the core
  clears its synchronizer and pipeline (about four clk cycles). The APB side refuses configuration writes and
  reads of PASS_COUNT and STALL_COUNT while it sees the reset, and its status copy is stale until the core
  answers afterwards.
* presetn alone resets the registers. The enable falls, so a running job stops at its last begun vector as
  above, and the core keeps its job configuration until then. The minimum low time is four pclk periods.
* Both together clear everything, also with a minimum of four pclk periods.

Clocks, scan and clock gating
-----------------------------

clk enters at the middle of the south edge. Its tree is built on LVT buffers with wires on M5 to M7, and the
SRAM clock pins hang on the register tree. Registers on port paths stay within 30 ps of the mean arrival.
pclk drives only the register file and its synchronizers, in the south strip.

Each pipeline register group (a lane's stage, a pair unit's stage, the FIFO) is clocked through an ICGx1
behind ``wde_clock_gate``, enabled by not-stall and the stage's activity, with its test enable on scan_en.

Every flip-flop is replaced by an ASAP7 scan flip-flop after synthesis, and sixteen chains are stitched by
placement: fifteen on clk and one on pclk. Chains never cross clock domains, so no lock-up latches are needed,
and none ends on a synchronizer's first stage. The ASAP7 scan flop has only QN, so each chain inverts at every
stage. In mode shift scan_en is 1 and clk runs at 10 ns. The flow's constraints leave scan_en free, so the
shift paths through the clock gates are timed and hold-repaired in the flow, and the sign-off modes hold
scan_en by case analysis.

Timing budgets at SS
--------------------

The usable period is 970 ps after the 30 ps uncertainty, with 5% OCV on every path. Port budgets count from
the mean clock arrival at the registers, so a port register may lose up to 30 ps of placement skew and about
30 ps of clock OCV on a 300 ps tree against the mean.

=======================================  =================================================================
Path                                     Budget
=======================================  =================================================================
act inputs to port registers             1000 − 650 − 30 − 60 = about 260 ps for buffer, wire and setup,
                                         so the registers sit within about 20 um of their pins
act_ready from its register              about 260 ps
wt ports                                 1000 − 550 − 30 − 60 = about 360 ps
res ports                                1000 − 400 − 30 − 60 = about 510 ps
APB ports                                10,000 − 4,000 − 200 − 60 = about 5.7 ns
SRAM clock to read data                  240 ps (218 ps typical view plus 10% derate)
stall_q to the farthest clock-gate       one cycle less the gate's setup and its earlier clock
enable
=======================================  =================================================================

SLVT cells are used only where a path needs them, at most 28% of cells, as counted by ``scripts/``.

Sizing
------

The first synthesis of the full RTL at 8 lanes, with the flow's settings for 1 GHz, gave 104,960 cells
(20,468 um2), of which the eight slice multiply-add units take 44,882, the four scale-and-accumulate units
18,533 and the aligners 16,088. Placed with taps and repair buffers it came to 110,657 cells. At 6 lanes the
same settings give 81,535 cells (16,408 um2). Both are above the planned 50,000, mostly because the adder
trees are built as fast carry-lookahead logic for 1 GHz at SS, and 6 lanes is the nearer, so ``LANES`` is 6.
The figures and the runs that gave them are in the run records.

Release 1.1 maps the same RTL with Yosys's own ABC pass and the ABC delay script, except the three pair
units, which keep release 1.0's mapping because the pass slowed their FP32 accumulate loop (run r17). This
gives 66,012 cells, against 81,215 for release 1.0, still the nearer of the two lane counts to the plan.
With the stall cause counters and the repairs the same mapping gives 67,757 cells (run r28).

Floorplan
---------

The outline is a rectangle at 1.5:1, long side north-south, sized so that cells and macros fill 52% of the
core at the floorplan. The floorplan script derives the die from the synthesized area, so the outline
follows the netlist. For the current sources (run r28) the floorplan reads 15,419.2 um2 (8,396.8 um2 of
standard cells plus 7,022.4 um2 of macros: six 16.72 x 42.0 um rings and two 16.72 x 84.0 um banks), which
gives a core of 140.616 x 211.140 um and a die of 142.776 x 213.300 um (30,454 um2). Release 1.1's netlist
gave a core of 139.536 x 209.520 um and a die of 29,994 um2, and release 1.0's a die of 32,551 um2. The
figures of each run are in the run records.

* North half: the ring array, three pair columns. Each has a channel on its west side and the two SRAMs of
  its lanes stacked on its east side, pins (the left edge, M4) facing the channel. Ring control, read
  registers and aligners sit in the channel, under the lanes' wt pins.
* South-west: the activation buffer, with the ingress port registers in a strip at the west pins, bank A
  mirrored (pins east) and bank B (pins west) facing a shared channel that holds the write and read
  registers and the selector.
* Centre and east of the south half, east of the activation buffer: the compute array, pair columns in lane
  order, each pair's scale-and-accumulate unit at its south end, ``stall_q`` and the broadcast register at
  the array's west middle. Pair 0's ring column lies over the activation buffer, so only pairs 1 and 2 sit
  under their rings.
* East edge: the result FIFO and the res output registers.
* South edge: APB, the register file, synchronizers, clocks and scan.

Every macro has a 2 um halo. Rails on M1 and M2 follow the rows. Straps on M9 (vertical) and M8 (horizontal)
carry the supplies and reach the rails and the SRAMs' M4 pins by via stacks, so M3 to M7 stay free for
signals. M8 runs parallel to the rails, so the rails are fed only by M9, and every channel between macros has
its own M9 VDD and VSS straps. The M9 straps are the block's supply pins and its feed points.

RTL freeze
----------

The RTL was frozen at commit be15c39, after the first full sign-off run (run r06), whose equivalence check
could not pair the multiply stage's pair-sum registers with the RTL until that array was declared packed.
From then on an RTL change needs a reason from a report, a review or a failing test, and its commit names
that reason.

Two changes have been made since the freeze:

* The sequencer has one register for each of the needs and window values that it held twice, because
  synthesis merged each pair and the sign-off RTL check left 206 registers unmatched behind them (run r13).
* The stall cause counters, first made as a functional ECO on release 1.1's routed database, are part of
  the sources, together with four repairs: the configuration capture under presetn, STATUS at the start of a
  core reset, the read slot before a 3-bit pass end and the sign of a zero product. The block is laid out
  anew from these sources (run r28). The ECO's scripts and patches stay in ``eco/``, outside the build, and
  run as they are at commit 5101c51.
