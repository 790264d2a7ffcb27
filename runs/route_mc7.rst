Clock tree and hold recovery
============================

Run route-mc7 rebuilt the first close from the netlist, constraints,
floorplan and placement of route-mc6f, with a new clock plan
(Specification, Clock structure and Hold margins): the SRAM clocks are
chained behind two delay cells before the tree is built and one or both
come out afterwards, the scan chains are ordered by where two neighbours'
clock paths part, hold is repaired to 7 ps before routing and last to 4 ps
on the extracted wires, and setup to 25 ps. Run eco-mc7 took that layout
through the late kit. The flow is that of commit dee0478. Pins, SRAM
places, die, keep-out, corridor, power grid and M9 supply pins are those of
route-mc6f: the flow changed only from the tree on, and every stage before
it repeated route-mc6f's databases.

Where the spread came from
--------------------------

``scripts/clock_spread.py`` on the sink tables of ``make clock-tree`` split
route-mc6f's 74.4 ps of late skew at SS. Its output is summed up in the
specification (Clock structure). Two lines decided the plan:

.. code-block:: text

   trunk (port to leaf cell input)         9573   264.1   330.8    66.6    35.1
   leaf (leaf cell input to flop)          9573    25.5    60.5    35.1    66.6

Leaf clustering was not the cause (the flops on one clock net spread by
0.4 ps at the median), and neither were the gates' places. Timed at the
tree stage on the placement, the tree as built had 32.2 ps of late skew;
after the SRAM clock buffers were hung on it, 68.4 ps, before any repair.
One leaf net drove eight clock gates and three SRAM buffers, and its slew
went from 26 to 105 ps. The widest gated leaf, register-file gate
``g_slice[1].g_matrix[5].g_row[7]``, holds 16 flops on five leaf nets over
71 by 69 um; its 72.6 ps of spread is 26.5 ps late-only plus the derates'
early to late gap on about 280 ps of shared path.

Tree stage
----------

Each of these ran the tree stage alone on route-mc6f's placement. The
first rows are judged by the timer's spread over all ways and edges that
the tree builder reports (74.4 ps as built in route-mc6f), the rows marked
"placement" by the late skew over the flops on the placement estimate, which
was 32.2 ps for route-mc6f's tree before the SRAMs were hung on it:

.. list-table::
   :header-rows: 1

   * - setting
     - late spread (ps)
     - note
   * - no timing-driven skew
     - not reported
     - the builder's own skew 38.0 ps against 30.7
   * - no useful skew
     - 74.4
     - the same tree
   * - clock gates cloned, clusters of 30 um
     - 77.0
     - 30 ps more insertion
   * - capacitance derate 0.3
     - 74.4
     - the same tree
   * - 25 ps register slew aim
     - 70.5
     - 6 mm more clock wire
   * - load ratio 0.3
     - 74.7
     - 8 mm more clock wire
   * - evening out the tree after the SRAMs were hung
     - 49.8, 52.7 (placement)
     - 68.4 before evening out; before the SRAMs were hung it changed nothing
   * - SRAM clock pins left on the tree, 25 ps of latency set on them
     - 23.5 (placement)
     - about 65 ps more insertion for every flop
   * - SRAM chains of one RVT delay cell, taken out after the tree
     - 25.5 (placement)
     - SRAMs 11 to 30 ps ahead at SS, 0 to 13 ps at FF

The tree builder's clock wire setting changed nothing: two runs with the
clock wires priced on M5 and at 25 ohm and 0.21 fF a um gave the same tree
to 0.1 ps. Evening out the routed tree of trial a2 undid its only round
(76.5 ps against 73.0 ps), and at global route it changed nothing. Sizing up
the buffers below every clock gate later than the median, three rounds on
trial a2's global routes, moved the late spread from 51.5 to 50.0 ps and
left hold 0.9 ps short.

Why the skew grows after routing
--------------------------------

On trial a1 the latest register-file flop arrived 12.5 ps later on the
extracted wires than on the tree stage's estimate, and the earliest lane flop
16.7 ps earlier. The trunk came out faster than priced, and the nets from
the register-file gates to their leaf buffers, which span 50 to 90 um,
slower (slew 61 ps estimated, 85 ps extracted):

.. code-block:: text

   clkbuf_0__11043_/Y         arr  288.9 slew  61.2   |   arr  289.1 slew  84.8
   clkbuf_leaf_2__11043_/Y    arr  347.0 slew  30.9   |   arr  359.3 slew  34.8

The global routes already show the growth (51.5 ps on trial a2's global
routes, 52.1 ps extracted), so the stage that can see it is global route.
Routing the clock nets above the leaves on M5 to M7 (trial a3) did not
narrow it at SS and cost 14 ps of setup.

Trials
------

Each trial ran the flow from route-mc6f's placement (the same netlist,
floorplan and placement) through the tree, routing and the final report,
at four threads. The clock figures are ``make clock-tree`` on each trial's
routed database; the setup slack is the flow's final report, which read
14.9 ps below sign-off on trial a2.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - late skew SS / FF (ps)
     - mean SS (ps)
     - hold buffers (scan)
     - setup, flow (ps)
     - SRAM window
   * - route-mc6f
     - release 1.1
     - 74.4 / 37.8
     - 309.9
     - 3,922 (3,040)
     - sign-off +21.1
     - -1.3 ps at FF
   * - a1
     - SRAM chains of one RVT delay cell; hold margins 7 and 4 ps
     - 50.5 / 36.0
     - 311.8
     - 3,554 (3,053)
     - +24.2
     - coefficient buffers late (flow)
   * - a1m12
     - a1 with the old 12 ps margin
     - 51.3 / 35.7
     - 311.3
     - 3,720 (3,247)
     - +16.6
     - not measured
   * - a2
     - a1 and a price on scan hops to a later clock
     - 52.1 / 38.1
     - 312.7
     - 3,419 (2,957)
     - +29.2 (sign-off +44.1)
     - 0.3 ps inside
   * - a3
     - a2 and clock nets above the leaves on M5 to M7
     - 52.4 / 33.8
     - 313.8
     - 3,454 (2,999)
     - +15.3
     - 0.8 ps inside
   * - a4
     - a2 with 4 ps hold margins throughout
     - not measured
     - not measured
     - 3,257 (2,762)
     - +20.1
     - not measured
   * - a5
     - a2 with non-default rules on every tree level
     - stopped: 9,502 tracks of overflow at global route
     -
     -
     -
     -
   * - a6
     - a2 and the scan order again on a first global route
     - not measured
     - not measured
     - 3,037 (2,603)
     - +12.6
     - coefficient buffers late (flow)
   * - a7
     - a2 with the scan order priced by where clock paths part
     - 52.1 / 38.6
     - 314.0
     - 1,535 (1,062)
     - +13.3
     - 0.2 ps inside
   * - a8
     - a7 and setup repaired to 25 ps
     - 50.1 / 35.2
     - 313.5
     - 1,544 (1,041)
     - +48.7
     - 0.1 ps inside
   * - a9
     - a8 and SRAM buffers resized after routing
     - 52.2 / 36.6
     - 313.5
     - 1,590 (1,060)
     - +37.1
     - 0.3 ps late at FF
   * - a10
     - a9 with two RVT delay cells a chain
     - 72.8 / 38.5
     - 328.8
     - 1,463 (1,030)
     - +55.5
     - 4.8 ps inside
   * - a11
     - two RVT delay cells for the coefficient buffers, one for the banks
     - stopped at the tree: two banks 7 ps late
     -
     -
     -
     -
   * - a12
     - a9 with two SLVT delay cells a chain (route-mc7)
     - 56.4 / 31.7
     - 306.3
     - 1,991 (1,220)
     - +37.8
     - 5.8 ps inside
   * - a13
     - a9 with two LVT delay cells a chain
     - stopped at the tree: two banks late
     -
     -
     -
     -

Route-mc7
---------

Trial a12 is route-mc7: the flow of commit dee0478 built it again in the
main build folder and gave the same databases and reports. Lines from the
flow's logs and the checks:

.. code-block:: text

   4_1_cts.log       sram clocks: took out 36 delay cells; one out for 0 SRAMs, both for 18
                     scan: reordered 17 chains by clock leaf, leaf changes 6738 -> 1143
                     flow: clock tree, worst slack max 46.4, 714 cells added by timing repair
   5_1_grt.log       flow: global route, worst slack max 37.7, tns max 0.0, worst slack min 9.4
   5_2_route.log     flow: pass 1, 60 hold buffers added on the extracted wires, worst hold 10.9 ps
   6_report.log      flow: final, worst slack max 37.8, tns max 0.0, worst slack min 11.0
                     flow: hold buffers by class, scan shift, one leaf 166, scan shift, two leaves 1054,
                     SRAM inputs 67, functional 704, mixed 0
   signoff-mc7       SIGNOFF PASS mxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   eco-mc7           SIGNOFF PASS mxe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   check-sram-window check_sram_window: PASS, 18 SRAMs inside the window at FF, SS
   check-eco         check_eco_changes: changes: PASS, 70 of 55798 start instances changed (0.13%)

Both sign-off runs were made with ``--record``, so their record check is not
applicable and ``runs/signoff.csv`` holds their figures. The runs that
compare against it are those of the release build.

.. list-table::
   :header-rows: 1

   * - figure
     - route-mc6f
     - route-mc7
   * - ``clk`` late skew at SS / FF (ps)
     - 74.4 / 37.8
     - 56.4 / 31.7
   * - ``clk`` skew with the derates at SS / FF (ps)
     - 115.3 / 60.5
     - 93.4 / 51.8
   * - widest gated leaf at SS, late only (with the derates' gap) (ps)
     - 26.5 (72.6)
     - 28.5 (74.0)
   * - ``clk`` mean insertion at SS / FF (ps)
     - 309.9 / 177.8
     - 306.3 / 172.8
   * - clock buffers in the tree, SRAM chain cells, clock gates
     - 2,629, 23, 428
     - 2,577, 18, 428
   * - clock nets with sinks routed over the keep-out
     - 81
     - 92
   * - worst clock slew (ps, TT)
     - 44.6
     - 34.0
   * - SRAM leads at SS / FF (ps), ``make check-sram-window``
     - 7.3 to 40.0 / -1.3 to 27.9
     - 8.5 to 33.1 / 5.8 to 15.2
   * - hold buffers (scan, SRAM inputs, functional)
     - 3,922 (3,040, 18, 862)
     - 1,991 (1,220, 67, 704)
   * - worst setup at SS, func / shift, sign-off (ps)
     - +21.1 / +251.5
     - +49.6 / +243.0
   * - worst hold at FF, func / shift, sign-off (ps)
     - +10.4 / +10.4
     - +10.4 / +10.4
   * - worst setup at SS / hold at FF, ECO with the late kit (ps)
     - +17.4 / +10.8
     - +29.2 / +10.4
   * - workload power, sign-off (mW)
     - 142.16
     - 142.44
   * - clock network / hold buffers / standard cells in all (mW), from
       ``scripts/power_share.py`` on sign-off's instance table (corrected
       in release 1.3; this row first gave the instance table's total,
       which includes the SRAMs, as the cells' power)
     - 3.18 / 0.23 / not split
     - 3.42 / 0.20 / 13.13
   * - standard cells after routing (taps, fill, decaps aside)
     - 50,642
     - 48,884
   * - routed wire (mm)
     - 691.3
     - 727.4
   * - global route overflow by layer, M2 to M7 (tracks)
     - 253, 32, 466, 18, 353, 22 (1,144)
     - 249, 18, 557, 6, 205, 11 (1,046)
   * - static drop
     - 1.37%
     - 1.37%
   * - port register skew (ps)
     - 20.8
     - 18.6
   * - SLVT share of the routed cells
     - 4.5%
     - 4.3%
   * - cells that the late kit bars; ECO changes
     - 57; 58 of 57,556
     - 68; 70 of 55,798

Setup gained 28.5 ps at sign-off, from the 25 ps setup margin and a
narrower tree. Hold buffers halved, mostly on scan paths: the order now
keeps 8,454 of 9,597 hops on one tree leaf (3,888 in trial a2). Workload
power did not fall (142.16 to 142.44 mW). The clock network rose by
0.24 mW, because the tree came out with 1,312 ``BUFx6f`` and 945 ``BUFx4``
where route-mc6f had 1,096 of each, the hold buffers fell by 0.03 mW and the
other cells rose by 0.07 mW. The workload power of route-mc7 splits as
follows (corrected in release 1.3, from ``scripts/power_share.py`` on the
instance table and the report of signoff-mc7): the 18 SRAM instances 51.31
mW on their typical models, the assumed SRAM power that sign-off adds on top
of them 78.00 mW, the clock network 3.42 mW, the hold buffers 0.20 mW and
the other standard cells 9.50 mW, 142.44 mW in all. The standard cells draw
13.13 mW, of which the clock network is 26.1% and the hold buffers 1.6%.
This record first gave 64.44 mW, the instance table's total with the SRAMs
in it, as the standard cells' power, and so put the clock network at 5.3% of
it.

Worst paths of sign-off, from the timing reports of both modes (the
functional and shift modes gave the same hold paths):

.. list-table::
   :header-rows: 1

   * - run
     - check
     - slack (ps)
     - path
   * - signoff-mc7
     - setup, SS
     - +49.6
     - ``g_lane[3].u_lane.product_high[0]`` to ``u_accum.g_element[3].g_accumulator[0].storage[30]``
   * -
     -
     - +51.9
     - ``g_lane[3].u_lane.product_high[0]`` to ``u_accum.g_element[3].g_accumulator[0].storage[31]``
   * -
     -
     - +53.4
     - ``g_lane[3].u_lane.ex2_result[5]`` to ``g_lane[7].u_lane.product_high[19]``
   * -
     - hold, FF
     - +10.4
     - ``u_issue.ex1_select_b[52]`` to ``u_issue.ex1_select_b[58]`` (scan path)
   * -
     -
     - +10.4
     - ``ring_in_valid`` to ``u_ring.armed`` (``ring_clk``)
   * -
     -
     - +10.6
     - ``u_issue.aln_read_b_matrix[5]`` to ``u_issue.aln_read_b_matrix[4]`` (scan path)
   * - eco-mc7
     - setup, SS
     - +29.2
     - ``g_lane[7].u_lane.product_high[0]`` to ``u_accum.g_element[7].g_accumulator[0].storage[30]``
   * -
     -
     - +30.6
     - ``g_lane[7].u_lane.product_high[0]`` to ``u_accum.g_element[7].g_accumulator[0].storage[31]``
   * -
     -
     - +31.6
     - ``g_lane[7].u_lane.product_high[0]`` to ``u_accum.g_element[7].g_accumulator[1].storage[30]``
   * -
     - hold, FF
     - +10.4
     - ``u_issue.aln_read_b_matrix[5]`` to ``u_issue.aln_read_b_matrix[4]`` (scan path)
   * -
     -
     - +10.6
     - ``u_issue.ex1_select_b[52]`` to ``u_issue.ex1_select_b[58]`` (scan path)
   * -
     -
     - +10.8
     - ``ring_in_valid`` to ``u_ring.armed`` (``ring_clk``)

The worst setup path is again a multiplier product into an accumulator, now
with 49.6 ps to spare. The worst hold paths are scan hops inside the issue
unit, held at the repair margin, and the ring input, which no repair
touches. Sign-off's mean ``clk`` arrivals are 304.4, 219.9 and 172.2 ps at
SS, TT and FF (314, 226 and 177 ps in eco-mc7).

Hold margins
------------

Of the 10,648 endpoints within 50 ps of a hold miss on both the global
routes and the extracted wires of route-mc6f, the loss between the two was
-0.2 ps at the median, 2.4 ps at the 95th percentile, 5.9 ps at the 99th
and 16.5 ps at most, on SRAM inputs whose clocks were delayed after
routing. Route-mc7 gave 2.6, 5.6 and 16.3 ps over 10,330 endpoints. The
last repair added 60 buffers in one pass and left the worst extracted hold
at 10.9 ps, and sign-off read +10.4 ps. Sign-off against the flow's final
report is a worst-against-worst figure (1.8 ps in route-mc6c, 0.6 ps here),
not one taken endpoint by endpoint.

The skew that is left
---------------------

The ungated flops arrive 18.5 ps earlier than the gated ones on average at
SS (313.4 against 331.9 ps); the latest 5% of flops are register-file
storage, the earliest 5% the issue, fill and coefficient units'. Delaying
the ungated leaves on the global routes, where the skew already shows, is
the next step; it was not tried in this run.

What was not run
----------------

- Trials a4 and a6 were not measured with ``make clock-tree``. Trials a5,
  a11 and a13 stopped before routing.
- The own checks of ``make signoff`` other than ``make check-sram-window``
  and ``make check-eco`` ran in the release build, not here
  (``runs/release_1_2.rst``).
- Sign-off was not run on any trial but a2 (``SIGNOFF PASS mxe: 28
  passed``, +44.1 ps setup, +10.7 ps hold, 142.29 mW), whose figures were
  written to ``runs/signoff.csv`` and then replaced by signoff-mc7's.
