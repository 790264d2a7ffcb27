Closure at the cause
====================

Run route-mc6e rebuilt the first close from the same RTL (commit 00d110e)
with four changes to the flow: the scan chains are reordered after the
clock tree, hold is repaired to a derived margin of 12 ps, the SRAM clock
window is set on extracted wires after routing, and the final DEF keeps the
keep-out's routing blockages. The banned-cell list now has one source. The
figures below are the flow's own, on extracted wires, unless a sign-off run
is named.

.. list-table::
   :header-rows: 1

   * - figure
     - route-mc6c
     - route-mc6e
   * - worst setup at SS (ps)
     - +40.8
     - +21.7
   * - worst hold at FF (ps)
     - +11.2
     - +12.2
   * - hold buffers
     - 5,779
     - 3,780
   * - standard cells placed / routed (taps, fill, decaps aside)
     - 44,409 / 52,611
     - 44,409 / 50,428
   * - scan wire, flop to flop (mm)
     - 26.8
     - 36.5
   * - total routed wire (mm)
     - 675
     - 693
   * - global-route overflow after the last pass (tracks)
     - 172
     - 1,168
   * - router violations
     - 0
     - 0
   * - cells that the kit update bars
     - 46
     - 39
   * - SRAMs leading a driver by more than 40 ps (worst lead)
     - 8 (67 ps at SS)
     - 0 (37 ps at SS)

Scan chain order
----------------

The chains are stitched on the first global placement, before any clock
tree exists. After the tree, 7,479 of the 9,597 hops went to a flop on
another tree leaf. The tree has 2,025 leaves that hold scan flops, half of
them with three flops or fewer, most of them under the register file's
clock gates. Gated leaves arrive
over about 50 ps at FF, so a hop to a later leaf needs one hold buffer for
every 11 ps or so. Hold repair on the placement estimate, and again on
global routes, paid for those hops:

.. code-block:: text

   4_1_cts.log   [INFO RSZ-0046] Found 1609 endpoints with hold violations.
                 [INFO RSZ-0032] Inserted 1791 hold buffers.
   5_1_grt.log   [INFO RSZ-0046] Found 646 endpoints with hold violations.
                 [INFO RSZ-0032] Inserted 1884 hold buffers.

(route-mc6e; route-mc6c inserted 3,996 and 1,783.)

The flow now writes the stitched order (``3_scan_order.txt``), and after
the tree it walks each chain again from its first flop, each time to the
cheapest of the next 600 flops of the stitched order: its distance in um
plus 30 um for a hop to another leaf. Membership, first and last flops,
lengths and scan pins stay as stitched, and ``scan_en`` keeps its own tree.
The new order is written as ``scan_order.txt``, the hand-off view that the
scan check traces against the routed netlist.

.. code-block:: text

   4_mxe_scan_order.rpt
   Scan chains ordered by clock leaf, 9597 hops
                                                    stitched  reordered
     hops to another tree leaf                          7479       3913
     hops captured over 5 ps later at the fast corner        819        442
     flop to flop length (um)                          26783      36548

Hold buffers by path class, counted by the flow's final stage
(``6_mxe_hold_classes.rpt``) and by the same procedure on route-mc6c's
database:

.. list-table::
   :header-rows: 1

   * - class
     - route-mc6c
     - route-mc6e
   * - scan shift, both flops on one leaf
     - 3
     - 20
   * - scan shift, flops on two leaves
     - 5,004
     - 2,862
   * - SRAM inputs
     - 42
     - 51
   * - functional
     - 730
     - 847
   * - total
     - 5,779
     - 3,780

The scan-path buffers fell by 43%, not by most of them. Hops between
leaves still needed a buffer about every second time, whichever leaf was
clocked first at the tree stage, because the leaves of gated branches move
by a few ps between the tree's estimate and the global routes, and a hop at
equal arrival has almost no slack above the 12 ps margin (the 2,116 hops
with one buffer have a median capture 1.1 ps later than launch). Of the
9,597 hops, 7,131 have no buffer, 2,116 one, 322 two and 28 three. The
worst are register file hops between the gates of two matrices, with the
capture leaf 15 to 22 ps later at FF:

.. list-table::
   :header-rows: 1

   * - from (leaf, arrival at FF)
     - to (leaf, arrival at FF)
     - buffers
   * - ``g_slice[2].g_matrix[3].g_row[0].storage[4]`` (``clknet_leaf_1__10977_``, 157.7 ps)
     - ``g_slice[2].g_matrix[0].g_row[0].storage[4]`` (``clknet_leaf_2__10979_``, 175.7 ps)
     - 3
   * - ``g_slice[1].g_matrix[4].g_row[2].storage[3]`` (``clknet_leaf_2__11108_``, 163.5 ps)
     - ``g_slice[1].g_matrix[3].g_row[2].storage[3]`` (``clknet_leaf_2__11109_``, 178.5 ps)
     - 3
   * - ``g_slice[0].g_matrix[4].g_row[0].storage[2]`` (``clknet_leaf_0__10988_``, 162.0 ps)
     - ``g_slice[0].g_matrix[3].g_row[2].storage[2]`` (``clknet_leaf_0__11025_``, 183.2 ps)
     - 3

Trials on the way, from the same placement:

.. list-table::
   :header-rows: 1

   * - run
     - order
     - margin (ps)
     - scan wire (mm)
     - hold buffers on scan paths, tree stage / final
     - overflow (tracks)
     - setup (ps)
   * - route-mc6c
     - stitched
     - 15
     - 26.8
     - 3,511 / 5,007
     - 172
     - +40.8
   * - route-scan1
     - leaves together, in stitched order
     - 15
     - 106
     - 1,173 / 1,947
     - 1,900
     - +24.9
   * - cts-scan2
     - windows of 32 sorted by falling arrival
     - 15
     - 62
     - 1,661 / -
     - -
     - -
   * - cts-scan3
     - leaves together, windows by falling arrival
     - 15
     - 118
     - 822 / -
     - -
     - -
   * - route-scan4
     - as cts-scan3, leaves split at gaps of 128
     - 12
     - 84
     - 528 / 2,207
     - 1,813
     - +20.7
   * - route-mc6d
     - walk, charged by expected buffers from arrival
     - 12
     - 21.6
     - 1,685 / 3,812
     - 143
     - +21.2
   * - route-mc6e
     - walk, charged 30 um a leaf change
     - 12
     - 36.5
     - 1,307 / 2,882
     - 1,168
     - +21.7

Sorting by arrival tripled or quadrupled the scan wire and raised the
global-route overflow tenfold, and the arrivals that it sorted by moved
before the global-route repair anyway. A trial that read the arrivals on a
global route of the tree (route-scan6) and one that repaired hold after the
tree on global routes (cts-scan7) gave about the totals of route-mc6d
(4,670): 4,631 after routing, and 4,317 at the tree stage alone. Neither
was kept. Every run
routed with 0 violations.

Hold margin
-----------

The flow now repairs to 12 ps above the 8 ps uncertainty, derived in the
specification's section "Hold margins". Both repair stages list every
endpoint within 50 ps (``5_1_mxe_hold_endpoints.rpt``,
``6_mxe_hold_endpoints.rpt``). In route-mc6e, of the 8,138 endpoints within
30 ps on global routes, none lost more than 8.3 ps once extracted. The
median endpoint gained 0.2 ps.

SRAM clock window
-----------------

In route-mc6c eight SRAMs led their latest driver by up to 67 ps at SS. The
window was set after the tree on the placement estimate. The drivers' slow
arrivals then moved about 20 ps later on the global routes and 25 ps
earlier again once extracted, while the SRAMs' own buffers, beside their
pins, moved less. A lead of 40 ps at SS is about 20 ps at FF, so the window
at both corners is narrow, and no stage before extraction sees it. Three
attempts were made after route-sram1:

- The window is now set on extracted wires after detailed routing, as a
  scripted stage ahead of fill. An SRAM that leads by too much gets a
  ``BUFx2`` ahead of its clock buffer, in the Vt whose measured delay lands
  it nearest the window's middle, or an RVT twin of its buffer where no cell
  fits. Each pass routes the changes, extracts again and measures the cells'
  delays. Hold on the SRAM inputs is then repaired on extracted wires. The
  first version (route-scan4) put the cell after the SRAM's buffer, where it
  drove the long wire and added 28 ps at FF, so six SRAMs ended behind a
  driver. With the cell ahead of the buffer every SRAM closed (route-mc6d,
  route-mc6e).
- A trial (cts-sram3, not kept) hung each SRAM on the net that feeds most
  of its drivers' leaf buffers, through the same cell, so that both paths
  scale alike across corners. Those nets are the trunks near the root, and
  every reference SRAM ended 20 to 109 ps after its drivers at the tree
  stage, where the flow stopped.

The stage's report in route-mc6e:

.. code-block:: text

   sram clocks: pass 1, g_win\[0\].g_bank\[0\].u_sram.u_macro leads by 24.3 ps too much, adding BUFx2_ASAP7_75t_R
   ...
   sram clocks: BUFx2_ASAP7_75t_R adds 14.9 ps fast and 34.7 ps slow, from 3 SRAMs
   sram clocks: BUFx2_ASAP7_75t_L adds 7.9 ps fast and 16.7 ps slow, from 4 SRAMs
   sram clocks: pass 2, g_win\[0\].g_bank\[1\].u_sram.u_macro leads by 2.7 ps too much, swapping its buffer to BUFx8_ASAP7_75t_R
   sram clocks: swap adds 3.2 ps fast and 11.4 ps slow, from 1 SRAMs
   flow: 105 hold buffers added after the SRAM delays, worst hold 12.2 ps

Seven delay cells and one swap put every SRAM 3 to 30 ps ahead of its
drivers at FF and 9 to 37 ps ahead at SS (``6_mxe_sram_clocks.rpt``). The
pending row ``sram_clock_window`` is removed.

Keep-out
--------

The database kept the keep-out's four M1 to M4 obstructions at every stage,
but the flow's final report deletes them before it writes ``6_final.def``,
the DEF that sign-off and the views read. The final stage now puts them
back and writes the DEF again. The ECO starts from the database and its
final stage does the same, so both layouts carry them. The pin and keep-out
view fails on a DEF without them, which ``make check-keepout`` and
``make check-eco-keepout`` run on both layouts.

Control mutants
---------------

The testbench now checks every SRAM enable against the accesses that the
port traffic allows, which catches control mutant 106 (an extra read enable
on a fill-window bank) in every run:

.. code-block:: text

   cycle 1065, entry 6: ERROR reference banks 0000000010000000 written with no fill beat planned for them

Control mutant 98 makes the main side of the CONFIG crossing capture again
while its acknowledge is high. The holding register can change in that
window only if ``clk`` runs at less than about three times ``ring_clk``, so
no run at the specified clocks sees it. A unit bench of the crossing, with
random resets and writes over 200,000 ring cycles, found no difference at
``clk`` periods from 1 to 4.3 ns and differences from 7.7 ns up. It is not
part of the project. The equivalence checker, given the mutant's netlist
against the RTL, ended inconclusive without a named reset and had not
decided after 25 minutes with both resets named
(``tools/logs/control_mutant_98.rst``). The mutant stays a survivor.

Unchecked or open
-----------------

- The global router ended with 1,168 tracks of overflow on 1,150 edges and
  none short of tracks, against 172 in route-mc6c, from the longer scan
  wires in the register file. The detailed router ended with 0 violations.
- Worst setup fell from +40.8 ps to +21.7 ps in the flow's report. The
  worst paths are the fill write slot and lane products, which the changes
  did not touch; the later SRAM clocks cost the MEM stage up to 35 ps at
  SS, which it had to spare.
