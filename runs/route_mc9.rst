The crossing mend and the new base layers of release 2.0
========================================================

Run route-mc9 is the first close of release 2.0, and run eco-mc9 takes it
through the late kit. Against route-mc8 the RTL changed in the crossings
between ``clk`` and ``ring_clk`` (commit 79c232d), REVISION reads 0x20, and
the flow gained a leaf balance right after the tree is built (commit
ce6de94) and sizes the SRAM clock buffers with room for the late kit
(commit c05cf72). Pins, SRAM places, die, keep-out, corridor, power grid,
supply pins and the spare plan are those of route-mc8. Every run below used
four threads.

Cause
-----

Both crossings carry their value over a four-phase request and acknowledge
handshake. Before the mend, ``rst_n`` cleared the main side's handshake
flops and ``ring_rst_n`` the ring side's, so a reset of one domain alone
left the two sides out of step. Three cases were seen in simulation, each
with legal inputs:

- At power-up with ``rst_n`` released before the ring domain had taken its
  reset, the main side took the ring side's power-up request and copied
  the power-up holding register into ``cost_shift``. STATUS read
  ``configured``, and every COST used a random shift until CONFIG was
  written again.
- An ``rst_n`` pulse 24 to 52 cycles after a sticky bit was set, while the
  ring side was still acknowledging the transfer, left the old bit in
  STATUS. The main side took the old acknowledge for its next request and
  counted the cleared bits as sent.
- Two ``rst_n`` pulses 30 to 45 cycles apart lost a sticky bit set 10 to 30
  cycles after the second, by the same mechanism.

Fix
---

Only the ring reset now clears a handshake. The main side's handshake flops
take the reset of ``mxe_handshake_reset``. There a reset synchronizer on
``clk`` catches ``ring_rst_n``, a two-flop synchronizer brings the ring
domain's synchronized reset to ``clk``, and a hold flop keeps the handshake
reset asserted until that synchronized reset has been seen low, so that a
pulse shorter than a ``ring_clk`` cycle still holds the main side until the
ring domain has taken and left its reset. ``rst_n`` clears only the CONFIG
shadow, ``configured`` and the STATUS sent flag, and the main side takes
and starts no transfer while either reset holds it.

The first form of the mend took the AND of the ring reset synchronizer's
three flops, synchronized to ``clk``. On its layout the sign-off crossing
check failed twice:

.. code-block:: text

   fail reset/rst_n: ring_rst_n to u_ring_reset_sync.catch_n: stage 1 of 2
     (u_ring_reset_sync.catch_n) must feed one flip-flop of its own clock
     and nothing else, and feeds u_ring_live_sync.meta, u_ring_reset_sync.meta_n
   fail synchroniser/u_ring_reset_sync.catch_n: u_ring_reset_sync.meta_n to
     u_ring_live_sync.meta: stage 1 of 2 (u_ring_live_sync.meta) must feed
     one flip-flop of its own clock and nothing else, and feeds
     scan_out[13], u_ring_live_sync.q

The first is a fault of that form. The second came from the scan
stitcher, which knew the clocks of scan flops only and so did not see a
first stage whose data came from a reset synchronizer's flop. It now maps
the clock of every flop and keeps such a stage off a chain's end. With
``mxe_handshake_reset`` the check asked for the hold flop to be named as
the clear of the handshake synchronizers on ``clk`` (``gated_by``), which
the configuration now does with its reason, and then passed:

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 71 s

Metal or base layers
--------------------

The change was not made in metal on release 1.4's metal revision 1. The
reset synchronizer on ``clk`` needs three flops with an asynchronous clear,
and the spare flops have none, and near the ring node and the crossings
only one AO21 and no AO22 spare were left. The block was laid out again,
and REVISION moved to base-layer revision 2, metal revision 0.

Leaf balance after the tree
---------------------------

The first layout of the mended RTL (the AND form, run cts-mc9a) stopped at
the clock tree stage with bank 0 of both reference windows 1.6 and 2.1 ps
outside the SRAM clock window. Their write-data flops (``fill_wr_data``)
sat on a late leaf near the west edge (182 ps at FF and 352 ps at SS,
against 163 and 323 ps for the earliest driver). Balancing the leaves by
flavour right after the tree is built, before the SRAM clocks are set, as
the flow already did after routing, gave run cts-mc9b:

.. list-table::
   :header-rows: 1

   * - figure, tree stage
     - cts-mc9a
     - cts-mc9b
   * - SRAMs outside the window
     - 2
     - 0 (closest 1.0 ps inside, the coefficient buffers)
   * - late skew of ``clk`` flops (ps)
     - 102.6
     - 78.4
   * - worst setup slack (ps)
     -
     - +30.0
   * - hold cells
     - 1,126
     - 648

Both ran on the machine that was replaced before this record was written,
and their logs were lost with it. The figures above are those read from
the logs at the time.

Layout
------

The first full layout of the mended RTL (trial route-mc9a, flow of commit
ce6de94) closed with every SRAM inside the window on the first close, but
its ECO (eco-mc9a) left bank 0 of window 1 outside it at SS:

.. code-block:: text

   check_sram_window: SS g_win[1].g_bank[0].u_sram.u_macro: clock 332.7 ps,
     111 drivers 351.5 to 373.3 ps, lead 18.7 to 40.5 ps
   check_sram_window: FAIL, SS: g_win[1].g_bank[0].u_sram.u_macro is clocked
     0.5 ps too early: lead 40.5 ps over its latest driver, at most 40 wanted

On the first close the same SRAM led its latest driver by 38.4 ps. The late
kit's wire capacitance moved that driver 9.5 ps later and the SRAM 7.4 ps
later, and the ECO may not touch the clock tree. The bank's 111 drivers
span 19.6 ps at SS and 12.6 ps at FF, so the window leaves little room, and
a buffer that moves the SRAM later at SS moves it almost as much at FF,
where its shortest lead was 4.1 ps. The buffer sizing now keeps room for
the late kit on both sides (``flow/sram_clocks.tcl``, commit c05cf72).
Three settings were tried, each as a full layout and, where the first close
passed, its ECO:

.. list-table::
   :header-rows: 1

   * - trial
     - room at SS, FF (ps)
     - first close: least lead FF, most lead SS (ps)
     - ECO: least lead FF, most lead SS (ps)
   * - route-mc9a
     - 0, 0
     - 3.6, 38.4
     - 3.7, 40.5 (miss)
   * - route-mc9b
     - 3.0, 0
     - 0.4, 35.0
     - not run
   * - route-mc9c
     - 2.5, 0.5
     - 0.7, 35.4
     - 0.04, 36.5
   * - route-mc9
     - 2.5, 1.2
     - 0.9, 37.7
     - 0.2, 39.5

The late kit lengthened the longest slow lead by 1.1 to 2.1 ps and
shortened the shortest fast lead by 0.4 to 0.7 ps. Each buffer offers only
a few steps, so the setting picks among them, and route-mc9 keeps the
largest least margin of the four, 0.2 ps at FF on its ECO. Its timing is
that of route-mc9c, since only SRAM clock buffers differ. The layouts
repeat exactly: route-mc9a, built twice from the same netlist, gave the same
final DEF (MD5 ``1191c569``).

.. list-table::
   :header-rows: 1

   * - figure
     - route-mc8, eco-mc8
     - route-mc9a, eco-mc9a
     - route-mc9, eco-mc9
   * - worst setup, flow at SS (ps)
     - +37.3, +30.2
     - +41.2, +28.1
     - +44.8, +28.3
   * - worst hold, flow at FF (ps)
     - +8.4, +7.8
     - +7.9, +8.3
     - +7.2, +7.2
   * - global route overflow (tracks)
     - 172
     - 250
     - 178
   * - detailed route violations
     - 0
     - 0
     - 0
   * - standard cells (taps and fill aside)
     - 48,667
     - 49,345
     - 49,557
   * - hold buffers
     - 1,240
     - 1,935
     - 2,058
   * - design area (um2)
     - 22,247
     - 22,311
     - 22,342
   * - cells the late kit bars; ECO changes
     - 32; 32 of 55,599
     - 43; 43 of 56,259
     - 49; 49 of 56,471

Sign-off counts 40,225 synthesized cells against 40,337 in route-mc8. The rest of the growth is hold buffers, mostly on scan paths.
Chains 0, 5 and 10 hold 602 flops, the other clock chains 603, and the
ring chain 49.

Sign-off
--------

``signoff run signoff/mxe.toml --record -j 7`` on route-mc9 (run
signoff-mc9, 25 minutes, beside the ECO's run) ended with ``SIGNOFF PASS
mxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``, and ``signoff run signoff/mxe_eco.toml --record -j 7`` on eco-mc9
(run eco-mc9) with ``SIGNOFF PASS mxe_eco: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record``. Both wrote their figures to
``runs/signoff.csv``. The bench ran its 13 runs, the crossing run among
them, with 100% of lines and branches covered and every mutant and control
mutant caught. ``make checks``, ``check-xprop-routed`` and ``equiv-final``
on route-mc9, ``make check-eco`` on eco-mc9, and ``make clock-tree``,
``check-sram-window`` and ``make views`` on both layouts passed.

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - signoff-mc8, eco-mc8
     - signoff-mc9, eco-mc9
   * - worst setup at SS (ps)
     - +51.6, +43.1
     - +56.1, +39.3
   * - worst hold at FF (ps)
     - +7.2, +7.4
     - +7.1, +7.1
   * - mean ``clk`` arrival SS, TT, FF (ps)
     - 295, 213, 167; 303, 219, 172
     - 329, 239, 188; 338, 245, 192
   * - static drop
     - 1.37%, 1.37%
     - 1.37%, 1.37%
   * - workload power (mW)
     - 142.00, 142.27
     - 142.67, 142.95
   * - routed wire (mm)
     - 692.2, 692.3
     - 698.3, 698.3
   * - ECO: cells resized, nets rerouted
     - 32, not recorded
     - 49, 481

Worst paths, from the timing reports (func and shift gave the same hold
paths):

.. list-table::
   :header-rows: 1

   * - configuration, check
     - slack (ps)
     - from
     - to
   * - mxe, setup SS
     - +56.1
     - ``g_lane[0].u_lane.ex2_result[0]``
     - ``g_lane[5].u_lane.product_low[14]``
   * - mxe, setup SS
     - +56.5
     - ``g_lane[1].u_lane.product_high[0]``
     - ``g_lane[1].u_lane.ex2_result[15]``
   * - mxe, hold FF
     - +7.1
     - ``u_issue.aln_read_b_matrix[5]``
     - ``u_issue.aln_read_a``
   * - mxe, hold FF
     - +7.7
     - port ``scan_in[16]``
     - ``u_ring.byte_index[1]``
   * - mxe_eco, setup SS
     - +39.3
     - ``g_lane[1].u_lane.product_high[0]``
     - ``g_lane[1].u_lane.ex2_result[15]``
   * - mxe_eco, setup SS
     - +45.3
     - ``g_lane[1].u_lane.product_high[0]``
     - ``g_lane[1].u_lane.ex2_result[1]``
   * - mxe_eco, hold FF
     - +7.1
     - ``u_issue.aln_read_b_matrix[5]``
     - ``u_issue.aln_read_a``

The mean ``clk`` arrival rose by 34 ps at SS against route-mc8. Both the
leaf balance right after the tree and the new netlist came in between,
and no trial separated them. The port budgets count from the mean
arrival, so the parent must balance its clock to these figures
(integration notes, Clocks).

``make power-groups`` splits the workload power of signoff-mc9 into the 18
SRAM instances (51.34 mW), the assumed SRAM power (78.00 mW), the clock
network (3.50 mW, 2,908 cells), the hold buffers (0.22 mW, 2,058 cells),
the spares (0.09 mW, 906 cells) and the other standard cells (9.53 mW),
and that of eco-mc9 into 51.38, 78.00, 3.55, 0.22, 0.09 and 9.72 mW.

What was not run or not judged
------------------------------

- The two release targets of the clock trees stay unmet and pending:
  late skew of ``clk`` 29.2 ps at FF against 22 ps, and 21.5 ps late only
  inside register-file gate ``g_slice[2].g_matrix[4].g_row[4]`` at SS
  against 20 ps (``make clock-tree``). No trial aimed at them.
- ``signoff run --release`` on both layouts gave ``SIGNOFF PASS mxe: 29
  passed`` and ``SIGNOFF PASS mxe_eco: 30 passed`` with the record compared;
  the two targets above are the project's and not bars of the command.
- The DRC deck of sign-off ran on 98 of the die's 486 windows in both
  runs, and 91,726 and 91,483 markers in 14 rules that stock blocks break
  too were not judged.
- The SRAM clock window holds on eco-mc9 by 0.2 ps at FF (bank 0 of window
  1) and 0.5 ps at SS. The window rests on the kit's typical-only SRAM
  models and is not judged by sign-off.
- The power-up guarantee of the crossings assumes ``ring_rst_n`` held low
  for three ``ring_clk`` cycles at power-up. A ``ring_rst_n`` pulse that
  one of the two synchronizers on it catches and the other misses, below
  the 100 ps that the integration notes ask for, would hold the
  handshakes until the next ring reset. Neither is simulated.
- The crossing run checks the power-up with the CONFIG request at 1 only
  in ``make check-crossing-power-up``, because sign-off's bench refuses a
  hierarchical reference. In the sign-off bench the held-request cases
  stand in for it at the ports.
- Scan and capture patterns for this netlist were not generated.
