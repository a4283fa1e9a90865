Sifaka-EVM clock report
=======================

clk_core reaches every analyzer register and all seven SRAMs from one of three
pins: clk_a in func_a, clk_b in func_b and clk_scan in shift. Each pin feeds its
own leg of the clock switch (``u_clock_switch``), a kit clock gate, and the OR3
that joins the legs drives the tree. clk_host has its own tree from the east
edge through the test multiplexer. The structure and its budget are in the
specification (*Sifaka-EVM specification*, *Clocks* and *Clock structure*).

The figures below were measured by ``make clock-report`` on the routed
database of run r18 (commit 1c8e083) with its extracted parasitics, one
timing session for each mode and corner. The release run r19 (release 1.1,
commit 6034588) rebuilt that database byte for byte from a clean checkout,
and its own clock checks passed, so these are the figures of the release. The full report, with every
SRAM and the cell counts, is ``build/clock_report/clock_report.txt``, and the
same figures are in ``clock_report.csv`` beside it. The SRAMs have a typical
view only, so their clock pin loads, and with them the SRAM arrivals, are
estimates at SS and FF.

How it is measured
------------------

Times are late arrivals of the rising edge. Insertion counts from the pin: the
constraints put a BUFx4 driver on every port, and the timer adds its delay to
the wire behind the port, so the arrival at the first cell behind the pin is
taken off every insertion figure. In func_a and func_b that cell is the trunk's
head buffer, 3 um from the pin. In shift it is the buffer that the clock-tree
stage has placed on clk_scan since run r12, 18 um from the pin. The split is:

- trunk: pin to the clock input of the leg's gate;
- switch: through the gate and the OR3;
- tree: from the OR3 output to each register and SRAM clock pin.

Skew is the spread of the arrivals over a domain's registers and SRAM clock
pins, against the specification's 80 ps. An SRAM's lead is how far its clock
arrives ahead of the mean of the registers. Clock gates and cells that drive a
clock onward are part of the tree, not sinks.

In shift, scan_mode and scan_en are held at 1. The timer passes no rising edge
through a clock gate whose enable or test enable is held at 1, which would
leave the scan leg and the gated registers without a clock. The report
therefore moves those two constants from the ports onto every load behind
their buffers and inverters, and leaves the clock gates' enables free. Every
other cell sees the same values, so the clock arrivals are those of the mode.

Results
-------

.. list-table:: clk_core insertion from the pin, run r18 (ps)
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
     - 224.9
     - 253.9
     - 267.1
     - 57.5
     - 34.2
     - 133.2 to 175.4
   * - func_a
     - FF
     - 147.3
     - 166.0
     - 179.7
     - 37.6
     - 20.0
     - 89.7 to 122.0
   * - func_b
     - SS
     - 226.1
     - 255.1
     - 268.3
     - 58.3
     - 34.5
     - 133.2 to 175.5
   * - func_b
     - FF
     - 148.6
     - 167.3
     - 181.0
     - 38.5
     - 20.5
     - 89.7 to 122.1
   * - shift
     - SS
     - 227.9
     - 256.9
     - 270.1
     - 54.4
     - 40.2
     - 133.3 to 175.6
   * - shift
     - FF
     - 156.3
     - 175.0
     - 188.7
     - 42.3
     - 24.4
     - 89.7 to 122.1

The specification limits insertion to 350 ps in func_a and func_b, and the
largest figure is 268.3 ps (func_b, SS). With the 25.9 ps of the port driver
it is 294.2 ps. Shift's insertion is reported only. Its first cell is the
clk_scan buffer, 30.3 ps (SS) after the driver's edge, and with the driver the
latest register is 300.5 ps behind that edge at SS.

.. list-table:: Skew, SRAM lead and clock pin slew, run r18 (ps)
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
     - 42.2
     - 32.6
     - 17.1 to 29.0
     - 7.3
     - 36.3
   * - func_a
     - FF
     - 32.4
     - 32.4
     - 7.7 to 16.2
     - 6.3
     - 25.4
   * - func_b
     - SS
     - 42.2
     - 32.6
     - 17.1 to 29.0
     - 7.3
     - 36.3
   * - func_b
     - FF
     - 32.4
     - 32.4
     - 7.7 to 16.2
     - 6.3
     - 25.4
   * - shift
     - SS
     - 42.2
     - 32.6
     - 17.1 to 29.0
     - no registers
     - 36.3
   * - shift
     - FF
     - 32.4
     - 32.4
     - 7.7 to 16.2
     - no registers
     - 25.4

Every domain is within 80 ps in every mode and corner. At SS the earliest
sink is an SRAM (``u_stat.u_bank1.u_macro``), because the SRAM branches are
built to arrive early. At FF the SRAM leads shrink to 16.2 ps at most, as the
specification expects, and the earliest sink is an equalizer register
(``u_eq.valid[22]``). The latest is a result FIFO register
(``u_host.u_result_fifo.word_q[7][60]``) in every mode and corner. The largest
slew at a clock pin is at a register of the statistics reducer
(``u_stat.u_reducer.ring_slot[50]``), and on clk_host it is 30.0 ps at SS. In
shift the test multiplexer passes clk_scan to the host registers, so clk_host
reaches none.

Inside the trees the slew is larger. At SS it reaches 75.0 ps at the input of
a buffer on an SRAM branch of clk_core (``sram_clock10912``) and 64.4 ps at the
clk_host input of the test multiplexer. In shift the run from the clk_scan
buffer, near the south pin, to the scan leg's gate in the middle of the core
reaches that gate with 94.3 ps at SS (89.3 ps at FF). The buffer took this
from 173.4 ps in run r07, but the run is still long. The constraints set no
slew limit on clock paths.

Below the switch the tree is the same in every mode. It has 536 cells: 530
SLVT buffers (508 of them BUFx12f) and the six clock gates of the gated
register groups. 15,434 sinks have five cells above them, 2,395 have six and
the seven SRAMs four. The clk_a and clk_b trunks are one BUFx12f and one
BUFx6f each, the clk_scan trunk is one BUFx12f, and clk_host's tree has 48
buffers, its test multiplexer and one clock gate.

Plan switch
-----------

The specification's last requirement asks that a switch from plan A to B and
back under traffic put no pulse narrower than half a clk_a period on clk_core,
and that the analyzer relock within 4,000 symbols. The plan-switch check
(``make plan-switch``) runs the RTL with a pulse-width checker on the switch
output. When it was added, at commit 0f9958f, it measured no clk_core pulse
under 0.500 ns over 30 switches, back-to-back plan bursts and a stopped clock,
and relock within 2,500 symbols. The release run r19 ran it again on the RTL
of release 1.1, which has not changed since the second review fix (commit
c62fc1c):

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
ignores the other, gives low pulses down to 0.005 ns and fails, as it must.
