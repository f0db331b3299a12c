Weight dot engine: interface
============================

The weight dot engine (``wde``) is seen from outside through four valid/ready interfaces, an APB3 slave and
the scan ports. This note gives what is visible at each port and register, so that a testbench can be written
from it alone. The function and the arithmetic are in the specification (*Weight dot engine: specification*).
``LANES`` is 6 in this implementation.

Ports
-----

===================  ====  ===========  ====  ====================================================
Port                 Dir   Width        Edge  Use
===================  ====  ===========  ====  ====================================================
clk                  in    1            S     core clock, 1.0 GHz
rst_n                in    1            S     core domain reset, active low
pclk                 in    1            S     APB clock, 100 MHz, asynchronous to clk
presetn              in    1            S     APB domain reset, active low
act_valid            in    1            W     activation beat offered
act_ready            out   1            W     activation beat accepted when both are high
act_data             in    128          W     sixteen INT8 activations, element 16k+j in byte j of beat k
wt_valid             in    LANES        N     weight beat offered, one bit per lane
wt_ready             out   LANES        N     weight beat accepted, one bit per lane
wt_data              in    32*LANES     N     lane i in bits 32i+31:32i, earliest stream bit in bit 0
res_valid            out   1            E     result word offered
res_ready            in    1            E     result word taken when both are high
res_data             out   32*LANES     E     lane i's FP32 result in bits 32i+31:32i
apb_psel             in    1            S     APB3 select
apb_penable          in    1            S     APB3 enable
apb_pwrite           in    1            S     APB3 write
apb_paddr            in    12           S     byte address, bits 1:0 ignored
apb_pwdata           in    32           S     write data
apb_prdata           out   32           S     read data
apb_pready           out   1            S     1 once the register file is out of reset
apb_pslverr          out   1            S     error response
scan_en              in    1            S     scan shift enable, 0 in functional use
scan_in              in    16           S     scan chain inputs
scan_out             out   16           S     scan chain outputs
===================  ====  ===========  ====  ====================================================

Every output is driven by a register. act_*, wt_* and res_* are sampled on the rising edge of clk, the APB
ports on the rising edge of pclk. A transfer happens in a cycle in which valid and ready are both high at the
edge. A source must hold valid and data until the transfer, and valid must not wait for ready. The engine never
lowers a ready that it has raised before the transfer it offers, except by a reset and during a stop (see
Stopping). While a stop runs, a port's ready may fall without a transfer, but every beat up to the end of the
last vector is still taken, and none after it.

Registers
---------

All registers are 32 bits wide and live in the pclk domain. Reserved bits read 0.

=======  =================  ======  ==========  ===========================================================
Offset   Name               Access  Reset       Fields
=======  =================  ======  ==========  ===========================================================
0x000    ID                 RO      0x57444506  [7:0] LANES, [31:8] 0x574445
0x004    CTRL               RW      0x0         [0] enable
0x008    WIDTH              RW      0x4         [3:0] weight width in bits: 2, 3, 4 or 8
0x00C    LENGTH             RW      0x1000      [12:0] elements per vector: 32 to 4,096, a multiple of 32
0x010    PASSES             RW      0x1         [7:0] passes per vector: 1 to 255
0x014    STATUS             RO      0x8         [0] running, [1] stopped, [2] core_reset, [3] stale
0x018    PASS_COUNT         RO      0x0         results transferred on the res port, modulo 2^32
0x01C    STALL_COUNT        RO      0x0         clk cycles with the stall register set, modulo 2^32
0x020    INPUT_WAIT_COUNT   RO      0x0         release 1.2: shadow of the stall cycles with an input cause
0x024    RESULT_WAIT_COUNT  RO      0x0         release 1.2: shadow of the stall cycles with a result cause
=======  =================  ======  ==========  ===========================================================

The APB slave has no wait states. prdata and pslverr are registered at the edge that ends the setup phase and
are valid throughout the access phase. A write takes effect at the edge that ends the access phase, but
whether it is accepted is decided from the state at the end of the setup phase. A refused access completes
normally with pslverr high and changes nothing. A refused read returns 0.

Accesses are refused as follows:

* any access to an offset of 0x028 or above (0x020 or above in release 1.1);
* a write to ID, STATUS, PASS_COUNT, STALL_COUNT, INPUT_WAIT_COUNT or RESULT_WAIT_COUNT;
* a write to CTRL with any bit other than bit 0 set;
* a write to WIDTH, LENGTH or PASSES with an illegal value (WIDTH not 2, 3, 4 or 8; LENGTH not a multiple of
  32 or outside 32 to 4,096; PASSES 0 or above 255);
* a write to WIDTH, LENGTH or PASSES unless CTRL.enable is 0, STATUS.stale is 0, STATUS.running is 0,
  STATUS.stopped is 1 and STATUS.core_reset is 0;
* a read of PASS_COUNT or STALL_COUNT while STATUS.core_reset is 1.

Reads of INPUT_WAIT_COUNT and RESULT_WAIT_COUNT are never refused, core reset included. Release 1.1 refuses
every access at 0x020, so a read there that completes without pslverr, at any time, identifies release 1.2.
ID is the same in both releases.

Status copy
~~~~~~~~~~~

STATUS, PASS_COUNT and STALL_COUNT are a copy in the pclk domain of the core's state, refreshed by a
free-running request and acknowledge handshake. One refresh takes three pclk cycles. ``running`` is the
enable level that the core had seen when it sampled the copy, and ``stopped`` is 1 when the core had no job
(see Stopping below). ``core_reset`` is rst_n seen through a two-flop synchronizer in the pclk domain.

``stale`` is set by presetn, while core_reset is 1, and by every accepted CTRL write. It clears when a copy
returns that the core sampled after the event that set it, at most six pclk cycles after an accepted CTRL
write and at most ten after a reset pin rises while the other is high. While ``stale`` is 1, ``running`` and
``stopped`` read 0 and the counters keep their last values. While it is 0, the copy that a read returns was
sampled by the core at most six pclk cycles before the edge that ends the read's setup phase. After a CTRL
write, ``stale`` stays 1 for at least two pclk cycles, so a configuration write in the next two cycles is
always refused. A host changes the configuration by writing CTRL to 0, polling STATUS until it reads stopped
(0x2), and then writing WIDTH, LENGTH and PASSES before it writes CTRL to 1.

Stall causes (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~

STALL_COUNT counts the clk cycles in which the core's stall register is 1. Release 1.2 also counts why.
The stall register is loaded each cycle from two terms, and a cause register beside it is loaded from each
term at the same edge:

* the input term: a lane's refill buffer will be short of the next take because its ring has not delivered
  (weight starvation), or the activation window of the next take is not loaded;
* the result term: the result FIFO holds four results, counting one written in this cycle, while a started
  pass has not yet written its result (result back-pressure, res_ready low).

In every clk cycle in which the stall register is 1, STALL_COUNT steps by one, the input cause count steps
by one if the input term was among the conditions that set it, and the result cause count steps by one if
the result term was. Every stall cycle has at least one cause, so STALL_COUNT never steps by more than the
two cause counts together, and a cycle with both causes steps both. A cause count never steps in a cycle in
which STALL_COUNT does not. All three counts are cleared by rst_n and wrap modulo 2^32. They travel to the
pclk domain in the same status copy as STALL_COUNT.

The causes can be told apart at the ports:

* with res_ready high throughout, the result cause count does not step, because the FIFO drains a result
  every cycle and passes end at least three cycles apart;
* with the act port and every wt lane offering beats without a gap, the input cause count does not step,
  however long res_ready is low;
* with one wt lane starved (gaps in its wt_valid) and res_ready high, the input cause count steps exactly
  as STALL_COUNT.

A host reads one consistent set through shadows. An accepted read of STALL_COUNT returns the STALL_COUNT of
the current copy and, at the same pclk edge, loads the shadows of both cause counts from that same copy.
Reads at 0x020 and 0x024 return the shadows, and never load anything. A snapshot is therefore a read of
STALL_COUNT followed by reads of INPUT_WAIT_COUNT and RESULT_WAIT_COUNT with no other STALL_COUNT read in
between. PASS_COUNT and STALL_COUNT read the copy exactly as in release 1.1.

Let S, I and R be the differences of STALL_COUNT, INPUT_WAIT_COUNT and RESULT_WAIT_COUNT between two
snapshots, each taken modulo 2^32. The snapshots must be less than 2^31 clk cycles (about 2.1 s) apart,
which leaves room for the age of the copies that they return, and no reset of either domain may fall between
the first read of the first and the last read of the second. Then:

* I ≤ S and R ≤ S;
* S ≤ I + R, with the sum taken without wrap (in 33 bits).

The rules hold on differences only: after a wrap of one counter and not another, the values themselves can
be in any order.

The shadows are reset by presetn alone, and a core reset leaves them as they are. After rst_n the counts
restart from 0 in the core, but the shadows keep their last values until the next accepted STALL_COUNT read,
which is refused until the core has left reset. After presetn, the shadows read 0 until the next accepted
STALL_COUNT read, and the copy reads 0 until a fresh copy returns. After either reset, an accepted STALL_COUNT
read can return the copy from before the reset, or zero, until STATUS.stale reads 0, so the first snapshot
that the rules count from is taken once STATUS.stale has read 0 after the reset.

Job and streams
---------------

The core starts a job when it sees CTRL.enable at 1 while it is stopped. At that moment it takes WIDTH, LENGTH
and PASSES; the values stay fixed until the job ends. Nothing is accepted on act or wt while the core is
stopped, before it has taken its configuration, or while the core domain is in reset.

Let N = LENGTH/16 and B = ceil(LENGTH·(16 + 32·WIDTH)/1024). A job is a sequence of vectors numbered from 0.

* act port: vector v is N beats, sent in order. Vectors follow one another with no gap in the count.
* wt port, lane i: for each vector v in order, PASSES pass streams of B beats each. A pass stream is the
  lane's LENGTH/32 records packed bit-contiguously from the beat's bit 0, each record a BF16 scale (16 bits)
  followed by 32 weights of WIDTH bits, LSB first, in two's complement. Bits of the last beat after the last
  record are ignored. The next pass stream starts in a new beat.
* res port: for each vector v in order and each of its passes p in order, one transfer whose lane i word is
  the dot product of vector v with lane i's pass stream p (arithmetic in the specification).

The lanes' streams are independent: each lane's wt_ready depends only on its own ring's space and on the
job. The act port, each wt lane and the res port may run ahead of or behind one another by any amount that
the buffers allow. They hold four results, at least 254 and at most 256 ring words for each lane, and two
vectors of activations. At short lengths the act port also takes the vectors whose last window is already
prefetched, up to five vectors in all at LENGTH 32. The engine needs every lane's data for a pass before it
can finish the pass, so the slowest source sets the pace.

Stopping
~~~~~~~~

When the core sees CTRL.enable at 0 during a job, it fixes the job's last vector L as the highest-numbered
vector of which any port (act or any wt lane) has accepted at least one beat, up to and including that cycle.
Each port then keeps accepting exactly the rest of its beats for vectors up to L and accepts nothing after
them. The core computes every pass of those vectors, writes their results to the result FIFO, and then
reports stopped. If no port has begun a vector past the last completed one, the job ends with the passes in
flight. The host and the sources therefore both know where the stream ends: a source that stops offering
beats at a vector boundary before the host clears the enable, and resumes at vector 0 of the next job, is
always aligned. A source that has begun a vector must finish it. A stop waits for res_ready only as far as
the FIFO needs it: up to four results may remain in the FIFO, and they are delivered in order before any
result of the next job.

A new CTRL.enable of 1 while the core is still stopping takes effect once it has stopped, with the
configuration registers as they are then (writes to them are refused in between).

Outcomes where requests meet
----------------------------

==========================================  ============================================================
Case                                        Outcome
==========================================  ============================================================
act beats while both banks are full         act_ready is low until a bank is freed. The bank that was used
                                            first is freed once the window prefetch has read the last window
                                            of its vector's last pass.
act beats and compute on the two banks      Ingress writes only the filling bank and compute reads only the
                                            bank in use, so the order is free: a vector can be loaded in
                                            full while the previous one is being used.
WIDTH, LENGTH, PASSES write while running   Refused with pslverr; the register keeps its value.
CTRL write while running                    Accepted. Clearing enable starts a stop (Stopping above).
CTRL write 1, 0, 1 in quick succession      Each is accepted. The core acts on the levels that its
                                            synchronizer sees; a stop once begun completes, and a job starts
                                            again from stopped if the enable is then 1.
APB access while the core is in reset       Completes without wait states. Configuration writes and reads of
                                            PASS_COUNT and STALL_COUNT are refused; CTRL, ID, WIDTH,
                                            LENGTH, PASSES and STATUS reads, reads of the two cause
                                            shadows (release 1.2) and CTRL writes work as usual.
STALL_COUNT read while a copy lands         The read returns the copy held at the edge that ends its setup
                                            phase, and the shadows are loaded from that same copy.
wt fill during a stall                      Accepted as ring space allows. The stall holds only the compute
                                            side, never the ports' ingress.
act fill during a stall                     Accepted into the filling bank as usual.
Result transfer at a pass end               A result enters the FIFO and another leaves it in the same cycle
                                            as usual. With four results held, the compute side is held as
                                            soon as a further pass is under way, so no result is lost and
                                            res_valid stays high until res_ready.
res_ready low for a long time               The FIFO fills, the compute side stalls, and ingress continues
                                            until the rings and banks are full.
==========================================  ============================================================

Resets
------

Both resets are asynchronous at the pins, enter through synchronizers, and act synchronously inside their
domains. Both clocks must run while either reset is low.

===========  ========================  ===============================================================
Reset        Minimum low time          Effect
===========  ========================  ===============================================================
rst_n        4 pclk periods (40 ns)    Clears the core: rings, banks, pipeline, result FIFO, job,
                                       counters (the cause counts too, but not their shadows). act_ready, wt_ready and res_valid are low from the
                                       third clk edge after rst_n falls until the core has left reset
                                       and started a job. The APB side sees core_reset and refuses
                                       configuration writes and reads of PASS_COUNT and STALL_COUNT.
presetn      4 pclk periods (40 ns)    Sets every register, the status copy and the cause shadows to
                                       their reset values, so CTRL.enable falls and a running job stops
                                       as in Stopping above. The core keeps the configuration of its
                                       job. WIDTH, LENGTH and PASSES take their reset values one pclk
                                       edge after CTRL.enable, so a job that the core still starts
                                       runs the configuration that was written and stops at its last
                                       begun vector. STATUS is stale until a fresh copy returns.
                                       apb_pready is 0 while the register file is in reset.
===========  ========================  ===============================================================

After rst_n rises the core is out of reset within three clk cycles. If CTRL.enable is 1 then, it starts a
new job at once, and the sources restart at vector 0 and at the start of a pass stream. Transfers that
happened at the first three clk edges after rst_n fell are lost with the rest of the job.

apb_pready is 0 from the third rising edge of pclk after presetn falls, since presetn reaches the register
file through a two-flop synchronizer, and an access that completes before then is served as usual. The
register file leaves reset at the second rising edge of pclk after presetn rises, and apb_pready rises
one edge later. An access that starts in the first pclk cycle after presetn rises is therefore served with
wait states: it completes at the first edge at which apb_pready is 1, with the outcome that the register file
gives it then. Later accesses have no wait states.
