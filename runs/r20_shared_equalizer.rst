r20: shared equalizer arithmetic
================================

Every equalizer tap formed the filter product W X (eight partial products of
12 x 8 and 12 x 9 bits) and the update product e conj(X) (eight of 14 x 6 and
14 x 7 bits) in every cycle, although each product is used once per symbol of
two cycles. The error path did the same with its rotation and its two
constant-modulus products. Release 1.2 takes that area back without changing
the function: the target was at least 30% fewer synthesized equalizer cells,
counted per unit by the same synthesis script, with every port output the
same cycle for cycle. The same change fixes y_tag, which changed one cycle
ahead of y_valid and would have lost a tag on two strobes one edge apart.

The design
----------

The specification (*Sifaka-EVM specification*, *Equalizer (u_eq)*) gives the
schedule by edge. Each tap has one complex multiplier with registered
operands. The filter loads W >> 8 and its sample at the odd edges after a
strobe, the update loads the error with its parts swapped, j conj(e), and the
sample 27 edges older at the even edges, so the product is j conj(e conj(X))
and the correlation is taken crossed from the same adders. To move the update
into the other cycle, the error register now feeds every tap directly (one
register level fewer) and the update operands are taken at edge 28. W is
still written at edge 33, and the filter's factor comes from the
accumulator's next value, so D_e stays 16 symbols and every configuration
bit is sampled at the edge it was before. In the error path the rotation's
cosine products and the constant-modulus product y g share four multipliers,
since y_valid and the carrier's error vector are always an odd number of
edges apart. The symbol power takes two squares, the nine constant-modulus
slots share one clock gate, and the sample line lost its reset, which the
core reset of at least 16 edges makes redundant. y_tag comes from a line of
registers that steps every cycle.

The strobe comes from a register in the acquisition unit that inverts itself
at every edge out of core reset, so strobes are always exactly two edges
apart. Sample gaps, offset changes and plan switches (the clock stops, the
edges keep their order) do not change that, and a core reset clears the
strobe with the equalizer's pipeline.

Results
-------

Synthesis by the same script, with the units kept as modules (``make
unit-cells``) on the starting commit fcc64e8 and on commit 1a705e8:

.. list-table::
   :header-rows: 1

   * - unit
     - cells before
     - cells after
     - change
     - area before (um2)
     - area after (um2)
   * - eq
     - 28,780
     - 19,621
     - -31.8%
     - 4,198.2
     - 2,854.6
   * - acq
     - 10,860
     - 10,422
     - -4.0%
     - 1,663.9
     - 1,624.6
   * - car
     - 19,576
     - 18,822
     - -3.9%
     - 2,756.4
     - 2,694.3
   * - stat
     - 11,600
     - 11,518
     - -0.7%
     - 4,421.4
     - 4,415.3
   * - host
     - 20,130
     - 21,015
     - +4.4%
     - 6,561.7
     - 6,577.0
   * - top level
     - 84
     - 87
     -
     - 14.9
     - 15.1
   * - total
     - 91,030
     - 81,485
     - -10.5%
     - 19,616.6
     - 18,180.8

Only the equalizer's RTL changed. The other units move by up to 4.4% because
each is built with the timing of the whole design, which is the noise of
this count. The equalizer's registers went from 4,579 to 3,698, with one
more clock gate (five).

The flat synthesis of the build (``make synth``) gives 80,517 cells
(89,679 before), 18,418 registers (19,299) and 18,168.9 um2 with the SRAMs
(19,515.1). Its layout estimate meets the 1,000 ps clock with 1 ps to spare
(5 ps before), and its latest path moved from the equalizer (y_pow to the
y times y_pow product) to the carrier unit's CORDIC. With ideal clocks,
before any repair, the equalizer's worst endpoint is now -67.4 ps at the
rotation's sine product, against -115.8 ps at the rotation's cosine product
before, and the tap multipliers are at -53.5 ps against -98.7 ps for the old
filter and -96.7 ps for the old update product. The multiplier stage of a
tap is the old filter's stage, a registered factor byte times a registered
sample.

``signoff run signoff/sifaka_evm.toml --only lock,design,bench,coverage,mutants
--out build/so_mut -j 6``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        17 of 17 items passed, 80 s
    PASS  coverage     3 of 3 items passed, 82 s
    PASS  mutants      2 of 2 items passed, 398 s

All twelve runs pass bit for bit, with the same figures as on fcc64e8
(bench_cycles 18,966, 500 symbols per 1,000 cycles, relock 2,863 symbols on
plan B and 2,022 on plan A). Lines are covered to 98.62% and branches to
98.25%. The mutants were caught 28 of 30 (93.3%) over all modules and 18 of
20 (90%) in control logic. The four survivors (7, 10, 105 and 106) lie in
the host and carrier units and the statistics unit, none in the equalizer,
so tb/pending gets no row. The survivor on ``cma_hold`` of run r16 is gone
with that register.

``make plan-switch reset-x`` passed: the narrowest clk_core pulse is 0.500 ns
over the 30 switches and the analyzer relocks within 2,902 symbols, as
before.

Reviews and comparison
----------------------

Two independent reviews, given only the requirements and the
specification, broke the shared tap multiplier and then the shared error
multipliers with worked cases (*Design review*, *Release 1.2 equalizer
review*, E1 to E8). We checked each case against the RTL and none
fails there: the factor's next value has its hold term, the update valids
run on the ungated clock and the update gate opens on the valids of stages
30 to 32 or eq_reset, never on eq_freeze, the constant-modulus slots' gate
opens at the even edges 10 to 26 alone, and every user takes y, y_pow and
y_tag at edge 8 with y_valid. The specification's text was ambiguous or
wrong in all eight and is corrected, including the sizes of the shared
error products (15 x 10, not 14 x 9) and of the squares (14 x 14 in one
stage), and the claim that the latest path is gone. Only two comments of
the RTL changed, on the sample line's reset and on the slot gate. The
four-state reset check shows what the line really does: after the power-up
reset it was unknown until 29 ns after release and y outside y_valid until
52 ns, with no output unknown and y always known on y_valid, so no reset
was added.

The comparison simulation (``make eq-compare``) runs the release 1.1
equalizer of commit fcc64e8, kept as a reference in the tests, beside the
current one at 4, 5, 6, 7 and 8 taps on the same random stimulus. It
compares y_valid every cycle, y, y_pow and y_tag with y_valid, and every tap
weight every cycle:

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - result
   * - ``make eq-compare``
     - 300,000 at each tap count, 149,833 symbols, 13 core resets, 96 tap
       resets, 296 EQ_MU_SHIFT writes, 1,037 freeze changes
     - no mismatch, 31,273 updates written and 705 dropped at W by a freeze
       at each size, in 14 s
   * - ``make eq-compare-bad``, eq_freeze one edge early in the current
       equalizer
     - stops after 30 mismatches
     - fails at cycle 2,020 on the tap weights, as it must

The testbench also builds and passes in Verilator 5.046 (built by hand, not
from make).

After the comment change in the RTL the sign-off checks were run again
(``signoff run signoff/sifaka_evm.toml --only
lock,design,bench,coverage,mutants --out build/so_eqfix -j 6``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  coverage     3 of 3 items passed, 100 s
    PASS  bench        17 of 17 items passed, 149 s
    PASS  mutants      2 of 2 items passed, 416 s

The figures are the same as above: bench_cycles 18,966, lines 98.62% and
branches 98.25%, mutants 28 of 30 and 18 of 20 with the same four survivors
(7, 10, 105 and 106), none in the equalizer, so tb/pending gets no row.
``make plan-switch reset-x eq-compare eq-compare-bad`` passed again, with
the narrowest clk_core pulse at 0.500 ns and relock within 2,902 symbols.

Not run
-------

Placement, routing and the sign-off timing of this RTL were not run, so the
func_a setup margin of +29.8 ps (run r18) is not yet measured on a layout.
Neither were the equivalence check of a placed netlist, the scan-shift
simulation (it needs a placed layout) and a whole sign-off run. The new
clock gate of the constant-modulus slots has not been through the tree
builder. The shared error multipliers (commit c3d4bd7) have now been
reviewed as well, and items E5 and E7 wait for the setup timing of the
release run.
