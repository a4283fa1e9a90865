r18 and r19: core margin in the frozen die, release 1.1
=======================================================

Release 1.0 (r17) missed one own target: the two review fixes grew the scan
netlist to 14,726.7 um2 after the outline was frozen at r07, so it filled the
frozen core to 55.8% against the specification's 54% (tolerance one point).
The die is held by the sign-off goals (at most 39,427 um2) and the design
stays as reviewed, so the free figure is the margin between core and die. It
was 2.16 um, chosen so that the core edge lies on both the row grid and the
macros' 0.048 um M4 pin grid, and it holds no ring and no other structure.
The floorplan now keeps the frozen die and takes the core to a 1.08 um
margin (four rows), 215.136 x 179.280 um, still 1.2:1::

    floorplan: frozen die 217.296 x 181.440 um kept, core 215.136 x 179.280 um, utilization 54.6%

The first build of that floorplan stopped in detailed routing: 1,229 SRAM pins
had no access point (DRT-0073), because banks flush with the new core edge
stood at y = 1.08 and 96.36 um, off the 0.048 um grid of their M4 pins. The
macro stage now puts each bank on that grid up to 0.024 um inside the core
edge, a gap in which no row fits, and the floorplan rule check counts a gap
under one row as flush. The drop analysis's feed points moved with the M7
straps (``signoff/power_sources.toml``), and a new own check holds them to
the routed layout, with the old feed points as its failing case.

The second build routed with 0 router violations. Detailed routing left one
hold miss at FF (-3.8 ps, scan input of ``u_acq.u_sof_correlator.line_q[31][4]``),
and the ECO stage repaired it on the routed database::

    ECO: 139 cells added, 44 resized, 0 removed, 0 moved; 277 nets routed again in 4 s, 0 router violations
    ECO: every miss repaired

r18 is the whole sign-off run on that database with ``--record`` (commit
1c8e083's layout, runs/signoff.csv written, SIGNOFF PASS, 29 passed). r19 is
``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit 6034588
with an empty build folder. Its routed DEF is byte for byte r18's (sha256
56cbf51c...), the sign-off command ended ``SIGNOFF PASS sifaka_evm: 30
passed`` (rebuilt, slack, drc and record among them), and every own
simulation and check passed: plan switch (narrowest pulse 0.500 ns, relock
within 2,504 symbols, frames within 2,902), reset X, scan shift, clock
insertion and skew, SLVT 7.57%, outline (54.57%), contacts and feed points.
``make signoff`` exited 0 after 90 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - r16 / r17
     - r18 / r19
   * - starting utilization
     - 55.79%
     - 54.57%
   * - setup slack at SS, func_a / func_b / shift
     - +20.3 / +167.3 / +611.7 ps
     - +29.8 / +188.9 / +604.6 ps
   * - hold slack at FF, worst (shift)
     - +9.6 ps
     - +11.5 ps
   * - clk_core insertion, func_b at SS (clock report)
     - 279.8 ps
     - 268.3 ps
   * - clk_core skew at SS
     - 53.4 ps
     - 42.2 ps
   * - static drop, VSS
     - 1.52%
     - 1.64%
   * - SLVT share
     - 14.50%
     - 7.57%
   * - placed cells
     - 97,086
     - 96,980

Worst paths of r18: func_a setup at SS +29.8 ps from
``u_eq.g_tap[1].u_tap.old_i[2]`` to ``ei_xi_low[19]`` of the same tap, 29
stages in 904 ps, mostly the full adders of the tap's product; hold at FF
+11.5 ps from s_axis_tdata[53] in shift, behind two hold buffers. The next
step on the setup path would be a faster adder map for the tap product.

The VSS drop grew from 1.52% to 1.64% because the rows now reach 1.08 um
closer to the south and north edges, beyond the last M8 strap of the rail.
Not run: the DRC deck outside its 84 sampled windows, and any simulation of
the routed netlist with delays.
