Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it. They worked concrete cases through it and reported only faults they could
show. A second reading of the plan added cases S1 to S6. Items D1 and D2 came
up while the specification was written and changed the plan's equalizer error
and EVM computation. A reviewer who had no part in them then read only the
requirements and the specification and reported five faults, V1 to V5, each
of which was worked again in the reference model before it was accepted. R2b
and D3 were found by the project's own checks.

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
     - bench runs workload and modulations (gain held); replaced after review
       V2
   * - D2
     - The plan computed EVM in the reducer from per-point sums against ideal
       points, which needs the sine of every ideal point angle there and the
       per-ring phase from per-point sums.
     - low
     - Each data symbol's error power against its ideal point is computed in
       the carrier unit and summed per frame; per-ring AM/PM is the mean
       phase offset from the ideal, summed per ring.
     - bench runs workload and modulations; reviewed, see V1, V3, V4 and V5
   * - V1
     - D2's data phase error is taken against PHI_IDEAL plus the offsets of an
       earlier measured set, so an offset common to all rings reproduces
       itself and only the SOF and pilot symbols pull it back. On a clean
       128APSK dwell of 254 frames with pilots off the common offset reaches
       92 LSB at S = 4 and 493 LSB (2.7 degrees, EVM 4.9%) at S = 255 in the
       model, and every ring's AM/PM follows it.
     - high
     - The reducer divides the sum of the ring delta sums by the frame's data
       symbol count, and the reference set takes each ring phase less that
       common offset. The packet keeps the measured offsets. Run r13.
     - ``model/case_phase_drift.py`` (bound 16 LSB: 7.2 now, 91.8 with the
       old rule); the stat_patterns case's 128APSK dwell (bound 8 LSB) and
       bench run stat_patterns bit for bit
   * - V2
     - D1's radius-directed error decides only the ring, so the taps cannot
       remove the phase part of an echo, and requirement 1 asks for a
       decision-directed equalizer after pilot lock. 64APSK behind a -15 dB
       echo at 60 degrees, half a symbol late, MU_SHIFT 8: 2.67% EVM against
       2.33% with a decision-directed error.
     - medium
     - After pilot lock the equalizer takes the carrier unit's d - z turned
       back by the derotation, on known and data symbols, with d the ideal or
       known point, so the ideal geometry anchors gain and phase. The
       constant-modulus step before lock is a quarter of the old one, and the
       update delay is 16 symbols. Run r09.
     - bench runs modulations (every modulation behind that echo) and
       workload; ``model/echo_channel.py`` (every modulation with a T/2, a T
       and no echo)
   * - V3
     - The per-frame EVM and delta sums look single-buffered in the
       specification, so a reducer that runs after the swap would mix frame
       N with frame N+1 at S = 4.
     - low
     - Not a fault of the design: the statistics unit copies the frame's sums
       for the reducer at the swap and restarts the filling sums with the
       swap symbol, and the model does the same. The specification now says
       so in *Statistics*.
     - bench run stat_patterns (a point across every frame boundary)
   * - V4
     - The statistics banks' sum I and sum Q are written for every symbol and
       never read, since AM/AM and AM/PM come from the per-ring power and
       delta sums; so the AM/AM is a mean power, not a centroid. The reviewer
       expected a noise bias of +0.37 dB on the inner ring of 256APSK at 10%
       EVM from that.
     - medium
     - The bias was not confirmed: in the model (``model/case_amam_noise.py``)
       the projected centroid is biased as much as the mean power at 10% EVM
       (+0.35 against +0.37 dB on ring 1), because both come from the same
       ring decisions, and the two agree within 0.03 dB at 5%. The unread
       fields and their adders served no output (mutant survivor 108).
       Release 2.0 removed them and writes the banks' bits 127:64 as zero.
     - ``model/case_amam_noise.py``; the twelve bench runs, unchanged, on
       release 2.0's RTL
   * - V5
     - The stated EVM floor (about 0.17% on 16APSK and 128APSK, 0.05% or
       less on the others) counts only the ideal-point table. The derotator's
       0.35 degree steps and the equalizer's own tap noise add to it.
     - low
     - The specification gives the floor measured on perfect streams through
       the model, per modulation.
     - ``model/case_evm_floor.py``

Release 1.2 equalizer review
----------------------------

A reviewer who had no part in the shared equalizer arithmetic read only the
requirements and the specification and broke it with worked cases, in two
rounds: the shared tap multiplier first (E1 to E5), then the shared error
multipliers (E6 to E8). Every case was checked against the RTL. None of them
fails there, so each fix is a corrected text in *Equalizer (u_eq)*, and in E8
a corrected comment in the RTL. Edges are counted from symbol k's edge 0.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The filter's factor was "the accumulator's next value" with no hold
       term. Built as sat_24(W + step) alone, a step left in the step
       register from a filter product (frame lock lost after symbol k, or
       eq_freeze at edge 33) goes into every later factor: 8237 + 45j
       against W = 8192 at the centre tap, 0.55% gain and 0.31 degrees off
       for as long as no update arrives.
     - high
     - The RTL has the hold term. The specification now lists the next value
       (reset value, sat_24(W + step) with the stage-32 valid and no freeze,
       else W), says it is W's D input, and shows why a stale step is never
       added.
     - ``make eq-compare`` (every tap weight and y every cycle, 4 to 8 taps,
       with frame lock, freeze and tap reset at random edges); bench runs bit
       for bit
   * - E2
     - The text said the update gate is closed while eq_freeze is 1. With the
       gate closing on the freeze and the update valids behind it, an update
       whose complex product was loaded at edge 30 loses it and a later W
       write takes a step computed from a filter product.
     - high
     - The RTL runs the update valids on the ungated clock and opens the gate
       on the valids of stages 30 to 32 or eq_reset. The specification now
       says so, and that eq_freeze acts only at edges 27 and 33.
     - ``make eq-compare``, and ``make eq-compare-bad``, which hands the
       current equalizer eq_freeze one edge early and fails on the weights
   * - E3
     - No enable was given for the stages from the sum to y, so y and y_pow
       in the cycle after y_valid are the sum of update products, while
       y_tag, which moved one cycle later, still shows symbol k. The text did
       not say which cycle the users sample.
     - medium
     - The RTL's users all take y, y_pow and y_tag at edge 8 with y_valid
       (the equalizer's error operands, the carrier unit's input registers,
       slicer and lock detector, and capture), and none read the early
       y_tag. The specification now states that they are valid only in the
       y_valid cycle, with a table of the users.
     - ``make eq-compare`` (y, y_pow and y_tag with y_valid); bench runs
       capture and workload bit for bit
   * - E4
     - The tag line grows from 4 to 8 registers of 55 bits, 220 registers
       that the per-tap saving table leaves out.
     - low
     - Stated in the specification. The equalizer's register total of run
       r20 (4,579 before, 3,698 after) already counts them.
     - run r20 (cells per unit)
   * - E5
     - The strobe register selects about 450 multiplexer bits at 8 taps, and
       the one error register feeds every tap's factor multiplexer, where two
       register levels shared that fan-out before. Requirement 8 names the
       error fan-out as a risk.
     - low
     - No change in the RTL. Synthesis buffers both nets, and the
       specification says so. A copy of the select per tap stays possible if
       timing asks for it.
     - sign-off setup timing of run r22 (func_a, SS): the factor inputs
       +144.9 ps, the error register +60.1 ps, against +49.2 ps for the
       block (carrier CORDIC)
   * - E6
     - The constant-modulus slots' gate was "opened by the stage valids". A
       gate open while any slot is occupied gives e(k) = CM(k + 4), one that
       closes on eq_freeze gives eight wrong updates after each freeze, and
       one that follows frame lock or eq_reset shifts the slots at odd edges.
     - high
     - The RTL opens it on the stage valids 8, 10, ... 24, which only a core
       reset clears and which set it at the even edges 10 to 26 alone. The
       specification gives that enable exactly and says that lock,
       eq_freeze and eq_reset never act on it.
     - ``make eq-compare`` (constant-modulus updates through random pilot
       lock, frame lock, freeze and tap reset); bench runs bit for bit
   * - E7
     - The shared 15 x 10 error products (edges 9 and 26) and the 14 x 14
       squares in one stage (edge 6) are deeper than the 14 x 7 stage that
       set the func_a margin in run r18, and the text called 15 x 10 the
       size of the y times y_pow products before (14 x 9) and the latest path
       gone.
     - medium
     - The specification gives the true sizes and no longer claims that the
       latest path is gone. The RTL is not changed for timing. A 16-bit
       factor would be enough for g and the cosine, and stays for a later
       release.
     - sign-off setup timing of run r22 (func_a, SS): shared error products
       +52.6 ps, squares +60.7 ps, tap partial products +55.3 ps, against
       +49.2 ps for the block (carrier CORDIC)
   * - E8
     - The text said the sample line holds zeros when the reset ends. A
       minimum core reset gives about 16 edges, and the line has up to 36
       elements, so the older elements keep samples from before the reset (X
       after power-up).
     - low
     - Only elements 0 to EQ_TAPS, which the filter reads, must be zero, and
       they are. The specification and the RTL comment now say that the
       older elements hold old data for up to EQ_TAPS + 28 edges, read by no
       update. In the four-state reset check the line was unknown until
       29 ns after the power-up reset and y outside y_valid until 52 ns,
       with no output unknown and no unknown y on y_valid. No reset added.
     - ``make reset-x``; ``make eq-compare`` (core resets of 16 to 40 edges)

Release 1.3 clock gating review
-------------------------------

A reviewer who had no part in the clock gating read only the requirements and
the specification, with the new *Power* section, and worked cases through it
cycle by cycle: enables a cycle early or late, the plan switch, each reset
alone and with clk_core stopped, scan shift and capture, dwells and frames at
their limits and the ring slicer's sets around a dwell boundary. The reviewer
reported four faults (P1 to P4) and five points of unclear text, which we
list as P5. Every case was checked against the RTL. None of them fails there,
so each fix is a corrected or added text in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The waiting reference set's gate opens only when a set is accepted.
       If its full flag stood behind that gate, it would not clear at the
       next dwell start, and the old dwell's set would be swapped into a
       QPSK dwell at its second frame (EVM near 100%).
     - high
     - Only the sets' storage stands behind the two slicer gates. The full
       flag stays on the free clock and clears at a dwell start and at a
       swap, as before. *Power* now says so for every gated table and queue.
     - bench runs modulations and plan_b (dwells of every modulation in
       turn), bit for bit
   * - P2
     - With clk_core stopped, a reset would clear only the host side of the
       result FIFO, and the host would then read stale words.
     - high
     - Not caused by the gating, and not a fault of the RTL, where each side
       waits until it has seen the other side's reset released, through a
       synchronizer. *Resets* now says so.
     - bench runs clk_a_stopped, reset_core, reset_host and reset_transfer
   * - P3
     - A result that arrives while the previous packet is on its way out
       would overwrite the packer's copy in mid-packet.
     - medium
     - The copy gate opens on the packer's load, which waits until the last
       word of a packet in flight is taken. A result that arrives while an
       earlier one still waits replaces it and is counted in RESULT_DROPS.
       *Host unit (u_host)* now says so.
     - bench runs workload and stat_patterns
   * - P4
     - A second dwell record during one dwell-log readout: the text did not
       say whether it is lost or overwrites the first.
     - medium
     - The RTL keeps the first and loses the second, and DWELL_COUNT counts
       only the records written. *Host unit (u_host)* now says so. Not
       changed by the gating.
     - bench run plan_b, its carrier_lock case (release 1.4): two dwells end during one
       held dwell-log readout; the first record waits and is written with
       its own carrier lock bits, the second is lost, DWELL_COUNT counts 10
       then 11
   * - P5
     - Unclear text: the source of force_open; the edge numbering of the
       constant-modulus slot gate; whether queues shift or are circular; the
       lead of a gate's clock pin in *Tree* against *Enables*; the table of
       counts and power that *Power* promised.
     - low
     - force_open is the unit's reset (the stretched analyzer reset or the
       host reset); the queues are circular with their pointers on the free
       clock; *Tree* and *Enables* now give the same lead; the table is in
       *Power*. The slot gate's edge numbering is release 1.2's reviewed
       text (E6) and is not changed.
     - ``make eq-compare`` for the slot gate; equivalence check with each
       gate as an enable; the power check of the release run

Release 1.4 carrier lock review
-------------------------------

A reviewer who had no part in the change read the requirements, the changed
specification and interface text and the RTL change for the dwell log's
carrier lock bits, and worked cases through them: every way a dwell ends,
falls at and around the record's cycle, reset and power-up, and the holding
register during a readout. The reviewer found that the RTL does what the text
says in every case, and reported three faults in the text (L1 to L3) and five
points of unclear text (L4).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Pilot lock falls in cycle J + c after a judgement and CTRL.run = 0
       ends the dwell in cycle J + k. The text gave neither delay, so for k
       near c a verifier could not tell whether the record reads bits 10 or
       01. The claim that the fall after a loss of frame lock belongs to no
       dwell rested on an unstated bound.
     - medium
     - The specification now gives the record's cycle for each end (c + 10
       for a frame count, e + 11 for a loss) and the cycle in which pilot
       lock changes (s + 34), with the bound against the next lock, and says
       that only CTRL.run = 0, whose crossing latency is free, can meet a
       fall in the record's own cycle.
     - bench run plan_b, its carrier_lock case, whose expected records come from the model
       with both delays (falls 176 cycles before and 76 after a record, and
       23 to 25 cycles after a loss); the fall in the record's own cycle is
       not reachable by a bench run and rests on the equivalence proofs
   * - L2
     - The last frame of a dwell ends in the cycle in which CTRL.run = 0
       reaches the flywheel: two rows of the table applied, and an
       implementer could write two records and DWELL_COUNT = 2 where the RTL
       writes one.
     - low
     - A loss of frame lock or CTRL.run = 0 takes precedence: one record,
       bit 52 set, no next dwell.
     - equivalence of the RTL and the layout with the specification's
       model is not claimed for this cycle; no bench run places it
   * - L3
     - SCHED frames = 0: the RTL runs a dwell of 256 frames, the model ended
       it after one frame. Outside the change, found by it.
     - medium
     - The interface document says that a frame count of 0 gives a dwell of
       256 frames, and the model follows.
     - none by a case; the model's rule is one line, read against the RTL
   * - L4
     - Unclear text: which cycle "the flywheel locks" names; that the falls
       register is cleared for the cycle after; that the dwell's first cycle
       is not its first symbol; that the record's cycle is not the bank
       write; that "no reset pin" mixed the layout into the function.
     - low
     - Each sentence is rewritten in *Acquisition (u_acq)* and in the
       interface document's *Dwell log*.
     - none needed

Release 2.0 capture and removal review
--------------------------------------

A reviewer who had no part in the change read the requirements, the
specification and interface, the capture constraints with the other modes'
files, the sign-off configuration and the RTL removal, and timed capture on
release 1.4's routed layout in a session of its own. The reviewer found the
capture timing itself right (core and host registers on one clock with no
hold exception between them, no unconstrained endpoint) and every port
unchanged by the removal, and reported four faults (S1 to S4) and unclear
text (S5).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Nothing said what test patterns must do in capture. A pattern with a
       statistics bank read in flight loads ``u_stat.u_accumulate.data_entry``
       from the macro's read data, which the SRAM model leaves undefined
       after an edge with chip enable low, so 64 unknown bits reach a chain.
       The reducer's sums and the readout queues load SRAM data the same way.
     - high
     - The specification (*Modes*) and the integration notes say that the
       SRAMs are unknown sources in capture and that registers loading their
       read data must be masked unless the pattern writes the word first.
     - text only; no pattern generation is part of the project
   * - S2
     - The documents still forbade capture: the integration notes held
       clk_scan, scan_mode and scan_en low outside shift, the modes table had
       three rows, and the interface called clk_scan a shift clock. An
       integrator following them holds scan_mode at 0 and no capture pulse
       reaches clk_core.
     - medium
     - The modes table has capture, the clocks table and the interface give
       clk_scan to shift and capture, and the integration notes give the
       tester's sequence.
     - text only
   * - S3
     - scan_en was timed in no sign-off mode: held at 0 in the functional
       modes and in capture, at 1 in shift. In capture no path starts at the
       port, so its 16-level tree to every SE pin had no check.
     - medium
     - capture.sdc leaves scan_en free, with the tester's budget of half the
       clk_scan period; the flow repairs its hold with the other modes.
     - sign-off timing of capture (run r29)
   * - S4
     - The sign-off configuration kept release 1.4's frozen base layers and
       placement for a layout that is laid again, so the frozen check fails
       on the first removed register, and views/ had no capture models.
     - medium
     - [frozen] keeps pins, pin order, outline and ports with the spin's
       reason, and the capture models are committed under views/.
     - sign-off frozen and rebuilt checks (run r29)
   * - S5
     - Unclear text: a comment said the timer passes no edge through the
       scan leg's gate, which it does; the specification counted three lock
       registers in release 1.4 where there were two; the lock that applies
       to a data symbol without frame lock was not given.
     - low
     - Each is rewritten (*Carrier recovery (u_car)*, the shift clocks file).
     - none needed


Release 2.1 speed grade 2 review
--------------------------------

A reviewer who had no part in the change read the requirements, the
specification, grade 2's constraints with the shared clock, port and
crossing files, the flow and ECO changes, the power estimate and the RTL of
the crossings, and worked grade 2's cases by hand on release 2.0's routed
timing. The reviewer found the crossings sound at the new clock ratio (the
clock monitor's divided clock holds each level 1.8 clk_host cycles, the
switch's new leg starts about 3.4 ns after the old one stops, the register
crossing's bundles have two clk_core periods against a 0.9 ns bound, the
core reset lasts about 29 ns after rst_clock_n) and the grade's numbers
right (uncertainties of 27 and 33.75 ps, sample bus 405 and 506.25 ps,
markers 450 and 562.5 ps). Two faults were reported, G1 and G2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The ECO's aims by mode were added to the clock uncertainty only. The
       timer puts no uncertainty on a maximum delay, so the bounds of the
       crossings and resets never saw an aim. On release 2.0's layout the
       worst endpoint of func_a is rst_clock_n to the switch's plan-select
       flop (arrival 323.5 + 500 + 142.1 ps against 1,000 + 14.7 ps, +49.2 ps),
       which stays under func_a's 55 ps aim whatever the repair does; in
       func_a_g2 the same path reads -0.9 ps and would only be repaired to 0.
     - high
     - The constraints take ``setup_aim`` (0 unless the ECO sets it) on every
       setup uncertainty and off every crossing and reset bound, and the ECO
       reads each mode with its aim for the setup repair. The stage checks
       that each scene's worst slack falls by exactly its aim and comes back
       when the constraints are read again without it.
     - the ECO stage's own check, which runs only where a scene lies below
       its aim and so did not run in r31; from release 2.2 ``make eco-bad``
       on r31's routed database (runs r33a to r33c), where the check moved
       2,909 ends by exactly their aims and the stage repaired misses
       planted in func_a, func_a_g2 and func_b_g2, the bound from
       rst_clock_n among them. The repair left func_a_g2 at +5.7 ps against
       its 6 ps aim, which the verdict reports, so the target fails (open
       in the README)
   * - G2
     - The grade-2 estimate's failing twin only ever failed on power (at a
       period ratio of 0.75, 47.9 against 43.6 mW), since the drop bound
       (1.28% / 0.75 = 1.71%) fails only below a ratio of 0.43, and it passed
       on any failure of the script, a missing figure included.
     - medium
     - The twin checks that the run has a power table, fails once on power
       at a ratio of 0.75 and once on a copy of the run whose drop reads
       2.8% (3.11% at grade 2), and each time looks for its own message.
     - ``make power-breakdown-g2-bad``


Release 2.2 reset and ECO review
--------------------------------

A reviewer who had no part in the change read the requirements, the
interface's section on commands in flight at a reset with its rows in the
conflict table, the specification's *Resets*, the RTL of the register
crossing with the parser, queues, reset synchronizers, core-up path and
configuration registers, and the ECO stage with its planted misses. The
reviewer found the crossing sound under each reset alone: no stray, lost,
repeated or stale answer to a WRITE or READ, no hang (abandon and complete
never fire together, and a new command waits for the acknowledge to fall and
for 16 cycles of core-up), a request of at least 2.0 ns against clk_core's
longest period of 1.25 ns, and the answer slot at most seven clk_host edges
after acceptance, inside the stated eight. Three faults of the first text of
the rule, which the crossing simulation had already found (acceptance at the
third edge, not the fourth; plan B's slot at the fifth or sixth edge at
grade 2; the clock monitor holding the core down after its reset), were
fixed while the review ran. Five more were reported, R1 to R5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The readouts cross the register crossing too, but the rule named
       only WRITE and READ. A CAPTURE_READ accepted at A with rst_host_n
       acting at A+1 is taken by the core, and the result FIFO's reset
       (the AND of all three resets) aborts the readout, so no packet
       leaves, where the table said "carried out". Under rst_core_n after
       the crossing completes, a readout gets no answer in the slot and its
       packet may be cut with a trailer, not "one answer".
     - medium
     - The rule is stated for register commands, and a paragraph gives the
       readouts' outcomes at each reset (*Commands in flight at a reset*).
     - not simulated: the crossing simulation does not sweep readouts, and
       its README lists that
   * - R2
     - The planted misses were checked by counts of failing ends only, so
       the bound from rst_clock_n alone, which binds in every functional
       mode, could stand for a miss between clk_core registers in plan B at
       grade 2, and the report claimed misses in both plans and grades.
     - medium
     - The plant counts misses between clk_core registers apart from the
       bound from rst_clock_n, requires new ones in func_a, func_a_g2 and
       func_b_g2 and a missed bound in func_a and func_a_g2, and its report
       names func_b, shift and capture as not required to miss.
     - ``make eco-bad``, runs r33a to r33c (plant report)
   * - R3
     - ECO_SETUP_AIM, read by every ECO run, could lower an aim: left in the
       environment as ``func_a 0``, it lets ``make eco`` repair func_a to
       0 ps and print "every aim reached".
     - medium
     - The stage stops on an aim below the mode's own and names every
       raised aim in its verdict.
     - the stage's stop on ``func_a 0`` (run record r33)
   * - R4
     - The aim check looked at each scene's worst path only, so an end that
       the aim moved twice or not at all passed while it was not the worst.
       Hold repair ran with the aims taken out, so its buffers could spend
       setup slack below an aim.
     - low
     - The check compares the 100 worst ends of each path group and scene,
       each of which must move by exactly its aim, and hold is repaired
       with the aims read.
     - ``make eco-bad``, runs r33a to r33c (aim check lines)
   * - R5
     - The section said a register in a free window holds its old or new
       value, never a third, while its own rows say that rst_core_n and
       rst_clock_n leave the reset value: SCRATCH at 0x1234, a WRITE of
       0x5678 accepted at A and rst_core_n at A+2 reads 0.
     - low
     - The rule of two values is stated for rst_host_n, and the reset value
       for the other two.
     - the crossing simulation's sweeps (``make crossings``,
       ``make crossings-g2``)

Release 2.3 port faults review
------------------------------

Release 2.3 mends six faults seen at the ports (the run record of release
2.3 lists them with the simulations that show each). The review had the
changed RTL, the documents and the fault cases, and no part in the change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The hold-clear of a leg's select copies reached both flops, so the
       second flop, and with it the D input of the leg's enable register,
       changed whenever the plan select changed on clk_host, not at the
       leg's own edge. With clk_a at 1.0 ns and the select rising at
       100.3 ns, enable_a_d fell at 100.3 ns, mid-cycle. A change inside
       the enable register's setup window could leave the clock gate's
       enable metastable.
     - medium
     - Only the first flop of each copy takes the hold-clear. A stale copy
       then lets a leg run to its second edge after the change, still
       ahead of the other leg's first pulse at both grades.
     - ``make clock-start``, ``make clock-start-g2`` (no trial with both
       legs on or a short pulse), and the sign-off's crossing check
   * - T2
     - m_axis_tvalid falls at once when rst_host_n is asserted, because the
       egress register slice clears asynchronously. A receiver that takes
       a word at an edge close to the reset and the block's record of the
       open packet could then disagree on that word, giving a missing or
       an extra trailer word. Older than this release and not shown in
       simulation.
     - low
     - none in this release; listed as open
     - not simulated
   * - T3
     - A frame of an ended lock is flagged from the live sched_running,
       while the swap that moves it into the reducer comes with the symbol
       tags, which lag it. The flag is exact only if that lag is shorter
       than the quickest relock (about 128 cycles of header after a loss).
       The lag was judged from the pipeline, not measured.
     - low
     - none needed. Measured in the cut-frame simulation, the ended lock's
       last symbol reaches the statistics unit at most 28 cycles after
       sched_running falls, against a smallest relock gap of 1,928 cycles in
       the run and a quickest relock of 128 cycles.
     - ``make carrier-cut`` at commit e6891b3 (largest lag 28 cycles,
       smallest relock gap 1,928 cycles, nine falls by CTRL.run = 0 or a
       loss of frame lock over three seeds); ``make carrier-cut-lag-bad``
       fails the lag check on a planted bound
