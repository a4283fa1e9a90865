Sifaka-EVM specification
========================

Sifaka-EVM measures the modulation quality of one DVB-S2X beam-hopping receive
channel. It takes matched-filtered baseband at two samples per symbol, one
12-bit complex sample per core cycle, finds frames and dwells, equalizes,
recovers the carrier, slices up to 256APSK and accumulates per-point
statistics. Every frame it reports EVM and per-ring AM/AM and AM/PM to a host
over a 64-bit AXI4-Stream egress. Configuration arrives as packets on a 64-bit
AXI4-Stream ingress. Two copies sit in the measurement ASIC of a satellite-modem
test set, one per receive channel.

The block is one flat level, ``sifaka_evm``, on ASAP7, closed at 1.0 GHz at
SS (0.63 V, 100 C) with hold also at FF. Parts that also pass at 1.111 GHz
are sold as speed grade 2 (see *Clocks*). What is visible at the ports and in
the registers is specified in the interface document (*Sifaka-EVM interface*).
This document is the specification of everything behind the ports. The
reference model in ``model/`` follows it bit for bit, and so must the RTL.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - clocks
   * - clk_a
     - port, west
     - 1.000 ns (grade 2: 0.900 ns)
     - leg A of the clock switch (digitizer plan A, 500 Mbaud; grade 2 555.6 Mbaud)
   * - clk_b
     - port, west
     - 1.250 ns (grade 2: 1.125 ns)
     - leg B of the clock switch (plan B, 400 Mbaud; grade 2 444.4 Mbaud)
   * - clk_core
     - output of the clock switch
     - 1.000 or 1.250 ns (grade 2: 0.900 or 1.125 ns)
     - every analyzer register and all seven SRAMs
   * - clk_host
     - port, east, through a test multiplexer
     - 2.000 ns
     - the host side of the host unit
   * - clk_scan
     - port, south
     - 10.0 ns
     - every scan flop, in shift and capture

Speed grade 2 is the same netlist and layout, sorted by test for a faster
digitizer. Both plans run 10% faster there, and plan B stays at 80% of plan
A's rate for the spur plan. clk_host and clk_scan keep their periods, so the
host link runs at 2.22 times the plan A period and 1.78 times plan B's, where
the base grade has 2 and 1.6. Every target holds in grade 2's modes as in the
base grade's: setup uncertainty is 3% of the period (27 and 33.75 ps), hold
uncertainty 8 ps, and each port budget is the same share of the clk_core
period (sample bus 405 and 506.25 ps, markers 450 and 562.5 ps). The
crossing bounds follow the shorter period of the two sides, and each reset's
bound is one period of the side that it resets. design.json gives the bench's
periods (the base grade) and grade 2's as the targets.

clk_a, clk_b and clk_host are asynchronous to each other. The clock switch
(``u_clock_switch``) has three legs, each a kit clock gate: clk_a and clk_b,
each enabled by its own enable register with asynchronous clear, and clk_scan,
enabled by scan_mode. One OR3 joins the three gated clocks, so the functional
path from a clock pin to the tree is one clock gate and one OR3.

A plan change first drops the running leg's enable on that leg's own clock.
The new leg's enable rises only after a two-flop synchronized copy of the old
enable has been seen low, so clk_core stays low for a few cycles and never
carries a pulse shorter than the shorter high phase (0.5 ns, and 0.45 ns at
grade 2). scan_mode holds
both plan enables off.

Each leg also keeps a two-flop copy of the plan select, and the first flop of
that copy is held cleared while the select names the other leg. Without that,
a copy taken just before the select left a leg could still turn the leg on
later, while the other leg, seeing its enable still low, started as well.
That happens when clk_a starts in the very cycles in which the start-up
timeout below selects plan B. With the first flop held, a leg can raise its
enable at most at its first edge after the select's change, and it drops the
enable at its second edge, so its last pulse ends within two and a half of
its periods. The other leg raises its enable no sooner than two of its own
periods after the change and starts its first pulse a period later. Plan B's
period is longer than plan A's, so the two enables are never high together
and clk_core stays low between the two legs' pulses. Only the start-up
timeout moves the select while a leg may still be starting, and that
leg is always A. The second flop of the copy keeps the plain clear, so the
enable register's input changes only at its own clock's edges.

The plan select is a register in the clk_host domain, written by a plan
packet (interface document, *Ingress commands*). The switch reports the
running leg back to clk_host through two-flop synchronizers. A plan write that
arrives while a switch is in progress is held in a one-deep pending register
and applied when the running leg equals the current select. A later plan
write replaces a pending one. The outgoing clock must keep running until the
switch reports done, and a clock that the digitizer stops must stop low.
These are requirements on the digitizer. rst_clock_n recovers a switch left
waiting on a clock stopped low; a clock stopped high leaves its clock gate's
latch open until that clock falls, which no reset can force.

After rst_clock_n the host side treats the start of leg A as a switch in
progress: a plan write waits as pending until leg A is seen on or 16 clk_host
cycles have passed (clk_a absent), so a plan B select never overlaps leg A's
start.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - scan_mode
     - scan_en
     - switch legs
     - clocks defined
   * - func_a
     - 0
     - 0
     - A on, B and scan stopped
     - clk_a, clk_b, clk_host, clk_core from clk_a
   * - func_b
     - 0
     - 0
     - B on, A and scan stopped
     - clk_a, clk_b, clk_host, clk_core from clk_b
   * - shift
     - 1
     - 1
     - scan on
     - clk_scan, clk_a, clk_b, clk_core from clk_scan
   * - capture
     - 1
     - 0
     - scan on
     - clk_scan, clk_a, clk_b, clk_core from clk_scan
   * - func_a_g2
     - 0
     - 0
     - as func_a
     - as func_a, clk_a at 0.900 ns and clk_b at 1.125 ns
   * - func_b_g2
     - 0
     - 0
     - as func_b
     - as func_b, clk_a at 0.900 ns and clk_b at 1.125 ns

func_a, func_b, shift and capture are the base grade's modes, and func_a_g2
and func_b_g2 are speed grade 2's. Shift and capture run on clk_scan alone
and serve both grades. Each mode's constraints come from the same shared
files (constraints/clocks_func.tcl takes the grade, as ``grade`` 1 or 2).
The flow times and repairs all six modes at every stage, so the grade-2
modes bind the functional paths and func_a keeps its own margin.

In both test modes scan_mode opens the switch's scan leg and turns the clk_host
test multiplexer to clk_scan, so every scan flop runs on clk_scan, and it holds
every synchronized reset inactive. Shift loads each flop from its chain, and
the tester's pins are timed at half the clk_scan period. Capture is one
clk_scan pulse with scan_en low: each flop loads its functional input and each
clock gate follows its functional enable, as in func_a or func_b.

In capture the registers of clk_core and clk_host run on one clock, so the
paths between them are ordinary paths of clk_scan there, timed for setup at SS
and hold at FF like any other. These are the register crossing's request,
acknowledge and bundles, the result FIFO's pointers and words, the reset and
status synchronizers, the clock monitor and the plan select. The functional
modes treat the same paths as crossings. The flow repairs hold in all four
modes at once, so hold buffers on a crossing also count against its bound in
func_a and func_b. The switch legs' registers stay on clk_a and clk_b,
cleared by scan_mode, so the paths into them remain bounded crossings, and
they belong to no chain.

Test patterns must treat the SRAMs as unknown sources, since their contents
are not scanned: a register that captures SRAM read data (the capture and
dwell-log readout, the statistics unit's accumulator and reducer) holds an
unknown value after a capture pulse and must be masked, unless the pattern
writes the SRAM word before it reads it. The
reset synchronizers, the switch legs and the spare flops are not on a chain
and take no part.

Resets
------

Three asynchronous active-low resets enter on the south edge. Each clock domain
has a reset synchronizer (asynchronous assertion, release after two edges of
its own clock). Registers behind it use synchronous reset, because ASAP7 has
no scan flop with an asynchronous reset. In shift mode scan_mode holds every
synchronized reset inactive.

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets alone
     - minimum length
   * - rst_clock_n
     - the clock switch (both plan legs off, then leg A once clk_a runs), the
       plan select and pending plan (back to plan A), and the analyzer as
       rst_core_n does. The analyzer reset is released only after the switch
       runs again and 16 further clk_core edges have passed.
     - 8 cycles of clk_b (10 ns)
   * - rst_core_n
     - the analyzer: every clk_core register, the core side of the result
       FIFO, the configuration registers, beam table and hop schedule. The
       clock switch keeps running, and every clock-gate wrapper is forced open
       while the reset is held. The core reset is held for 16 clk_core edges
       after its synchronizer releases. Both statistics banks are then cleared
       (256 cycles).
     - 8 cycles of clk_host (16 ns)
   * - rst_host_n
     - the host side of the host unit: ingress and egress register slices,
       parser, command and response queues, the clk_host side of the result
       FIFO. The plan select keeps its value.
     - 8 cycles of clk_host (16 ns)

The result FIFO's two sides are reset together. Its reset is the AND of
rst_core_n, rst_host_n and rst_clock_n, synchronized separately into clk_core
and clk_host, so either side's reset empties both pointers. A side whose clock is stopped
cannot take its reset, so each side waits until it has seen, through a
synchronizer, the other side's reset released. Before that the write side
admits no word and the read side shows none. If the egress was
in the middle of a packet, the host side ends it with the error trailer
(interface document, *Egress packets*). The host side keeps the packet's open
state and its payload words still due in two registers that only the three
resets together clear, through a fourth synchronizer on clk_host whose input
is asserted only while all three are. Every other reset or pair of resets
therefore leaves them, and the trailer follows when the host side comes out
of reset. While the host side is in reset, the payload words still due are loaded into the
count that also closes a packet cut in the FIFO, and the trailers are
counted as they enter the egress slice. No other word enters before the
last of them, so a receiver that holds m_axis_tready low after the release
still gets the trailers first. The three together, which power-up also uses, start instead a
closing run of 1,025 trailer words, one more than the longest payload, so
that a packet open at the port at any of its words runs past its header's
count and is seen as cut. Two 11-bit counters, loaded by the same
synchronizer, count the run's words as they enter the egress slice and as
they leave the port. A host reset during the run reloads the first from the
second, because the slice loses its words at that reset. The same trailer ends a packet on its way when the clock monitor
reports clk_core gone, and the rest of that packet is popped from the FIFO
and dropped as it arrives.

A port accepts no transfer while the logic behind it is in reset.
s_axis_tready is low while the host side is in reset. A core-bound command
that arrives while the core is in reset or has no clock is consumed and
answered with status CORE_DOWN. Plan commands are always taken.

Frame format
------------

The analyzer works on DVB-S2X physical-layer frames. Each frame is a 90-symbol
header, then S slots of 90 data symbols, with a 36-symbol pilot block after
every P slots when pilots are on. No pilot block follows the last slot, so a
frame has 90 + 90 S + 36 floor((S - 1) / P) symbols. S (4 to 255) and P
(1 to 16, 16 in the standard) come from the beam's entry in the beam table.

The header is the 26-symbol start of frame (SOF), bits 0x18D2E82 sent
most significant bit first, followed by 64 symbols. Header symbols are
pi/2-BPSK: symbol k of the frame with bit b is
(1 - 2b)(1 + j)/sqrt(2) for even k and (1 - 2b)(-1 + j)/sqrt(2) for odd k.
In the first frame of each dwell, symbols 26 to 89 carry the superframe marker,
bit j (j = 0 to 63) being the parity of (row AND j), a Walsh-Hadamard row.
The marker of hop-schedule entry 0 uses row ``SF_ROW0``, every other entry
row ``SF_ROW1`` (interface document, *Configuration registers*). In other
frames the 64 symbols carry a physical-layer signalling code that the
analyzer does not decode. Pilot symbols are (1 + j)/sqrt(2).

A dwell is a whole number of frames of one beam. The hop schedule (interface
document, *Hop schedule*) gives the beam and the number of frames of each
dwell.

Numbers
-------

All arithmetic is two's complement. ``>>`` is an arithmetic shift right
(floor). ``sat_N(v)`` clips v to the signed N-bit range. Angles are binary
angles, 65536 to the turn unless stated. Power values are unsigned 16 bits
with 1.0 = 1024.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - input sample x (I, Q)
     - signed 12 bits, nominal outer-ring amplitude 512
   * - equalizer tap W (I, Q)
     - signed 24-bit accumulator, the filter uses W >> 8 (16 bits, 1.0 = 8192)
   * - equalized symbol y, derotated symbol z
     - signed 14 bits, 1.0 = 2048
   * - symbol power y_pow = (y_I^2 + y_Q^2) >> 12, saturated to 16 bits
     - unsigned 16 bits, 1.0 = 1024
   * - angle theta, ring phase
     - 16-bit binary angle
   * - sine table
     - 1024 entries: cos_tab[a] = floor(2047 cos(2 pi a / 1024) + 0.5),
       sin_tab[a] = floor(2047 sin(2 pi a / 1024) + 0.5)

Symbol rate and tags
--------------------

Every unit runs on clk_core at one sample per cycle. A symbol strobe runs
free on every other cycle from the end of the core reset, so the analyzer
handles exactly one symbol per two cycles, whether locked or not. Nothing in
the datapath stalls. Each symbol carries a tag from the acquisition unit
(``sym_tag_t`` in ``rtl/sifaka_pkg.sv``):

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - locked
     - 1
     - frame lock; all other fields are 0 when this is 0
   * - kind
     - 2
     - 0 none, 1 header, 2 pilot, 3 data
   * - known
     - 1
     - the symbol's phase is known (SOF symbols and pilots)
   * - ref_quadrant
     - 2
     - for a known symbol, its phase is pi/4 + ref_quadrant pi/2
   * - block_start
     - 1
     - first symbol of a known block (SOF symbol 0 or pilot-block symbol 0)
   * - first_data
     - 1
     - first data symbol of a frame
   * - dwell_first
     - 1
     - with first_data, on the first frame of a dwell
   * - running
     - 1
     - the hop schedule is running
   * - beam, sched_index
     - 5, 5
     - beam and hop-schedule entry of the dwell
   * - modulation
     - 3
     - modulation code of the dwell (see *Ring geometry*)
   * - dwell_id
     - 8
     - counts dwells since the schedule started, modulo 256
   * - frame_in_dwell
     - 8
     - frame number within the dwell, from 0
   * - frame_seq
     - 16
     - frame counter since the schedule started, modulo 65536

Per-frame actions take effect at the symbol tagged first_data. The header
symbols of frame N therefore belong to frame N - 1 for reference and bank
swaps.

Acquisition (u_acq)
-------------------

The sample registers stand at the port. A sample with smp_valid low enters as
zero and, while the unit is locked, counts as a missed SOF check if it falls
within the SOF.

Differential products are formed on every sample, rounded to nearest:
d[n] = sat_13((x[n] conj(x[n-2]) + 128) >> 8), that is
d_I = sat_13((x_I[n] x_I[n-2] + x_Q[n] x_Q[n-2] + 128) >> 8) and
d_Q = sat_13((x_Q[n] x_I[n-2] - x_I[n] x_Q[n-2] + 128) >> 8). A floor shift
would leave d at -1 on near-silent input, and a marker row whose differential
pattern is constant (row 2, for one) would then read that offset as a
confirmed marker.

For SOF bits b_0 (most significant) to b_25, the differential of symbol k
(k = 1 to 25) is j sigma_k with sigma_k = (1 - 2 b_k)(1 - 2 b_(k-1)) for odd k
and its negative for even k. The correlator sums over the 25 terms, with
n the centre sample of SOF symbol 25:

- A[n] = sum over k of sigma_k d_I[n - 2(25 - k)], B[n] likewise with d_Q;
- M[n] = abs(A[n]) + abs(B[n]);
- E[n] = sum over k of abs(d_I) + abs(d_Q) at the same samples.

Sample n is a detection when 32 M[n] >= ACQ_THRESHOLD E[n], E[n] > 0,
M[n] >= M[n-1] and M[n] > M[n+1]. Its parity is the symbol phase.

The marker is checked by a sequential correlation over the 63 differentials
of header symbols 27 to 89 of the frame, one term per symbol:
G = sum over j = 1..63 of tau_j D_j, where D_j is d at the centre sample of
header symbol 26 + j, tau_j = (1 - 2 w_j)(1 - 2 w_(j-1)) for odd 26 + j and
its negative for even 26 + j, and w_j is marker bit j. The marker is
confirmed when F > 0 and 32 (abs(G_I) + abs(G_Q)) >= MARKER_THRESHOLD F, with
F the sum of abs(D_I) + abs(D_Q) over the same 63 symbols.

States:

1. SEARCH. Every detection starts a marker check against SF_ROW0 on the frame
   that the detection starts. A detection during a check restarts it on the
   new frame, and the earlier check is dropped. If the check is confirmed,
   the unit locks with the hop schedule at entry 0, and that frame is frame 0
   of the first dwell. The schedule starts only while CTRL.run is 1. Because
   of the restart, ACQ_THRESHOLD must keep data symbols from detecting. On a
   clean QPSK stream a threshold of 13 or below gives a detection on the data
   every few symbols, the check never completes and the unit never locks,
   while 14 and up (the default is 20) lock.
2. LOCKED. A flywheel counts symbol positions through the frame, with the
   frame length of the current dwell's beam. At each expected SOF end it
   looks for a detection at the expected sample first, then at the one
   before and then at the one after, and moves the symbol phase to the first
   detection found. Four consecutive
   misses return the unit to SEARCH and end the dwell as lost.
   The dwell advances by frame count alone: after the dwell's last frame the
   next schedule entry starts, whether or not its SOF or marker was seen. The
   marker of each dwell's first frame is checked against SF_ROW0 (entry 0) or
   SF_ROW1 (other entries), and the result goes into the dwell log.

At each dwell start the unit reads the next schedule entry and that beam's
table entry and holds them for the dwell, as they stand before any write in
the same cycle. It pulses mrk_dwell on the first symbol of the dwell and
mrk_frame on the first symbol of every frame, both as seen at the flywheel.
The locking frame and the dwell that it starts get no pulse, because their
first symbol has passed when the unit locks.
At each dwell end it writes a dwell-log record (interface document, *Dwell
log*).

Carrier lock in the dwell log. Bits 35 and 34 of the record follow the
carrier unit's pilot lock register, which STATUS bit 2 shows. The record is
made in one cycle, the cycle in which the flywheel sees the dwell end. Below,
cycle n is the core cycle in which stream sample n is at the smp_i and smp_q
ports.

.. list-table::
   :header-rows: 1

   * - the dwell ends by
     - the record is made in cycle
     - the next dwell's first cycle
   * - its frame count
     - c + 10, where c is the centre sample of the last symbol of the
       dwell's last frame
     - the cycle after the record's
   * - loss of frame lock (the fourth missed SOF)
     - e + 11, where e is the expected last sample of the fourth missed SOF
     - the cycle after the one in which frame lock is gained again
   * - CTRL.run = 0
     - the first cycle in which the flywheel sees CTRL.run at 0 while locked,
       which depends on the register crossing (*Host unit (u_host)*)
     - as for a loss of frame lock
   * - a core reset
     - no record is made, and the log and DWELL_COUNT are cleared
     - as for a loss of frame lock

A loss of frame lock or CTRL.run = 0 in the cycle of a frame-count end takes
precedence: one record is made, with bit 52 set, and no next dwell starts. A
dwell starts in the cycle after the one in which the flywheel locks, which is
the first cycle with frame lock at 1. Note that the dwell's first cycle is not
its first symbol, which bits 31:0 refer to. The first dwell of a lock begins
with the locking frame, so its first symbol is that frame's position 0,
about 90 symbols before the lock.

Pilot lock falls in a cycle when it is 1 in the cycle before and 0 in that
cycle. Bit 35 is pilot lock in the record's cycle. Bit 34 is 1 when pilot lock
fell in any cycle from the dwell's first cycle to the record's cycle, both
included. A fall in the record's own cycle therefore gives bit 35 = 0 and bit
34 = 1, and a fall in the cycle after counts for the next dwell. A dwell that
never gains pilot lock records 0 in both bits, and a dwell that gains it and
keeps it records 1 and 0.

Pilot lock changes in cycle s + 34, where s is the centre sample of the
symbol whose strobe decides it: the 26th symbol of a known block for a
judgement, and the first symbol without frame lock for the clear at a loss of
frame lock. The clear therefore shows more than 20 cycles after the record
of a loss, so such a record shows the pilot lock as it stood before the loss,
and the fall belongs to no dwell, because the next lock takes at least 65
header symbols. The frame format keeps judgements away from the record of a
frame-count end (in the bench's cases by 76 cycles or more), so only
CTRL.run = 0 can meet a fall in the record's own cycle or next to it. The
crossing's latency is free within its bounds, so a bench cannot name the
host write time in advance. The bench is deterministic, though, and its
contention run searches a window of write times for the one whose record
lands on a fall (stop_at_fall case).

Two registers hold bit 34 between records: the pilot lock of the cycle before
and the falls seen so far in the dwell. Neither has a reset value. The falls
register reads 0 in the cycle after every cycle in which frame lock is 0,
after every cycle that makes a record and after each core reset cycle, and
only a record reads it. A record is made only while frame lock is 1, which
comes at least one cycle after a cycle with frame lock at 0, so no record
carries the power-up value of either register. The clearing is logic on the
register's input, like every synchronous reset of the design.

The unit passes the samples on to the equalizer with a fixed delay, so that
at a strobe whose newest sample is x[n] the tag describes the symbol whose
centre sample is x[n - o - t_c], where o (0 or 1) is the symbol offset that
the unit drives and t_c = EQ_TAPS / 2 - 1.

Equalizer (u_eq)
----------------

A T/2-spaced complex FIR of EQ_TAPS taps (default 4, range 4 to 8) produces
one output per strobe. With X_t(k) = x[n - o - t] for symbol k, t = 0 to
EQ_TAPS - 1:

- y(k) = sat_14((sum over t of (W_t >> 8) X_t(k)) >> 11), a complex product
  summed at full width before the shift;
- y_pow(k) = min(65535, (y_I^2 + y_Q^2) >> 12).

The error is constant-modulus until pilot lock and decision-directed after
it. The pilot lock that decides between them is the one that applies to the
symbol in the carrier unit, the same that goes to the statistics unit with
it. Only symbols with frame lock update the taps.

Before pilot lock every symbol updates, with the CMA_POWER of its own
modulation (*Ring geometry*):

- g = CMA_POWER - y_pow(k) (signed 18 bits);
- e(k) = sat_14((y(k) g) >> 12), each component.

After pilot lock the known symbols (SOF and pilots) and the data symbols
update, and the other header symbols do not. The error is d - z, the
carrier unit's error vector (*Carrier recovery*, EVM error) with d the ideal
point of the decided ring and sector or the known point of a known symbol,
turned back into the equalizer's frame by the table entries c = cos_tab[a]
and s = sin_tab[a] that derotated the symbol. With m = z - d:

- e_I(k) = sat_14((-m_I c + m_Q s) >> 11);
- e_Q(k) = sat_14((-m_Q c - m_I s) >> 11).

d comes from the ideal geometry and not from the measured references, so
the taps' gain and phase are anchored to the constellation itself. The
measured references are means of the equalizer's own output and would let
the gain drift.

Both errors use the same EQ_MU_SHIFT, and the constant-modulus error is
shifted two bits further than a plain y g >> 10. Near the ideal points a
gain error x moves the taps by x E|s|^2 with the decision error and by
2 x E|s|^4 with the constant-modulus error, so the decision error is already
the slower of the two by 1024 / (2 CMA_POWER), 0.5 on QPSK and 0.75 on
256APSK, and takes no shift of its own. The constant-modulus error, on the
other hand, does not vanish at the ideal points of a constellation with
several rings, and the tap noise that it leaves grows with the square root
of the step. A quarter step halves it, which brings 256APSK at EQ_MU_SHIFT
8 from about 8% EVM to 3 or 4% at the hand-over (run r09), so that the
first decisions on its dense inner rings are right. The known symbols give
the taps a reference that no wrong decision can bias. Without them, 256APSK
behind an echo one symbol late does not converge after the hand-over.

Each tap's update is delayed LMS with its input kept aligned:
W_t += sat_24((e(k) conj(X_t(k))) >> EQ_MU_SHIFT) with saturation of W_t to
24 bits. The taps used for y(k) include the updates from e(0) to e(k - 16)
and no later ones (update delay D_e = 16 symbols). Symbol k's error vector
leaves the carrier unit 17 cycles after y(k) leaves the equalizer, and the
update lands 32 cycles after the filter took symbol k's inputs (*Equalizer
pipeline* below). The constant-modulus error waits in a delay line for the
decision error of the same symbol, so both reach the taps with the same
delay. Updates stop while CTRL.eq_freeze is 1. The bit acts at two edges
of an update only (*Equalizer pipeline* below): at edge 27 it clears the
error's valid, and at edge 33 it keeps W as it is, so an update already past
edge 27 when the freeze begins runs on and is dropped at W. After reset, and
when CTRL.eq_reset is written, W_(t_c) = 2^21 (1.0) and all other taps are 0.

Shared tap multiplier
~~~~~~~~~~~~~~~~~~~~~

The filter product W X and the update product e conj(X) are each needed once
per symbol, and a symbol lasts two cycles. Each tap slice therefore has one
complex multiplier, which works for the filter in one cycle of the symbol
and for the update in the other. It forms the four real products of a 16-bit
factor A and a 12-bit sample B and adds them as a complex product:
P_I = A_I B_I - A_Q B_Q and P_Q = A_I B_Q + A_Q B_I. The factor is split into
a signed high byte and an unsigned low byte, so a tap has eight partial
products of 12 x 8 and 12 x 9 bits.

.. list-table::
   :header-rows: 1

   * - product
     - factor A
     - sample B
     - result
   * - filter
     - W_t >> 8
     - X_t(k)
     - P = (W_t >> 8) X_t(k), to the sum over the taps
   * - update
     - (e_Q, e_I), the error with its parts swapped
     - X_t(k), read again from the sample line
     - correlation_I = P_Q, correlation_Q = P_I

With the swap, A = j conj(e), so P = j conj(e conj(X)), whose real part is
the imaginary part of e conj(X) and whose imaginary part is the real part.
The slice takes the two parts crossed, and the same adders serve both
products with no negation. The error (14 bits) is sign-extended to the
factor's 16 bits. Every product is exact, so the correlation, the step and
W are the same integers as with separate multipliers. For example, with
e = 100 - 30j and X = 200 + 50j, e conj(X) = 18,500 - 11,000j, and A = -30 + 100j
gives P = -30 * 200 - 100 * 50 + j (-30 * 50 + 100 * 200) = -11,000 + 18,500j.

The factor and sample registers of each slice are loaded at every edge
through a multiplexer, the filter's operands when the equalizer's strobe
register is set and the update's otherwise, so no multiplexer stands between
a register and a multiplier. The filter's factor input is the accumulator's
next value, which is also W's D input:

- the reset value, during a core reset or when eq_reset is 1;
- sat_24(W_t + step), when the update valid of stage 32 is set and
  eq_freeze is 0;
- W_t otherwise.

W written at an edge is therefore already in the factor loaded at that edge,
as it was when the filter multiplier read W directly, and at an edge that
writes nothing the factor is W_t itself.

The partial-product and complex-product registers run every cycle. The
correlation, step and W registers share the update clock gate. Its enable is
the update valids of stages 30, 31 and 32 or eq_reset, and a core reset
forces it open, so every update gets its edges 31, 32 and 33. The five update
valids (stages 28 to 32) run on the ungated clock and only a core reset or
eq_reset clears them. eq_freeze never acts on the gate. The correlation and
step registers have no enable of their own and load at every edge that the
gate lets through, so in a stream the correlation also takes the filter
products that lie between the updates. After the last update of a run, for
example, the correlation takes the filter product of symbol k + 14 at edge 32
and the step takes it at edge 33, where the gate closes. That step is never
added, because W takes a step only with the stage-32 valid, and the update
that sets it has loaded its own correlation at edge 31 and step at edge 32.

Equalizer pipeline
~~~~~~~~~~~~~~~~~~

Edges are counted from edge 0, at which the equalizer's strobe register
takes symbol k's strobe and the newest sample x[n] enters element 0 of the
sample line. After edge i, element j holds x[n + i - j], and o is symbol k's
offset.

.. list-table::
   :header-rows: 1

   * - edge
     - filter of symbol k
     - update of symbol k
   * - 1
     - operands X_t(k) = line element t + o, W_t >> 8
     -
   * - 2
     - eight partial products per tap
     -
   * - 3
     - complex product per tap
     -
   * - 4
     - sum over the taps
     -
   * - 5
     - shift and sat_14
     -
   * - 6
     - squares of y
     -
   * - 7
     - y, y_pow, y_valid and y_tag
     -
   * - 8
     -
     - y and g = CMA_POWER - y_pow into the error operands
   * - 9
     -
     - partial products of y g
   * - 10
     -
     - constant-modulus error, first of nine slots (edges 10 to 26)
   * - 24
     -
     - error vector m, cos and sin leave the carrier unit
   * - 25
     -
     - m, cos and sin into the error operands
   * - 26
     -
     - rotation partial products
   * - 27
     -
     - e (decision or constant-modulus) and its valid, which eq_freeze and
       eq_reset clear
   * - 28
     -
     - operands X_t(k) = line element t + 27 + o (o delayed 27 edges),
       (e_Q, e_I)
   * - 29
     -
     - eight partial products per tap
   * - 30
     -
     - complex product per tap
   * - 31
     -
     - correlation, crossed back
   * - 32
     -
     - step = sat_24(correlation >> EQ_MU_SHIFT)
   * - 33
     -
     - W_t = sat_24(W_t + step), unless eq_freeze

Strobe edges are even, counted from any symbol's edge 0, so the filter loads
its operands at odd edges and the update at even ones. Each stage after the
operands alternates in the same way: the update's partial products (edge 29)
fall between the filter's of symbols k + 13 and k + 14 (edges 28 and 30),
and its complex product (edge 30) between theirs at 29 and 31. Edge 33 is
edge 1 of symbol k + 16, whose factor takes the accumulator's next value, so
y(k + 16) is the first output that includes e(k). Symbol k + 15 loaded its
factor at edge 31. D_e therefore stays 16 symbols.

Before this change each tap had separate update multipliers (eight of
14 x 6 and 14 x 7 bits) and two error registers: one for each pair of taps
at edge 28 and one in every tap at edge 29, with the update's operands at
29. Edge 29 is odd, so to move the update into the other cycle the error now
goes from its register at edge 27 straight to the factor multiplexer of every
tap, and the update operands are loaded at 28. Before, two levels of error
registers shared that fan-out. The one error register and the strobe register
(which selects the factor and sample multiplexers, 56 bits a tap) now drive
every tap, and synthesis buffers them like any other net. The partial products, the
complex product and the correlation take edges 29 to 31, which leaves W
written at edge 33 as before. Every edge at which a configuration bit is
sampled is the same as before: eq_freeze at 27 and 33, EQ_MU_SHIFT at 32 and
eq_reset at every stage from 27 to 33. The sample line ends one element
earlier, at element EQ_TAPS + 27.

.. list-table::
   :header-rows: 1

   * - registers of one tap
     - before
     - now
   * - filter sample, update sample
     - 24, 24
     - 24 (shared)
   * - factor, error copy
     - none (W read directly), 28
     - 32 (shared)
   * - partial products
     - 160 filter, 160 update
     - 160 (shared)
   * - complex product, correlation
     - 58, 54
     - 58 (shared), 54
   * - step, W, update valids
     - 48, 48, 4
     - 48, 48, 5
   * - total
     - 608
     - 429

The multiplier stage is the filter's multiplier stage of before, a
registered factor byte times a registered sample. The update's 14 x 7-bit
stage, the latest path of func_a in run r18, is gone from the taps. The
error path and the symbol power now have deeper stages than it
(*Shared error multipliers*), so the change does not by itself move the
latest path, and the margin of those stages is the one that the sign-off
setup timing of the release run measures. The factor's input path is the
accumulator's adder and saturation and two multiplexers, shorter than a
multiplier stage.

Strobe spacing
~~~~~~~~~~~~~~

The schedule above needs every strobe to be two edges after the one before.
The acquisition unit makes its strobe with a register that inverts itself at
every edge out of core reset and is reset with the equalizer, so this
holds in every case:

- Samples with smp_valid low enter as zero, and the strobe keeps running.
- A change of symbol offset repeats or skips one sample through o, not
  through the strobe.
- A plan switch stops clk_core low for a few cycles and restarts it on the
  other clock. No register changes while the clock is stopped, so the strobe
  alternates over the edges that do arrive. In time a symbol lasts 2.0 ns on
  plan A, 2.5 ns on plan B and longer across a switch, but always two edges.
- A core reset (rst_core_n, or rst_clock_n) clears the strobe together with
  the equalizer's stage valids, the error valids and the taps, so no symbol
  is in flight across it. eq_reset and eq_freeze do not touch the strobe.

Back-to-back strobes, one edge apart, cannot occur. The rest of the block
relies on the same spacing: the carrier unit's slot registers and the
statistics unit's even and odd port edges assume it, and D_e = 16 symbols is
a count at this spacing, since the carrier's latency is fixed in cycles.

Worked cases, with edges counted from symbol k's edge 0:

- Steady stream. The filter of k + 13 loads at 27, the update of k at 28,
  the filter of k + 14 at 29 and the update of k + 1 at 30. The multiplier
  works for a filter in the cycle after each odd edge and for an update in
  the cycle after each even one.
- Plan switch after edge 1. Symbol k loaded its filter operands at edge 1.
  The clock then stops for some nanoseconds, and the next edge that arrives,
  on the new clock, is edge 2 with its partial products, and edge 2 sets the
  strobe register for symbol k + 1. Every update in flight still lands at
  its edge 33, and y(k) leaves at edge 7.
- Offset change. Symbol k has o = 0 and symbol k + 1 has o = 1. The filter
  of k reads line element t at edge 1 and that of k + 1 element t + 1 at
  edge 3. The update of k reads element t + 27 at edge 28 and that of k + 1
  element t + 28 at edge 30, because the offset reaches the update
  multiplexer through a 27-stage delay, so each update meets the same
  sample as its filter.
- Core reset in the middle of the stream. At the first edge after release
  the acquisition unit sets its strobe, and the equalizer takes it one edge
  later as edge 0 of the first symbol. Nothing of the symbols before the
  reset is left in the pipeline, the taps start from their reset values,
  and the first update lands at edge 33 of its own symbol.
- Back-to-back strobes, if a later acquisition unit made them at edges 0
  and 1. The factor and sample multiplexers give the filter priority, and
  the data and tag lines step every cycle, so y and y_tag would still be
  right. The update of the symbol whose operand edge met the second strobe
  would be computed from the filter's operands, and the carrier unit and the
  statistics unit would fail as well. This is why the spacing is a property
  of the whole block (*Symbol rate and tags*).

y_tag
~~~~~

The equalizer copies sym_tag into a line of seven registers at every edge,
and y_tag is the eighth. At edge 7, y_tag is the tag that stood at edge 0,
the edge at which the strobe was taken, whatever the spacing of the strobes.
The acquisition unit holds each tag for two cycles, so y_tag changes at the
edge that sets y_valid and keeps its value through the cycle after.
Before this change the tag was taken into a register on the strobe and
moved through three registers on every second edge, so y_tag changed one
cycle ahead of y_valid. A second strobe one edge after the first would have
replaced the first tag before it moved on. The line holds 8 tags of 55 bits
where there were 4, which is 220 registers more.

y, y_pow and y_tag are valid only in the cycle of y_valid, the cycle after
edge 7. The stages from the sum to y (edges 4 to 7) load at every edge, so in
the cycle after y_valid y and y_pow hold the sum of the update products
(before this change, a filter output at the other sample), while y_tag still
holds the tag of symbol k. Every user takes them at edge 8, the edge that
ends the y_valid cycle:

.. list-table::
   :header-rows: 1

   * - user
     - what it takes at edge 8
   * - equalizer, error operands
     - y and g = CMA_POWER - y_pow, with CMA_POWER of y_tag's modulation,
       where y_valid is 1
   * - carrier unit
     - y_pow and y_tag into its input registers, its ring slicer and lock
       detector, where y_valid is 1. The derotation multipliers take y at
       every edge, and only the products of edge 8 go on with the symbol.
   * - capture (host unit)
     - y and the trigger and pair conditions of y_tag, where y_valid is 1

No unit read y_tag in the cycle before y_valid, where it changed before
this change.

Shared error multipliers
~~~~~~~~~~~~~~~~~~~~~~~~

The error path has the same kind of spare cycle. The rotation of the
decision error needs four products once per symbol (m_I c, m_Q s, m_Q c and
m_I s), and the constant-modulus error needs y_I g and y_Q g once per
symbol. y_valid and the carrier's error vector of any symbol are an odd
number of edges apart (17 for the same symbol, 17 plus an even number for
any other), so the two never need the multipliers in the same cycle. The
error operand registers take y and g at edge 8 and m, cos and sin at
edge 25, and the products m_I c and m_Q c are formed on the same two
multipliers as y_I g and y_Q g. Their factor (g or cos, 18 bits) is split
into a signed high 10 bits and an unsigned low byte, which gives partial
products of 15 x 10 and 15 x 9 bits at edges 9 and 26. These are larger than
the 14 x 9 of the y times y_pow products before. The symbol power now takes
its two 14 x 14 squares in one stage at edge 6, where it had 14 x 7 partial
products. The products with the sine keep their 15 x 6 and 15 x 7 bits. The
constant-modulus error is formed as y g in one product, as the formula
above states, where it was y CMA_POWER - y y_pow from two products before.
It takes the same edges as before (10 for its first slot, 27 at the taps).

.. list-table::
   :header-rows: 1

   * - products of the error path
     - before
     - now
   * - rotation of the decision error
     - eight partial products, 15 x 6 and 15 x 7
     - four of 15 x 6 and 15 x 7 (sine), four of 15 x 10 and 15 x 9 shared
       with y g
   * - constant-modulus error
     - eight partial products of 14 x 9, for y y_pow and y CMA_POWER
     - on the shared four
   * - symbol power
     - four partial products of 14 x 7, then a sum of four
     - two squares of 14 bits, then a sum of two

The nine slots in which the constant-modulus error waits move only at the
edges where a symbol moves on, so they share one clock gate in place of an
enable on each bit. Its enable is the OR of the equalizer's stage valids 8,
10, ... 24, which are set in the cycles before symbol k's edges 10, 12, ... 26.
These valids come from the strobe alone and only a core reset clears them,
which also forces the gate open. Frame lock, pilot lock, eq_freeze and
eq_reset never act on the gate. With strobes two edges apart the gate
therefore opens at the even edges only, and every occupied slot moves at
each of them, so CM(k) enters slot 1 at edge 10, reaches slot 9 at edge 26
and is taken into e at edge 27. A gate that also opened at odd edges, or
closed on a freeze or on lost lock, would give a symbol the error of
another. eq_freeze acts only on the error's valid at edge 27 and on W at
edge 33.

The sample line has no reset of its own. It shifts through the core reset,
which lasts at least 16 edges, while the acquisition unit's sample chain
gives zeros from the first edge of the reset. The filter reads elements 0 to
EQ_TAPS, and these are zero when the reset ends. The older elements, which
only the update reads, can keep samples from before the reset (X after
power-up) for up to EQ_TAPS + 28 edges after it. The first update after the
reset reads, at its edge 28, the samples that its filter read, which entered
during or after the reset. Until then the old values pass only through the
tap multipliers' update operands in cycles without an update, and from there
into y and y_pow in the cycle after y_valid and into the carrier unit's
derotation products of that cycle, none of which any unit takes.

What stays as it is
~~~~~~~~~~~~~~~~~~~

Every output at the block's ports, cycle for cycle. y, y_pow and y_valid
leave at edge 7, the update delay is 16 symbols and the carrier loop keeps
its 17 cycles. W keeps its 24-bit format, its saturation and its reset
values, the filter uses W >> 8, and every product, error and sum above is
exact, so each value equals the one of the separate multipliers. The error
reaches the taps at edge 27 as before, and every configuration bit is
sampled at the edge it was sampled at before.

Carrier recovery (u_car)
------------------------

Each symbol passes derotation, a CORDIC angle, ring and sector decisions and
the phase error. The phase error drives a PI loop filter and an NCO whose sine
table feeds the derotator. From derotator input to applied correction the loop
takes 16 cycles against a limit of 17. The plan split them as derotate 2,
angle 7, sector 1, phase error 1, filter 2, NCO 1 and sine table 2; the RTL
spends derotation 3, angle 7, sector, point and phase error 3, loop filter
and NCO 2, and sine table 1, because the table folds the angle as the NCO
loads it. In symbols: symbol k is derotated
with the NCO phase Phi(k - 8).

Derotation, with a = ((Phi(k - 8) + 2^21) >> 22) mod 1024, c = cos_tab[a],
s = sin_tab[a]:
z_I = sat_14((y_I c + y_Q s) >> 11), z_Q = sat_14((y_Q c - y_I s) >> 11).

Angle. A CORDIC in vectoring mode gives theta, the angle of z. If z_I < 0 the
vector is first negated and theta starts at 32768, else at 0. Then, with x and
y in 18 bits, for i = 0 to 13: if y >= 0, x' = x + (y >> i),
y' = y - (x >> i), theta += atan_tab[i]; otherwise x' = x - (y >> i),
y' = y + (x >> i), theta -= atan_tab[i]. atan_tab[i] =
floor(atan(2^-i) 65536 / (2 pi) + 0.5). theta wraps modulo 65536.

Ring decision, beside the angle, on y_pow (derotation leaves the power
unchanged): the ring r is the number of rings i < nrings - 1 for which
2 y_pow > P_i + P_(i+1), where P are the active reference powers.

Sector decision: u = ((theta - phi_r) mod 65536) M_r, m = ((u + 32768) >> 16)
mod M_r, rho = ((u + 32768) mod 65536) - 32768, and the decision phase error
is e_dd = (rho RECIP_r) >> 16 with RECIP_r = floor(65536 / M_r + 0.5). The
point index is p = BASE_r + m.

Phase error e(k), signed 16 bits:

- a known symbol: e = ((theta - 8192 - 16384 ref_quadrant + 32768) mod 65536)
  - 32768;
- a data symbol when CTRL.dd_enable is 1 and pilot lock is set: e = e_dd;
- otherwise 0.

Loop filter and NCO, 32-bit binary angles (2^32 to the turn), per symbol:
F(k) = F(k - 1) + ((e(k) << 16) >> KI_SHIFT) and
Phi(k) = Phi(k - 1) + F(k) + ((e(k) << 16) >> KP_SHIFT), both modulo 2^32.
F and Phi are 0 after reset. KP_SHIFT and KI_SHIFT are configuration.

Pilot lock is judged on each known block, over its first 26 symbols: the sum
of abs(e) is below LOCK_THRESHOLD for a pass. Two consecutive passes set pilot
lock, two consecutive failures or the loss of frame lock clear it.

No bench case exercises the one-sample re-centring, and the order in which
a symbol is repeated or skipped when the offset wraps is left to the
implementation.

Ring references are double-buffered: active and waiting, each with P_r and
phi_r for eight rings. At each dwell start (dwell_first) the active buffer is
loaded with the ideal geometry of the new dwell's modulation and the waiting
buffer is emptied. At each other frame start (first_data) the waiting buffer,
if full, becomes active and is emptied. A reduction from the statistics unit
enters the waiting buffer only when it meets the conditions under
*Statistics*. A measured set therefore takes effect two frames after the frame
it was measured on, so dwells of one or two frames are sliced with the ideal
geometry throughout. The phases of a measured set are relative to each
other, because the statistics unit takes the frame's common offset out of
them. The absolute phase is left to the loop.
Both happen between symbols: every symbol of a frame's data is sliced against
one reference set.

EVM error. For data symbols the unit also computes the error against the
ideal point: alpha = (PHI_IDEAL_r + m RECIP_r) mod 65536,
delta = ((theta - alpha + 32768) mod 65536) - 32768,
a = ((alpha + 32) >> 6) mod 1024, d_I = (R_IDEAL_r cos_tab[a]) >> 11,
d_Q = (R_IDEAL_r sin_tab[a]) >> 11, and
err_pow = ((z_I - d_I)^2 + (z_Q - d_Q)^2) >> 2, 30 bits with 1.0 = 2^20.
For a known symbol d is its known point instead, with a = 128 +
256 ref_quadrant and 2048 in place of R_IDEAL_r. The equalizer gets
m = z - d (signed 15 bits) of every symbol, with the cos_tab and sin_tab
entries that derotated it and the pilot lock that applied to it. The
fine scale keeps an EVM of a fraction of a percent from being lost to
truncation.

The EVM floor is what a perfect stream reads. Measured through the model
(``python3 model/case_evm_floor.py``: S = 16, P = 4, the last four of eight
frames, carrier phase 0, 0.176 and 31 degrees), it is 0.21 to 0.34% on QPSK
and 8PSK and 0.34 to 0.46% on the APSK modulations. The 1024-entry angle
table of the ideal points alone accounts for 0.07 to 0.18%, the derotator's
phase steps add about as much again, and the equalizer's tap noise gives the
rest.

The statistics unit gets p, r, y_pow, delta, err_pow, P_IDEAL_r and the pilot
lock that applied to the symbol with each symbol.

The pilot lock that applies to a data symbol with frame lock is the lock
detector's output when the symbol reaches stage 11. A header or pilot symbol
takes the lock that applied to the last data symbol before it, so a
judgement made inside a pilot block applies from the next data symbol on. A
symbol without frame lock takes 0, and no unit uses its lock. One register
(symbol_lock) keeps the value: it loads the detector's output at each data
symbol, holds it across known symbols and clears on a symbol without frame
lock. Up to release 1.4 a second register (lock_held) kept the held value
and symbol_lock chose between it and the detector's output. Release 2.0
keeps symbol_lock alone, which gives every locked symbol the same lock as
before.

RECIP is rounded, so on the 12- and 48-point rings alpha falls short of the
true point angle by m/3 LSB (RECIP 5461 for 5461.33, 1365 for 1365.33). The
mean delta of such a ring therefore reads high by 1.8 LSB (12 points) or
7.8 LSB (48 points), 0.04 degrees at most. We keep alpha as it is. The bias is
constant and far below the 64-LSB step of the ideal-point table, and the part
of it that is common to all rings is taken out of every reference set (see
*Statistics*), so it cannot build up from frame to frame. In the model an
exact alpha moved the 48-point ring's offset from about +7 LSB to about 0 and
the common offset from about 4 to 2 LSB, with the same EVM (run record *r13:
common phase offset left out of the reference sets*).

Ring geometry
-------------

The ideal geometry is a table in the carrier and statistics units, indexed by
the modulation code. Ring i has M_i points at angles PHI_IDEAL_i + 2 pi m /
M_i, radius rho_i, P_IDEAL_i = floor(1024 rho_i^2 + 0.5),
R_IDEAL_i = floor(2048 rho_i + 0.5), PHI_IDEAL_i = floor(65536 phi_i /
(2 pi) + 0.5), and BASE_i is the sum of M below ring i. The outer ring has
radius 1.0. CMA_POWER = floor(1024 E|s|^4 / E|s|^2 + 0.5) over the
constellation's points. The 16APSK and 32APSK ratios are the DVB-S2 ones for
code rate 3/4. The 64, 128 and 256-point layouts use the standard's numbers
of points per ring with this block's own uniform radii rho_i = (i + 2) /
(nrings + 1), and phi_i = pi / M_i on odd rings, 0 on even ones; the
standard's rate-specific radii for those orders are not built in.

.. list-table::
   :header-rows: 1

   * - code
     - modulation
     - points per ring (inner first)
     - radii (inner first)
     - ring phase (radians)
   * - 0
     - QPSK
     - 4
     - 1
     - pi/4
   * - 1
     - 8PSK
     - 8
     - 1
     - 0
   * - 2
     - 16APSK
     - 4, 12
     - 1/2.85, 1
     - pi/4, pi/12
   * - 3
     - 32APSK
     - 4, 12, 16
     - 1/5.27, 2.84/5.27, 1
     - pi/4, pi/12, 0
   * - 4
     - 64APSK
     - 16, 16, 16, 16
     - 2/5, 3/5, 4/5, 1
     - 0, pi/16, 0, pi/16
   * - 5
     - 128APSK
     - 16, 16, 16, 16, 16, 48
     - 2/7 to 1 in steps of 1/7
     - 0, pi/16, 0, pi/16, 0, pi/48
   * - 6
     - 256APSK
     - 32 on each of 8 rings
     - 2/9 to 1 in steps of 1/9
     - 0, pi/32 alternately
   * - 7
     - reserved, treated as QPSK
     -
     -
     -

``model/geometry.py`` prints the integer table, which the RTL carries as
constants.

Statistics (u_stat)
-------------------

Each bank entry is 128 bits: sum of y_pow [63:32] and count [31:0], 32 bits
each, with bits 127:64 written as zero. Only data symbols of a running
schedule are added. Bank 0 accumulates first after reset.

Up to release 1.4 bits 127:96 and 95:64 held the sums of the points' z_I and
z_Q. No unit read them, since AM/AM and AM/PM come from the power and delta
sums, so release 2.0 removed the two fields, their adders and the z
registers that fed them (review item V4). The SRAM keeps its 128-bit word,
because the bank macros are fixed for the chip; the upper half is written
as zero and never read.

Port schedule. Symbol k is read at edge 2k, its read data registered at
2k + 1, and its sum, formed from that register, written at 2k + 3, so reads
take even edges and writes odd ones. The plan had a separate sum register at
2k + 2; the sum has two cycles from the read-data register, so the register
was dropped. Symbol k + 1 reads at 2k + 2 and takes k's sum in place of its
read data when it hits the same point of the same bank. Every symbol
carries its bank number, so a symbol of a new frame never forwards from the
last symbol of the old one.

The unit also keeps per frame, in registers: the sum of delta for each ring
(32 bits), the sum of err_pow (48 bits) and the sum of P_IDEAL << 10 of the
decided rings (48 bits, the scale of err_pow). The frame's data-symbol count
is the sum of the entry counts, which the reducer adds during its sweep.

At each first_data the banks swap. On the same edge the frame's own sums
(the ring delta sums, err_sum and ref_sum) and its tag are copied for the
reducer and the result packet, and the sums restart with the swap symbol,
which is the first data symbol of the new frame. The reducer starts on the
idle bank after that bank's last write (four cycles after the swap). It reads
each entry 0 to 255 and writes it back as zero. For points of the frame's
modulation it adds sum y_pow and count into its ring. Then for each ring with
a nonzero count: P_meas = floor(sum y_pow / count) and offset = the quotient
of the delta sum by the count, truncated toward zero.
EVM = floor(sqrt(min(2^32 - 1, floor(2^32 err_sum / ref_sum)))), a 16-bit
fraction (0 when ref_sum is 0).

The common offset c of the frame is the count-weighted mean of its ring
offsets, taken from the sums: the sum of the eight ring delta sums (32 bits)
divided by the frame's data-symbol count N, truncated toward zero, and 0 when
N is 0. The reference phase of ring r is then
phi_meas_r = (PHI_IDEAL_r + offset_r - c) mod 65536, while the result
packet reports offset_r as measured. For example, ring offsets of +90 and
+80 LSB on 120 and 360 symbols give c = 82, and reference phases of
PHI_IDEAL + 8 and PHI_IDEAL - 2.

The data symbols' phase error is taken against the active ring phases, so
the loop settles where those phases put it, and the next set measures that
offset again plus the small biases of the decision. With the common offset
left in, it therefore grew from set to set, held back only by the 26 SOF
symbols of each frame and the pilots. On a clean 128APSK dwell of 254 frames
with pilots off it reached 92 LSB at S = 4 and 493 LSB (2.7 degrees, with an
EVM of 4.9%) at S = 255, and every ring's AM/PM followed it. With c taken
out it stays below 8 LSB (run record *r13: common phase offset left out of
the reference sets*).

The reducer takes about 560 cycles from the swap, 600 on 256APSK, where the
last ring is divided after the sweep, well inside the shortest frame (450
symbols, 900 cycles). The division of c runs last, once the symbol count of
the sweep is complete.

The result goes to the host unit as a result packet (interface document,
*Result packet*). The reduction becomes the carrier unit's waiting reference
set only if the schedule is still running when the reduction ends and has not
stopped since the frame's first data symbol, its dwell_id is the current
dwell's, every ring of the modulation has a nonzero count, and pilot lock
applied to the frame's first data symbol. Without the last condition a frame
sliced before the carrier had locked would replace good references with
smeared ones. Dwell ids start from 0 at every lock, so the first condition is
what keeps a reduction of an earlier lock out, the frame cut by the lock's
end among them. Bit 50 of the result reads 1 exactly when the reduction
entered.

The frame in progress when a lock ends, by a loss of frame lock or by
CTRL.run = 0, stays in the filling bank until the next lock's first data
symbol swaps the banks. It is reduced then, and its result, with its own
frame ids, leaves ahead of the new lock's results.

After the core reset the unit clears both banks in parallel (256 writes) and
adds no symbol until that is done.

The unit counts every symbol strobe in a 32-bit symbol counter
(SYMBOL_COUNT).

Host unit (u_host)
------------------

The host side, on clk_host, holds the ingress and egress register slices, the
packet parser, a command queue of eight entries, a response queue, the plan
select and the clk_host side of the result FIFO. The core side, on clk_core,
holds the configuration registers, the beam table, the hop schedule, the
capture buffer, the dwell log and the packet writer of the result FIFO.

Register reads and writes cross from clk_host to clk_core by a four-phase
request and acknowledge handshake with two-flop synchronizers on each side.
The host side issues a request only while the core is up (its synchronized
reset released and its clock seen toggling within the last 16 clk_host
cycles). If the core goes down during a request, the host side abandons it
and answers CORE_DOWN. After its own reset the core side ignores a request
until it has seen the request low.

The result FIFO holds 32 words of 65 bits (data and last) with Gray-coded
pointers crossing through two-flop synchronizers. Its writer sends whole
packets: a result packet, a capture readout or a dwell-log readout. A readout
in progress finishes before a result is written. A result is written only
when the FIFO has room for its whole packet; it waits for that until the next
reduction completes, and is then dropped and counted (RESULT_DROPS). The
reducer never waits. The result packer keeps one copy of a result. A result
that arrives while a packet is on its way out is copied after that packet's
last word is taken, and one that arrives while an earlier result still waits
replaces it and is counted as dropped. Readout words enter the FIFO as room allows.

On the host side, responses (ACK and DATA) and FIFO packets share the egress,
taken whole in arrival order.

Capture buffer. Four 256x64 banks hold 1,024 words, word w in bank w[9:8] at
row w[7:0], two equalized symbols a word, written every four cycles while
armed. It stops POST_COUNT words after the trigger and pulses mrk_trigger when
the trigger occurs.

Dwell log. One 256x64 bank holds the last 256 dwell records. A record that
arrives during a readout waits in a holding register until the readout ends,
with every bit of its own dwell, the carrier lock bits included. A second
record during the same readout is lost, and DWELL_COUNT counts only the
records written.

Clock gates are listed in *Power*.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - use
     - access
   * - u_host capture banks 0 to 3
     - fakeram_256x64
     - capture, 2,048 symbols
     - one write every four cycles while armed, reads on readout
   * - u_host dwell log
     - fakeram_256x64
     - one record per dwell
     - rare writes and reads
   * - u_stat banks 0 and 1
     - fakeram_256x128
     - per-point sums, ping-pong per frame
     - accumulating bank: a read and a write every symbol; idle bank: the
       reducer's sweep

The macros are single-ported with registered read data (218 ps from the clock
in the typical-only view, 50 ps setup and hold). Every figure that rests on
that view is an estimate. Each macro stands behind a wrapper
(``sram_256x64``, ``sram_256x128``).

Floorplan
---------

Data flows from west to east. The west third holds the sample registers,
acquisition and the equalizer taps. Carrier recovery sits at the centre. The
two statistics banks stand on the north edge at the centre, facing each other
(bank 0 MY with pins east, bank 1 R0 with pins west) across a channel that
holds the read-modify-write datapath and the hold buffers of both banks'
inputs. The reducer sits south of the channel. The capture banks stand on the
south edge in back-to-back pairs with their pins facing the capture logic, and
the dwell log stands on the north edge between the statistics banks and the
host unit. The host unit fills the east third beside its pins. Routing uses
M1 to M7.

The outline follows from the synthesized scan netlist. Every flop that the
scan swap will replace is counted at the area of SDFHx1, the macros at their
LEF size, and the spare cells for the whole grid of 120 clusters (*Spare
cells*). Cells and macros together fill 54% of the core, and the core is 1.2
times as wide as it is tall. Its height is rounded up to a whole row (0.27 um)
and its width to a whole site (0.054 um). A side that already lies on its grid
is kept. The margin between core and die is 2.16 um on every side, the least
that is a whole number of rows and of the SRAM pins' M4 grid (0.048 um), so
the south banks stand flush with the core edge with their pins on tracks. The
north banks stand on that grid too, which leaves them less than 0.048 um
inside a north edge that is off it, a gap in which no row fits. The margin
holds nothing but the pins' access and the taps at the row ends. No ring runs
there, since the M7 straps are the block's supply pins.

Release 1.2 rounded the height to eight rows (2.16 um) and the width to eight
sites, which cost it 0.54 points of utilization. No rail, strap or pin needs
that grid: the rails follow every row, the straps are placed from the core's
edges, and the banks snap to their own grid. Release 1.3 derives the outline
from the gated scan netlist with the spares (run r25):

.. list-table::
   :header-rows: 1

   * - step
     - value
   * - standard cells, scan flops counted, with 218.7 um2 of spares
     - 13,317.2 um2
   * - macros: five 16.72 x 42.0 um, two 16.72 x 84.0 um
     - 6,320.2 um2
   * - core area at 54%
     - 19,637.4 / 0.54 = 36,366 um2
   * - height, sqrt(36,366 / 1.2) = 174.08 um, rounded up
     - 174.150 um (645 rows of 0.27 um)
   * - width, 1.2 x 174.15 = 208.980 um, on the grid
     - 208.980 um (3,870 sites of 0.054 um)
   * - core
     - 208.980 x 174.150 um, 36,394 um2, 53.96% starting utilization
   * - die
     - 213.300 x 178.470 um, 38,068 um2

The die is 347 um2 (0.9%) smaller than release 1.2's 214.272 x 179.280 um
(38,415 um2), which the chip's floorplan reserves. The gates removed about as
much multiplexer area as the spares add, so the finer grid gives all of the
gain. On the eight-row grid the outline would have stayed at release 1.2's. Every macro and pin moved
with the outline. The macro rows set no lower bound: a statistics bank
(84.0 um), a capture bank (42.0 um) and the 15 um between them need only
141 um of the 174.15 um.

The macros are placed by query on their instance names, at the core edge so
that no short row beside them loses its taps, on a 0.432 x 0.048 um grid:

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - lower left (um, run r25)
   * - u_stat.u_bank0
     - MY
     - 72.576, 92.304
   * - u_stat.u_bank1
     - R0
     - 123.984, 92.304
   * - u_host.u_dwell_log.u_bank
     - MY
     - 178.416, 134.304
   * - u_host.u_capture.u_bank0, u_bank1
     - R0, MY
     - 18.144, 2.160 and 34.864, 2.160
   * - u_host.u_capture.u_bank2, u_bank3
     - R0, MY
     - 161.568, 2.160 and 178.288, 2.160

Every macro has a 2 um placement halo and a 2 um pin-access keep-out. The
macros block M1 to M4, where their pins are, so the keep-out gives the router
room to leave the pins before the first row of cells.

The statistics channel is 35 um wide (35.12 um in r07, after snapping to the
grid). It must hold, for both banks, the accumulate registers (185 of them),
the 32-bit adders and forwarding multiplexers, and the hold buffers on the
276 bank inputs (138 a bank: 8 address, 128 write data, write and chip
enables). Less the two keep-outs, 31 um of rows over the banks' 84 um height
give 2,600 um2. A 25 um channel with halos and reserved rows on both sides
left about 1 um for the datapath (design review R10), which is why we widened
it. In r07 the channel holds 8,638 cells of 1,233 um2, 47% of its rows. The
accumulate registers sit there (180 of the 185), and placement filled the rest
with carrier-recovery logic, so the width is not tight.

At least 15 um lie between the north and south macro rows. That is both
halos (4 um) and 11 um, about 40 rows of cells with their M2 and M4 tracks,
wherever a north and a south macro stand one above the other. In r22 the rows
are 48.96 um apart (51.12 um in r07), and the capture banks stand clear of the
statistics banks in x. The statistics channel is 35.12 um wide in r22 as in r07.

Spare cells
~~~~~~~~~~~

The base layers carry spare cells, so that a later functional change can be
made in metal only. They stand in clusters, one at each point of a grid of 12
columns and 10 rows over the core. The grid is taken from the core box, so
its pitch is the core width over 12 and the core height over 10 (17.50 x
17.50 um in the release 1.2 outline), and each point lies at the centre of
its grid cell. A point whose cluster would reach into an SRAM, its halo or its
pin-access keep-out gets no cluster. That leaves out 25 of the 120 points, so
the block has 95 clusters. Every cluster holds the same 15 RVT cells:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per cluster
     - in the block
   * - two-input NAND
     - NAND2x1
     - 2
     - 190
   * - two-input NOR
     - NOR2x1
     - 2
     - 190
   * - three-input NAND
     - NAND3x1
     - 1
     - 95
   * - three-input NOR
     - NOR3x1
     - 1
     - 95
   * - AND-OR-invert
     - AOI21x1
     - 1
     - 95
   * - OR-AND-invert
     - OAI21x1
     - 1
     - 95
   * - multiplexer
     - AO22x1
     - 1
     - 95
   * - inverter
     - INVx2
     - 2
     - 190
   * - flip-flop
     - DFFHQNx1
     - 2
     - 190
   * - tie low
     - TIELOx1
     - 1
     - 95
   * - tie high
     - TIEHIx1
     - 1
     - 95
   * - total, 1.82 um2 a cluster
     -
     - 15
     - 1,425 cells, 173.1 um2

The kit has no multiplexer cell. AO22 gives A1 A2 + B1 B2, so with the select
on A1, its complement from one of the cluster's inverters on B1 and the two
data inputs on A2 and B2 it selects between them.

The spares take 173.1 um2, 1.25% of the 13,826 um2 of other logic cells in
the routed layout of run r25. We aim at 1 to 2% of the logic area and set the count through
the grid pitch, because what a metal fix needs is a cell of each kind close
by. On a trial layout of release 1.2's outline every logic cell lay within
25.5 um of a cluster centre (17.0 um for 99% of them, Manhattan), so a fix is
wired over a few tens of um at most. Run r25's grid pitch is 17.41 um. The two flops of a cluster allow a two-bit register or a
retimed pair. The floorplan counts the spares of the whole grid (120
clusters, 218.6 um2) when it derives the outline, because the points that
the SRAMs take are known only once the macros are placed.

The spares are placed by their own stage after the scan swap and before
global placement. Each cluster fills three rows around its point, at most
2.7 um of each, on free sites between the taps, and its cells are FIXED and
dont_touch, like its tie net. Placement therefore flows around them, and no
later repair sizes, buffers or removes them. Every input, the flops' D and CLK
included, is on the cluster's tie-low net (``spare_C_R_low`` for column C and
row R, driven by its TIELOx1), and every output is open. The TIEHIx1 output is
free for a change that needs a constant one. Since the swap has already run,
the spare flops stay plain DFFHQNx1 and join no scan chain.

A spare flop gets no clock. A dont_touch flop on a clock net stops the clock
tree builder, so its clock pin is tied low instead, and the timer lists the
190 spare clock pins as unclocked. They start and end no timed path, so no
slack is lost. A change that uses a spare flop takes D and CLK off the tie net
and wires CLK to the nearest ungated leaf net of the core tree, that is, a net
driven by a leaf buffer with no clock gate between it and the clock switch.
In run r25 that leaf is 6.7 um away on average and 54.9 um at most
(``spare_11_0``, in the south-east corner beside capture bank 3). ``make check-spares`` counts
every kind in the routed layout against this table and prints these
distances with the farthest clusters. The change keeps every cell and its
place, so only the wires and vias from the cells' M1 pins up to M7 change.
Its sign-off configuration freezes the base layers against this layout.

Release 1.4 uses 12 spares for the dwell log's carrier lock bits
(*Acquisition (u_acq)*), in cluster 11_9 beside the record registers and in
three clusters near the signals they take:

.. list-table::
   :header-rows: 1

   * - function
     - spare
   * - pilot lock, buffered beside the carrier's lock register
     - spare_6_5_inv_0
   * - frame lock, buffered beside the flywheel's lock register
     - spare_8_7_inv_0
   * - record made (the dwell-log valid register's input), two inverters
     - spare_9_7_inv_0, spare_9_7_inv_1
   * - pilot lock of the cycle before, and the falls in the dwell
     - spare_11_9_flop_0, spare_11_9_flop_1
   * - falls up to this cycle (OAI21), and the next state with its clear
       (NAND3 and inverter)
     - spare_11_9_oai21_0, spare_11_9_nand3_0, spare_11_9_inv_0
   * - record bit 35 (AO22, the held bit on both B pins)
     - spare_11_9_mux_0
   * - record bit 34 (AOI21 and inverter)
     - spare_11_9_aoi21_0, spare_11_9_inv_1

The two flops take their clock from the ungated leaf that clocks the record
registers, as the synthesized RTL clocks them. They join no scan chain: their
stuck-at faults, and those of the new gates, are not tested by scan, and the
two bits are tested in function only. Left for later changes are 188 flops,
94 each of NAND3, AOI21, OAI21 and AO22, 184 inverters, and 190 NAND2, 190
NOR2, 95 NOR3, 95 TIELO and 95 TIEHI cells.

Power
-----

Release 1.2 (run r23) takes 89.8 mW on the workload at the typical corner,
as the sign-off power check measures it with the routed parasitics. The seven
SRAMs take 40.7 mW of that, which leaves 49.1 mW for the logic and the clock
tree. The check splits the whole as follows.

.. list-table::
   :header-rows: 1

   * - component
     - mW
   * - SRAMs (their own views and the charge of 3 mW each)
     - 40.7
   * - registers (sequential)
     - 25.2
   * - combinational logic
     - 14.0
   * - clock tree (buffers, switch, gates)
     - 9.8
   * - internal, switching and leakage of the cells
     - 50.9, 16.9 and 1.0

Most of the register power is the clock pin. A register that is clocked but
holds its value still takes about 1.0 uW at 1 GHz, against 2.1 uW for one
whose data change every cycle. On the workload 10,161 of the 18,418
registers change less than once per thousand cycles, and they take 10.5 mW.
They are mostly tables and queues that load on a command, a frame or a
dwell: the result FIFO's 32 words of 65 bits, the beam table and hop
schedule, the command and answer queues, the readout queues, the result
packer's copy of a frame's results, the carrier unit's ring reference sets
and constants. In release 1.2 each of them was clocked every cycle and held
by a multiplexer. The clk_core tree fed all of them with 514 BUFx12f
buffers.

Release 1.3 gates the clock of every register that can be gated without a
change at the ports. Registers then take a clock edge only in the cycles in
which they load. The table counts the registers of each unit by how often
they load on the workload, as run r25 measured it (``make power-breakdown``).
A gated register takes an edge only when it loads, so its clock pin's rate is
its load rate. A register that is not gated loads every cycle, which for
some of them only means that nothing tells them when their data are valid.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - every cycle
     - every symbol
     - per frame or dwell
     - gated
   * - u_acq
     - 2,694
     - 2,694
     - 0
     - 0
     - 0
   * - u_eq
     - 3,698
     - 2,844
     - 854
     - 0
     - 854
   * - u_car
     - 3,676
     - 1,290
     - 1,760
     - 626
     - 2,386
   * - u_stat
     - 2,633
     - 493
     - 1,258
     - 882
     - 2,140
   * - u_host
     - 5,690
     - 681
     - 0
     - 5,009
     - 5,009
   * - switch and resets
     - 27
     - 27
     - 0
     - 0
     - 0
   * - block
     - 18,418
     - 8,029
     - 3,872
     - 6,517
     - 10,389 (56%)

The thresholds are 0.9 of the clock and more (every cycle), 0.2 and more
(every symbol) and 1e-4 and more (per frame or dwell). No register loads
less often than that on the workload, which writes the configuration at its
start. The correlator lines of u_acq take a sample nearly every cycle, and
the equalizer's shared multipliers work in both cycles of a symbol, so those
stay ungated.

The power check of run r25 measures the result on the same workload and
corner as release 1.2's (run r23):

.. list-table::
   :header-rows: 1

   * - component
     - r23 (mW)
     - r25 (mW)
     - change
   * - block less SRAMs
     - 49.06
     - 37.46
     - -23.6%
   * - clock tree buffers
     - 9.76
     - 6.27
     - -35.7%
   * - clock gates
     - 0.02
     - 0.51
     -
   * - registers
     - 25.25
     - 17.21
     - -31.8%
   * - combinational logic
     - 14.03
     - 13.46
     - -4.1%
   * - SRAMs (estimate)
     - 40.73
     - 40.74
     -

By unit, u_host fell from 5.83 to 0.71 mW, u_stat from 3.01 to 1.70 mW and
u_car from 9.98 to 7.31 mW, while u_acq (7.24 mW) and u_eq (13.71 mW) stayed
within 0.5 mW. The target of 20% below release 1.2 (39.25 mW) is met.

Clock gates
~~~~~~~~~~~

There are two kinds of gate. Gates written in the RTL stand behind the
``clock_gate`` wrapper, one for a whole table or queue. Each is opened by its
load condition and forced open by its unit's reset (the stretched analyzer
reset on clk_core, the host reset on clk_host), so that registers with a
synchronous reset are cleared exactly as before. Only storage stands behind
these gates. The queues and the FIFO are circular, and their pointers, counts
and full flags stay on the free clock, as does the waiting set's full flag in
the ring slicer, which is cleared at a dwell start and at a swap.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - opens when
   * - u_host.u_result_fifo.u_word_gate
     - 32 words of 65 bits
     - a word is written (results and readouts)
   * - u_host.u_config.u_table_gate
     - beam table and hop schedule, 960 bits
     - a write to either table is carried out
   * - u_host.u_command_queue.u_entry_gate (clk_host)
     - 8 entries of 58 bits
     - a command is queued
   * - u_host.u_answer_queue.u_entry_gate (clk_host)
     - 8 entries of 57 bits
     - an answer is queued
   * - readout queues of the capture and the dwell log
     - 4 entries of 65 bits each
     - a word is queued during a readout
   * - u_stat.u_packer.u_copy_gate
     - the result packer's copy of a frame, 640 bits
     - a result is copied (once a frame, after a packet in flight ends)
   * - u_car.u_slicer.u_active_gate
     - the active ring reference set
     - the first data symbol of a dwell, or a swap to the waiting set
   * - u_car.u_slicer.u_waiting_gate
     - the waiting ring reference set
     - a reference set for the current dwell is accepted
   * - release 1.2's gates
     - equalizer updates (one per tap) and constant-modulus slots, the
       statistics reducer, the host parser, the capture control
     - as before

Synthesis gates the rest. It turns each register enable whose logic is
timed to the register's own clock into an ICGx1 gate (SLVT), one for up to
about 16 bits that share the enable. It leaves an enable as a multiplexer
where the enable is late or could be unknown while the register is known, and
it does not gate the clock switch or the reset synchronizers. It adds no
gate behind a gate of the RTL. The registers behind the queue, capture and
reducer gates are named as exceptions, because the equivalence check finds
no relation for a gate behind a gate (run r24). In release 1.3 synthesis adds
287 gates over 2,483 register bits.

A gate takes its enable in the cycle before the edge that it lets through.
The ICG cell holds the enable in a latch that is open while the clock is low,
so an enable computed in cycle n opens the edge at the end of cycle n, the
same edge at which the multiplexer form would load the register. No register
loads on another cycle than before. The outputs at the ports are therefore
the same cycle for cycle, the equalizer update keeps its delay of 16
symbols, and the carrier loop keeps its 17 cycles.

Resets
~~~~~~

The RTL gates are forced open while their unit is in reset, which is the
same cycle range in which the registers' synchronous resets act. A gate that
synthesis adds has the reset term inside its enable (``if (rst) q <= 0; else
if (load) q <= d`` gives the enable ``rst | load``), so reset clears those
registers as before. Registers with an asynchronous reset do not need a
clock to clear.

Scan
~~~~

Every functional gate takes scan_en on its SE pin. The RTL gates receive it
through the wrapper, and the gates that synthesis adds have SE tied low in
the netlist, so the scan swap connects each of them to scan_en. In shift
every gate is therefore open and each chain shifts through all registers.
The three gates of the clock switch keep SE low. With scan_en low and
scan_mode high (capture), the gates follow their functional enables, so a
capture edge reaches only the registers that would load in that cycle. The
scan-shift simulation runs with the gates in.

Tree
~~~~

The gates are placed with the logic, near the registers that they drive. The
tree builder treats each gate as a sink of the tree above it and builds a
subtree below it, and it balances the gated branches against the free ones.
A gate's clock pin is therefore reached earlier than the registers behind it,
by the gate's delay and that of its subtree, and a gate behind a gate earlier
still. The tree builder's own report counts that lead as skew. Our skew
figure, like sign-off's, is taken between register and SRAM clock pins only,
on the routed layout (limit 80 ps per domain, insertion at most 350 ps from
the pin).

Enables and their timing
~~~~~~~~~~~~~~~~~~~~~~~~

A gate's enable must meet the gate's setup at the gate's own clock pin,
which the clock reaches earlier than the registers. An enable path therefore
has less time than the data path that it replaces, by the delay of the gate
and of the subtree below it. Sign-off times them as clock-gating checks in every
mode and corner. The equivalence check proves each gate as an enable of its
registers.

What stays as it is
~~~~~~~~~~~~~~~~~~~

The ports, the register map, the throughput of one symbol per two cycles,
the 16-symbol update delay, the carrier loop's 17 cycles, and the reset
behaviour of each domain stay exactly as in release 1.2. The bench is the
same and passes bit for bit.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of one rail
     - use
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um
     - followpins on every row
   * - M5
     - vertical
     - 0.120 um
     - 2.7 um
     - straps to the rails, and to the macros' M4 supply pins
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - straps joining M5 and M7
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - the block's supply pins, 19 for VDD and 20 for VSS (run r25)

The chip's M8 straps run horizontally, alternating VDD and VSS every 20 um,
so each rail has a strap every 40 um. In block coordinates the VDD straps lie
at y = 10, 50, 90, 130 and 170 um and the VSS straps at 30, 70, 110 and
150 um. The drop analysis feeds the grid wherever an M7 strap crosses an M8
strap of its own rail: 95 points for VDD and 80 for VSS in run r25
(``scripts/power_sources.py`` writes them into the sign-off configuration).
Each SRAM is charged the specification's 3 mW on top of its own view's power.
The limit is 3% of the supply per rail.

We size the straps with a sheet estimate. Sign-off takes the drop at the
typical corner, 0.7 V, with the workload's 89.8 mW (run r22), which is
128 mA, or 3.49 uA/um2 over the core of run r22. Current runs north and south in M7 and
M5 to the nearest M8 strap of its rail. One rail's M7 straps (0.544 um every
10.8 um at 0.401 ohm/sq) and M5 straps (0.120 um every 2.7 um at
0.463 ohm/sq) together make 4.51 ohm/sq, of which M7 alone is 7.96. A strip
fed from both sides over a length L drops J R L^2 / 8, and a strip fed from
one side J R L^2 / 2:

.. list-table::
   :header-rows: 1

   * - part
     - length
     - estimate
   * - between two M8 straps of a rail
     - 40 um, both sides
     - 3.1 mV (0.45%)
   * - VDD beyond its first and last M8 strap
     - 7.84 and 7.12 um, one side
     - under 1 mV
   * - VSS beyond its first and last M8 strap
     - 27.84 and 27.12 um, one side
     - 6.1 mV (0.87%)
   * - M1 and M2 rails between M5 straps, and the vias
     - 5.4 um
     - about 1 mV

The worst place is therefore VSS along the bottom and top edges, about
7.1 mV (1.01%), against 21 mV (3% of 0.7 V). With half as many M7 straps the
same edge would reach about 9.5 mV (1.36%), which meets the limit but leaves
less for the chip. The M7 pitch of 10.8 um therefore stays, with 19 VDD and
20 VSS straps across release 1.3's 208.98 um core. Run r22 measured 10.5 mV (1.50%) on
VSS at (74.30, 5.94) um, at the bottom edge as estimated, and 10.1 mV
(1.44%) on VDD at (144.18, 140.13) um, beside the east edge of statistics
bank 1, where the estimate has no peak. Note that the analysis runs at 0.7 V.
Against the 0.63 V of the slow corner the same 10.5 mV would be 1.67%.

The VDD peak of r22 was a rail stub, which the sheet estimate cannot see. The
rows stop at the 2 um halo beside each bank, and with core M5 straps every
5.4 um the first strap east of bank 1 (x = 143.05 um) fell inside that gap.
The rails from 143.57 um were then fed from the strap at 148.45 um alone, and
the row at y = 140.13 um has a BUFx12f of the clock tree (30 uW) at its open
end. The core M5 straps now run at the SRAM grid's 2.7 um pitch, which
shortens the longest stub beside a bank from 4.8 to 2.7 um. On the same
synthesized netlist and sign-off workload (89.9 mW) the drop beside bank 1 fell from 10.1
to 6.1 mV, and the block's worst drop from 1.44% to 1.19% on VDD and from
1.50% to 1.32% on VSS, with no router violation. Release 1.3's layout (run
r25, 78.2 mW) drops 8.2 mV (1.16%) on VDD and 9.0 mV (1.29%) on VSS, both
worst inside capture banks, where the SRAMs' estimated power is drawn. The
worst at a standard cell is 5.6 mV on VDD and 8.0 mV on VSS.

.. figure:: drop_bank1_r22.png
   :width: 260

   VDD drop of run r22 around statistics bank 1 (outlined), from the sign-off
   drop analysis, blue at 0 mV to red at 11 mV along the bottom bar. Grey lines
   are the VDD M5 straps, and the ring marks the 10.1 mV peak.

.. figure:: drop_bank1_m5_2p7.png
   :width: 260

   The same window with the core M5 straps at 2.7 um (layout of commit
   3fcf818, sign-off drop check alone). The peak there is 6.1 mV.

The 3% covers the whole path from the chip's supply to a cell. The block's
drop counts from ideal sources at the feed points, so the chip's own drop down
to those points adds to it. With 1.29% in the block (r25), the chip has 1.71%
(12.0 mV at 0.7 V) left. The drop also depends on where the M8 straps lie.
With a 40 um period one rail always has only four straps over the core, and
its two edge strips add up to about 55 um. They are nearly equal now (27.84
and 27.12 um), which is close to the best case. An M8 grid shifted so that
one of them approaches 40 um would raise the block's drop to about 1.9%.

Clock structure
---------------

The clock switch and the clk_host test multiplexer are placed at the centre
of their sinks. In r25 the switch's OR3 stands at (104.9, 85.1) um and the
multiplexer at (196.8, 110.2) um (lower left corners). clk_a and clk_b run
from the west pins to the switch as trunks of two buffers, a BUFx12f at the
pin and a BUFx6f beside the switch. The design takes the run between them as
106 um on M6 and M7. clk_scan has one BUFx12f near its south pin, which
drives about 200 um of wire on M6 and M7 to the switch's scan leg and the
test multiplexer. In r25 that pin lies below capture bank 2, so the buffer
stands beside the bank, 24.6 um of wire from the pin. The three runs carry a
wide rule on M6 and M7, 0.160 um wide and 0.144 um apart. The kit allows only
the widths of its table there (0.032, 0.160, 0.288 um and up), so twice the
default width is no legal wire, and the router writes such a rule at the
default width. 0.160 um is the next width of the table, and 0.144 um is twice
the spacing that the kit asks beside wide metal. The clock report reads each
run's widths from the routed wires and fails when a run is at the default
width.

Releases 1.1 and 1.2 (r18 and r22) routed all three runs at the default
width. The rule asked for 0.064 um, and for clk_a and clk_b it sat on the
4 to 5 um net from the BUFx6f to the switch, because the clock-tree stage took
the run's name before the tail buffer split it. Release 1.3 puts the rule on
the runs themselves. In r25 the clk_a and clk_b runs are 110.3 and 109.2 um of
wire (100.8 and 91.4 um of it on M6), and the clk_scan run is 202.0 um (91.1 um
on M6, 105.7 um on M7). Every M6 and M7 segment of the three runs is 0.160 um
wide, and the router leaves no violation. On extracted parasitics the clock
report puts the func_a trunk at 59.7 ps at SS and 37.3 ps at FF in r25,
against 57.2 and 37.2 ps in r22, and the shift trunk at 47.6 and 31.1 ps,
against 48.9 and 36.8 ps. On the clk_a and clk_b runs the wider wire's lower
resistance is paid for in capacitance, and only the longer clk_scan run
gains.

The tree below the switch output is built over clusters of up to 40 sinks
within 30 um, and the tree builder sizes each leaf buffer for its cluster's
load, from BUFx4 to BUFx12f. Release 1.2 had a BUFx12f at every leaf, but
behind the clock gates most clusters now drive few registers. In r25 the 806
buffers that drive registers of clk_core are 298 BUFx4, 181 BUFx6f, 273 BUFx8
and 54 BUFx12f, where r22 had 514 BUFx12f among its 524 tree buffers.
clk_host has its own tree from the east edge.

The trees carry 307 clock gates in r25. Three are the gates of the clock
switch's legs. 17 are the ``clock_gate`` wrappers of the RTL (ICGx2), 14 on
clk_core and 3 on clk_host, and synthesis adds 287 (ICGx1) for register
enables, 280 on clk_core and 7 on clk_host. The tree builder takes each gate
as a sink of the tree above it, builds a subtree below it, and balances the
gated branches against the free ones (*Power*, *Tree*). Below the switch the
clk_core tree has 1,258 cells, 964 buffers and 294 gates. 9,290 registers have
five cells above them, 7,658 have six, and the SRAMs four. In r22 the tree had
531 cells, and 2,007 registers had six cells above them.

The 350 ps insertion limit runs from the clock pin through the switch to
every register and SRAM, at SS with the 5% late derate. The sign-off
constraints put a BUFx4 driver into 10 fF ahead of every port, clocks
included, and we count that driver as well, which is the stricter reading. We
split the budget by stage from the
kit's SS delays at the loads that each stage drives. A BUFx12f takes 20 to
35 ps into 15 to 40 fF, and the 106 um run adds 10 to 20 ps. The switch is
one clock gate and one OR3, which we allowed 45 ps in LVT. 16,722 registers
in clusters of 40 need at least 419 leaves, and with a fanout of 3 to 11 above
them that is five buffers from the switch to a register, at 30 to 45 ps a
level with its wire.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - budget
     - r07, latest register (func_a, SS)
   * - port driver
     - BUFx4_ASAP7_75t_R into 10 fF
     - not counted
     - 25.4 ps
   * - trunk
     - BUFx12f, 106 um run, BUFx6f
     - 50 ps
     - 58.8 ps (24.9, 33.9)
   * - switch
     - ICGx2 and OR3x2, both SLVT
     - 45 ps
     - 33.8 ps (14.9, 18.9)
   * - tree
     - five buffer levels
     - 230 ps
     - 172.6 ps (21.0, 25.8, 30.1, 59.2, 35.2 and 1.3 of wire)
   * - margin
     -
     - 25 ps
     - 59.5 ps
   * - insertion
     -
     - 350 ps
     - 290.5 ps

The per-stage figures come from the project's own extraction of the r07
layout, the same that the own checks of run r08 use. The fourth level is the
slow one: a BUFx8 drives eleven leaves over 34 fF. With its driver the trunk
is 34 ps over its share, 25 ps of it in the port driver that the budget left
out, and the tree is 57 ps under its share.

The flow's clock report on the routed layout of r25 (extracted, SS) counts
the insertion from the first cell behind the pin. The port driver's edge
comes earlier by the time in the first column:

.. list-table::
   :header-rows: 1

   * - mode
     - port driver
     - trunk
     - switch
     - tree
     - insertion
     - spread, registers / with SRAMs
   * - func_a
     - 25.8 ps
     - 59.7 ps
     - 32.9 ps
     - 145.7 to 185.0 ps
     - 238.3 to 277.5 ps
     - 28.6 / 39.3 ps
   * - func_b
     - 25.8 ps
     - 60.8 ps
     - 35.7 ps
     - 145.7 to 185.0 ps
     - 242.2 to 281.5 ps
     - 28.6 / 39.3 ps
   * - shift (from clk_scan)
     - 30.8 ps
     - 47.6 ps
     - 39.8 ps
     - 145.8 to 185.1 ps
     - 233.2 to 272.5 ps
     - 28.6 / 39.3 ps

With the driver the latest register is 307.3 ps behind the edge in func_b,
42.7 ps inside the limit, and 303.3 ps in func_a. The tree takes about 15 ps
more than in r22, where the latest register was 285.6 ps behind the edge,
because of the registers with six cells above them. At FF the func_a
insertion is 146.9 to 182.1 ps with a spread of 26.2 ps (35.1 ps with the
SRAMs). clk_host reaches its 1,460 registers at 182.7 to 190.2 ps at SS,
counted from the driver's edge. The clock report (*Sifaka-EVM clock report*)
gives every mode and corner.

The skew limit is 80 ps per domain. We bound the tree builder to 50 ps over
the registers and keep the other 30 ps for the SRAMs. An SRAM clock pin loads
25 fF, as much as a whole leaf cluster, so each SRAM gets a buffer of its own
beside the pin, fed from an ungated tree net within 65 um and sized (BUFx6f to
BUFx24) so that the pin arrives about 20 ps before the register mean at SS,
with an edge of at most 45 ps. The lead adds to the hold slack of every SRAM
input, where the view asks for 50 ps, and to the setup of the read paths into
the accumulators. It shrinks to about half at FF, and it must stay inside the
band. In r25 the SRAMs lead the register mean by 16.1 to 24.2 ps at SS and
3.3 to 19.6 ps at FF, and the band with the SRAMs is 39.3 ps at SS. Statistics
bank 0 keeps the least lead at both corners (16.1 and 3.3 ps).

Scan
----

Eight chains are stitched by location after the first global placement: seven
over clk_core registers and one over clk_host registers, so that no chain
crosses between trees. Flops are swapped to SDFHx1, which has only QN, so the
chains invert. The clock switch registers, reset synchronizers and spare
flops are not scanned, and no chain ends on a synchronizer's first stage.
The dwell log's two carrier lock registers, which release 1.4 made on spare
flops outside the chains, are ordinary scan flops from release 2.0 on.

Sizes
-----

The first estimate was about 50,000 placed instances, from about 42,000
standard cells. The first synthesis showed that the units are larger than
that estimate. EQ_TAPS was then set to 4, the smallest value allowed and so
the one nearest the estimate. Trial synthesis at EQ_TAPS 4 gave 84,678 cells
with 18,192 registers, and the first routed layout holds 91,372 placed
instances (every instance but fill and decap cells). The corrected size of
the block is that figure, not the first estimate.

Most of the weight is in two places. The registers are those the pipeline
needs to run one sample per 1.0 ns cycle at SS: the sample line, the
correlator terms, the CORDIC and derotator stages, the delayed LMS update
with its aligned tap inputs, and the read-modify-write stages of the
statistics banks. The equalizer's filter and update multipliers were about
5,300 cells a tap at the freeze, before release 1.2 shared them (*RTL
freeze*). Nothing was added to reach a size, and no function was
cut to meet the estimate. The reductions before the freeze (one shared
sample line in the equalizer, a smaller statistics unit) kept every output
unchanged cycle for cycle. The runs r01 and r04 record the counts and the
choice.

RTL freeze
----------

The RTL is frozen at commit 244499e, with EQ_TAPS 4 and the outline of the
first routed run (r07): die 217.296 x 181.440 um, core 212.98 x 177.12 um at
53.6% starting utilization. From here an RTL change needs a reason from a
report, a review or a failing test, recorded in ``runs/``. Commits after the
freeze changed only the bench, the cases, the flow and the documents, with
two exceptions, both from the independent review of the equalizer error and
the EVM computation.

The equalizer error after pilot lock changed from radius-directed to
decision-directed, in the equalizer and the carrier unit. The review found
that the radius-directed error decides only the ring, so the taps cannot
remove the phase part of an echo, and the requirements ask for a
decision-directed equalizer after pilot lock. The record *r09:
decision-directed equalizer error* gives the failing case, the step sizes,
the bench result and the synthesis figures.

The statistics unit changed because the same review showed that the common
phase offset of the measured reference sets drifts on long clean dwells
(*Statistics*). The reducer now runs its divider once more for the common
offset, and the reference set takes each ring phase less that offset. This
adds 48 registers, and the stat_patterns case gained a 128APSK dwell that
holds the offset to a bound. The record *r13: common phase offset left out of
the reference sets* has the figures.

Release 1.2 recovers area in the equalizer. Each tap formed its filter
product and its update product on multipliers of their own in every cycle,
although each product is used once per symbol of two cycles. Each tap now
forms both on one multiplier, one cycle each, and the rotation of the
decision error shares two of its products with the constant-modulus product
(*Equalizer (u_eq)*). The change keeps every output at the ports cycle for
cycle, the update delay of 16 symbols and the carrier loop's 17 cycles, and
y_tag now changes together with y_valid at any strobe spacing. With the
units kept as modules, synthesis counts the equalizer at 19,621 cells
against 28,780 before (32% fewer), and the flat netlist at 80,517 cells
against 89,679. The record *r20: shared equalizer arithmetic* has the
figures.

Release 1.3 changes the RTL to recover power (*Power*). Release 1.2's power
check showed that most of the 49.1 mW outside the SRAMs is the clock of
registers that hold their value, such as the result FIFO, the queues, the
beam table and hop schedule, the result packer's copy and the ring slicer's
reference sets. These now stand behind clock gates of the ``clock_gate``
wrapper, opened by the same load conditions that selected their
multiplexers before, and the modules that hold them take scan_en. Every
register loads on the same edges as before, so the outputs at the ports are
unchanged cycle for cycle and the bench passes bit for bit. Synthesis gates
the other register enables. The record *r24: clock gating* has the figures.

Release 1.4 adds the dwell log's carrier lock bits (*Acquisition (u_acq)*).
The RTL change is written as the next base-layer spin would take it: two
registers in the hop schedule and two record bits that were 0. Synthesis
gives 79,211 cells and 18,420 registers against release 1.3's 79,170 and
18,418. The release itself keeps release 1.3's base layers and makes the
change in metal on spare cells (*Spare cells*). The record *r27: carrier lock
bits in metal* has the figures.

