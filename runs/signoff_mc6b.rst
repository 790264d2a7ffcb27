Sign-off of the second routed layout
====================================

Run signoff-mc6b is ``signoff run signoff/mxe.toml -j 6 --record`` on the
routed layout of run route-mc6b (commit 1913423). It took 40 minutes. Every
check passed but two, and both failed only because a pending row had
nothing left under it: the crossing row of the first layout, which the reset
bypass change mended, and the record row, which this run filled by writing
``runs/signoff.csv``.

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 534 s
         fail pending/reset/rst_n: nothing fails under the pending row
         mxe:crossings:reset/rst_n: remove the row
   PASS  slack        42 of 42 items passed, 776 s
   PASS  ir           2 of 2 items passed, 2092 s
   PASS  drc          3 of 3 items passed, 2357 s
   PASS  mutants      2 of 2 items passed, 2390 s
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/run: nothing fails under the pending row mxe:record:run:
         remove the row
   SIGNOFF FAIL mxe (not signed off): 27 passed; failed: crossings, record;
   not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - worst setup slack, func at SS
     - +31.8 ps
     - 0
   * - worst setup slack, shift at SS
     - +257.5 ps
     - 0
   * - worst hold slack, both modes at FF
     - +11.1 ps
     - 0
   * - port register skew from the mean arrival
     - 26.8 ps
     - 
   * - clock slew at register pins, TT
     - 28.4 ps
     - 60 ps
   * - static drop
     - 1.37% (9.6 mV)
     - 3%
   * - workload power (macros 129.3 mW)
     - 142.3 mW
     - 
   * - placed cells (taps, fill and decaps aside)
     - 52,551
     - 
   * - router and judged DRC violations
     - 0 and 0
     - 0
   * - lines and branches covered
     - 100% and 100%
     - 90%
   * - mutants caught, all and control
     - 30 of 30, 18 of 20
     - 85%, 70%

The rtl check proved all but 342 of 30,506 compare points, which rest on
20,000 random cycles (the lanes' partial products, restructured by
synthesis). The DRC deck ran on 98 of the die's 486 windows, and the 89,567
markers in the 12 rules that stock blocks also break are not judged. The
SRAMs have no layout and count as black boxes in DRC and LVS. Power and drop
rest on the typical-only SRAM model and the macro powers of the
specification, so they are estimates.

The two mutants that survive are equivalent at the ports. One makes the
main side of the CONFIG crossing capture again while its acknowledge is
high, when the held data cannot change. The other enables a read of a
fill-window bank whose data nothing uses.

Both stale rows are now removed. The only item left in the pending list is
the project's own ``sram_clock_window``.

Run signoff-mc6b2 repeated the whole run on the same layout without
``--record``, with the two rows removed:

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 269 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mxe: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults
