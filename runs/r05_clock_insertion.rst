r05 to r07: clock insertion, SRAM clocks and the first routed layout
====================================================================

Three runs of ``make final`` on the RTL of commit 244499e, each to the stage
named in the table of runs. Figures are at SS on the clock-tree database
(estimated wires) unless marked as global route. Insertion runs from the
clk_a or clk_b pin through the switch to every clk_core register, and the
spread is that of the registers alone and then with the seven SRAM clock pins.

r05: the tree as r03 built it
-----------------------------

r05 reran the r03 flow, with the double-spacing rule moved onto the long
trunk run, on the smaller RTL. Its tree met the insertion limit only just::

    func_a: trunk 94.4 ps, switch 33.2 ps, tree 154.4 to 210.6 ps,
            insertion 281.9 to 338.1 ps (mean 291.4), spread 56.2 ps

We read the late tail register by register. The gated branches were not the
cause (their registers sat between 286 and 301 ps). The 585 registers above
310 ps hung on five-level paths whose fourth level drove 20 to 22 leaf
buffers spread over 80 to 108 um, so that the far leaves got their edge 40 ps
after the near ones. The 627 leaf buffers were BUFx6f over 25 to 27 flops,
each adding 36 ps. The tree builder had sized its clusters to those weak
leaves, and the upper nets had to fan out to all of them. The SRAM clock
pins, hung on the nearest leaf net, arrived between 14.7 ps early and 28.2 ps
late against the register mean. Each SRAM clock pin loads 25 fF, as much as a
whole leaf cluster, so it slowed the leaf that it was hung on.

The trunk was tried in a scratch session on the r05 database, on estimated
wires. Taking out the switch-side buffer left the 106 um run with a 138 ps
edge at the leg's clock gate and made the switch output 12 ps later; taking
out both buffers, 22 ps later. One buffer half way along gave the same delay
as two. The trunk is therefore kept at two buffers, a BUFx12f at the pin and a
BUFx6f at the switch, which came out 5 ps faster than two BUFx16f, with a
rule of double width and spacing on the long run.

r06: strong leaves and buffered SRAM clocks
-------------------------------------------

r06 built the tree with BUFx12f leaf buffers over clusters of up to 40 sinks
and 30 um, swapped the seven LVT clock gates of the wrappers to their SLVT
twins, and gave each SRAM a clock buffer of its own beside its pin. The
buffer's input goes on the nearby ungated tree net that brings the pin
closest to a set lead over the register mean. The leaf count fell from 627
to 450, and the tail went with it::

    cts func_a_slow clk_core: insertion 278.9 to 297.1 ps (mean 287.0),
        spread 18.2 ps, with SRAMs 21.1 ps, trunk 89.2 ps, switch 33.7 ps,
        tree 156.1 to 174.3 ps

With a lead of 10 ps asked, every SRAM landed late instead, 1.9 to 13.1 ps
behind the mean. The fifth-level nets within 30 um of the SRAM pins arrive
at 250 ps with a 75 ps edge at their far ends, and no buffer size brought a
25 fF pin in before the registers from there.

r07: SRAM clocks from the third level
-------------------------------------

r07 asks for a lead of 20 ps, lets the SRAM buffer reach tree nets up to
65 um away and picks its size as well as its net (BUFx6f to BUFx24, with an
edge of at most 45 ps at the SRAM pin). All seven SRAMs now hang on
third-level nets and lead the register mean by 13.0 to 28.3 ps. The extra
wire on those nets costs the registers behind them up to 13 ps, so the
register spread grew from 18.2 to 31.5 ps. The lead keeps the SRAM input
hold checks away from the 50 ps that the SRAM view asks for, and gives the
read paths into the accumulators the same margin. At r06's 30 um reach the
dwell log found no third-level net and ended 17.5 ps late.

.. list-table::
   :header-rows: 1

   * - figure (func_a, SS)
     - plan
     - r05
     - r06
     - r07
   * - trunk (ps)
     - 50
     - 94.4
     - 89.2
     - 89.2
   * - switch (ps)
     - 45
     - 33.2
     - 33.7
     - 33.7
   * - tree (ps)
     - 230
     - 154.4 to 210.6
     - 156.1 to 174.3
     - 155.7 to 187.2
   * - insertion (ps, limit 350)
     - 325
     - 281.9 to 338.1
     - 278.9 to 297.1
     - 278.5 to 310.0
   * - spread, registers / with SRAMs (ps, limit 80)
     - 80
     - 56.2 / 61.4
     - 18.2 / 21.1
     - 31.5 / 47.2
   * - SRAM lead over the register mean (ps)
     - early
     - -28.2 to +14.7
     - -13.1 to -1.9
     - +13.0 to +28.3
   * - insertion on global routes (ps)
     -
     - 274.4 to 322.4
     - 284.1 to 304.3
     - 285.5 to 315.9
   * - leaf buffers
     -
     - 627 BUFx6f
     - 450 BUFx12f
     - 450 BUFx12f

func_b has the same tree and a trunk 0.4 ps shorter. The trunk stays 40 ps
over the plan's share, most of it in the port's own driver (26 ps into the
10 fF port load) and the run's RC, and the tree stays 40 ps under its share.

r07 routed
----------

r07 went on through detailed routing, fill, extraction and the GDS
(``make final``). Global routing left no overflow (13.7% of the tracks in
use, the fullest gcell at 90%), and detailed routing ended with no
violations after five iterations, in about a minute on four threads. The
first attempts stopped at the fill stage, which found no SLVT filler (the
list named RVT fillers alone), and then at the router's note that no step
meets the LEF's metal density rules on M5 and Pad (DRT-9890), which is now
allowed with that reason. Extracted timing::

    final func_a_slow: setup WNS 21.6 ps TNS 0.0 ps, hold WNS 34.8 ps TNS 0.0 ps
    final func_a_fast: setup WNS 249.2 ps TNS 0.0 ps, hold WNS 10.3 ps TNS 0.0 ps
    final func_b_slow: setup WNS 207.7 ps TNS 0.0 ps, hold WNS 35.3 ps TNS 0.0 ps
    final func_b_fast: setup WNS 375.3 ps TNS 0.0 ps, hold WNS 10.6 ps TNS 0.0 ps
    final shift_slow: setup WNS 502.0 ps TNS 0.0 ps, hold WNS 35.6 ps TNS 0.0 ps
    final shift_fast: setup WNS 760.9 ps TNS 0.0 ps, hold WNS 10.8 ps TNS 0.0 ps

No ECO was needed. The clock on the routed database, extracted, at SS:

.. list-table::
   :header-rows: 1

   * - mode
     - trunk
     - switch
     - tree
     - insertion
     - spread (registers / with SRAMs)
   * - func_a
     - 84.3
     - 34.1
     - 148.7 to 178.0
     - 267.1 to 296.4
     - 29.3 / 45.7
   * - func_b
     - 82.9
     - 33.6
     - 148.8 to 178.1
     - 265.3 to 294.6
     - 29.3 / 45.7
   * - shift (from clk_scan)
     - 82.5
     - 42.7
     - 148.9 to 178.2
     - 274.1 to 303.4
     - 29.3 / 45.7

clk_host spreads 7.8 ps over its 1,460 registers. At FF the clk_core spread
is 21.2 ps, 30.2 ps with the SRAMs. The layout holds 91,372 logic cells
(14,526 um2, 7.5% of them SLVT) and 122,137 tap, decap and filler cells, at
55.8% utilization after global routing.

Not checked here: the sign-off command, clock-pin slew against its 60 ps
limit at the typical corner (the tree's largest slew at a register was
37.4 ps at SS, but third-level tree nets reach 70 ps at their far ends), and
metal density, for which the flow has no fill step. The SRAMs have no GDS of
their own and stay empty cells in the stream.
