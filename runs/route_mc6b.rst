Reset bypass and the second routed layout
=========================================

The first full sign-off run (route-mc6) failed the crossing check on 211
registers:

.. code-block:: text

   FAIL  crossings    5 of 6 items passed, 411 s
         fail reset/rst_n: ring_rst_n to u_cdc_config.ring_pending: stage 1 of 2
         (u_cdc_config.ring_pending) must feed one flip-flop of its own clock and
         nothing else ... and 208 more

Synthesis had mapped each reset synchronizer's scan bypass, written as
``scan_mode ? rst_in_n : stage2``, to an OA222 cell. Its third term repeated
the inverted raw reset beside the synchronizer output. The term is redundant,
but it gave ``rst_n`` and ``ring_rst_n`` a path past the synchronizers into
every register that takes the synchronized reset, even with ``scan_mode``
held at 0.

The bypass is now written as ``stage2 | (scan_mode & rst_in_n)``. It gives
the same reset, because a low ``rst_in_n`` also clears ``stage2``, and
synthesis maps it as the synchronizer output ORed with the raw reset gated
by ``scan_mode`` alone. A first try instantiated a kit AO21 cell for the
bypass, which synthesis then timed as if the clock were out of reach (the
estimate missed 1 ns by 443 ps on every lane), so it was dropped.

Run route-mc6b took the changed RTL from synthesis to GDS with the same flow
settings. Its figures, from the flow's own timer on extracted wires:

.. list-table::
   :header-rows: 1

   * - figure
     - route-mc6
     - route-mc6b
   * - synthesized cells
     - 39,560
     - 40,145
   * - worst setup at SS (ps)
     - +26.6
     - +22.3
   * - worst hold at FF (ps)
     - +10.4
     - +11.5
   * - hold buffers
     - 6,066
     - 5,680
   * - router violations
     - 0
     - 0
   * - standard cells (no taps, fill or decaps)
     - 52,190
     - 52,551
   * - cells that the kit update bars
     - 54
     - 73 of 168,110 instances
   * - largest SRAM lead over its drivers at SS (ps)
     - 62
     - 48

Three SRAMs still lead their latest driver by more than the 40 ps of the
plan at SS: bank 7 of window 1 by 31 to 48 ps, and the two coefficient
buffers by up to 43 and 41 ps. Their drivers spread over 16 to 30 ps at SS,
so the window left is narrow. The extra lead costs setup on the SRAM
inputs alone, which keep over 100 ps of it. This stands in the pending list
as ``sram_clock_window``.

The routed netlist is proved equal to the RTL with ``scan_en`` held at 0
(``make equiv-final``), and the scan check shifts all 17 chains of the routed
netlist (9,614 scan flops). SLVT is 5.3% of the cells.
