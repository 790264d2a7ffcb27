Kit update by ECO on the first close
====================================

The late kit release bans ``BUFx12f``, ``BUFx16f`` and ``BUFx24`` in every
Vt and the SLVT ``XOR2`` and ``XNOR2`` cells, and raises wire capacitance by
12% on M1 to M3 and 8% on M4 to M7. ``make kit-late`` writes it into
``build/kit_late`` from the installed kit. It removes the banned cells from
all 45 Liberty files, so that a banned instance left behind cannot link, and
scales the coupling and fringe columns of the extraction rules and the
flow's layer capacitances. Resistance is unchanged.

Run eco-mc6c is ``make eco`` on the routed first close of run route-mc6c
(commit 4699121), then ``signoff run signoff/mxe_eco.toml -j 4 --record``.
The first close had 46 banned instances:

.. code-block:: text

   BUFx12f_ASAP7_75t_SL -> BUFx12_ASAP7_75t_SL     8
   BUFx16f_ASAP7_75t_R -> BUFx12_ASAP7_75t_R       4
   BUFx24_ASAP7_75t_R -> BUFx12_ASAP7_75t_R        1
   XNOR2x2_ASAP7_75t_SL -> XNOR2x2_ASAP7_75t_L    11
   XOR2x2_ASAP7_75t_SL -> XOR2x2_ASAP7_75t_L      14
   ...
   total                                          46

Every banned buffer became a ``BUFx12`` of its Vt, which is narrower and
stays where it stood. The XOR and XNOR cells took their LVT twins, whose
layout differs only in the implant, so their wires stay. After the swaps, on
wires extracted with the late rules, the flow's timer read +22.5 ps of
setup and +5.0 ps of hold slack, against +40.8 ps and +11.2 ps for the first
close with the installed kit. The run does not split that loss between the
late capacitance and the swaps. Setup repair had nothing to do, and hold
repair added 19 buffers. Only the changed cells were placed, 145 nets were routed again
with 0 violations, and fill was laid again.

.. code-block:: text

   eco: swapped                    setup    22.5 ps  hold     5.0 ps
   eco: round 1 hold               setup    22.5 ps  hold    12.1 ps
   eco: round 1 routed             setup    24.8 ps  hold    12.1 ps
   eco: 67 instances changed or added (19 added) of 59543, 0 banned left

The first full sign-off run of ``mxe_eco`` failed ``size``, ``equiv`` and
``gatesim`` because the synthesized netlist still held the banned cells,
which do not link in the late kit. The ECO now also writes the synthesized
netlist with the same swaps, and ``mxe_eco`` takes that as its synthesized
netlist. ``frozen`` failed on ``logic``: the start's banned cells have no
function in the late Liberty, so every cone behind them reads as changed.
``logic`` is left out of the frozen list, and ``equiv`` and ``rtl`` prove the
ECO's logic against the synthesized netlist and the RTL instead. The
``exceptions`` failure of that run came from a constraint file that changed
while it ran, and did not return. The second run passed:

.. code-block:: text

   SIGNOFF PASS mxe_eco: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first close (signoff-mc6c)
     - ECO (eco-mc6c)
     - limit
   * - worst setup slack, func at SS
     - +49.6 ps
     - +41.5 ps
     - 0
   * - worst setup slack, shift at SS
     - +321.1 ps
     - +303.7 ps
     - 0
   * - worst hold slack, both modes at FF
     - +9.4 ps
     - +12.5 ps
     - 0
   * - static drop
     - 1.37%
     - 1.37%
     - 3%
   * - workload power
     - 142.1 mW
     - 142.3 mW
     - 
   * - banned instances
     - 46
     - 0
     - 0
   * - instances added, removed, resized, moved
     - 
     - 19, 0, 48, 0
     - 
   * - instances changed
     - 
     - 67 of 59,543 (0.11%), fill and decaps aside
     - 5%

Sign-off's frozen check found no change to ports, clock tree, placement,
pins, pin order and outline. The own checks (``make check-eco``) count 0
banned instances, the 67 changed instances, and the same SRAM places, pins,
die, rows and keep-out as the first close, with no M1 to M4 wire across the
keep-out. Its share counts against the 59,543 instances that are not fill or
decaps, because fill is laid again and renamed. The route of the ECO has no
routing blockage over the keep-out, because the flow's final stage drops
them, so the keep-out check of the ECO layout is what holds that rule.
