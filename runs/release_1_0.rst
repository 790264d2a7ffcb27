Release 1.0 from a fresh clone
==============================

Run release-1.0 is ``make signoff`` in a fresh clone of commit 17cb0dd
(tag ``v1.0``) with an empty ``build/`` folder and an empty ``HOME``. It
synthesized the RTL, laid out the first close, ran sign-off and the own
checks on it, built the late kit and the ECO, ran sign-off and the checks on
the ECO, and wrote the views of both layouts. Beside it, the release bars
(``signoff run ... --release``) ran on the same build for each
configuration.

First attempt
-------------

Run release-1.0a was the same command at commit 9a571ff. Layout, sign-off
of the first close and the own checks passed, and then the late kit
stopped:

.. code-block:: text

   SIGNOFF PASS mxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   late_kit: FAIL, .../rel10/build/kit_late lies inside the work tree .../rel10
   make signoff exit 2

The late kit script refused any folder inside a work tree, so that no kit
file could enter the repository. In the working checkout ``build/`` is a
link to a folder outside the tree, and CI never builds the late kit, so a
fresh clone was the first to put the kit inside the tree. The script now
refuses only a folder that git does not ignore (it still fails on
``flow/kit_late`` of a clone), and ``build/kit_late`` passes. Commit 17cb0dd
holds that fix and gives sign-off's full runs six threads instead of the
flow's four. Nothing that the layout reads changed.

Times
-----

.. list-table::
   :header-rows: 1

   * - part
     - start
     - time
   * - synthesis
     - 16:51:01
     - 20 s
   * - floorplan, pins, scan flops, power grid
     - 16:51:21
     - 27 s
   * - placement and scan stitching
     - 16:51:48
     - 1 min 16 s
   * - clock trees, scan reorder, hold repair
     - 16:53:04
     - 3 min 21 s
   * - global and detailed routing, SRAM clock window
     - 16:56:25
     - 6 min 46 s
   * - final report, extraction and GDS
     - 17:03:11
     - 1 min 3 s
   * - sign-off of ``mxe``, six threads
     - 17:04:14
     - 50 min 19 s
   * - own checks and the routed netlist's equivalence
     - 17:54:33
     - 2 min 41 s
   * - late kit, ECO, extraction and GDS
     - 17:57:14
     - 2 min 22 s
   * - sign-off of ``mxe_eco``, six threads, and ``make check-eco``
     - 17:59:36
     - 50 min 48 s
   * - views of both layouts
     - 18:50:24
     - 2 min 50 s
   * - whole run
     - 16:51:00
     - 2 h 2 min 14 s

The two ``--release`` runs (four threads each) ran beside the sign-off runs
of ``make signoff`` on the same machine, so every sign-off time above is
longer than it would be alone.

Verdicts
--------

.. code-block:: text

   make signoff:
   SIGNOFF PASS mxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mxe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff exit 0

   signoff run signoff/mxe.toml --release -j 4 (17:06:16 to 18:17:16):
   SIGNOFF PASS mxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/mxe_eco.toml --release -j 4 (18:00:38 to 19:11:20):
   SIGNOFF PASS mxe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff/pending`` has no row, so no open item keeps either configuration
from the release bars.

The own checks that ``make signoff`` runs all passed:

- All 17 chains shift in simulation (9,614 scan flops), and all run in the
  listed order from scan input to scan output, through 3,054 buffers and 78
  inverters in the first close.
- Every reset check passed: 2 runs on the RTL, 6 on the synthesized and 6
  on the routed netlist.
- SLVT is 5.2% of the synthesized and 3.3% of the routed cells.
- 39 cells of the first close are on the banned list (counted, no limit).
- The final DEF keeps the keep-out's blockages, with no M1 to M4 wire inside.
- The routed netlist is equivalent to the RTL with ``scan_en`` held at 0
  (EQUIVALENT, exit 0).
- ``make check-eco``: 0 banned instances, 40 of 57,360 instances changed
  (0.07%, one added and 39 resized), and the 18 SRAMs, 421 pins, die,
  2,652 rows and the keep-out's blockages as in the first close, with no M1
  to M4 wire across the keep-out.

Against the README
------------------

The layout is the one of run route-mc6e. Every DEF from the floorplan to
the final one equals route-mc6e's apart from the header, and so do the
flow's 29 reports and the chain order. The GDS differs only in the dates
that the library and each of its cells record (compared record by record
with those dates masked). Sign-off's
report of ``mxe`` equals that of signoff-mc6e3 in 96 of its 97 figures. The
other is the RTL simulation's run time (8.0 s against 6.5 s).

.. list-table::
   :header-rows: 1

   * - README target
     - README figure
     - release-1.0
   * - main clock
     - +33.4 ps setup at SS (func), +285.8 ps in shift
     - +33.4 ps, +285.8 ps
   * - hold
     - +12.2 ps at FF in both modes; 3,780 hold buffers, 2,882 on scan
       paths
     - +12.2 ps in both; the flow's hold report unchanged
   * - ring clock
     - crossings bounded at 1 ns and checked
     - ``crossings`` and ``exceptions`` pass
   * - port budgets
     - met, port registers within 15.8 ps of the mean arrival
     - 15.8 ps
   * - sustained rate
     - 1.0000
     - 1.0000
   * - dependent ALU operation
     - 1 cycle
     - 1
   * - reference load latency
     - 4 cycles
     - 4
   * - size
     - 50,428 routed, 44,409 placed, 40,094 synthesized
     - 50,428, 44,409 (flow report unchanged), 40,094
   * - outline
     - die 268.92 x 179.28 um, 48,212 um2
     - 48,212 um2, ``goals`` passes
   * - keep-out
     - blockages in both DEFs, no M1 to M4 wire across
     - ``make check-keepout`` and ``make check-eco-keepout`` pass
   * - edges
     - checked by ``make check-floorplan``
     - ``make check-floorplan``, run in the clone after ``make signoff``
       (it is not part of it), passes every rule
   * - layers
     - 0 router violations, 0 judged DRC markers
     - 0, 0 (98 of the die's 486 windows)
   * - SRAM clocks
     - 3 to 37 ps on the flow's extracted wires
     - the flow's SRAM clock report unchanged
   * - modes
     - 17 chains shift and trace; both modes timed
     - as above
   * - SLVT share
     - 3.3%
     - 3.3%
   * - static IR drop
     - 1.37% (9.6 mV) at 142.0 mW
     - 1.37% (9.58 mV) at 142.0 mW; the 1.5% goal passes
   * - kit update by ECO
     - 39 swapped, 0 left, 40 of 57,360 changed; +23.3 ps setup at SS,
       +12.1 ps hold at FF
     - 39, 0, 40 of 57,360; +23.3 ps, +12.1 ps. Sign-off's report of
       ``mxe_eco`` equals that of eco-mc6e2 in 101 of its 102 figures (the
       other is the RTL simulation's run time), and its ``record`` check
       passed against them

No figure differs beyond the record check's tolerance, so neither the
README nor the design changed after the run.

Not run or not judged
---------------------

The DRC deck covered 98 of the die's 486 windows in each configuration.
Sign-off's RTL check compared 339 of its 30,512 compare points (multiplier
outputs of the lanes) by 20,000 random cycles rather than by proof. The
views are written but not judged by sign-off. The record of signoff-mc6e
gave 3,055 buffers for the chain trace of the first close, which was the
ECO view's count, because the ECO's one added buffer is on a chain. The
first close has 3,054, and that record now says so.
