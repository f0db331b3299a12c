Weight dot engine: design review
================================

The plan was reviewed against the requirements by working concrete cases through it: ordinary operation,
limits, errors and mode changes, and the timing budgets. Each row below is a case that failed on an earlier
form of the plan, with the fix that the specification now carries and the test or run that covers it.
Findings D1 and D2 come from a second reading of the plan, F1 to F3 from the review of release 1.1's
smaller outline, E1 to E5 from the review of the release 1.2 plan (stall cause counters as an ECO), E6 to
E10 from a reading of its specification by a reviewer who had no part in it, and E11 from a mutant that
survived the release 1.2 bench. G1 to G5 come from cases run at the ports and in the views of release 1.1
with the release 1.2 patch.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 30 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - WIDTH 4, LENGTH 4,096, enable before the first vector. act_unready set the stall, the stall held the
       ring and window reads, so the bank that became ready was never read and the stall never fell. A
       four-cycle gap on one lane's wt_valid hung the same way. Reading only after the previous word was
       taken gave one word in four cycles, 1,152 cycles for a 576-cycle pass.
     - high
     - The read side (ring reads, read registers, refill buffers, window prefetch) runs on its own free
       space and is never held. A stall condition means that the next advance's take is missing. Reads
       sustain one 64-bit word every two cycles into a two-word refill buffer.
     - bench runs ``backpressure`` (enable before the first vector, 1 to 8 cycle gaps on single lanes'
       wt_valid at every width) and ``workload`` (pass_cycles 576)
   * - R2
     - WIDTH 3, LENGTH 32, each result awaited before the next inputs are sent. At the pass boundary the
       rings were empty and the bank unready, the stall held the pipeline with the result inside, and
       res_valid never rose.
     - high
     - A pass starts only when its bank, its first window and every lane's first takes are present. Until
       then the sequencer issues empty takes and the pipeline drains. Inside a pass the stall sources act
       as before.
     - bench run ``decode`` at every width
   * - R3
     - WIDTH 4, LENGTH 32 is 144 bits, five beats. The two-beat gather left beat 4 waiting for a partner
       from the next pass. Half of the legal settings have an odd beat count.
     - high
     - Each ring counts its pass's beats from the job's LENGTH and WIDTH and writes a lone last beat as a
       half word, so every pass starts on a ring word.
     - bench run ``widths`` (LENGTH 32 at every width, LENGTH 64, 96 and 160 at 3 and 4 bits, single and
       back-to-back passes)
   * - R4
     - After reset the host writes LENGTH 32 and then the enable while the source already offers two-beat
       vectors. act_ready was high from the third cycle, so beats were counted towards the reset value's
       256-beat vector and every pass of the job merged vectors.
     - high
     - act_ready and wt_ready are high only while a job runs with its configuration taken. Vectors and pass
       beats are counted with the job's copy of LENGTH and WIDTH.
     - bench run ``config`` (data offered before the enable, LENGTH changed between jobs with data waiting)
   * - R5
     - WIDTH 4, LENGTH 64, all ones, scales 1.0 then 2.0. Beat 4 holds group 0's last weights and group 1's
       scale, so group 0 was scaled by 2.0 at the group sum, giving 128 for 96.
     - medium
     - The scale travels with its group from the aligner to the group sum.
     - bench run ``widths`` (random scales per group at every width, bit for bit against the model)
   * - R6
     - A 4-bit pass runs and presetn pulses for three pclk periods at pass cycle 100. WIDTH 8 and the
       enable were then accepted, and the core decoded the rest of the pass as 8-bit.
     - medium
     - The core takes its configuration only when it starts from stopped. The status copy returns the
       enable seen and the stopped flag, is stale after presetn, and configuration writes need a fresh
       copy showing enable 0 and stopped.
     - bench runs ``stop`` (presetn alone mid-pass, then a configuration write and the enable),
       ``config`` (back-to-back enable, disable and WIDTH writes) and ``resets``
   * - R7
     - A port register 30 ps early on a 300 ps tree loses 30 ps of skew and about 30 ps of clock OCV
       against the mean arrival, so the act input budget is about 260 ps, not 320.
     - medium
     - The budgets are about 260 ps (act), 360 ps (wt), 510 ps (res) and 5.7 ns (APB), counted from the mean
       arrival, and are derived again from the built tree.
     - placed and routed timing of every port path at SS in mode func; sign-off ``clocks`` (port register
       skew)
   * - R8
     - With scan_en held at 1 the timer passes no edge through an ICG, so the flow left gated registers
       untimed in shift mode while sign-off times them. A chain link with 20 ps of late capture skew at FF
       failed hold against a 28 ps clock-to-QN and 8 ps of uncertainty.
     - medium
     - The flow's constraints leave scan_en free; only the sign-off modes hold it by case analysis. About
       3,000 hold cells are planned, SRAM input hold included.
     - sign-off hold in mode shift at FF
   * - D1
     - WIDTH 4, LENGTH 4,096. The enable is cleared after each lane has taken 100 beats of a pass. If ready
       falls with the enable, the pass never ends and the core never stops; if ready stays high, a
       streaming source never lets the rings empty; if leftovers are discarded, a source that had begun
       the next pass resumes mid-record after the restart and a weight is read as a scale.
     - high
     - At the disable the core fixes the last vector as the highest that any port has begun, accepts
       exactly the rest of its beats on every port, finishes its passes and then reports stopped. The
       interface document states the rule, so a source knows where its stream ends.
     - bench run ``stop`` (sources paused, enable cleared mid-stream, the rest of the last vector sent,
       ready low after it, results of exactly its passes, then a new job from vector 0)
   * - D2
     - The core is stopped with LENGTH 4,096. The host writes the enable, and 20 ns later LENGTH 2,048.
       The status copy still says enable 0 and stopped, so the write is accepted while the core counts
       4,096 elements, and vectors are merged. An enable pulse 0, 1, 0 opens the same window while the
       core is busy.
     - high
     - Configuration writes are also refused while CTRL.enable is 1, and every CTRL write makes the status
       copy stale until a copy that the core sampled after the write returns.
     - bench run ``config`` (a configuration write in the first pclk cycles after an enable write, an
       enable pulse while busy)
   * - F1
     - Release 1.1, a smaller netlist at 52% starting utilization. The outline falls from 147.744 x 220.320
       to 141.696 x 211.680 um, so every pin moves (the act pins 4.32 um south, clk from x 73.872 to
       70.848 um, the top res pin from y 116.50 to 107.88 um) and the M9 straps lose one VSS pin. Keeping
       release 1.0's outline instead gives 47.8% starting utilization, below the specification's 52%.
     - high
     - The outline follows the netlist, as the Floorplan section says. Release 1.1 hands off a new LEF,
       pin table and Liberty, and the integration notes give the new outline and pin positions.
     - ``make views`` (LEF pins and outline against the database and the port table), sign-off
       ``rebuilt``, ``make check-floorplan``
   * - F2
     - The Sizing and Floorplan sections quoted 81,535 cells, 9,386 um2 and a core of about 145 by 218 um,
       which match neither release's floorplan log.
     - low
     - Both sections now quote the floorplan's own figures for each release.
     - run records r17 and r19
   * - F3
     - Pair 0's ring column (x 30.8 to 47.6 um) lies over the activation buffer (x 16.4 to 75.4 um with
       halos), so its compute column cannot sit under its ring as the Floorplan section said.
     - low
     - The section now places the compute array east of the activation buffer. This was already so in
       release 1.0.
     - layout picture of run r19
   * - E1
     - The status copy refreshes about every three pclk cycles and each register read is its own access. A
       host reads STALL_COUNT 1,000 from one copy, the next copy lands, and its read of a cause count returns
       1,020, more than the stall count that it has just read.
     - medium
     - An accepted STALL_COUNT read loads pclk-side shadows of both cause counts from the same copy, and
       0x020 and 0x024 return the shadows.
     - bench runs ``backpressure``, ``resets`` and ``apb``: snapshots under continuing stalls with the
       difference rules checked on every one, and shadows that must not move between STALL_COUNT reads
   * - E2
     - rst_n low, presetn high, a read at 0x020. Refused while core_reset is 1, it gets exactly release
       1.1's answer, so a driver that probes 0x020 takes the slice for release 1.1.
     - medium
     - The shadows are readable at any time and reset with presetn alone. Only release 1.1 refuses 0x020.
     - bench runs ``resets`` and ``apb``: reads at 0x020 and 0x024 during rst_n, in the first pclk cycle
       after it, during presetn (with wait states) and in the first cycle after it; the patched bench fails
       on release 1.1's RTL at the first such read
   * - E3
     - The input term is a multiplexer selected by ``stall_q``, and ``fifo_full`` contains
       ``result_valid & !stall_q``. Copied into the routed database, these cones put new pins on the
       ``stall_q`` net, which drives every pipeline enable with 28 ps of slack at SS.
     - medium
     - A copy of ``stall_q`` in a module of its own, loaded from the stall register's D net, selects both
       cause cones. Yosys merged a copy that had only a keep attribute with ``stall_q``, so the module
       boundary keeps them apart.
     - ``stall_q`` load and slack before and after the ECO, and the path-class table of the ECO build
       against release 1.1's
   * - E4
     - The pclk chain has 136 stages and the clk chains 531 or 532, so the shortest chain overall would take
       every new flop, the clk flops among them, with no lockup latch and their clk to pclk hops false in
       shift mode.
     - medium
     - Each new flop goes on the shortest chain of its own clock, by its clock signature in the database,
       and the chain table is traced again from the scan inputs.
     - ``make scan-shift`` on the ECO netlist with the rebuilt table
   * - E5
     - After 100 window stalls and 2^32 - 50 ring stalls, STALL_COUNT reads 50 and the input cause count
       4,294,967,246, so a rule that each cause count is at most STALL_COUNT fails.
     - low
     - The rules are stated on differences modulo 2^32 between snapshots, and the input term covers both
       the ring and the activation window, so STALL_COUNT's difference is at most the sum of the two.
     - ``make wrap``: counts forced near 2^32 and the rules checked across the wrap
   * - E6
     - Difference rules across a reset, simulated with the patched register file and status link and a
       model of the counts. A 40 ns rst_n pulse arrives while the copy holds STALL_COUNT
       1,837, INPUT_WAIT_COUNT 1,224 and RESULT_WAIT_COUNT 1,021. Depending on the pulse's phase against
       the handshake, the first STALL_COUNT read after STATUS.core_reset reads 0 is accepted (STATUS.stale
       1), returns that pre-reset copy and loads its cause counts into the shadows. A later snapshot reads
       113, 113 and 0, so I = 2^32 − 1,111 exceeds S = 2^32 − 1,724 with no rst_n between the two. A
       snapshot before presetn (475, 362, 187) against one in the wait-state access just after it (0, 0, 0)
       fails the same way, and presetn between a STALL_COUNT read and its 0x020 read mixes two copies.
     - medium
     - The rules now hold between two snapshots with no reset of either domain from the first read of the
       first to the last read of the second, and the first snapshot after a reset is taken once
       STATUS.stale has read 0. The interface says that a STALL_COUNT read can return the copy from before
       the reset, or zero, until then.
     - bench runs ``resets`` and ``apb``: a snapshot after each reset once STATUS.stale reads 0 and the
       rules from there. The sweep of reset phases against the handshake was not run.
   * - E7
     - In the same simulation, presetn alone for 40 ns while the core counts stalls, then 20 idle pclk
       cycles. STATUS reads stale 0 and STALL_COUNT reads 871 from a copy that the handshake loaded, while
       INPUT_WAIT_COUNT still reads 0. The stall causes section says that after presetn the copy reads 0
       until the next STALL_COUNT read loads it, but no read loads the copy.
     - low
     - The interface now says that after presetn the shadows read 0 until the next accepted STALL_COUNT
       read, and the copy reads 0 until a fresh copy returns, as in release 1.1.
     - bench run ``resets``: presetn alone, 0x020 and 0x024 read 0 in and after the reset, and the next
       snapshot equals the one before it
   * - E8
     - rst_n low, presetn high, a read at 0x020. The Resets table of the interface document and the
       specification's Configuration and reset section still say that the APB side refuses counter reads
       during a core reset, so a testbench written from either expects pslverr. The interface's Registers
       section says that reads of the cause counters are never refused, and the release probe relies on it.
     - low
     - Both places now name the refused reads as those of PASS_COUNT and STALL_COUNT.
     - bench runs ``resets`` and ``apb``: reads at 0x020 and 0x024 while rst_n is low complete without
       pslverr
   * - E9
     - The section's checks (I ≤ S, R ≤ S, S ≤ I + R) are symmetric in I and R and hold for I = R = S.
       A register file that returns the result count at 0x020 and the input count at 0x024, or a core that
       steps both counts in every stall cycle, passes every snapshot check of the planned test. Both terms
       are defined by internal state (refill buffers, FIFO occupancy), so the interface gives no outcome at
       the ports that tells the causes apart.
     - medium
     - The interface now gives these outcomes at the ports: with res_ready high throughout R stays 0, with
       every source offering without a gap I stays 0, and with a starved wt lane and res_ready high I
       steps exactly as S.
     - bench run ``backpressure``: result back-pressure alone (I unchanged, R = S), starvation of one lane
       and of every lane (R unchanged, I = S) and both at once, on every snapshot
   * - E10
     - Rules near 2^32. Two snapshots whose reads are 2^32 − 10 clk cycles apart meet the stated bound,
       but their copies can be sampled further apart (the first 50 cycles before its read, the second 20).
       With a stall in every cycle and the input cause in all but the last 40, S reads 20 and I
       2^32 − 20. Separately, the section takes the differences modulo 2^32 but does not say that I + R
       is not, and a 32-bit sum in a testbench or driver wraps: after 2^31 + 10 cycles with both causes,
       I + R modulo 2^32 is 20, below S.
     - low
     - The interface now bounds the snapshots to less than 2^31 clk cycles (about 2.1 s) apart and takes
       I + R without wrap, in 33 bits.
     - ``make wrap`` checks start values near 2^32. Counts forced forward by 2^31 between two
       snapshots were not run.
   * - E11
     - The copy of the status word in the pclk domain holds while STATUS.stale is 1. A register file that
       loads the copy whenever no fresh answer arrives, instead of only at one, returns counts that move
       inside a stale window. The mutants check of the ECO configuration (build g22 of run r26) left such a
       mutant alive, and no test read a counter twice inside a stale window.
     - low
     - The interface already states the rule (STATUS, stale: the counters keep their last values); the
       bench did not check it.
     - bench run ``backpressure``: twelve CTRL writes during a full result hold, each followed by two
       STALL_COUNT reads that must agree when a later STATUS read is still stale; the load condition
       inverted for the whole copy fails both seeds. The command's mutant inverts it for the running bit
       alone, which STATUS reads as 0 while stale, and it still survives (see run r26)
   * - G1
     - rst_n low for 40 ns over a 2-bit job at LENGTH 224, with presetn's register reset landing 2.1 to 2.6 ns
       after rst_n rises. The enable synchronizer still held 1, pass control loaded the reset configuration
       (WIDTH 4, LENGTH 4,096) at the next clk edge, started a job, saw the enable at 0 and waited for the
       rest of a 4,096-element vector that no source sends. STATUS read 0x0 until the next rst_n. A pending
       enable behind a stop hung the same way. In silicon the capture could also mix old and reset bits.
     - high
     - presetn clears the enable one pclk edge before it resets WIDTH, LENGTH and PASSES, and pass control
       loads them only at the clk edge at which the synchronized enable starts a job.
     - bench run ``resets``: presetn's register reset swept in 0.1 ns steps over a core restart and over a
       pending enable; each case must end stopped with whole vectors, the model's results and the reset
       configuration
   * - G2
     - STATUS read back to back while rst_n falls. At the first pclk edge that sees core_reset, STATUS read
       0x4 to 0x6 (stale came one edge later). One edge earlier it could read 0x0 as a fresh copy: the core
       reset cleared the status word while the pclk side still saw the old acknowledge level, so the word
       changed without a handshake.
     - medium
     - STATUS reads stale as soon as core_reset is seen, and the status word has no reset, so it changes only
       with an acknowledge toggle.
     - bench run ``resets``: 32 core resets at stepped phases on a running and a stopped core, with STATUS
       alone and in turn with PASS_COUNT or STALL_COUNT
   * - G3
     - WIDTH 3, LENGTH 96, every source offering before the enable. At the pass end the refill buffer and read
       register were full, so the read slot before the last take was left unused, the next pass started with
       one word and its third take stalled for input: one input stall per pass boundary in half the phases.
     - medium
     - A read may go out into a full buffer when the next take pops as it lands. A landing that a held take
       leaves without room is refused and the word is read again. The start check stays on the first take,
       since with three words of buffer a check over a second take would hold every pass end.
     - bench run ``backpressure``: 3-bit jobs at 32, 64 and 96 at eight enable phases with no stall allowed,
       and two 1,504-element jobs with result holds with no input stall allowed
   * - G4
     - Group sums -2, +1 and -7 with scales 2^-126, 1.5 x 2^-126 and +0 at 8 bits: the accumulator is -0 after
       the second group, and the third product, -7 times +0, came out +0, so the result read 0x00000000.
     - low
     - A zero product is negative exactly when S and the scale differ in sign, S = 0 counting as positive,
       in the RTL, the reference model and the specification.
     - bench run ``decode``: six signed-zero cases across the lanes at 8 and 4 bits, against the model and
       fixed words
   * - G5
     - The shift views held scan_en at 1, which also holds every clock gate's SE. With the kit's Liberty,
       OpenSTA then passes no clock through the gate, so every register behind a gate had no clock in shift
       mode and its scan links went untimed.
     - medium
     - The shift constraints hold the scan flops' SE pins and leave the gates' SE free.
     - views check: every register of a shift view has a clock, with a deliberate fault

Notes that are not faults
-------------------------

* SRAM inputs need about 50 ps of hold at FF in the typical-only view, about one delay cell a pin.
* The kit's fakeram model ORs writes into the stored word, so the project's own simulations use a corrected
  model of the same module.
