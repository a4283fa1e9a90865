r22 and r23: shared equalizer arithmetic and the derived outline, release 1.2
=============================================================================

Release 1.2 takes three changes into one layout. The equalizer shares its
multipliers over the two cycles of a symbol (run r20, with the two reviews
E1 to E8 of the design review), which takes the flat netlist from 89,679 to
80,517 cells. The floorplan derives the outline from that scan netlist again
at 54% and 1.2:1, with the 2.16 um margin that lies on both the row grid and
the SRAM pins' M4 grid, where releases 1.0 and 1.1 kept the die frozen at
run r07. The hand-off models now take every delay and check from flat timing
with the derates (run record r10), and the ECO stage reports how far it
reroutes (run r21).

First layout at the derived outline
-----------------------------------

The first layout of the derived outline ran on the equalizer RTL before its
last register savings (not committed) with the repair after global route
aiming at zero slack, as in release 1.1. Sign-off timing (``--only
slack,electrical``) put func_a at +27.2 ps, below release 1.1's +29.8 ps,
and the worst path had moved out of the equalizer into the carrier unit's
CORDIC::

    func_a SS setup: slack +27.2 ps, group clk_core
      from u_car.u_cordic.y_stage[1][17]$_DFF_P_
      to   u_car.u_cordic.x_stage[2][17]$_DFF_P_
      30 stages, 917 ps

Global routing read +12.4 ps and the router +20.7 ps on that layout, so
the estimate after global route is about 15 ps pessimistic against sign-off's
extraction, and repair to zero there leaves whatever placement gave. The
repair after global route now aims 20 ps over the clock
(``setup_margin`` in the layout settings). On the same database that
repair touched 30 endpoints and took global route from +12.4 to +34.8 ps,
and the router from +20.7 to +40.0 ps.

r22 and r23
-----------

r22 is the flow from synthesis on commit f32a117's inputs, followed by a
whole sign-off run with ``--record`` (commit 0f41c27 holds its figures in
runs/signoff.csv). The floorplan log::

    floorplan: cells 13317.2 um2, macros 6320.2 um2, core 209.95 x 174.96 um at 53.5% utilization

Detailed routing ended with 0 router violations and no miss, so the ECO stage
left the database as it was::

    ECO: no violation, database unchanged
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 0

The sign-off run ended ``SIGNOFF PASS sifaka_evm: 29 passed``. The hand-off
models passed their comparison with flat timing at every port, mode and
corner (531 arcs each, no miss, largest difference -1.5 ps on an output
slew, which carries no derate).

r23 is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
0f41c27 with an empty build folder, followed by ``make clock-report``. Its
routed DEF is byte for byte r22's (sha256 fdbc6179...), and so are its
hand-off LEF and six models, which equal the committed views. The sign-off
command ended::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sifaka_evm: 30 passed; not applicable: frozen, antenna, levels, faults

Every own simulation and check that ``make signoff`` runs passed, each
failing case failed as it must, and ``make signoff`` exited after 81
minutes::

    FIGURE narrowest_high_ns 0.500
    RESET X PASS
    taps  mismatches  updates  frozen at W  centre tap changes
       4           0    31273          705               28310
    SCAN SHIFT PASS
    cell_mix: pass, SLVT is 8.65% of cells, limit 25%
    outline: pass
    power_sources: signoff/power_sources.toml matches build/flow/final/sifaka_evm.def

Its clock report is line for line r22's.

Before and after
----------------

Release 1.1 is runs r18 and r19 (commit 6034588); release 1.2 is r22 and
r23. Synthesized cells per unit come from the same synthesis script with the
units kept as modules (``make unit-cells``, run r20); the other figures are
the sign-off command's unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - synthesized cells, eq / acq / car / stat / host (units kept)
     - 28,780 / 10,860 / 19,576 / 11,600 / 20,130
     - 19,621 / 10,422 / 18,822 / 11,518 / 21,015
   * - synthesized cells, total with units kept / flat build
     - 91,030 / 89,679
     - 81,485 / 80,517
   * - registers (flat build)
     - 19,299
     - 18,418
   * - placed instances (without fill, decap, taps and end caps)
     - 96,980
     - 86,738
   * - die
     - 217.296 x 181.440 um, 39,426 um2 (frozen at r07)
     - 214.272 x 179.280 um, 38,415 um2
   * - core, margin, starting utilization
     - 215.136 x 179.280 um, 1.08 um, 54.57%
     - 209.952 x 174.960 um, 2.16 um, 53.46%
   * - power at the workload (TT, SRAMs at 3 mW each on top of their views)
     - 92.5 mW
     - 89.8 mW (SRAMs 40.7 mW)
   * - setup slack at SS, func_a / func_b / shift
     - +29.8 / +188.9 / +604.6 ps
     - +49.2 / +204.9 / +504.6 ps
   * - hold slack at FF, func_a / func_b / shift
     - +12.4 / +12.4 / +11.5 ps
     - +10.1 / +10.1 / +9.3 ps
   * - clk_core insertion from the pin, func_a / func_b at SS (own check)
     - 267.1 / 268.3 ps
     - 259.6 / 258.2 ps
   * - clk_core skew with the SRAMs, SS / FF (own check)
     - 42.2 / 32.4 ps
     - 38.7 / 29.1 ps
   * - clk_host skew, SS / FF (own check)
     - 7.3 / 6.3 ps
     - 5.0 / 5.2 ps
   * - static drop, VDD / VSS
     - 1.21% / 1.64%
     - 1.44% / 1.50%
   * - SLVT share of cells (own check)
     - 7.57%
     - 8.65%
   * - wire length
     - 576,182 um
     - 534,809 um

The shift setup slack fell by 100 ps because its worst path is the clock
switch's enable register on clk_a (7 stages, 420 ps), whose cells and wires
changed with the new placement. It has half a period to spare and was not
looked at further.

Worst paths and what would come next
------------------------------------

- func_a setup at SS, +49.2 ps: ``u_car.u_cordic.x_stage[1][1]`` to
  ``u_car.u_cordic.y_stage[2][12]``, 29 stages in 886 ps, mostly full adders
  of the CORDIC's add and subtract. The equalizer's stages now have
  +52.6 ps (shared error products) to +60.7 ps (squares) and +55.3 ps (tap
  partial products). The next step would be a carry-save form of the
  CORDIC's conditional add, which no target asks for today.
- hold at FF, +9.3 ps in shift: ``s_axis_tdata[45]`` to
  ``u_host.u_ingress.data_q[45]`` behind two hold buffers. The flow repairs
  hold to 5 ps over zero. A larger margin would add buffers at every
  ingress bit, which the chip's own input timing may make unnecessary.
- VDD drop, 1.44% at a clock buffer at (144.18, 140.13) um, beside the
  east edge of statistics bank 1, between the VDD M8 straps at 130 and
  170 um and 2.9 um from the nearest VDD M7 strap. Release 1.1's VDD peak
  was 1.21%, beside capture bank 1. The cause of the rise has not been
  traced; with half the 3% limit still free, the next step would be to read
  the drop map around the statistics banks, where the M5 straps over the
  macros end. The VSS drop fell with the shorter edge strips (27.84 and
  27.12 um beyond the first and last VSS strap, against 28.92 and
  30.36 um).

Not run or not judged: the DRC deck outside its 80 sampled windows of 396,
any simulation of the routed netlist with delays, and capture with scan_en
low as a timed mode.
