Spare cells, REVISION and the clock steps of release 1.3
========================================================

Run route-mc8 is the first close of release 1.3, and run eco-mc8 takes it
through the late kit. Against route-mc7 the RTL gained the REVISION register
(its 16 tie cells are kept through synthesis and layout), the placement
gained 854 spare cells and 52 holders (Specification, Spare cells), and the
clock plan gained three steps (Specification, Clock structure): the spare
flops are hung on the tree after it is built, clock nets are split at the
keep-out, and the clock leaves are balanced by flavour on the global routes
and on the extracted wires. Pins, SRAM places, die, keep-out, corridor,
power grid and supply pins are those of route-mc7. The flow is that of
commit 6effba5, at four threads; every trial below ran from the same
netlist and placement, which repeated exactly from one run to the next.

Spare cells in the placement
----------------------------

The first plan had two flops on ``clk`` in every group (888 spares). With
the flops on the tree, the tree builder reached out to the pin channels and
the die corners for them. At the tree stage (placement estimate, ``make
clock-tree CLOCK_SPEF=placement``) the mean insertion at SS was 381.4 ps
against about 309 ps without them, and the tree had ten levels against
nine. Hanging the flops on the finished tree by the nearest leaf driver took
the mean back to 309.0 ps, but flops up to 81.6 um from a leaf then arrived
up to 21 ps after the latest functional flop (late skew 56.1 ps at the tree
stage). Giving each far group a buffer of its own on the net above the
nearest leaf loaded the H-tree's upper nets, and the flow stopped with both
coefficient buffers' clocks outside their window. The plan now puts flops
only in the 35 groups of the middle band and the coefficient channel, and
the flops hang on the leaf with the nearest pin, at most 28.9 um away.

On the placement the spares cost no setup slack that the flow could see:
the worst slack after detailed placement was +26.6 ps against +18.1 ps in
route-mc7, and +37.3 ps against +37.8 ps in the final report.

Keep-out split and leaf balance
-------------------------------

A first split gave the sinks whose box with the driver overlapped the
keep-out a copy of the driver (86 nets). It left 52 nets with pins on both
sides, because the far sinks of one net lay on more than one side. The
split by side (the side a point stands furthest out from) left none.

The balance was judged on the global routes by the late skew of the
``clk`` flops at SS (the flow's own figure, before the SRAM buffers are
tuned), on the placement with spare flops on the tree:

.. list-table::
   :header-rows: 1

   * - trial
     - split
     - balance
     - late skew SS (ps)
   * - g0
     - no
     - none
     - 59.5
   * - g2
     - by side
     - none
     - 68.3
   * - g0d, g2d
     - no, by side
     - ungated leaves slowed only
     - 52.1, 59.9
   * - g0b, g2b
     - no, by side
     - leaves slowed or sped, three passes
     - 36.8, 45.0
   * - g0c
     - no
     - each driver in one direction, buffers above leaves at the end of
       their range
     - 26.2

In g0b and g2b the second and third passes swapped the same drivers back
and forth. Delaying the ungated leaves alone closed the 14.5 ps gap between
the ungated and gated means, but not the register-file leaves that arrive
last.

Layouts
-------

Each of these ran from the tree stage to the final report, with the spares
as planned now. Figures are ``make clock-tree`` and
``scripts/clock_spread.py`` on the routed database, and the flow's final
report:

.. list-table::
   :header-rows: 1

   * - trial
     - split
     - balance
     - late skew SS / FF (ps)
     - widest gated leaf, late (ps)
     - mean SS (ps)
     - clock nets over the keep-out
     - setup, flow (ps)
     - hold buffers
   * - f6
     - no
     - global routes
     - 36.2 / 27.9
     - 19.7
     - 294.1
     - 56
     - +37.7
     - 1,338
   * - f6x
     - no
     - global routes, extracted
     - 34.3 / 28.0
     - 23.4
     - 293.9
     - 56
     - +37.7
     - 1,313
   * - f7
     - by side
     - global routes
     - 35.2 / 30.0
     - 23.8
     - 296.7
     - 0
     - +27.3
     - 1,276
   * - f7x
     - by side
     - global routes, extracted
     - 32.5 / 31.2
     - 22.0
     - 296.4
     - 0
     - +37.3
     - 1,240
   * - f7t2
     - by side
     - as f7x, 2 ps threshold
     - 35.6 / 30.6
     - 22.6
     - 296.5
     - 0
     - +35.0
     - 1,239
   * - f7f
     - by side
     - as f7x, judged on the mean of the SS and FF deviations
     - 40.3 at SS in the flow
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured

Route-mc8 is f7x built again by ``make layout`` from the committed flow,
and it repeated f7x's databases. The split costs about 2 ps of late skew at
FF and takes every clock net off the keep-out. The balance on the extracted
wires moved 355 leaf drivers and 10 buffers above them. At FF the leaves
that bound the skew are register-file leaves whose drivers are already
SLVT ``BUFx12`` (the largest buffer that the late kit keeps) and the
accumulator gates' buffers, already RVT, so no flavour is left to move
them. Judging both corners together (f7f) left the FF range as it was and
lost 8 ps at SS.

Route-mc8 against route-mc7
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-mc7
     - route-mc8
   * - worst setup at SS, func / shift, sign-off (ps)
     - +49.6 / +243.0
     - +51.6 / +237.9
   * - worst hold at FF, func / shift, sign-off (ps)
     - +10.4 / +10.4
     - +7.2 / +7.2
   * - worst setup at SS / hold at FF, ECO with the late kit (ps)
     - +29.2 / +10.4
     - +43.1 / +7.4
   * - hold buffers (on scan paths)
     - 1,991 (1,220)
     - 1,240 (776)
   * - ``clk`` late skew SS / FF (ps)
     - 56.4 / 31.7
     - 32.5 / 31.2
   * - widest gated leaf at SS, late only (with derates) (ps)
     - 28.5 (74.0)
     - 22.0 (64.9)
   * - mean insertion at SS (ps)
     - 306.3
     - 296.4
   * - clock nets with sinks routed over the keep-out
     - 92
     - 0
   * - worst clock slew at TT, sign-off (ps)
     - 34.0
     - 42.8, at ``spare_g34_flop_0``
   * - SRAM window, first close SS / FF (ps)
     - 8.5 to 33.1 / 5.8 to 15.2
     - 10.6 to 33.0 / 3.9 to 19.4
   * - SRAM window, ECO SS / FF (ps)
     - 10.4 to 33.2 / 6.1 to 16.6
     - 13.5 to 34.6 / 3.9 to 19.8
   * - workload power, sign-off (mW)
     - 142.44
     - 142.00
   * - standard cells after routing (taps, fill, decaps aside)
     - 48,884
     - 48,667, 906 of them spares and holders
   * - routed wire, sign-off (mm)
     - 727.4
     - 692.2
   * - global route overflow (tracks)
     - 1,046
     - 172
   * - static drop
     - 1.37%
     - 1.37%
   * - port register skew (ps)
     - 18.6
     - 10.5
   * - SLVT share of the routed cells
     - 4.3%
     - 8.4%
   * - cells that the late kit bars; ECO changes
     - 68; 70 of 55,798
     - 32; 32 of 55,599, no spare among them

Setup at SS gained 2 ps, so the spares cost no setup slack that sign-off
shows; the lane paths that bound it are those of route-mc7. Hold lost
3.2 ps at FF, at the ring input ``ring_in_valid``, whose hold is timed from
a minimum input delay of 0. The hold buffers fell by 751, mostly on scan
paths, as the balanced leaves put more neighbours in a chain at the same
arrival. The SLVT share doubled because the balance sped the late leaves'
drivers up to SLVT. The worst clock slew is at a spare flop hung 28.9 um
from its leaf's nearest pin.

Sign-off
--------

``signoff run signoff/mxe.toml --record -j 6`` on route-mc8 (run
signoff-mc8, 47 minutes, beside the ECO's run) ended with ``SIGNOFF PASS
mxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``, and ``signoff run signoff/mxe_eco.toml --record -j 6`` on eco-mc8
(run eco-mc8, 47 minutes) with ``SIGNOFF PASS mxe_eco: 29 passed; not
applicable: antenna, rebuilt, levels, faults, record``. Both wrote their
figures to ``runs/signoff.csv``; the record check compares only on a run
without ``--record``. ``make checks``, ``check-xprop-routed`` and
``equiv-final`` on route-mc8, ``make check-eco`` on eco-mc8 (with
``check-eco-spares`` against the first close), ``make clock-tree`` and
``check-sram-window`` on both layouts passed.

Worst paths of sign-off, from the timing reports (func and shift gave the
same hold paths):

.. list-table::
   :header-rows: 1

   * - configuration, check
     - slack (ps)
     - from
     - to
   * - mxe, setup SS
     - +51.6
     - ``u_accum.g_element[7].element_acc``
     - ``g_lane[7].u_lane.ex2_result[15]``
   * - mxe, setup SS
     - +52.5
     - ``u_accum.g_element[6].element_acc``
     - ``g_lane[6].u_lane.ex2_result[15]``
   * - mxe, setup SS
     - +55.4
     - ``u_accum.g_element[2].element_shift[2]``
     - ``g_lane[2].u_lane.ex2_result[15]``
   * - mxe, hold FF
     - +7.2
     - port ``ring_in_valid``
     - ``u_ring.armed``
   * - mxe, hold FF
     - +9.3
     - ``g_lane[1].u_lane.ex2_result[3]``
     - ``g_lane[1].u_lane.ex2_result[13]``
   * - mxe, hold FF
     - +9.6
     - port ``scan_in[16]``
     - ``u_cdc_status.ring_sticky[2]``
   * - mxe_eco, setup SS
     - +43.1
     - ``g_lane[2].u_lane.product_high[9]``
     - ``g_lane[2].u_lane.ex2_result[3]``
   * - mxe_eco, setup SS
     - +43.3
     - ``u_accum.g_element[7].element_acc``
     - ``g_lane[7].u_lane.ex2_result[15]``
   * - mxe_eco, setup SS
     - +44.5
     - ``u_accum.g_element[6].element_acc``
     - ``g_lane[6].u_lane.ex2_result[15]``
   * - mxe_eco, hold FF
     - +7.4
     - port ``ring_in_valid``
     - ``u_ring.armed``
   * - mxe_eco, hold FF
     - +9.4
     - ``g_lane[1].u_lane.ex2_result[3]``
     - ``g_lane[1].u_lane.ex2_result[13]``
   * - mxe_eco, hold FF
     - +10.0
     - port ``scan_in[16]``
     - ``u_cdc_status.ring_sticky[2]``

Power
-----

``scripts/power_share.py`` on sign-off's instance table and report splits
the workload power so that it adds up to ``power_mw``:

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - signoff-mc7 (mW)
     - signoff-mc8 (mW)
     - eco-mc8 (mW)
   * - SRAM instances, typical model
     - 18
     - 51.31
     - 51.29
     - 51.33
   * - assumed SRAM power added by sign-off
     - 18
     - 78.00
     - 78.00
     - 78.00
   * - clock network
     - 2,742 in route-mc8
     - 3.42
     - 2.99
     - 3.04
   * - hold buffers
     - 1,240 in route-mc8
     - 0.20
     - 0.12
     - 0.12
   * - spare cells and holders
     - 906
     - none
     - 0.09
     - 0.09
   * - other standard cells
     - 43,779 in route-mc8
     - 9.50
     - 9.51
     - 9.69
   * - workload power
     -
     - 142.44
     - 142.00
     - 142.27

Sign-off adds the assumed SRAM power of the limits (4 mW for each
``fakeram_256x64``, 7 mW for each ``fakeram_256x128``) on top of the
SRAMs' own power in the instance table, so ``macro_power_mw`` (129.29 mW)
holds both. The standard cells draw 12.71 mW in route-mc8, and the clock
network is 23.5% of that. The record of route-mc7 first gave the instance
table's total (64.44 mW), SRAMs included, as the cells' power; its table
and text are corrected.

Spares by kind, from ``make check-spares`` and the instance table of
signoff-mc8 (TT, the workload):

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
     - power (uW)
   * - ``inv1``, ``inv3``
     - ``INVx1_ASAP7_75t_R``, ``INVx3_ASAP7_75t_R``
     - 52, 52
     - 0.00, 0.01
   * - ``buf2``, ``buf4``
     - ``BUFx2_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R``
     - 52, 52
     - 0.01, 0.01
   * - ``nand2``, ``nor2``
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 104, 104
     - 0.01, 0.01
   * - ``ao21``, ``oa21``, ``ao22``
     - ``AO21x1``, ``OA21x2``, ``AO22x1``, RVT
     - 52, 52, 52
     - 0.01, 0.01, 0.00
   * - ``xor2``, ``xnor2``
     - ``XOR2x1_ASAP7_75t_R``, ``XNOR2x1_ASAP7_75t_R``
     - 52, 52
     - 0.01, 0.01
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R`` on ``clk``
     - 70
     - 84.59
   * - ``ring_flop``
     - ``SDFHx1_ASAP7_75t_R`` on ``ring_clk``
     - 4
     - 0.49
   * - ``tie_high``, ``tie_low``, holders
     - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 52, 52, 52
     - 0.00, 0.00, 0.00

The spare flops' clock pins draw nearly all of it. The gates, whose inputs
are held low, draw only leakage at TT.

What was not run or not judged
------------------------------

- The DRC deck of sign-off ran on 98 of the die's 486 windows in both runs.
- The spare cells' use was tried on the placed layout (Specification,
  Example changes) and by the review on the routed layouts (Design review,
  S1 to S11), not by a metal ECO that was routed and signed off.
- The late FF Liberty drops one arc of the RVT ``XOR2x1`` and ``XNOR2x1``
  cells (STA-1122 in the ECO log), among them the spare XOR2 and XNOR2. Hold
  through a used spare XOR is not measured.
- The flow's timing views (``make views``, ``make views-eco``) were not
  written on route-mc8 before the release build, which writes them.
