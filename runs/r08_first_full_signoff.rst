r08: the first whole sign-off run
=================================

``signoff run signoff/sifaka_evm.toml -D flow=build/pd -j 4`` on the routed
database of run r07 (RTL of commit 244499e, flow of commit 0aeebce), in all
three modes at SS, TT and FF with extracted parasitics. It took 3,204 s and
ended::

    SIGNOFF FAIL sifaka_evm (not signed off): 26 passed; failed: drc, electrical, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

Figures of the run (report.json):

.. list-table::
   :header-rows: 1

   * - figure
     - func_a
     - func_b
     - shift
   * - setup slack, SS
     - +34.8 ps
     - +199.8 ps
     - +500.5 ps
   * - hold slack, FF
     - +10.8 ps
     - +10.8 ps
     - +10.8 ps
   * - clk_core mean arrival, SS
     - 261.0 ps
     - 260.5 ps
     - 271.2 ps

Clock skew at the port registers 27.5 ps, clock-pin slew 26.3 ps, placed
cells 91,372, utilization 55.7%, power 90.2 mW on the workload (40.7 mW of it
the SRAMs' estimate), static drop 10.5 mV, 1.51% of the supply against 3%,
fed at the 100 VDD and 80 VSS crossings of the M7 straps with the chip's M8
grid. Paths through the SRAMs rest on their typical-only views and are
estimates.

The three failures, listed in ``signoff/pending``::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: clk_scan
    fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
        direction perpendicular to the M1 length' at (169.64, 127.58) in sifaka_evm
    error run: runs/signoff.csv has no row for sifaka_evm

The scan clock goes from its pin straight to the scan leg's clock gate and
the clk_host test multiplexer; the clock-tree stage builds no tree for it.
The DRC marker is one via on M1 that the router placed; it has not been
traced to its cell yet. The deck ran on 84 of the die's 418 windows, so other
markers of the same kind may stand outside them. The record row needs a run
made with ``--record``.

The project's own checks (``make own-checks FLOW_DIR=build/pd``) on the same
routed database, with parasitics extracted from its DEF, all passed:

.. list-table::
   :header-rows: 1

   * - check
     - func_a
     - func_b
     - limit
   * - clk_core insertion from the pin, SS (max / min / mean)
     - 265.1 / 220.6 / 249.2 ps
     - 264.2 / 219.7 / 248.4 ps
     - 350 ps
   * - clk_core skew with SRAM pins, SS / FF
     - 44.5 / 28.5 ps
     - 44.5 / 28.5 ps
     - 80 ps
   * - clk_host skew, SS / FF
     - 8.2 / 4.9 ps
     - 8.2 / 4.9 ps
     - 80 ps

These count from the first cell behind the pin; the SDC's driving cell adds
25.4 ps before it, which the flow's own report (296.4 ps in func_a) includes.
SLVT is 7.51% of cells; utilization and outline pass.
