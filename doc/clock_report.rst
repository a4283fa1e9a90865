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
database of run r41, the release 2.5 layout, with the parasitics extracted
for the hand-off. There is one timing session for each of the six modes at
SS and at FF. The full report, with every SRAM and the cell counts, is
``build/clock_report/clock_report.txt``, and the same figures are in
``clock_report.csv`` beside it. The SRAMs have a typical view only, so their
clock pin loads, and with them the SRAM arrivals, are estimates at SS and FF.

Release 2.5 changes the RTL of the egress alone (the error trailers after a
host reset are counted into the egress slice before any other word) and lays
the block out again from synthesis in the same outline, pins and flow, so
every figure here is new. Run r41 is the layout of record of release 2.5.
Where a figure is compared, the comparison is with run r38, the layout of
release 2.4.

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
     - r38 (release 2.4)
     - r41 (release 2.5)
   * - clk_a
     - 109.8 um (98.8 um on M6, 7.3 um on M7)
     - 104.0 um (94.3 um on M6, 0.3 um on M7)
   * - clk_b
     - 107.6 um (100.0 um on M6, 7.4 um on M7)
     - 102.6 um (95.5 um on M6, 5.7 um on M7)
   * - clk_scan
     - 202.4 um (94.3 um on M6, 106.8 um on M7)
     - 205.1 um (94.3 um on M6, 107.6 um on M7)

The rest of each run in r41 is on M2 to M5, with no more than 0.1 um on M2
or M3, and clk_a has the most of it (2.0 um on M4 and 7.4 um on M5). Every M6
and M7 segment of the three runs is 0.160 um wide, the rule's width (the rule
also sets 0.144 um spacing), in both layouts, so the check passes on r41.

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

.. list-table:: clk_core insertion from the pin, run r41 (ps)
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
     - 236.1
     - 261.5
     - 279.0
     - 58.0
     - 34.3
     - 143.8 to 186.7
   * - func_a, func_a_g2
     - FF
     - 149.1
     - 167.7
     - 179.2
     - 35.9
     - 20.2
     - 93.1 to 123.1
   * - func_b, func_b_g2
     - SS
     - 234.3
     - 259.6
     - 277.1
     - 56.2
     - 34.2
     - 143.9 to 186.7
   * - func_b, func_b_g2
     - FF
     - 147.3
     - 165.8
     - 177.3
     - 33.9
     - 20.3
     - 93.1 to 123.1
   * - shift, capture
     - SS
     - 230.8
     - 256.1
     - 273.6
     - 48.5
     - 38.3
     - 144.0 to 186.8
   * - shift, capture
     - FF
     - 147.8
     - 166.4
     - 177.8
     - 31.7
     - 23.0
     - 93.1 to 123.2

Shift and capture take clk_core along the same path, and their sessions give
the same figures to the tenth of a ps.

The specification limits insertion to 350 ps in every functional mode, and
the largest figure is 279.0 ps (func_a and func_a_g2, SS). With the 25.8 ps
of the port driver it is 304.7 ps, 45.3 ps inside the limit. func_b has
277.1 ps, or 302.9 ps with its driver's 25.8 ps. The report gives shift and
capture without a limit. Their first cell is the clk_scan buffer, 31.0 ps
(SS) after the driver's edge, and with the driver the latest register is
304.6 ps behind that edge at SS.

Against r38 the latest sink arrives later by 1 to 4 ps. With the driver it
arrives at 304.7 ps in func_a (r38: 300.9 ps) and 302.9 ps in func_b (r38:
301.8 ps) at SS. The new tree has 76 cells more than r38's (1,242 against
1,166) and the same 276 clock gates, and no register has more than six cells
above it, as in r38.

Skew, SRAM lead and slew
------------------------

.. list-table:: Skew, SRAM lead and clock pin slew, run r41 (ps)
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
     - 42.9
     - 33.1
     - 18.9 to 25.4
     - 14.0 (clk_host)
     - 40.4
   * - func_a, func_b, func_a_g2, func_b_g2
     - FF
     - 30.0
     - 25.4
     - 5.2 to 18.6
     - 12.2 (clk_host)
     - 25.9
   * - shift
     - SS
     - 42.9
     - 33.1
     - 18.9 to 25.4
     - no host domain
     - 40.4
   * - shift
     - FF
     - 30.0
     - 25.4
     - 5.2 to 18.6
     - no host domain
     - 25.9
   * - capture
     - SS
     - 42.9
     - 33.1
     - 18.9 to 25.4
     - 14.0 (clk_scan)
     - 40.4
   * - capture
     - FF
     - 30.0
     - 25.4
     - 5.2 to 18.6
     - 12.2 (clk_scan)
     - 25.9

Every domain is within 80 ps in every mode and corner, and every session of
the report says so. In r38 clk_core had 41.8 ps at SS and 29.9 ps at FF, so
the band is 1.1 ps wider at SS and 0.1 ps wider at FF. clk_host is wider
than in r38, 14.0 ps at SS and 12.2 ps at FF against 8.7 and 7.5 ps. Its
earliest register is ``u_host.u_ingress.data_q[21]`` at SS and
``u_host.u_egress.skid_data_q[23]`` at FF, and its latest is
``u_host.u_answer_queue.entry_q[5][12]`` at both corners.

The earliest sink is an SRAM at both corners, capture bank 3
(``u_host.u_capture.u_bank3.u_macro``), which leads the register mean by
25.4 ps at SS and 18.6 ps at FF. The band with the SRAMs is 9.8 ps wider than
over the registers alone at SS and 4.6 ps wider at FF (r38: 11.3 ps and
5.8 ps). Of the SRAMs, statistics bank 0 (``u_stat.u_bank0.u_macro``) keeps
the least lead at both corners (18.9 ps at SS, 5.2 ps at FF). Every SRAM
still arrives ahead of the register mean. The latest sink is a register of
the statistics unit (``u_stat.u_frame.done_err_sum[39]``) at SS and a
register of the acquisition unit (``u_acq.sym_tag[50]``) at FF, in every
mode. The spread over the registers alone is 33.1 ps at SS (30.5 ps in r38),
inside the 50 ps to which the tree builder is bounded.

The largest slew at a clock pin is 40.4 ps at SS, at an equalizer register
(``u_eq.g_tap[0].u_tap.correlation_q[14]``), and 25.9 ps at FF, at another
(``u_eq.g_tap[1].u_tap.iq_low[15]``). On the host registers the largest is
36.4 ps at SS and 22.9 ps at FF, at two entries of the command queue
(``u_host.u_command_queue.entry_q[0][36]`` and ``entry_q[2][53]``), the same
from clk_host or from clk_scan.

Inside the trees the slew is larger. The largest is 70.5 ps at SS and
58.7 ps at FF, both at the input of one leaf buffer
(``clkbuf_leaf_9__018867_``). In the clk_host tree it reaches 67.6 ps at SS
and 30.8 ps at FF, both at the clk_host input of the test multiplexer. Seen
from clk_scan in capture, the host tree has 69.8 ps at SS and 54.8 ps at FF,
both at the clock input of the switch's scan-leg gate
(``u_clock_switch.u_gate_scan``), which the clk_scan trunk drives together
with the multiplexer. In r38 the largest was 70.6 ps at SS, at the input of
a leaf buffer. The constraints set no slew limit on clock paths.

Capture
-------

In capture both trees run from the clk_scan pin, the core registers through
the switch's scan leg and the host registers through the test multiplexer.
The sign-off times the paths between them as ordinary paths of one clock, so
the offset between the two trees counts directly against hold on the paths
from the host registers into the core. The figures count from the first cell
behind the pin:

.. list-table:: clk_scan insertion to the host registers in capture, run r41 (ps)
   :header-rows: 1

   * - corner
     - min
     - mean
     - max
     - core register mean behind the host register mean
   * - SS
     - 186.3
     - 194.8
     - 200.3
     - 61.4 (r38: 64.1)
   * - FF
     - 112.3
     - 119.2
     - 124.5
     - 47.1 (r38: 44.7)

With the port driver (31.0 ps at SS, 14.9 ps at FF) the report puts the host
register mean 225.8 ps at SS and 134.1 ps at FF after the driver's edge. The
same tree clocks the host registers in shift, but the shift session has no
host domain and does not report it. Against r38 the offset is 2.7 ps smaller
at SS and 2.4 ps larger at FF. At SS the host register mean is 194.8 against
191.8 ps and the core register mean 256.1 against 255.9 ps. At FF the host
register mean is 119.2 against 120.4 ps and the core register mean 166.4
against 165.1 ps.

Tree
----

Below the switch the tree is the same in every mode. It has 1,242 cells: 966
SLVT buffers and 276 clock gates. 14 of the gates (ICGx2) are those of the
``clock_gate`` wrapper in the RTL and 262 (ICGx1) were added by synthesis from
register enables, the same counts as in r38. The buffers are 268 BUFx4,
542 BUFx6f, 20 BUFx8, 124 BUFx12f, 10 BUFx16f and 2 BUFx24 (r38: 288 BUFx4,
497 BUFx6f, 34 BUFx8, 69 BUFx12f and 2 BUFx16f). The tree reaches 16,768
registers and the seven SRAMs. 8,307 registers have five cells above them
and 8,461 have six, and every SRAM has four. In r38 8,316 registers had five
and 8,452 had six, and capture bank 0 had five where the other SRAMs had
four.

The clk_a and clk_b trunks are one BUFx12f and one BUFx6f each, and the
clk_scan trunk is one BUFx12f. clk_host's tree has 101 cells over 1,507
registers: 90 buffers, its test multiplexer and 10 clock gates (3 of the RTL,
7 from synthesis). 438 of its registers have four cells above them and 1,069
have five. In r38 it had 78 cells, 67 of them buffers, and 1,358 of its
registers had five cells above them and 149 had six. Seen from the clk_scan
pin in capture, the same tree has the clk_scan buffer above it, so 438 host
registers have five cells above them and 1,069 have six.

Plan switch
-----------

The specification's last requirement asks that a switch from plan A to B and
back under traffic put no pulse narrower than half a clk_a period on clk_core,
and that the analyzer relock within 4,000 symbols. Half a clk_a period is
0.500 ns at the base grade and 0.450 ns at grade 2. The plan-switch check
(``make plan-switch``, and ``make plan-switch-g2`` at grade 2's clocks) runs
the RTL with a pulse-width checker on the switch output. Both were run on
release 2.5's RTL, with every clock gate in, by the make call of r41's
sign-off:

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
