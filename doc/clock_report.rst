Sifaka-EVM clock report
=======================

clk_core reaches every analyzer register and all seven SRAMs from one of three
pins: clk_a in func_a and func_a_g2, clk_b in func_b and func_b_g2, and
clk_scan in shift and capture. Each pin feeds its own leg of the clock switch
(``u_clock_switch``), a kit clock gate, and the OR3 that joins the legs drives
the tree. clk_host has its own tree from the east edge through the test
multiplexer, which passes clk_scan to the host registers instead in shift and
capture. The structure and its budget are in the specification
(*Sifaka-EVM specification*, *Clocks* and *Clock structure*).

The figures below were measured by ``make clock-report`` on the routed
database of run r36, the release 2.3 layout, with the parasitics extracted
for the hand-off. There is one timing session for each of the six modes at
SS and at FF. The full report, with every SRAM and the cell counts, is
``build/clock_report/clock_report.txt``, and the same figures are in
``clock_report.csv`` beside it. The SRAMs have a typical view only, so their
clock pin loads, and with them the SRAM arrivals, are estimates at SS and FF.

Release 2.3 lays the block out again from its changed RTL (the clock switch,
the egress, the statistics and the capture), from synthesis in the same
outline, pins and flow, so every figure here is new. Run r36 is the layout
of record of release 2.3. It replaces r35 (superseded), which left 2,252 scan
flops off the scan chains. r36 comes from the same RTL and flow with the scan
stitching mended, and synthesis no longer adds clock gates behind the RTL
gate of the ring slicer's waiting set. Where a figure is compared, the
comparison is with run r31, the layout of releases 2.1 and 2.2.

The grade-2 modes func_a_g2 and func_b_g2 differ from func_a and func_b only
in their clock periods. They time the same tree from the same pins, and their
sessions give the same figures as func_a and func_b to the tenth of a ps,
which the tables below show once for each pair.

How it is measured
------------------

Times are late arrivals of the rising edge. Insertion counts from the pin. The
constraints put a BUFx4 driver on every port, and the timer adds its delay to
the wire behind the port, so the arrival at the first cell behind the pin is
taken off every insertion figure. In the functional modes that cell is the
trunk's head buffer, about 3 um of wire from the pin. In shift and capture it
is the buffer that the clock-tree stage places on clk_scan. The clk_scan pin
lies below capture bank 2, so that buffer stands beside the bank. The split
is:

- trunk: pin to the clock input of the leg's gate;
- switch: through the gate and the OR3;
- tree: from the OR3 output to each register and SRAM clock pin.

The report begins with the three trunk runs, read from the routed wires: the
net from each head buffer to the tail buffer (clk_a, clk_b) or to the switch's
scan leg and the test multiplexer (clk_scan), its rule's width and spacing,
and its wire by layer and width. It fails when less than 90% of a run's M6
and M7 wire has the rule's width, and when a run cannot be found or has no
wire.

.. list-table:: Trunk runs as the report reads them
   :header-rows: 1

   * - run
     - r31 (releases 2.1 and 2.2)
     - r36 (release 2.3)
   * - clk_a
     - 105.2 um (101.8 um on M6, 2.4 um on M7)
     - 109.8 um (101.3 um on M6, 7.0 um on M7)
   * - clk_b
     - 103.7 um (100.9 um on M6, 0.6 um on M7)
     - 107.6 um (101.0 um on M6, 6.3 um on M7)
   * - clk_scan
     - 199.6 um (76.1 um on M6, 104.3 um on M7)
     - 196.6 um (91.3 um on M6, 101.1 um on M7)

The rest of each run in r36 is on M4 and M5, and clk_scan has the most of it
(0.2 um on M4 and 3.8 um on M5). Every M6 and M7 segment of the three runs is
0.160 um wide, the rule's width (the rule also sets 0.144 um spacing), in
both layouts, so the check passes on r36.

Skew is the spread of the arrivals over a domain's registers and SRAM clock
pins, against the specification's 80 ps. An SRAM's lead is how far its clock
arrives ahead of the mean of the registers. Clock gates and cells that drive a
clock onward are part of the tree, not sinks.

The domains are clk_core and clk_host in the four functional modes, and
clk_core alone in shift, where the test multiplexer passes clk_scan and
clk_host reaches no register. In capture the host registers are a domain of
their own on clk_scan. The sign-off times them against the core registers as
one clock there, so the report also gives their insertion from the clk_scan
pin and how far the core register mean lies behind theirs.

In shift, scan_mode and scan_en are held at 1, and in capture scan_mode is
held at 1. The timer passes no rising edge through a clock gate whose enable
or test enable is held at 1. That would leave the scan leg without a clock,
and in shift every gated register too, since each functional gate takes
scan_en on its test enable. The report therefore moves those constants from
the ports onto every load behind their buffers and inverters, and leaves the
clock gates' enables free. Every other cell sees the same values, so the clock
arrivals are those of the mode.

Insertion
---------

.. list-table:: clk_core insertion from the pin, run r36 (ps)
   :header-rows: 1

   * - mode
     - corner
     - min
     - mean
     - max
     - trunk
     - switch
     - tree
   * - func_a, func_a_g2
     - SS
     - 235.2
     - 260.1
     - 276.0
     - 57.2
     - 34.8
     - 143.2 to 184.1
   * - func_a, func_a_g2
     - FF
     - 149.2
     - 164.7
     - 180.9
     - 34.7
     - 20.3
     - 94.2 to 125.9
   * - func_b, func_b_g2
     - SS
     - 234.0
     - 258.9
     - 274.8
     - 55.9
     - 34.8
     - 143.3 to 184.1
   * - func_b, func_b_g2
     - FF
     - 148.2
     - 163.6
     - 179.9
     - 33.5
     - 20.5
     - 94.2 to 125.9
   * - shift, capture
     - SS
     - 227.2
     - 252.1
     - 268.0
     - 44.9
     - 38.9
     - 143.4 to 184.2
   * - shift, capture
     - FF
     - 145.6
     - 161.1
     - 177.3
     - 28.3
     - 23.1
     - 94.2 to 125.9

Shift and capture take clk_core along the same path, and their sessions give
the same figures to the tenth of a ps.

The specification limits insertion to 350 ps in every functional mode, and
the largest figure is 276.0 ps (func_a and func_a_g2, SS). With the 25.8 ps
of the port driver it is 301.8 ps, 48.2 ps inside the limit. func_b has
274.8 ps, or 300.7 ps with its driver's 25.9 ps. The report gives shift and
capture without a limit. Their first cell is the clk_scan buffer, 31.0 ps
(SS) after the driver's edge, and with the driver the latest register is
299.0 ps behind that edge at SS.

Against r31 the latest register in func_a arrives 4.4 ps later with the
driver (301.8 against 297.4 ps at SS). The trunk is about the same (57.2
against 57.3 ps), and so is the switch (34.8 against 34.5 ps), so nearly all
of the loss is in the tree, whose latest sink moved from 179.9 to 184.1 ps
and whose mean from 166.7 to 168.2 ps. The new tree has one cell fewer than
r31's (1,258 against 1,259) and the same 276 clock gates. No register has
more than six cells above it, as in r31, and more of them have five (9,397
against 8,692). We have not traced why it came out slower.

Skew, SRAM lead and slew
------------------------

.. list-table:: Skew, SRAM lead and clock pin slew, run r36 (ps)
   :header-rows: 1

   * - mode
     - corner
     - clk_core skew
     - registers alone
     - SRAM lead
     - host register skew
     - largest slew at a clock pin
   * - func_a, func_b, func_a_g2, func_b_g2
     - SS
     - 40.8
     - 32.2
     - 13.8 to 24.9
     - 13.6 (clk_host)
     - 41.2
   * - func_a, func_b, func_a_g2, func_b_g2
     - FF
     - 31.7
     - 31.7
     - 3.3 to 14.2
     - 12.8 (clk_host)
     - 28.8
   * - shift
     - SS
     - 40.8
     - 32.2
     - 13.8 to 24.9
     - no host domain
     - 41.2
   * - shift
     - FF
     - 31.7
     - 31.7
     - 3.3 to 14.2
     - no host domain
     - 28.8
   * - capture
     - SS
     - 40.8
     - 32.2
     - 13.8 to 24.9
     - 13.6 (clk_scan)
     - 41.2
   * - capture
     - FF
     - 31.7
     - 31.7
     - 3.3 to 14.2
     - 12.8 (clk_scan)
     - 28.8

Every domain is within 80 ps in every mode and corner, and every session of
the report says so. In r31 clk_core had 42.2 ps at SS and 29.2 ps at FF, so
the band is 1.4 ps narrower at SS and 2.5 ps wider at FF. clk_host is wider
than in r31, 13.6 ps at SS and 12.8 ps at FF against 5.7 and 7.4 ps. Its
earliest register is ``u_host.u_ingress.data_q[43]`` at both corners, and its
latest is ``u_host.u_answer_queue.entry_q[4][12]`` at SS and
``u_host.u_command_queue.entry_q[1][15]`` at FF.

The earliest sink at SS is statistics bank 0 (``u_stat.u_bank0.u_macro``),
which leads the register mean by 24.9 ps. At FF it is a carrier register
(``u_car.u_lock.sum[20]``), 15.5 ps ahead of the register mean, and every
SRAM lies inside the register band. The band with the SRAMs is 8.6 ps wider
than over the registers alone at SS and no wider at FF (r31: 14.9 and
3.1 ps). In r31 statistics bank 1 (``u_stat.u_bank1.u_macro``) was the
earliest at both corners, with 29.0 ps at SS and 17.9 ps at FF, and it now
leads by 24.1 ps and 8.6 ps. Of the SRAMs, capture bank 1
(``u_host.u_capture.u_bank1.u_macro``) leads most at FF, by 14.2 ps. Capture
bank 2 (``u_host.u_capture.u_bank2.u_macro``) keeps the least lead at SS
(13.8 ps) and the dwell log (``u_host.u_dwell_log.u_bank.u_macro``) at FF
(3.3 ps). Every SRAM still arrives ahead of the register mean. The latest
sink is a register of the dwell log (``u_host.u_dwell_log.hold_q[38]``) in
every mode and corner. The spread over the registers alone is 32.2 ps at SS
(27.3 ps in r31), inside the 50 ps to which the tree builder is bounded.

The largest slew at a clock pin is at a configuration register
(``u_host.u_config.beam_q[27][9]``) at both corners, 41.2 ps at SS and
28.8 ps at FF. On the host registers the largest is 33.7 ps at SS
(``u_host.u_crossing.answer_word_q[51]``) and 21.1 ps at FF
(``u_host.u_command_queue.entry_q[0][21]``), the same from clk_host or from
clk_scan.

Inside the trees the slew is larger. The largest is 71.4 ps at SS, at the
clock input of a clock gate (``clockgate$_94``), and 58.4 ps at FF, at the
input of an SRAM clock buffer (``sram_clock13703``). In the clk_host tree it
reaches 66.1 ps at SS at the clk_host input of the test multiplexer, and at
FF 32.6 ps at a leaf buffer (``clkbuf_leaf_8__018848_``). Seen from clk_scan
in capture, the host tree has 64.8 ps at SS at the input of the clk_scan head
buffer and 47.2 ps at FF at the multiplexer's clk_scan input. In r31 the
largest was 68.3 ps at SS, at the clk_host input of the test multiplexer.
The constraints set no slew limit on clock paths.

Capture
-------

In capture both trees run from the clk_scan pin, the core registers through
the switch's scan leg and the host registers through the test multiplexer.
The sign-off times the paths between them as ordinary paths of one clock, so
the offset between the two trees counts directly against hold on the paths
from the host registers into the core. The figures count from the first cell
behind the pin:

.. list-table:: clk_scan insertion to the host registers in capture, run r36 (ps)
   :header-rows: 1

   * - corner
     - min
     - mean
     - max
     - core register mean behind the host register mean
   * - SS
     - 185.7
     - 194.4
     - 199.3
     - 57.7 (r31: 57.1)
   * - FF
     - 112.1
     - 119.9
     - 124.9
     - 41.2 (r31: 39.0)

With the port driver (31.0 ps at SS, 14.9 ps at FF) the report puts the host
register mean 225.4 ps at SS and 134.7 ps at FF after the driver's edge. The
same tree clocks the host registers in shift, but the shift session has no
host domain and does not report it. The offset is a little larger than in
r31. At SS the host register mean is the same 194.4 ps and the core register
mean is 252.1 against 251.5 ps. At FF the core register mean is about the
same (161.1 against 161.0 ps) and the host tree is faster (119.9 against
121.9 ps).

Tree
----

Below the switch the tree is the same in every mode. It has 1,258 cells: 982
SLVT buffers and 276 clock gates. 14 of the gates (ICGx2) are those of the
``clock_gate`` wrapper in the RTL and 262 (ICGx1) were added by synthesis from
register enables, the same counts as in r31. r35 (superseded) had 289 from
synthesis, 27 more, which stood behind the RTL gate of the ring slicer's
waiting set. The buffers are 262 BUFx4, 561 BUFx6f, 56 BUFx8, 99 BUFx12f,
3 BUFx16f and one BUFx24 (r31: 255, 579, 39, 105, 4 and one). The tree
reaches 16,768 registers and the seven SRAMs. 9,397 registers have five cells
above them, 7,371 have six and the SRAMs four. In r31 8,692 registers had
five and 8,081 had six.

The clk_a and clk_b trunks are one BUFx12f and one BUFx6f each, and the
clk_scan trunk is one BUFx12f. clk_host's tree has 93 cells over 1,485
registers: 82 buffers, its test multiplexer and 10 clock gates (3 of the RTL,
7 from synthesis). 416 of its registers have four cells above them and 1,069
have five. In r31 it had 74 cells over 1,460 registers, of which 1,311 had
five cells above them and 149 had six. Seen from the clk_scan pin in capture,
the same tree has the clk_scan buffer above it, so 416 host registers have
five cells above them and 1,069 have six.

Plan switch
-----------

The specification's last requirement asks that a switch from plan A to B and
back under traffic put no pulse narrower than half a clk_a period on clk_core,
and that the analyzer relock within 4,000 symbols. Half a clk_a period is
0.500 ns at the base grade and 0.450 ns at grade 2. The plan-switch check
(``make plan-switch``, and ``make plan-switch-g2`` at grade 2's clocks) runs
the RTL with a pulse-width checker on the switch output. Both were run on
release 2.1's RTL, which is release 2.0's, with every clock gate in:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - base grade
     - grade 2
   * - narrowest clk_core high / low pulse
     - half a clk_a period
     - 0.500 / 0.500 ns
     - 0.450 / 0.450 ns
   * - relock (STATUS locked) on plan A, in symbols of the new plan
     - 4,000
     - 2,504 at most
     - 2,498 at most
   * - relock on plan B
     - 4,000
     - 2,208 at most
     - 2,211 at most
   * - first mrk_frame on the frames again
     - 12,000 (the check's own bound)
     - 2,902 symbols at most
     -

The 30 switches are two single ones, 24 two-command bursts at gaps of 0 to 5
clk_host cycles, two three-command bursts, and a switch to plan B while clk_a
is stopped low, recovered by rst_clock_n, with the switch back once clk_a runs
again. At the base grade the largest relock came after the three-command
burst A, B, A. Both checks end with PLAN SWITCH PASS. The base grade's failing
twin, in which each switch leg ignores the other, gave low pulses down to
0.005 ns on the same RTL and failed, as it must (r29).
