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
database of run r35, the release 2.3 layout, with the parasitics extracted
for the hand-off. There is one timing session for each of the six modes at
SS and at FF. The full report, with every SRAM and the cell counts, is
``build/clock_report/clock_report.txt``, and the same figures are in
``clock_report.csv`` beside it. The SRAMs have a typical view only, so their
clock pin loads, and with them the SRAM arrivals, are estimates at SS and FF.

Release 2.3 lays the block out again from its changed RTL (the clock switch,
the egress, the statistics and the capture), from synthesis in the same
outline, pins and flow, so every figure here is new. Where a figure is
compared, the comparison is with run r31, the layout of releases 2.1 and 2.2.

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
     - r35 (release 2.3)
   * - clk_a
     - 105.2 um (101.8 um on M6, 2.4 um on M7)
     - 107.9 um (102.1 um on M6, 5.0 um on M7)
   * - clk_b
     - 103.7 um (100.9 um on M6, 0.6 um on M7)
     - 106.7 um (101.6 um on M6, 3.3 um on M7)
   * - clk_scan
     - 199.6 um (76.1 um on M6, 104.3 um on M7)
     - 199.4 um (91.1 um on M6, 106.2 um on M7)

The rest of each run in r35 is 2.1 um at most, on M4 and M5. Every M6 and M7
segment of the three runs is 0.160 um wide, the rule's width (the rule also
sets 0.144 um spacing), in both layouts, so the check passes on r35.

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

.. list-table:: clk_core insertion from the pin, run r35 (ps)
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
     - 234.8
     - 262.1
     - 280.9
     - 56.0
     - 34.9
     - 143.9 to 190.1
   * - func_a, func_a_g2
     - FF
     - 149.8
     - 165.9
     - 179.1
     - 33.6
     - 20.5
     - 95.8 to 125.1
   * - func_b, func_b_g2
     - SS
     - 234.5
     - 261.8
     - 280.6
     - 55.9
     - 34.6
     - 144.0 to 190.1
   * - func_b, func_b_g2
     - FF
     - 149.9
     - 166.0
     - 179.2
     - 33.7
     - 20.5
     - 95.8 to 125.1
   * - shift, capture
     - SS
     - 227.9
     - 255.2
     - 274.0
     - 45.3
     - 38.6
     - 144.0 to 190.2
   * - shift, capture
     - FF
     - 147.5
     - 163.5
     - 176.8
     - 28.6
     - 23.1
     - 95.8 to 125.1

Shift and capture take clk_core along the same path, and their sessions give
the same figures to the tenth of a ps.

The specification limits insertion to 350 ps in every functional mode, and
the largest figure is 280.9 ps (func_a and func_a_g2, SS). With the 25.8 ps
of the port driver it is 306.7 ps, 43.3 ps inside the limit. func_b has
280.6 ps, or 306.4 ps with the same 25.8 ps of driver. The report gives shift
and capture without a limit. Their first cell is the clk_scan buffer, 30.5 ps
(SS) after the driver's edge, and with the driver the latest register is
304.6 ps behind that edge at SS.

Against r31 the latest register in func_a arrives 9.3 ps later with the
driver (306.7 against 297.4 ps at SS). The trunk is 1.3 ps faster (56.0
against 57.3 ps) and the switch about the same (34.9 against 34.5 ps), so the
loss is in the tree, whose latest sink moved from 179.9 to 190.1 ps and whose
mean from 166.7 to 171.2 ps. The new tree has fewer cells than r31's (1,234
against 1,259) but more clock gates (303 against 276), and 240 registers
have seven cells above them, where no register in r31 had more than six. We
have not traced why it came out slower.

Skew, SRAM lead and slew
------------------------

.. list-table:: Skew, SRAM lead and clock pin slew, run r35 (ps)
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
     - 46.1
     - 30.7
     - 17.3 to 27.3
     - 15.7 (clk_host)
     - 40.0
   * - func_a, func_b, func_a_g2, func_b_g2
     - FF
     - 29.3
     - 22.7
     - 7.7 to 16.1
     - 13.1 (clk_host)
     - 26.8
   * - shift
     - SS
     - 46.1
     - 30.7
     - 17.3 to 27.3
     - no host domain
     - 40.0
   * - shift
     - FF
     - 29.3
     - 22.7
     - 7.7 to 16.1
     - no host domain
     - 26.8
   * - capture
     - SS
     - 46.1
     - 30.7
     - 17.3 to 27.3
     - 15.7 (clk_scan)
     - 40.0
   * - capture
     - FF
     - 29.3
     - 22.7
     - 7.7 to 16.1
     - 13.1 (clk_scan)
     - 26.8

Every domain is within 80 ps in every mode and corner, and every session of
the report says so. In r31 clk_core had 42.2 ps at SS and 29.2 ps at FF, so
the band is 3.9 ps wider at SS and 0.1 ps wider at FF. clk_host has widened
more, to 15.7 ps at SS and 13.1 ps at FF against 5.7 and 7.4 ps in r31. At
SS its earliest register is ``u_host.u_answer_queue.write_q[2]`` and its
latest ``u_host.u_command_queue.entry_q[1][42]``.

The earliest sink is capture bank 3 (``u_host.u_capture.u_bank3.u_macro``)
at SS and capture bank 0 (``u_host.u_capture.u_bank0.u_macro``) at FF. They
lead the register mean by 27.3 ps and 16.1 ps. In r31 statistics bank 1
(``u_stat.u_bank1.u_macro``) was the earliest at both corners, with 29.0 ps
at SS and 17.9 ps at FF, and it now leads by 25.2 ps and 10.0 ps. The band
with the SRAMs is 15.4 ps wider than over the registers alone at SS and
6.6 ps wider at FF (r31: 14.9 and 3.1 ps). Capture bank 2
(``u_host.u_capture.u_bank2.u_macro``) keeps the least lead at SS (17.3 ps)
and statistics bank 0 (``u_stat.u_bank0.u_macro``) at FF (7.7 ps). Every
SRAM still arrives ahead of the register mean. The latest sink is a carrier
register (``u_car.constants[4][55]``) in every mode and corner. The spread
over the registers alone is 30.7 ps at SS (27.3 ps in r31), inside the 50 ps
to which the tree builder is bounded.

At SS the largest slew at a clock pin is 40.0 ps, at capture bank 1
(``u_host.u_capture.u_bank1.u_macro``). At FF it is 26.8 ps, at a statistics
register (``u_stat.u_frame.fill_delta_sum[103]``). On the host registers the
largest is 39.7 ps at SS and 23.4 ps at FF, both at
``u_host.u_crossing.answer_word_q[38]`` and the same from clk_host or from
clk_scan.

Inside the trees the slew is larger. The largest is at the input of the
BUFx16f that clocks the dwell log (``sram_clock20525``), 73.2 ps at SS and
67.1 ps at FF. In the clk_host tree it reaches 66.8 ps at SS at the clk_host
input of the test multiplexer, and at FF 31.6 ps at a leaf buffer
(``clkbuf_leaf_1__018841_``). Seen from clk_scan in capture, the host tree
has 63.7 ps at SS at the input of the clk_scan head buffer and 46.6 ps at FF
at the multiplexer's clk_scan input. In r31 the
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

.. list-table:: clk_scan insertion to the host registers in capture, run r35 (ps)
   :header-rows: 1

   * - corner
     - min
     - mean
     - max
     - core register mean behind the host register mean
   * - SS
     - 181.9
     - 192.2
     - 197.6
     - 63.0 (r31: 57.1)
   * - FF
     - 109.9
     - 118.1
     - 123.1
     - 45.5 (r31: 39.0)

With the port driver (30.5 ps at SS, 14.7 ps at FF) the host register mean
is 222.7 ps at SS and 132.8 ps at FF after the driver's edge. The same tree
clocks the host registers in shift, but the shift session has no host domain
and does not report it. The offset is larger than in r31 because the core
tree came out slower while the host tree is a little faster (host register
mean 192.2 against 194.4 ps at SS, core register mean 255.2 against
251.5 ps).

Tree
----

Below the switch the tree is the same in every mode. It has 1,234 cells: 931
SLVT buffers and 303 clock gates. 14 of the gates (ICGx2) are those of the
``clock_gate`` wrapper in the RTL and 289 (ICGx1) were added by synthesis from
register enables, as in r31 (14 and 262). The buffers are 253 BUFx4, 502
BUFx6f, 47 BUFx8, 120 BUFx12f, 7 BUFx16f and two BUFx24 (r31: 255, 579, 39,
105, 4 and one). The tree reaches 16,768 registers and the seven SRAMs.
9,267 registers have five cells above them, 7,261 have six, 240 have seven
and the SRAMs four. In r31 8,692 registers had five and 8,081 had six.

The clk_a and clk_b trunks are one BUFx12f and one BUFx6f each, and the
clk_scan trunk is one BUFx12f. clk_host's tree has 96 cells over 1,485
registers: 85 buffers, its test multiplexer and 10 clock gates (3 of the RTL,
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
