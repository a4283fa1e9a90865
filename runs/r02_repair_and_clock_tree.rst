r02 and r03: placement repair and the first clock trees
=======================================================

r02 added setup repair to the placement stage (``make place``, flow of commit
3574a32) on the RTL before the equalizer rework. func_a went from -80.4 ps
(TNS -912 ps) to +5.8 ps, func_b to +246.9 ps and shift stayed at +760.7 ps,
all at SS with estimated wires. Utilization after placement: 54.8%.

The equalizer rework of commit 57b4d74 then placed at -62.8 ps (TNS -2,553 ps)
before the clock tree, in the equalizer's tap update products and the
carrier-recovery CORDIC; synthesis had traded those stages' slack for area
against its own estimate. Repair at placement reached -58.7 ps.

r03 built the first clock trees (``make cts``). The switch and the clk_host
test multiplexer were moved to the centre of their sinks, clk_a and clk_b got
a hand-built trunk of two SLVT BUFx16f from the west pins, the SRAM clock pins
were taken off the tree and hung on the nearest ungated leaf net, and setup
and hold were repaired in all three modes at SS and FF. Setup met in every
mode (func_a +2.8 ps, func_b +128.3, shift +552.9); hold ended at +5.4 ps
after about 1,240 hold buffers. SLVT cells were 8.7% of about 97,000 placed
instances.

The insertion delay missed its limit:

.. list-table::
   :header-rows: 1

   * - mode
     - trunk
     - switch
     - tree
     - insertion (min to max)
     - spread
   * - plan
     - 50
     - 45
     - 230
     - at most 350
     - at most 80
   * - func_a
     - 97.8
     - 33.7
     - 162.0 to 234.6
     - 293.5 to 366.1
     - 72.6
   * - func_b
     - 98.4
     - 34.9
     - 162.1 to 234.7
     - 295.4 to 368.0
     - 72.6

Of the 98 ps of trunk, 26 ps is the port's BUFx4 driver into the 10 fF load
that the limits put on every port, clocks included, 28 ps the pin-side
buffer, 18 ps the 106 um run and 25 ps the switch-side buffer. The SRAM clock
pins, hung by distance, arrived between 15.9 ps early and 29.4 ps late against
the register mean; capture bank 2 lay 80.0 ps from the farthest register, at
the edge of the skew band. The double-spacing rule went on the short net
beside the switch instead of the long run, because the inserted buffers
named the nets the other way round.

Fixes that follow: fewer trunk stages and a shorter trunk, the tree's late
tail read and cut, SRAM pins hung by arrival, and the rule moved onto the
long run. Global routing of r03 finished but stopped at the antenna check,
which ASAP7's LEF cannot serve (it has no antenna rules); the check was
removed from the stage. No detailed route was run.
