Monitor corridor
================

Run route-mc6f rebuilt the first close from the same RTL and netlist with
one change to the floorplan: an M5 routing blockage from the keep-out to the
north edge, from (84.036, 82.08) to (88.5, 179.28) um, through which the
SoC routes the monitor's signals. Every database from the floorplan on
carries it, and the flow, the pin view and the ECO check hold it. Run
eco-mc6f took that layout through the late kit. The flow is that of commit
d8cdc69. Pins, SRAM places, die and the M9 supply pins are the same as in
route-mc6e (PINS section, macro placements and M9 stripes compared equal in
the final DEFs), and so is the whole power grid at the floorplan.

Choice of the corridor
----------------------

The corridor lies between two pairs of M5 straps, 0.3 um clear of each, so
the grid does not change. Its band was chosen from the block wires of
route-mc6e in each candidate, measured on that run's final DEF:

.. list-table::
   :header-rows: 1

   * - candidate
     - layer
     - block wire in the band (um)
   * - north, x = 84.036 to 88.5 um, keep-out to die edge
     - M5
     - 404 (181 inside the keep-out)
   * - north, next gap east (x = 89.4 to 93.9 um)
     - M5
     - 769
   * - south, x = 84.036 to 88.5 um
     - M5
     - 540
   * - west, best band between M6 straps (y = 89.9 to 94.0 um)
     - M6
     - 452

North also crosses the back of window 0's bank 3, where M5 was unused, and
ends at an edge without pins. The west band runs along the port registers'
buses into the aligner, and east lie the register file, crossbar and lanes,
which were left alone.

Global route
------------

The corridor was judged on the global routes before detailed routing. The
congestion report of the first global route, by layer (tracks of overflow):

.. list-table::
   :header-rows: 1

   * - layer
     - route-mc6e
     - route-mc6f
   * - M2
     - 280
     - 253
   * - M3
     - 22
     - 32
   * - M4
     - 496
     - 466
   * - M5
     - 8
     - 18
   * - M6
     - 362
     - 353
   * - M7
     - 0
     - 22
   * - total, first route
     - 1,168
     - 1,144
   * - total, after hold repair
     - 626
     - 684
   * - M5 capacity (tracks x gcells)
     - 1,194,662
     - 1,182,592

.. code-block:: text

   5_1_grt.log  [INFO GRT-9010] 1123 gcell edges exceed the adjusted capacity by 1144 tracks; all have free tracks.
                flow: global route, worst slack max 13.7, tns max 0.0, worst slack min 12.4

The corridor took 1.0% of the M5 capacity. Setup on the global routes was
+13.7 ps against +17.9 ps in route-mc6e and hold the same +12.4 ps. The
layout ran from the clock trees to the GDS in one command, so detailed
routing was not held back for this reading; the figures were read before
any sign-off run, and they were near route-mc6e's. The worst paths run from
lane 0 into accumulator element 0 at the east edge, 140 um from the
corridor.

Routing and sign-off
--------------------

.. code-block:: text

   5_2_route.log     Total wire length = 691340 um.
   6_report.log      flow: final, worst slack max 13.1, tns max 0.0, worst slack min 11.1
                     flow: 57 barred cells of 164856 instances, limit 8242; 3922 hold buffers
   signoff-mc6f      SIGNOFF PASS mxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   eco-mc6f          SIGNOFF PASS mxe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   pin view          corridor M5 (84.036, 82.080) to (88.500, 179.280) um, reaches the north edge,
                     93 free M5 tracks, 0 M5 shapes inside
   check-eco         keep-out and corridor: PASS, blockages ... - LAYER M5 RECT ( 84036 82080 ) ( 88500 179280 ) ...

Both sign-off runs were made with ``--record``, so their record check is
not applicable and ``runs/signoff.csv`` holds their figures. The runs that
compare against it are those of the release build (``runs/release_1_1.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - route-mc6e
     - route-mc6f
   * - worst setup at SS, sign-off (ps)
     - +33.4
     - +21.1
   * - worst hold at FF, sign-off (ps)
     - +12.2
     - +10.4
   * - worst setup at SS / hold at FF, ECO with the late kit (ps)
     - +23.3 / +12.1
     - +17.4 / +10.8
   * - routed wire (mm), vias
     - 693.2, 692,007
     - 691.3, 693,272
   * - M5 wire (mm)
     - 127.3
     - 126.9
   * - hold buffers (scan paths)
     - 3,780 (2,882)
     - 3,922 (3,040)
   * - standard cells placed / routed (taps, fill, decaps aside)
     - 44,409 / 50,428
     - 44,408 / 50,624
   * - cells that the late kit bars; ECO changes
     - 39; 40 of 57,360
     - 57; 58 of 57,556
   * - worst clock slew (ps)
     - 27.8
     - 44.6
   * - port register skew (ps)
     - 15.8
     - 20.8
   * - static drop, power
     - 1.37%, 142.0 mW
     - 1.37%, 142.2 mW
   * - SRAM leads on extracted wires (ps)
     - 3 to 37
     - -1 to 40

Setup fell by 12 ps without a path near the corridor. The placement is
nearly the same (the mean place of each lane's flops moved by less than
0.2 um), but the clock tree came out differently: the worst path launches
from a lane 0 flop at 314 ps and captures at an accumulator flop at 271 ps,
43 ps of skew against it, where route-mc6e's worst path was a fill input.

Worst paths of sign-off, from the timing reports of the functional mode:

.. list-table::
   :header-rows: 1

   * - run
     - check
     - slack (ps)
     - path
   * - signoff-mc6f
     - setup, SS
     - +21.1
     - ``g_lane[0].u_lane.product_high[0]`` to ``u_accum.g_element[0].g_accumulator[0].storage[30]``
   * - 
     - 
     - +22.4
     - ``g_lane[0].u_lane.product_high[0]`` to ``u_accum.g_element[0].g_accumulator[1].storage[30]``
   * - 
     - 
     - +27.4
     - ``g_lane[0].u_lane.product_high[0]`` to ``u_accum.g_element[0].g_accumulator[0].storage[31]``
   * - 
     - hold, FF
     - +10.4
     - ``ring_in_valid`` to ``u_ring.armed`` (``ring_clk``)
   * - 
     - 
     - +12.1
     - ``u_fill.entry_data[78]`` to ``u_fill.entry_data[76]`` (scan path)
   * - 
     - 
     - +13.7
     - ``g_lane[3].u_lane.ex2_result[8]`` to ``g_lane[3].u_lane.ex2_result[15]`` (scan path)
   * - eco-mc6f
     - setup, SS
     - +17.4
     - ``g_lane[0].u_lane.product_high[0]`` to ``u_accum.g_element[0].g_accumulator[0].storage[30]``
   * - 
     - 
     - +18.9
     - ``g_lane[0].u_lane.product_high[0]`` to ``u_accum.g_element[0].g_accumulator[1].storage[30]``
   * - 
     - 
     - +20.4
     - ``g_lane[0].u_lane.product_high[0]`` to ``g_lane[0].u_lane.ex2_result[2]``
   * - 
     - hold, FF
     - +10.8
     - ``ring_in_valid`` to ``u_ring.armed`` (``ring_clk``)
   * - 
     - 
     - +12.0
     - ``u_fill.entry_data[78]`` to ``u_fill.entry_data[76]`` (scan path)
   * - 
     - 
     - +13.8
     - ``g_lane[3].u_lane.ex2_result[8]`` to ``g_lane[3].u_lane.ex2_result[15]`` (scan path)

Clock trees
-----------

``make clock-tree`` measured the trees on the routed database and the flow's
extracted wires, at SS and FF in a session each (ps):

.. code-block:: text

   clock     corner registers  earliest    mean  latest    skew late_skew   gated  widest
   clk       SS          9573     263.0   309.9   378.3   115.3      74.4   115.3    72.6
   ring_clk  SS            47      61.7    67.1    72.8    11.1       0.9       -       -
   clk       FF          9573     149.0   177.8   209.5    60.5      37.8    60.5    44.4
   ring_clk  FF            47      36.3    39.3    42.6     6.3       0.8       -       -

Skew is the latest late arrival less the earliest early one, with the 5%
derates, and the late skew compares late arrivals only. On route-mc6e's
database the same script gives a ``clk`` mean of 312.8 ps at SS and 175.5
ps at FF with skews of 119.6 and 59.1 ps, so the corridor left the tree's
spread as it was. On eco-mc6f with the late kit, ``clk`` has a mean of
318.8 ps at SS and 182.5 ps at FF. Sign-off's own extraction gives means
about 2 ps lower (308.3 and 177.5 ps). The specification (Clock structure)
carries the table.

The worst clock slew, 44.6 ps at TT on
``u_regfile.g_slice[1].u_slice.g_matrix[4].g_row[4].storage[6]``, comes from
a leaf that the tree built over four flops of one register row, two north
and two south of the keep-out, driven by a ``BUFx8`` at the keep-out's
north edge. The net runs 88 um, 55 um of it on M7 across the keep-out.
The limit is 60 ps, and the leaf was left as it is.

SRAM clock window
-----------------

The window is set on extracted wires after routing, with five delay cells
and two Vt swaps of SRAM clock buffers. The swap of coefficient buffer 1's
``BUFx5`` to RVT was planned with the flow's prior estimate of 2 ps at FF
and 5 ps at SS, and added 5.1 and 16.0 ps. The SRAM now trails its earliest
driver by 1.3 ps at FF (report line below), while at SS it leads by 7 to 26
ps. Without the swap it led by 43.7 ps at SS, and every delay cell adds at
least 7.9 ps at FF, so no single change fits this SRAM's window at both
corners. Hold on its inputs passes sign-off at every corner. The miss is
an open item of release 1.1 (Release history, Release 1.1). In eco-mc6f
the leads are -1 to 41 ps.

.. code-block:: text

   6_mxe_sram_clocks.rpt
   u_coef_sram1.u_macro  clknet_leaf_69_clk  150.3 149..164  -1..14  300.9 308..327  7..26  151

Own checks
----------

On route-mc6f: scan shift through all 17 chains and their order traced
against ``scan_order.txt`` (3,186 buffers and 62 inverters between the
flops), the reset check on the RTL, synthesized and routed netlists, SLVT
4.5% of the routed cells, 57 banned cells counted, the pin view with the
keep-out and the corridor, the floorplan check, and the routed netlist
EQUIVALENT to the RTL. On eco-mc6f: 0 banned cells, 58 of 57,556 instances
changed (0.10%), SRAMs, pins, die, rows, keep-out and corridor unchanged,
and the pin view. All passed. ``make views`` and ``make views-eco`` wrote
both sets of views, with the corridor opened in each abstract.

Not run
-------

The DRC deck ran on 98 of the die's 486 windows in each configuration, as
sign-off chose them. No layout was tried with the corridor on another
layer or edge; the candidates were compared on route-mc6e's wires only.
The SRAM clock window was not set again with a corrected estimate for the
swap, since no change fits coefficient buffer 1.
