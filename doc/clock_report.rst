Sifaka-EVM clock report
=======================

clk_core reaches every analyzer register and all seven SRAMs from one of three
pins: clk_a in func_a, clk_b in func_b and clk_scan in shift. Each pin feeds
its own leg of the clock switch (``u_clock_switch``), a kit clock gate, and
the OR3 that joins the legs drives the tree. clk_host has its own tree from
the east edge through the test multiplexer. The structure and its budget are
in the specification (*Sifaka-EVM specification*, *Clocks* and *Clock
structure*).

The figures below were measured by ``make clock-report`` on the routed
database of run r25, the release 1.3 layout built from the layout inputs of
commit 346ee91, with its extracted parasitics, one timing session for each
mode and corner. Release 1.4 (run r27) changes metal only and puts two spare
flops on the ungated leaf clknet_leaf_313, whose wire is routed again. Its
report gives every insertion, skew, SRAM lead and slew figure below to the
tenth of a ps, with 16,950 registers where r25 has 16,948 (9,292 with five
cells above them); only clk_core's mean tree delay in func_b at SS moves, by
0.1 ps, and the clk_host register mean at FF by 0.1 ps. The own clock checks on that layout (insertion in func_a and
func_b, skew in every mode and corner) pass, and the whole sign-off of the
same layout gives SIGNOFF PASS with its own clock checks. The full report,
with every SRAM and the cell counts, is
``build/clock_report/clock_report.txt``, and the same figures are in
``clock_report.csv`` beside it. The SRAMs have a typical view only, so their
clock pin loads, and with them the SRAM arrivals, are estimates at SS and FF.

How it is measured
------------------

Times are late arrivals of the rising edge. Insertion counts from the pin: the
constraints put a BUFx4 driver on every port, and the timer adds its delay to
the wire behind the port, so the arrival at the first cell behind the pin is
taken off every insertion figure. In func_a and func_b that cell is the trunk's
head buffer, about 3 um of wire from the pin. In shift it is the buffer that
the clock-tree stage places on clk_scan. The clk_scan pin of release 1.3 lies
below capture bank 2, so that buffer stands beside the bank, and 24.6 um of
wire joins it to the pin (13.2 um in r22). The split is:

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
     - r22 (release 1.2)
     - r25 (release 1.3)
   * - clk_a
     - 110.4 um, no rule, 0.032 um wide
     - 110.3 um, 0.160 um wide, 0.144 um apart (100.8 um on M6, 1.3 um
       on M7)
   * - clk_b
     - 109.1 um, no rule, 0.032 um wide
     - 109.2 um, 0.160 um wide, 0.144 um apart (91.4 um on M6, 8.1 um
       on M7)
   * - clk_scan
     - 197.8 um, rule of 0.064 um written at 0.032 um
     - 202.0 um, 0.160 um wide, 0.144 um apart (91.1 um on M6, 105.7 um
       on M7)

On r22 the report fails with all three runs at the default width. On r25
every M6 and M7 segment of the three runs is 0.160 um wide.

Skew is the spread of the arrivals over a domain's registers and SRAM clock
pins, against the specification's 80 ps. An SRAM's lead is how far its clock
arrives ahead of the mean of the registers. Clock gates and cells that drive a
clock onward are part of the tree, not sinks.

In shift, scan_mode and scan_en are held at 1. The timer passes no rising edge
through a clock gate whose enable or test enable is held at 1, which would
leave the scan leg and every gated register without a clock, since each
functional gate takes scan_en on its test enable. The report therefore moves
those two constants from the ports onto every load behind their buffers and
inverters, and leaves the clock gates' enables free. Every other cell sees the
same values, so the clock arrivals are those of the mode.

Results
-------

.. list-table:: clk_core insertion from the pin, run r25 (ps)
   :header-rows: 1

   * - mode
     - corner
     - min
     - mean
     - max
     - trunk
     - switch
     - tree
   * - func_a
     - SS
     - 238.3
     - 262.5
     - 277.5
     - 59.7
     - 32.9
     - 145.7 to 185.0
   * - func_a
     - FF
     - 146.9
     - 166.5
     - 182.1
     - 37.3
     - 19.4
     - 90.2 to 125.3
   * - func_b
     - SS
     - 242.2
     - 266.5
     - 281.5
     - 60.8
     - 35.7
     - 145.7 to 185.0
   * - func_b
     - FF
     - 149.8
     - 169.4
     - 184.9
     - 38.5
     - 21.0
     - 90.2 to 125.4
   * - shift
     - SS
     - 233.2
     - 257.4
     - 272.5
     - 47.6
     - 39.8
     - 145.8 to 185.1
   * - shift
     - FF
     - 145.0
     - 164.6
     - 180.1
     - 31.1
     - 23.6
     - 90.3 to 125.4

The specification limits insertion to 350 ps in func_a and func_b, and the
largest figure is 281.5 ps (func_b, SS). With the 25.8 ps of the port driver
it is 307.3 ps, 42.7 ps inside the limit. func_a has 277.5 ps, or 303.3 ps
with the driver. Shift's insertion is reported only. Its first cell is the
clk_scan buffer, 30.8 ps (SS) after the driver's edge, and with the driver the
latest register is 303.3 ps behind that edge at SS.

Against r22 the tree is about 15 ps later at SS (145.7 to 185.0 ps against
130.3 to 169.1 ps), because 7,658 registers now have six cells above them,
against 2,007 in r22. The trunks changed little with the wide runs (func_a
59.7 ps against 57.2 ps), and the shift trunk gained (47.6 ps against 48.9 ps
at SS, 31.1 ps against 36.8 ps at FF).

.. list-table:: Skew, SRAM lead and clock pin slew, run r25 (ps)
   :header-rows: 1

   * - mode
     - corner
     - clk_core skew
     - registers alone
     - SRAM lead
     - clk_host skew
     - largest slew at a clock pin
   * - func_a
     - SS
     - 39.3
     - 28.6
     - 16.1 to 24.2
     - 7.5
     - 40.6
   * - func_a
     - FF
     - 35.1
     - 26.2
     - 3.3 to 19.6
     - 6.7
     - 25.7
   * - func_b
     - SS
     - 39.3
     - 28.6
     - 16.1 to 24.2
     - 7.5
     - 40.6
   * - func_b
     - FF
     - 35.1
     - 26.2
     - 3.3 to 19.6
     - 6.7
     - 25.7
   * - shift
     - SS
     - 39.3
     - 28.6
     - 16.1 to 24.2
     - no registers
     - 40.6
   * - shift
     - FF
     - 35.1
     - 26.2
     - 3.3 to 19.6
     - no registers
     - 25.7

Every domain is within 80 ps in every mode and corner. The earliest sink is
an SRAM at both corners, because the SRAM branches are built to arrive early:
capture bank 3 (``u_host.u_capture.u_bank3.u_macro``) at SS and capture bank 2
(``u_host.u_capture.u_bank2.u_macro``) at FF. At FF the SRAM leads shrink to
3.3 to 19.6 ps, and statistics bank 0 (``u_stat.u_bank0.u_macro``) keeps the
least, 16.1 ps at SS and 3.3 ps at FF. Every SRAM still arrives ahead of the
register mean. The latest sink is an equalizer tap register
(``u_eq.g_tap[3].u_tap.correlation_q[23]``) in every mode and corner. The
spread over the registers alone grew from 19.1 ps in r22 to 28.6 ps at SS,
still inside the 50 ps to which the tree builder is bounded. The largest
slew at a clock pin is at a register of the equalizer's tag line
(``u_eq.tag_line[3][17]``) at SS and of the statistics packer
(``u_stat.u_packer.held_err_sum[18]``) at FF. On clk_host it is
37.0 ps at SS and 23.6 ps at FF. In shift the test multiplexer passes
clk_scan to the host registers, so clk_host reaches none.

Inside the trees the slew is larger. At SS it reaches 73.4 ps at the input of
the buffer that clocks statistics bank 1 (``sram_clock8782``, 62.5 ps at FF)
and 67.1 ps at the clk_host input of the test multiplexer. In r22 the
clk_scan run reached the scan leg's gate with 79.2 ps at SS. With the run
routed wide, no trunk or tree cell input in shift sees more than the 73.4 ps
of that SRAM buffer. The constraints set no slew limit on clock paths.

Below the switch the tree is the same in every mode. It has 1,258 cells:
964 SLVT buffers and 294 clock gates. 14 of the gates (ICGx2) are those of the
``clock_gate`` wrapper in the RTL and 280 (ICGx1) were added by synthesis from
register enables. The buffers are 334 BUFx4, 265 BUFx6f, 276 BUFx8, 83
BUFx12f, 4 BUFx16f and 2 BUFx24. Since release 1.3 the tree builder sizes
each leaf buffer for its cluster's load, from BUFx4 to BUFx12f. The 806
buffers that drive registers are 298 BUFx4, 181 BUFx6f, 273 BUFx8 and 54
BUFx12f, where r22 had 514 BUFx12f among 524 buffers. The seven SRAM buffers
are one BUFx6f, three BUFx8, one BUFx12f and two BUFx24. The tree reaches
16,948 registers and the seven SRAMs. 9,290 registers have five cells above
them, 7,658 have six and the SRAMs four.

The clk_a and clk_b trunks are one BUFx12f and one BUFx6f each, and the
clk_scan trunk is one BUFx12f. clk_host's tree has 86 cells over 1,460
registers: 75 buffers, its test multiplexer and 10 clock gates (3 of the RTL,
7 from synthesis). 391 of its registers have five cells above them and 1,069
have six.

Plan switch
-----------

The specification's last requirement asks that a switch from plan A to B and
back under traffic put no pulse narrower than half a clk_a period on clk_core,
and that the analyzer relock within 4,000 symbols. The plan-switch check
(``make plan-switch``) runs the RTL with a pulse-width checker on the switch
output. It was run on the RTL of release 1.3 (commit 346ee91), with every
clock gate in, and gave the same narrowest pulses and the same largest relock
as on releases 1.1 and 1.2:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
   * - narrowest clk_core high / low pulse
     - 0.500 ns
     - 0.500 / 0.500 ns
   * - relock (STATUS locked), in symbols of the new plan
     - 4,000
     - 2,504 at most
   * - first mrk_frame on the frames again
     - 12,000 (the check's own bound)
     - 2,902 symbols at most

The 30 switches are two single ones, 24 two-command bursts at gaps of 0 to 5
clk_host cycles, two three-command bursts, and a switch to plan B while clk_a
is stopped low, recovered by rst_clock_n, with the switch back once clk_a runs
again. The largest relock came after the three-command burst A, B, A. The
check ends with PLAN SWITCH PASS. Its failing twin, in which each switch leg
ignores the other, gave low pulses down to 0.005 ns on the same RTL and
failed, as it must.
