r04: smaller units, placement met
=================================

The CI flow on a fresh clone of commit 3574a32 (``make place``), after the
equalizer moved to one shared sample line and the statistics unit was cut by
a quarter, both with their outputs unchanged cycle for cycle.

.. list-table::
   :header-rows: 1

   * - figure
     - r01 (EQ_TAPS 6)
     - r04 (EQ_TAPS 4)
   * - synthesized cells
     - 100,928
     - 84,678
   * - registers
     - 21,113
     - 18,192
   * - placed instances (DEF components, SRAMs, taps and end caps included)
     - about 106,700 without taps
     - 95,247
   * - core
     - 225.50 x 187.92 um
     - 212.98 x 177.12 um
   * - starting utilization
     - 53.9%
     - 53.6%
   * - placed WNS func_a / func_b / shift
     - -82.0 / +160.5 / +759.3 ps
     - +6.3 / +248.8 / +759.6 ps

From the placement log::

    placed: func_a setup WNS 6.3 ps TNS 0.0 ps, hold WNS 32.1 ps TNS 0.0 ps
    placed: func_b setup WNS 248.8 ps TNS 0.0 ps, hold WNS 32.1 ps TNS 0.0 ps
    placed: shift setup WNS 759.6 ps TNS 0.0 ps, hold WNS 32.1 ps TNS 0.0 ps

The same run's floorplan check first failed with 15,657 misses: setup repair
had put inverters on scan paths, which the check did not follow. With the
check following inverters and hold buffers, all eight chains trace from
scan_in to scan_out (2,387 or 2,388 flops on each clk_core chain, 1,454 on the
clk_host chain).

The size is still about twice the plan's 50,000 placed instances. The
remaining weight is in the registers the specification's pipeline asks for
(18,192) and the equalizer's sixteen partial-product multipliers a tap; a
shared multiplier over the two cycles of each symbol is the next cut and has
not been made.
