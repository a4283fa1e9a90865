r01: first synthesis and placement
==================================

The first full-size run, with EQ_TAPS at its planned 6, from commit b87ba89
(``make place``). It was run to size the block and to see where timing stands
before any repair.

Synthesis gave 100,928 cells and 21,113 registers, 21,169 um2 with the SRAMs
(from the synthesis report of the run). The plan had estimated about 42,000
standard cells. The units came out much larger than that estimate: the
equalizer at about 5,300 cells a tap, statistics about 20,000, acquisition and
carrier recovery about 14,600 each, the host unit the rest. Placement added
5,903 tap and end-cap cells on 696 rows.

The floorplan stage set the core to 225.50 x 187.92 um at 53.9% utilization
(standard cells with scan flops 16,512 um2, SRAMs 6,320 um2), aspect 1.2:1.
Detailed placement ended at 55.5%. All 21,088 flip-flops outside the clock
switch and reset synchronizers were swapped to scan flops and stitched into
seven clk_core chains of 2,808 or 2,809 and one clk_host chain of 1,431.

Placed timing at SS with estimated wires and ideal clocks, no repair yet::

    placed: func_a setup WNS -82.0 ps TNS -1190.1 ps, hold WNS 32.1 ps TNS 0.0 ps
    placed: func_b setup WNS 160.5 ps TNS 0.0 ps, hold WNS 32.1 ps TNS 0.0 ps
    placed: shift setup WNS 759.3 ps TNS 0.0 ps, hold WNS 32.1 ps TNS 0.0 ps

Every failing func_a path is in carrier recovery: the pilot-lock register, the
derotator output and the two-iteration CORDIC stages.

Decisions
---------

EQ_TAPS is set to 4. The predicted placed-instance count (every instance but
fill and decap) is the synthesized cells plus taps and end caps plus clock,
hold and repair buffers, taken here as 5% of the cells. At six taps that is
about 100,900 + 5,900 + 5,000 = 111,800. Each tap is about 5,300 cells, so
four taps predict about 101,000 and eight about 122,000. Four is nearest the
planned 50,000 and is the choice; it still misses the plan by a factor of
two, and the equalizer and statistics units are being reduced in size.

The carrier-recovery paths are fixed in the RTL, not by relaxing anything.

Not run: clock trees, routing, sign-off. Not checked: the prediction's 5% for
buffers, which the first clock-tree run will measure.
