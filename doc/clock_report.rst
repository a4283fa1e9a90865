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
database of run r38, the release 2.4 layout, with the parasitics extracted
for the hand-off. There is one timing session for each of the six modes at
SS and at FF. The full report, with every SRAM and the cell counts, is
``build/clock_report/clock_report.txt``, and the same figures are in
``clock_report.csv`` beside it. The SRAMs have a typical view only, so their
clock pin loads, and with them the SRAM arrivals, are estimates at SS and FF.

Release 2.4 changes the RTL of the egress alone (the closing run of trailer
words after the three resets together) and lays the block out again from
synthesis in the same outline, pins and flow, so every figure here is new.
Run r38 is the layout of record of release 2.4. Where a figure is compared,
the comparison is with run r36, the layout of release 2.3.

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
     - r36 (release 2.3)
     - r38 (release 2.4)
   * - clk_a
     - 109.8 um (101.3 um on M6, 7.0 um on M7)
     - 109.8 um (98.8 um on M6, 7.3 um on M7)
   * - clk_b
     - 107.6 um (101.0 um on M6, 6.3 um on M7)
     - 107.6 um (100.0 um on M6, 7.4 um on M7)
   * - clk_scan
     - 196.6 um (91.3 um on M6, 101.1 um on M7)
     - 202.4 um (94.3 um on M6, 106.8 um on M7)

The rest of each run in r38 is on M4 and M5, and clk_a has the most of it
(0.7 um on M4 and 2.9 um on M5). Every M6 and M7 segment of the three runs is
0.160 um wide, the rule's width (the rule also sets 0.144 um spacing), in
both layouts, so the check passes on r38.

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

.. list-table:: clk_core insertion from the pin, run r38 (ps)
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
     - 233.3
     - 260.2
     - 275.1
     - 57.6
     - 33.1
     - 142.5 to 184.3
   * - func_a, func_a_g2
     - FF
     - 148.5
     - 165.5
     - 178.5
     - 35.1
     - 19.5
     - 93.9 to 123.9
   * - func_b, func_b_g2
     - SS
     - 234.2
     - 261.1
     - 276.0
     - 57.3
     - 34.4
     - 142.6 to 184.3
   * - func_b, func_b_g2
     - FF
     - 148.8
     - 165.8
     - 178.7
     - 34.6
     - 20.3
     - 93.9 to 123.9
   * - shift, capture
     - SS
     - 229.0
     - 255.9
     - 270.7
     - 47.0
     - 39.4
     - 142.6 to 184.4
   * - shift, capture
     - FF
     - 148.1
     - 165.1
     - 178.1
     - 30.8
     - 23.4
     - 94.0 to 123.9

Shift and capture take clk_core along the same path, and their sessions give
the same figures to the tenth of a ps.

The specification limits insertion to 350 ps in every functional mode, and
the largest figure is 276.0 ps (func_b and func_b_g2, SS). With the 25.8 ps
of the port driver it is 301.8 ps, 48.2 ps inside the limit. func_a has
275.1 ps, or 300.9 ps with its driver's 25.8 ps. The report gives shift and
capture without a limit. Their first cell is the clk_scan buffer, 30.5 ps
(SS) after the driver's edge, and with the driver the latest register is
301.3 ps behind that edge at SS.

Against r36 the latest sink moved by about a picosecond. With the driver it
arrives at 300.9 ps in func_a (r36: 301.8 ps) and 301.8 ps in func_b (r36:
300.7 ps) at SS. The new tree has 92 cells fewer than r36's (1,166 against
1,258) and the same 276 clock gates, and no register has more than six cells
above it, as in r36.

Skew, SRAM lead and slew
------------------------

.. list-table:: Skew, SRAM lead and clock pin slew, run r38 (ps)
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
     - 41.8
     - 30.5
     - 22.1 to 26.9
     - 8.7 (clk_host)
     - 49.6
   * - func_a, func_b, func_a_g2, func_b_g2
     - FF
     - 29.9
     - 24.1
     - 10.6 to 17.0
     - 7.5 (clk_host)
     - 30.7
   * - shift
     - SS
     - 41.8
     - 30.5
     - 22.1 to 26.9
     - no host domain
     - 49.6
   * - shift
     - FF
     - 29.9
     - 24.1
     - 10.6 to 17.0
     - no host domain
     - 30.7
   * - capture
     - SS
     - 41.8
     - 30.5
     - 22.1 to 26.9
     - 8.7 (clk_scan)
     - 49.6
   * - capture
     - FF
     - 29.9
     - 24.1
     - 10.6 to 17.0
     - 7.5 (clk_scan)
     - 30.7

Every domain is within 80 ps in every mode and corner, and every session of
the report says so. In r36 clk_core had 40.8 ps at SS and 31.7 ps at FF, so
the band is 1.0 ps wider at SS and 1.8 ps narrower at FF. clk_host is
narrower than in r36, 8.7 ps at SS and 7.5 ps at FF against 13.6 and
12.8 ps. Its earliest register is ``u_host.u_plan_select.u_sync_legs.stage1_q[0]``
at both corners, and its latest is ``u_host.u_parser.first_tag_q[7]`` at SS
and ``u_host.u_answer_queue.entry_q[7][39]`` at FF.

The earliest sink is an SRAM at both corners. At SS it is capture bank 2
(``u_host.u_capture.u_bank2.u_macro``), which leads the register mean by
26.9 ps, and at FF capture bank 1 (``u_host.u_capture.u_bank1.u_macro``),
17.0 ps ahead. The band with the SRAMs is 11.3 ps wider than over the
registers alone at SS and 5.8 ps wider at FF (r36: 8.6 ps and none). Of the
SRAMs, statistics bank 1 (``u_stat.u_bank1.u_macro``) keeps the least lead
at SS (22.1 ps) and statistics bank 0 (``u_stat.u_bank0.u_macro``) at FF
(10.6 ps). Every SRAM still arrives ahead of the register mean. The latest
sink is a register of the statistics unit (``u_stat.u_frame.done_ideal_sum[17]``)
at SS and a register of the dwell log (``u_host.u_dwell_log.hold_q[37]``) at
FF, in every mode. The spread over the registers alone is 30.5 ps at SS
(32.2 ps in r36), inside the 50 ps to which the tree builder is bounded.

The largest slew at a clock pin is 49.6 ps at SS, at an equalizer register
(``u_eq.g_tap[3].u_tap.factor_q[15]``), and 30.7 ps at FF, at a word register
of the result FIFO (``u_host.u_result_fifo.word_q[23][9]``). On the host
registers the largest is 43.2 ps at SS and 26.1 ps at FF, both at
``u_host.u_result_fifo.read_gray_q[1]``, the same from clk_host or from
clk_scan.

Inside the trees the slew is larger. The largest is 70.6 ps at SS and
57.3 ps at FF, each at the input of a leaf buffer (``clkbuf_leaf_23__018867_``
and ``clkbuf_leaf_9__018870_``). In the clk_host tree it reaches 67.5 ps at
SS at the clk_host input of the test multiplexer, and at FF 33.4 ps at a leaf
buffer (``clkbuf_leaf_0__018872_``). Seen from clk_scan in capture, the host
tree has 68.3 ps at SS and 53.9 ps at FF, both at the clock input of the
switch's scan-leg gate (``u_clock_switch.u_gate_scan``), which the clk_scan
trunk drives together with the multiplexer. In r36 the largest was 71.4 ps
at SS, at the clock input of a clock gate. The constraints set no slew limit
on clock paths.

Capture
-------

In capture both trees run from the clk_scan pin, the core registers through
the switch's scan leg and the host registers through the test multiplexer.
The sign-off times the paths between them as ordinary paths of one clock, so
the offset between the two trees counts directly against hold on the paths
from the host registers into the core. The figures count from the first cell
behind the pin:

.. list-table:: clk_scan insertion to the host registers in capture, run r38 (ps)
   :header-rows: 1

   * - corner
     - min
     - mean
     - max
     - core register mean behind the host register mean
   * - SS
     - 187.0
     - 191.8
     - 195.8
     - 64.1 (r36: 57.7)
   * - FF
     - 115.5
     - 120.4
     - 123.0
     - 44.7 (r36: 41.2)

With the port driver (30.5 ps at SS, 14.7 ps at FF) the report puts the host
register mean 222.3 ps at SS and 135.1 ps at FF after the driver's edge. The
same tree clocks the host registers in shift, but the shift session has no
host domain and does not report it. The offset is larger than in r36. At SS
the host register mean is 191.8 against 194.4 ps and the core register mean
255.9 against 252.1 ps. At FF the host register mean is about the same
(120.4 against 119.9 ps) and the core register mean is 165.1 against
161.1 ps.

Tree
----

Below the switch the tree is the same in every mode. It has 1,166 cells: 890
SLVT buffers and 276 clock gates. 14 of the gates (ICGx2) are those of the
``clock_gate`` wrapper in the RTL and 262 (ICGx1) were added by synthesis from
register enables, the same counts as in r36. The buffers are 288 BUFx4,
497 BUFx6f, 34 BUFx8, 69 BUFx12f and 2 BUFx16f (r36: 262 BUFx4, 561 BUFx6f,
56 BUFx8, 99 BUFx12f, 3 BUFx16f and one BUFx24). The tree reaches 16,768
registers and the seven SRAMs. 8,316 registers have five cells above them
and 8,452 have six. Six of the SRAMs have four cells above them and capture
bank 0 has five, so the report, which counts the SRAMs with the registers,
gives 8,317 sinks with five. In r36 9,397 registers had five, 7,371 had six
and every SRAM four.

The clk_a and clk_b trunks are one BUFx12f and one BUFx6f each, and the
clk_scan trunk is one BUFx12f. clk_host's tree has 78 cells over 1,507
registers: 67 buffers, its test multiplexer and 10 clock gates (3 of the RTL,
7 from synthesis). 1,358 of its registers have five cells above them and 149
have six. In r36 it had 93 cells over 1,485 registers, of which 416 had four
cells above them and 1,069 had five. Seen from the clk_scan pin in capture,
the same tree has the clk_scan buffer above it, so 1,358 host registers have
six cells above them and 149 have seven.

Plan switch
-----------

The specification's last requirement asks that a switch from plan A to B and
back under traffic put no pulse narrower than half a clk_a period on clk_core,
and that the analyzer relock within 4,000 symbols. Half a clk_a period is
0.500 ns at the base grade and 0.450 ns at grade 2. The plan-switch check
(``make plan-switch``, and ``make plan-switch-g2`` at grade 2's clocks) runs
the RTL with a pulse-width checker on the switch output. Both were run on
release 2.4's RTL, with every clock gate in:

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
     - 2,493 at most
     - 2,498 at most
   * - relock on plan B
     - 4,000
     - 2,208 at most
     - 2,205 at most
   * - first mrk_frame on the frames again
     - 12,000 (the check's own bound)
     - 2,893 symbols at most
     - 2,898 symbols at most

The 30 switches are two single ones, 24 two-command bursts at gaps of 0 to 5
clk_host cycles, two three-command bursts, and a switch to plan B while clk_a
is stopped low, recovered by rst_clock_n, with the switch back once clk_a runs
again. At both grades the largest relock on plan A came after a
two-command burst B, A at a gap of 4 clk_host cycles. Both checks end with
PLAN SWITCH PASS. The failing twins, in which each switch leg ignores the
other, gave low pulses down to 0.005 ns at the base grade and 0.145 ns at
grade 2 on the same RTL and failed, as they must.
