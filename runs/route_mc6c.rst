Reset synchronizers with a clocked assertion
============================================

A second reading of the plan (Design review, R19) found that every ready and
valid output could fall between two clock edges. The outputs were ANDed with
a synchronized reset whose flops the raw reset cleared directly, so a reset
of the main domain alone could pull ``fill_ready`` low inside the setup
window of a DMA that keeps running. Neither static timing nor RTL simulation
showed it. The new bench assertion, which fails when a handshake output
changes away from an edge of its clock, fails on the old design:

.. code-block:: text

   fail run/test=reset: ... ERROR op_ready changed to 0 at 2541.870 ns,
   between clk edges (last edge at 2541.500 ns)

Each reset now clears only a catch flop, and two flops of the domain's clock
synchronize both its assertion and its release (commit 00d110e). The last
flop drives the registers and the port ANDs, so its paths to the ports are
ordinary register-to-output paths. In scan mode the raw reset clears all
three flops and reaches the domain directly, as before. Synthesis maps the
bypass as before, with the raw reset gated by ``scan_mode`` alone, and the
crossing check passes.

Run route-mc6c took the new RTL from synthesis to GDS with the same flow
settings. Figures from the flow's own timer on extracted wires:

.. list-table::
   :header-rows: 1

   * - figure
     - route-mc6b
     - route-mc6c
   * - synthesized cells
     - 40,145
     - 40,112
   * - worst setup at SS (ps)
     - +22.3
     - +40.8
   * - worst hold at FF (ps)
     - +11.5
     - +11.2
   * - hold buffers
     - 5,680
     - 5,779
   * - router violations
     - 0
     - 0
   * - standard cells (no taps, fill or decaps)
     - 52,551
     - 52,629
   * - cells that the kit update bars
     - 73 of 168,110 instances
     - 46 of 167,500 instances
   * - SRAMs leading a driver by more than 40 ps at SS
     - 3 (up to 48 ps)
     - 8 (up to 67 ps)

The own checks pass on the routed netlist: all 17 chains shift (9,614 scan
flops), every control output is known after reset, SLVT is 5.7% of the
cells, and the routed netlist is proved equal to the RTL with ``scan_en``
held at 0.

SRAM clock window
-----------------

The SRAM clock leads came out wider than in route-mc6b, although nothing in
the clock flow changed. The window is set after the tree on the placement
estimate, and on global routes the drivers' slow arrivals are about 20 ps
later than that estimate, while the SRAM buffers, which sit beside their
leaf nets, barely move. The flow tunes again only SRAMs that fall behind a
driver.

A trial run (route-sram1, not kept) tuned again every SRAM outside its
window on global routes. Two banks of window 0 still led by 65 ps, because
no buffer on a tree net within reach delays the slow corner by 20 ps more
without making the fast corner late, and bank 4 of window 0 ended 6 ps after
a driver at SS while worst hold fell to +2.0 ps. The drivers of each SRAM
spread over about 14 ps at SS and 15 ps at FF (20 ps and 11 ps for the
coefficient buffers), and a buffer beside the SRAM scales between the
corners unlike the drivers' longer tree path, so a window of 40 ps at both
corners leaves little room. The item stays open in
``signoff/pending`` with the figures of route-mc6c. No SRAM is clocked after
a driver in route-mc6c, and the SRAM inputs keep over 100 ps of setup slack.
