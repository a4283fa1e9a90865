Sifaka-EVM clock report
=======================

clk_core reaches every analyzer register and all seven SRAMs from one of three
pins: clk_a in func_a, clk_b in func_b and clk_scan in shift and capture. Each
pin feeds its own leg of the clock switch (``u_clock_switch``), a kit clock
gate, and the OR3 that joins the legs drives the tree. clk_host has its own
tree from the east edge through the test multiplexer, which passes clk_scan
to the host registers instead in shift and capture. The structure and its
budget are in the specification (*Sifaka-EVM specification*, *Clocks* and
*Clock structure*).

The figures below were measured by ``make clock-report`` on the routed
database of run r29, the release 2.0 layout built from the layout inputs of
commit 5e9bb36, with the parasitics extracted for the hand-off. There is one
timing session for each of the four modes at SS and at FF. The full report,
with every SRAM and the cell counts, is ``build/clock_report/clock_report.txt``,
and the same figures are in ``clock_report.csv`` beside it. The SRAMs have a
typical view only, so their clock pin loads, and with them the SRAM arrivals,
are estimates at SS and FF.

Release 2.0 lays the block out again, so every figure here is new. Where a
figure is compared, the comparison is with run r25, the release 1.3 layout
that release 1.4 kept under its metal-only change.

How it is measured
------------------

Times are late arrivals of the rising edge. Insertion counts from the pin. The
constraints put a BUFx4 driver on every port, and the timer adds its delay to
the wire behind the port, so the arrival at the first cell behind the pin is
taken off every insertion figure. In func_a and func_b that cell is the
trunk's head buffer, about 3 um of wire from the pin. In shift and capture it
is the buffer that the clock-tree stage places on clk_scan. The clk_scan pin
lies below capture bank 2, so that buffer stands beside the bank, and 24.2 um
of wire joins it to the pin in r29. The split is:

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
     - r25 (release 1.3 and 1.4)
     - r29 (release 2.0)
   * - clk_a
     - 110.3 um (100.8 um on M6, 1.3 um on M7)
     - 105.3 um (99.9 um on M6, 3.5 um on M7)
   * - clk_b
     - 109.2 um (91.4 um on M6, 8.1 um on M7)
     - 104.7 um (99.7 um on M6, 0.3 um on M7)
   * - clk_scan
     - 202.0 um (91.1 um on M6, 105.7 um on M7)
     - 199.2 um (90.9 um on M6, 107.0 um on M7)

Every M6 and M7 segment of the three runs is 0.160 um wide with 0.144 um
spacing, the rule's width, in both layouts, so the check passes on r29.

Skew is the spread of the arrivals over a domain's registers and SRAM clock
pins, against the specification's 80 ps. An SRAM's lead is how far its clock
arrives ahead of the mean of the registers. Clock gates and cells that drive a
clock onward are part of the tree, not sinks.

The domains are clk_core and clk_host in func_a and func_b, and clk_core
alone in shift, where the test multiplexer passes clk_scan and clk_host
reaches no register. In capture the host registers are a domain of their own
on clk_scan. The sign-off times them against the core registers as one clock
there, so the report also gives their insertion from the clk_scan pin and how
far the core register mean lies behind theirs.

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

.. list-table:: clk_core insertion from the pin, run r29 (ps)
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
     - 234.5
     - 263.7
     - 282.4
     - 54.9
     - 34.2
     - 145.5 to 193.3
   * - func_a
     - FF
     - 150.7
     - 167.4
     - 182.8
     - 32.7
     - 20.0
     - 98.0 to 130.0
   * - func_b
     - SS
     - 235.1
     - 264.2
     - 282.9
     - 56.3
     - 33.3
     - 145.5 to 193.4
   * - func_b
     - FF
     - 151.9
     - 168.6
     - 184.0
     - 34.2
     - 19.7
     - 98.0 to 130.0
   * - shift, capture
     - SS
     - 230.9
     - 260.1
     - 278.8
     - 46.2
     - 39.2
     - 145.6 to 193.5
   * - shift, capture
     - FF
     - 150.8
     - 167.5
     - 182.8
     - 29.4
     - 23.3
     - 98.0 to 130.1

Shift and capture take clk_core along the same path, and their sessions give
the same figures to the tenth of a ps.

The specification limits insertion to 350 ps in func_a and func_b, and the
largest figure is 282.9 ps (func_b, SS). With the 25.8 ps of the port driver
it is 308.7 ps, 41.3 ps inside the limit. func_a has 282.4 ps, or 308.2 ps
with the driver. The report gives shift and capture without a limit. Their
first cell is the clk_scan buffer, 30.5 ps (SS) after the driver's edge, and
with the driver the latest register is 309.2 ps behind that edge at SS.

Against r25 the trunks are shorter and faster (func_a 54.9 against 59.7 ps at
SS), and the latest register is 8.3 ps later in the tree (193.3 against
185.0 ps). With the driver the latest register in func_a went from 303.3 to
308.2 ps. Fewer registers have six cells above them than in r25 (7,379
against 7,658), so the extra depth of the tree is not the cause, and we have
not traced it further.

Skew, SRAM lead and slew
------------------------

.. list-table:: Skew, SRAM lead and clock pin slew, run r29 (ps)
   :header-rows: 1

   * - mode
     - corner
     - clk_core skew
     - registers alone
     - SRAM lead
     - host register skew
     - largest slew at a clock pin
   * - func_a, func_b
     - SS
     - 47.9
     - 36.1
     - 19.9 to 29.2
     - 8.8 (clk_host)
     - 40.1
   * - func_a, func_b
     - FF
     - 32.0
     - 32.0
     - 6.3 to 16.7
     - 7.2 (clk_host)
     - 25.9
   * - shift
     - SS
     - 47.9
     - 36.1
     - 19.9 to 29.2
     - no host domain
     - 40.1
   * - shift
     - FF
     - 32.0
     - 32.0
     - 6.3 to 16.7
     - no host domain
     - 25.9
   * - capture
     - SS
     - 47.9
     - 36.1
     - 19.9 to 29.2
     - 8.8 (clk_scan)
     - 40.1
   * - capture
     - FF
     - 32.0
     - 32.0
     - 6.3 to 16.7
     - 7.2 (clk_scan)
     - 25.9

Every domain is within 80 ps in every mode and corner, and every session of
the report says so. In r25 clk_core had 39.3 ps at SS and 35.1 ps at FF, so
the band is 8.6 ps wider at SS and 3.1 ps narrower at FF.

At SS the earliest sink is statistics bank 0 (``u_stat.u_bank0.u_macro``),
which leads the register mean by 29.2 ps, and the band with the SRAMs is
11.8 ps wider than over the registers alone. At FF every SRAM lies inside the
register band. The earliest sink there is a carrier register
(``u_car.alpha[6]``), and capture bank 2 (``u_host.u_capture.u_bank2.u_macro``)
keeps the least lead at both corners (19.9 ps at SS, 6.3 ps at FF). Every SRAM
still arrives ahead of the register mean. The latest sink is a carrier
register (``u_car.tag_slot[6][20]``) in every mode and corner. The spread over
the registers alone is 36.1 ps at SS (28.6 ps in r25), inside the 50 ps to
which the tree builder is bounded.

The largest slew at a clock pin is at a result FIFO word
(``u_host.u_result_fifo.word_q[18][38]``) at SS and at a register of the
carrier's ideal-point table (``u_car.u_ideal_table.cosine_index[6]``) at FF.
On the host registers it is 30.8 ps at SS and 21.4 ps at FF
(``u_host.u_command_queue.entry_q[2][18]``), from clk_host or from clk_scan
alike.

Inside the trees the slew is larger. At SS it reaches 75.6 ps at the input of
the BUFx24 that clocks capture bank 2 (``sram_clock7759``, 66.5 ps at FF), and
66.6 ps at the clk_host input of the test multiplexer. In capture the host
register tree starts at the clk_scan buffer beside the pin, whose input sees
63.6 ps at SS. The constraints set no slew limit on clock paths.

Capture
-------

In capture both trees run from the clk_scan pin, the core registers through
the switch's scan leg and the host registers through the test multiplexer.
The sign-off times the paths between them as ordinary paths of one clock, so
the offset between the two trees counts directly against hold on the paths
from the host registers into the core. The figures count from the first cell
behind the pin:

.. list-table:: clk_scan insertion to the host registers in capture, run r29 (ps)
   :header-rows: 1

   * - corner
     - min
     - mean
     - max
     - core register mean behind the host register mean
   * - SS
     - 185.4
     - 189.1
     - 194.2
     - 71.0
   * - FF
     - 113.5
     - 117.4
     - 120.7
     - 50.0

With the port driver (30.5 ps at SS, 14.7 ps at FF) the host register mean
is 219.6 ps at SS and 132.1 ps at FF after the driver's edge. The same tree
clocks the host registers in shift, but the shift session has no host domain
and does not report it.

Tree
----

Below the switch the tree is the same in every mode. It has 1,144 cells: 868
SLVT buffers and 276 clock gates. 14 of the gates (ICGx2) are those of the
``clock_gate`` wrapper in the RTL and 262 (ICGx1) were added by synthesis from
register enables (280 in r25). The buffers are 261 BUFx4, 215 BUFx6f, 290
BUFx8, 97 BUFx12f, 4 BUFx16f and one BUFx24. The seven SRAM buffers are three
BUFx6f, two BUFx8, one BUFx16f and one BUFx24. The tree reaches 16,773
registers and the seven SRAMs. 9,394 registers have five cells above them,
7,379 have six and the SRAMs four.

The clk_a and clk_b trunks are one BUFx12f and one BUFx6f each, and the
clk_scan trunk is one BUFx12f. clk_host's tree has 80 cells over 1,460
registers: 69 buffers, its test multiplexer and 10 clock gates (3 of the RTL,
7 from synthesis). 1,311 of its registers have five cells above them and 149
have six. Seen from the clk_scan pin in capture, the same tree has the
clk_scan buffer above it, so 1,311 host registers have six cells above them
and 149 have seven.

Plan switch
-----------

The specification's last requirement asks that a switch from plan A to B and
back under traffic put no pulse narrower than half a clk_a period on clk_core,
and that the analyzer relock within 4,000 symbols. The plan-switch check
(``make plan-switch``) runs the RTL with a pulse-width checker on the switch
output. Run r29 ran it on release 2.0's RTL, with every clock gate in:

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
failed, as it must (r29).

Release 2.0 changes the statistics banks and the carrier unit's held lock,
and leaves the clock switch, the plan select and the carrier loop as they
were; the figures are the same as release 1.3's.
