Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it. They worked concrete cases through it and reported only faults they could
show. A second reading of the plan added cases S1 to S6. Items D1 and D2 came
up while the specification was written; they change the plan's equalizer error
and EVM computation and have not yet had an independent review. R2b and D3
were found by the project's own checks.

The last column names the test or run that covers each item. Where that test
does not exist yet or does not pass yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ICG, OR2 and an AO22 test multiplexer cost 85 to 105 ps at SS in LVT;
       with 60 ps of trunk and 230 ps of tree that is 375 to 395 ps against
       the 350 ps insertion limit.
     - high
     - clk_scan is a third gated leg, one OR3 joins the legs, so the functional
       path is one ICG and one OR3. Trunk, switch and tree cells are LVT or
       SLVT. Split 50 + 45 + 230 ps.
     - insertion-delay script on the first clock-tree and the routed database,
       both functional modes (not run yet)
   * - R2
     - Plan B written at 0 ns and A at 4 ns: en_a rises again at 6.3 ns on a
       stale copy of en_b, both legs are on until 7.3 ns, giving a 325 ps low
       pulse.
     - high
     - The select reaches the switch by request and acknowledge; a later plan
       write is held as pending until the switch is done.
     - bench run plan_switch (back-to-back PLAN commands); the plan-switch
       check (``make plan-switch``) with its pulse-width checker on clk_core,
       which found the start-up timeout fault listed under R2b
   * - R2b
     - Found by the plan-switch check: the plan select's start-up timeout
       stayed asserted after start-up, so a second plan write was applied at
       once; legs overlapped and clk_core carried 5 ps and 255 ps low pulses.
     - high
     - The start-up allowance ends at the first switch done.
     - plan-switch check (passes since commit 0f9958f)
   * - R3
     - A core reset cleared the switch enables, so clk_core stopped and no
       synchronous reset acted.
     - high
     - rst_core_n no longer touches the switch; rst_clock_n resets it. While
       the core reset is held clk_core runs and every clock gate is forced
       open.
     - bench runs reset_core and reset_min; four-state reset check
       (``make reset-x``)
   * - R4
     - A: at power-up without clk_a the core never leaves reset and
       s_axis_tready stays low, so plan B can never be selected. B: rst_host_n
       alone returned the select to A while the digitizer ran plan B.
     - high
     - rst_host_n no longer resets the select. s_axis_tready is low only in
       the host reset; core-bound commands answer CORE_DOWN while the core is
       down; plan commands are always taken; PLAN_STATUS reports the legs.
     - bench runs clk_a_stopped and reset_host
   * - R5
     - With clk_b stopped low en_b never clears; stopped high, the ICG holds
       clk_core high.
     - medium
     - The digitizer must keep the outgoing clock until the switch is done;
       rst_clock_n recovers a switch left waiting.
     - plan-switch check: clk_a stopped low, rst_clock_n, then plan B
   * - R6
     - Frame N of a 256APSK beam is reduced in N + 1 and swapped in at N + 2,
       which belongs to the next (QPSK) dwell, so two frames of each dwell are
       sliced with the old beam's rings.
     - high
     - Each dwell start loads the ideal geometry of the new beam; reductions
       carry their dwell and are applied only to their own dwell with every
       ring counted.
     - bench run modulations
   * - R7
     - After rst_core_n frames 1 and 2 accumulate onto power-up bank
       contents.
     - medium
     - Both banks are cleared in parallel after the core reset.
     - gate-level bench runs from random starts (sign-off gatesim)
   * - R8
     - Read at 2k, register at 2k + 1 and write at 2k + 2 puts symbol k's
       write on symbol k + 1's read edge.
     - high
     - Read at 2k, read data at 2k + 1, sum at 2k + 2, write at 2k + 3;
       symbol k + 1 forwards k's sum on a hit.
     - bench run stat_patterns
   * - R9
     - Holding an ASAP7 ICG's enable at 1 by case analysis stops OpenSTA's
       rising edge, leaving clk_core's registers untimed in the flow.
     - medium
     - No clock-gate enable is held at 1; idle legs are stopped at their gate
       outputs; clk_core is one -combinational generated clock at the OR3.
     - flow check for unconstrained endpoints in CI; early sign-off on the
       placed database in every mode
   * - R10
     - A 25 um channel between the statistics banks, less halos and reserved
       rows, leaves 1 um for about 250 um2 of cells.
     - high
     - A 35 um channel with only a 2 um pin-access keep-out; the reducer sits
       south of it.
     - floorplan check script in CI; density and congestion around the
       banks recorded in runs/
   * - R11
     - An SRAM clock lead of 30 to 50 ps at SS is 18 to 30 ps at FF, leaving
       -19 to -7 ps of hold on each macro input, and can break the skew band.
     - medium
     - The lead is limited to keep SRAM clock pins and registers within the
       80 ps band; hold buffers on macro inputs are counted in the size.
     - skew script on the routed database; hold at FF in sign-off (not run
       yet)
   * - S1
     - rst_clock_n clears a leg enable just before its clock edge; the ICG
       latch may pass a runt pulse that some registers take, and rst_core_n
       high leaves the analyzer corrupt.
     - high
     - rst_clock_n also resets the analyzer; the core reset is released only
       after the switch runs again and 16 more clk_core edges.
     - bench run reset_min (rst_clock_n alone); runt pulses are not
       simulated, so the cover is by construction
   * - S2
     - Dwell D reduction of D2 is accepted in D3; at E1 the active set gets
       E's geometry but the waiting set still holds D2, which swaps in at E2.
     - high
     - A dwell start empties the waiting buffer as well as loading the
       active one.
     - bench run modulations
   * - S3
     - Nothing said which beam a dwell belongs to; stepping through the table
       on each found superframe start slips by one dwell after a fade.
     - high
     - A host-loaded hop schedule (beam and frames per dwell) started by the
       SF_ROW0 marker and advanced by frame count alone; every result names
       its beam and entry.
     - bench runs modulations and capture (a fade over one dwell's header:
       the dwell still starts on frame count and is logged with its marker
       unconfirmed)
   * - S4
     - Resetting one side of the result FIFO alone replays stale words or
       re-sends delivered ones, and a cut packet joins the next.
     - high
     - Either reset clears both FIFO pointers; the host side closes a cut
       packet with an error trailer word.
     - bench runs reset_core and reset_host
   * - S5
     - An egress stalled for over a frame with a full FIFO either stalls the
       reducer, corrupting the next frame's sums, or cuts packets.
     - high
     - The reducer never waits; a result enters the FIFO only whole, else it
       waits until the next reduction and is dropped and counted.
     - bench run contention
   * - S6
     - The last symbol of a frame and the first of the next on one point:
       the second forwards the old frame's sum into the new bank, and the old
       bank's write meets the reducer.
     - high
     - Each symbol carries its bank; forwarding needs bank and point to
       match; the reducer starts after the old bank's last write.
     - bench run stat_patterns (point across a frame boundary)
   * - D3
     - Found by the capture case's fade: a floor shift left the differential
       products at -1 on near-silent input, and marker row 2 (the default
       SF_ROW1), whose differential pattern is constant, read that offset as
       a confirmed marker.
     - medium
     - Differential products are rounded to nearest.
     - bench run capture
   * - D1
     - A decision-directed equalizer error against the measured ring
       references lets the gain drift, because the references are themselves
       means of the equalizer's output.
     - medium
     - After pilot lock the equalizer uses a radius-directed error against the
       ideal power of the decided ring, which needs no carrier phase.
     - bench runs workload and modulations (gain held); not independently
       reviewed
   * - D2
     - The plan computed EVM in the reducer from per-point sums against ideal
       points, which needs the sine of every ideal point angle there and the
       per-ring phase from per-point sums.
     - low
     - Each data symbol's error power against its ideal point is computed in
       the carrier unit and summed per frame; per-ring AM/PM is the mean
       phase offset from the ideal, summed per ring.
     - bench runs workload and modulations; not independently reviewed
