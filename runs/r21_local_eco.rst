r21: how far the ECO stage reroutes, and a planted case that plants
====================================================================

The ECO stage (``flow/eco.tcl``) is the last stage of the flow. It times the
routed database of sifaka_evm in every mode at both corners, repairs what
misses inside an incremental global route, legalizes with every unchanged
cell locked, destroys the wires of the nets whose pins changed or moved, and
routes again in detail. ``make eco-bad`` runs the same stage on a copy of the
routed database with setup and hold misses planted by
``tests/cases/routed_misses.tcl``. Run r21 measured how far that reroute
spreads, on the normal flow and on the planted case. Every run here used the
routed database in ``build/flow``, whose stage inputs match commit fcc64e8
by their hashes (so only the ECO stage and the planted case ran), and four
threads.

What the planted case did
-------------------------

As committed, ``make eco-bad`` failed after 202 s. The plant was fine, but
the ECO stage stopped at its detailed route. The planted case routes its copy
with M1 as the lowest layer, and it left 2 um of signal wire there. The ECO
stage routes from M2 up, as the flow has done since run r11, and the router
treats wire below its lowest layer as an error, at which the stage stops.
The router's lines are quoted in ``tools/README.rst``.

The case also planted no setup miss. It swapped the cells of the worst
func_a path to the weakest drive of their own threshold voltage, but only
four cells qualified, and that took the path from +24.7 to +9.4 ps. The
setup repair of the ECO stage was never exercised. The hold part worked.
Six hold buffers were removed, and the repair found seven hold ends to mend,
against one in the normal flow.

Where the rerouted nets come from
---------------------------------

We reran the stage on the old planted copy with the router's M1 message let
through, and compared each net of the routed DEF with the final DEF, both
connections and wiring. We did the same for the normal flow's ECO and for a
far larger plant kept outside the repository (68 cells on the eight worst
setup paths swapped to the weakest RVT cell, -180.9 ps at 41 ends).

.. list-table::
   :header-rows: 1

   * - nets whose wiring changed
     - normal ECO
     - old planted copy
     - large plant
   * - new nets (behind added buffers)
     - 139
     - 145
     - 147
   * - nets whose connections changed
     - 138
     - 139
     - 140
   * - same connections, on a resized cell
     - 56
     - 50
     - 173
   * - same connections, no changed cell
     - 0
     - 0
     - 1
   * - total
     - 333
     - 334
     - 461
   * - the stage's old count
     - 277
     - 284
     - 298

No unchanged cell moved in any of the three. Detailed placement reported no
displacement, and the only moves were three resized cells that grew and
shifted by one site in the large plant. One net there, a neighbour of a
change, was moved by the router with no changed cell on it. The detailed
route took 5 to 6 s each time. So the stage already stays local, and we
found no net rerouted far from a change. What was wrong is the count. The stage counted only nets
whose pins changed or moved, while the hold repair and the end of the
incremental session also remove the wires of the nets of resized cells,
which keep their pin names and places. Those nets were routed again but
never counted, and a resized cell that moved counted as resized alone.

Most of each change comes from the hold margin, not from the misses. In the
normal flow one end missed hold by 4.95 ps, and the repair added 139 buffers
and resized 44 cells, because every end under the 5 ps margin is padded.

Fix
---

``flow/eco.tcl`` now records the opcodes and data of every signal net's wire
before the repair and again after the detailed route, and counts as rerouted
every net whose wiring differs or is new. It writes the change under the
names of the sign-off command's frozen-layout figures into
``reports/eco.rpt``, above the timing table, so that ``make eco-bad`` prints
them. A cell counts as moved whenever its place or orientation changed,
resized or not. When nothing misses, the report gives zero for each figure.
The repair and the reroute are unchanged.

``tests/cases/routed_misses.tcl`` now routes on M2 to M7 like the flow, and
swaps the worst path's cells to the weakest RVT cell of their function,
never to a wider one. It counts the ends that miss in func_a before and
after the plant, and fails unless both setup and hold gained misses. A
scratch copy with the old swaps to the cell's own threshold voltage failed
as it should::

    planted: 0 setup and 2 hold ends missing in func_a, setup WNS 0.9 ps, hold WNS -3.8 ps
    routed_misses: the copy has no new setup miss or no new hold miss

Results
-------

The planted case now reports::

    planted: 3 setup and 2 hold ends missing in func_a, setup WNS -69.5 ps, hold WNS -3.8 ps

and ``make eco-bad`` ends with these lines of ``reports/eco.rpt``::

    ECO: every miss repaired
    ECO: 143 cells added, 0 removed, 49 resized, 1 moved; 346 nets rerouted (287 with new or changed pins) in 5 s, 0 router violations

    cells_added       143
    cells_removed       0
    cells_resized      49
    cells_moved         1
    nets_rerouted     346

The comparison of its DEFs gives the same 346 nets.

.. list-table:: make eco-bad
   :header-rows: 1

   * - figure
     - before (fcc64e8)
     - after
   * - result
     - stopped in the detailed route
     - every miss repaired
   * - setup in func_a after the plant
     - +9.4 ps, no miss
     - -69.5 ps, 3 ends
   * - hold ends that the repair found
     - 7
     - 7
   * - cells added, removed, resized, moved
     - 145, 0, 40, 0 (M1 message let through)
     - 143, 0, 49, 1
   * - nets rerouted
     - 284 counted, 334 by wiring
     - 346
   * - detailed route
     - 5 s, 0 violations
     - 5 s, 0 violations
   * - setup / hold WNS after, func_a
     - +9.4 / +13.0 ps
     - +16.0 / +12.0 ps
   * - wall time of make eco-bad
     - 202 s to the stop
     - 169 s

``make eco`` on the routed database ran the ECO stage alone, since only
``flow/eco.tcl`` had changed. It wrote a final DEF and netlist byte for byte
the same as the last run's (DEF sha256 56cbf51c...), so the layout, its
timing and its clock figures are unchanged.

.. list-table:: make eco (normal flow)
   :header-rows: 1

   * - figure
     - before (fcc64e8)
     - after
   * - cells added, removed, resized, moved
     - 139, 0, 44, 0
     - 139, 0, 44, 0
   * - nets rerouted
     - 277 counted
     - 333 (277 with new or changed pins)
   * - router violations
     - 0
     - 0
   * - detailed route
     - 4 s
     - 6 s
   * - setup WNS at SS, func_a / func_b / shift
     - +24.7 / +197.4 / +600.8 ps
     - +24.7 / +197.4 / +600.8 ps
   * - hold WNS at FF, func_a / func_b / shift
     - +12.0 / +12.0 / +12.0 ps
     - +12.0 / +12.0 / +12.0 ps
   * - wall time of the stage
     - not recorded
     - 111 s

These are the router's figures on its own extraction, not sign-off figures.

Not run
-------

No sign-off run, whole or partial, was made on the ECO database, and
``make final`` and ``make handoff`` were not rerun, since the final DEF did
not change. The large plant was a one-off check and is not a committed case.
The ECO stage has no test that fails when it reroutes too far. It only
reports the count.
