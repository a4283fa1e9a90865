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
database of run r31, the release 2.1 layout, with the parasitics extracted
for the hand-off. The report was made on trial r31a, whose routed DEF the
clean-checkout build r31 made again byte for byte, so its figures are r31's;
``make clock-report`` after the release run r32 in r31's checkout, and after
release 2.2's release run r34 in a clean checkout with an empty build
folder, gave the same report line for line.
There is one timing session for each of the six modes at SS and at FF. The
full report, with every SRAM and the cell counts, is
``build/clock_report/clock_report.txt``, and the same figures are in
``clock_report.csv`` beside it. The SRAMs have a typical view only, so their
clock pin loads, and with them the SRAM arrivals, are estimates at SS and FF.

Release 2.1 lays the block out again from release 2.0's RTL, with synthesis
and placement aimed at speed grade 2's clock, so every figure here is new.
Where a figure is compared, the comparison is with run r29, the release 2.0
layout.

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
     - r29 (release 2.0)
     - r31 (release 2.1)
   * - clk_a
     - 105.3 um (99.9 um on M6, 3.5 um on M7)
     - 105.2 um (101.8 um on M6, 2.4 um on M7)
   * - clk_b
     - 104.7 um (99.7 um on M6, 0.3 um on M7)
     - 103.7 um (100.9 um on M6, 0.6 um on M7)
   * - clk_scan
     - 199.2 um (90.9 um on M6, 107.0 um on M7)
     - 199.6 um (76.1 um on M6, 104.3 um on M7)

Every M6 and M7 segment of the three runs is 0.160 um wide with 0.144 um
spacing, the rule's width, in both layouts, so the check passes on r31.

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

.. list-table:: clk_core insertion from the pin, run r31 (ps)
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
     - 229.5
     - 258.4
     - 271.6
     - 57.3
     - 34.5
     - 137.7 to 179.9
   * - func_a, func_a_g2
     - FF
     - 145.8
     - 163.6
     - 175.0
     - 34.8
     - 20.3
     - 90.7 to 119.9
   * - func_b, func_b_g2
     - SS
     - 228.5
     - 257.5
     - 270.7
     - 56.1
     - 34.6
     - 137.8 to 179.9
   * - func_b, func_b_g2
     - FF
     - 145.2
     - 163.0
     - 174.3
     - 34.0
     - 20.5
     - 90.7 to 119.9
   * - shift, capture
     - SS
     - 222.5
     - 251.5
     - 264.7
     - 44.7
     - 39.9
     - 137.9 to 180.0
   * - shift, capture
     - FF
     - 143.1
     - 161.0
     - 172.3
     - 28.5
     - 23.8
     - 90.7 to 119.9

Shift and capture take clk_core along the same path, and their sessions give
the same figures to the tenth of a ps.

The specification limits insertion to 350 ps in every functional mode, and
the largest figure is 271.6 ps (func_a and func_a_g2, SS). With the 25.8 ps
of the port driver it is 297.4 ps, 52.6 ps inside the limit. func_b has
270.7 ps, or 296.6 ps with its driver's 25.9 ps. The report gives shift and
capture without a limit. Their first cell is the clk_scan buffer, 30.3 ps
(SS) after the driver's edge, and with the driver the latest register is
295.0 ps behind that edge at SS.

Against r29 the latest register in func_a arrives 10.8 ps earlier with the
driver (297.4 against 308.2 ps at SS). The trunk is 2.4 ps slower (57.3
against 54.9 ps) and the switch about the same (34.5 against 34.2 ps), so the
gain is all in the tree, whose latest sink moved from 193.3 to 179.9 ps and
whose mean from 174.6 to 166.7 ps. The new tree has more cells than r29's
(1,259 against 1,144), mostly BUFx6f where r29 had BUFx8, and more registers
have six cells above them (8,081 against 7,379), so it is not shallower. We
have not traced why it came out faster.

Skew, SRAM lead and slew
------------------------

.. list-table:: Skew, SRAM lead and clock pin slew, run r31 (ps)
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
     - 42.2
     - 27.3
     - 21.3 to 29.0
     - 5.7 (clk_host)
     - 39.7
   * - func_a, func_b, func_a_g2, func_b_g2
     - FF
     - 29.2
     - 26.1
     - 8.1 to 17.9
     - 7.4 (clk_host)
     - 25.5
   * - shift
     - SS
     - 42.2
     - 27.3
     - 21.3 to 29.0
     - no host domain
     - 39.7
   * - shift
     - FF
     - 29.2
     - 26.1
     - 8.1 to 17.9
     - no host domain
     - 25.5
   * - capture
     - SS
     - 42.2
     - 27.3
     - 21.3 to 29.0
     - 5.7 (clk_scan)
     - 39.7
   * - capture
     - FF
     - 29.2
     - 26.1
     - 8.1 to 17.9
     - 7.4 (clk_scan)
     - 25.5

Every domain is within 80 ps in every mode and corner, and every session of
the report says so. In r29 clk_core had 47.9 ps at SS and 32.0 ps at FF, so
the band is 5.7 ps narrower at SS and 2.8 ps narrower at FF. clk_host had
8.8 ps at SS and 7.2 ps at FF in r29.

The earliest sink at both corners is statistics bank 1
(``u_stat.u_bank1.u_macro``), which leads the register mean by 29.0 ps at SS
and 17.9 ps at FF. The band with the SRAMs is 14.9 ps wider than over the
registers alone at SS and 3.1 ps wider at FF. In r29 every SRAM lay inside the
register band at FF, and here statistics bank 1 does not. Capture bank 1
(``u_host.u_capture.u_bank1.u_macro``) keeps the least lead at SS (21.3 ps)
and the dwell log (``u_host.u_dwell_log.u_bank.u_macro``) at FF (8.1 ps).
Every SRAM still arrives ahead of the register mean. The latest sink is a
carrier register (``u_car.z_slot_i[1][10]``) in every mode and corner. The
spread over the registers alone is 27.3 ps at SS (36.1 ps in r29), inside the
50 ps to which the tree builder is bounded.

The largest slew at a clock pin is at a configuration register
(``u_host.u_config.sched_q[25][3]``) at SS and at an equalizer tap register
(``u_eq.g_tap[3].u_tap.correlation_q[15]``) at FF. On the host registers it
is 33.6 ps at SS (``u_host.dropped_q[1]``) and 22.6 ps at FF
(``u_host.u_ingress.data_q[1]``), from clk_host or from clk_scan alike.

Inside the trees the slew is larger. At SS it reaches 68.3 ps at the clk_host
input of the test multiplexer, 66.3 ps at its clk_scan input in shift and
capture, and 64.4 ps at a leaf buffer of the clk_core tree
(``clkbuf_leaf_6__018829_``). At FF the largest is 54.8 ps, at the input of
the BUFx12f that clocks statistics bank 0 (``sram_clock14365``). In r29 the
largest was 75.6 ps at SS, at the BUFx24 that clocked capture bank 2. The
constraints set no slew limit on clock paths.

Capture
-------

In capture both trees run from the clk_scan pin, the core registers through
the switch's scan leg and the host registers through the test multiplexer.
The sign-off times the paths between them as ordinary paths of one clock, so
the offset between the two trees counts directly against hold on the paths
from the host registers into the core. The figures count from the first cell
behind the pin:

.. list-table:: clk_scan insertion to the host registers in capture, run r31 (ps)
   :header-rows: 1

   * - corner
     - min
     - mean
     - max
     - core register mean behind the host register mean
   * - SS
     - 191.0
     - 194.4
     - 196.7
     - 57.1 (r29: 71.0)
   * - FF
     - 117.2
     - 121.9
     - 124.6
     - 39.0 (r29: 50.0)

With the port driver (30.3 ps at SS, 14.6 ps at FF) the host register mean
is 224.7 ps at SS and 136.5 ps at FF after the driver's edge. The same tree
clocks the host registers in shift, but the shift session has no host domain
and does not report it. The offset is smaller than in r29 because the core
tree came out faster while the host tree is a little slower (host register
mean 194.4 against 189.1 ps at SS).

Tree
----

Below the switch the tree is the same in every mode. It has 1,259 cells: 983
SLVT buffers and 276 clock gates. 14 of the gates (ICGx2) are those of the
``clock_gate`` wrapper in the RTL and 262 (ICGx1) were added by synthesis from
register enables, as in r29. The buffers are 255 BUFx4, 579 BUFx6f, 39
BUFx8, 105 BUFx12f, 4 BUFx16f and one BUFx24 (r29: 261, 215, 290, 97, 4 and
one). The tree reaches 16,773 registers and the seven SRAMs. 8,692 registers
have five cells above them, 8,081 have six and the SRAMs four.

The clk_a and clk_b trunks are one BUFx12f and one BUFx6f each, and the
clk_scan trunk is one BUFx12f. clk_host's tree has 74 cells over 1,460
registers: 63 buffers, its test multiplexer and 10 clock gates (3 of the RTL,
7 from synthesis). 1,311 of its registers have five cells above them and 149
have six. Seen from the clk_scan pin in capture, the same tree has the
clk_scan buffer above it, so 1,311 host registers have six cells above them
and 149 have seven.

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
