Release 1.4 from a fresh clone
==============================

Run release-1.4 is ``make signoff`` in a fresh clone of commit 6c8a6af with
an empty ``build/`` folder and an empty ``HOME``, with
``SIGNOFF_THREADS=14``, so that each of the two sides below had seven. It
built release 1.3 in a worktree of commit d48fd32 with that commit's own
Makefile (synthesis, first close, late kit and ECO), checked both DEFs
against route-mc8 and eco-mc8, and then ran two sides at once: release
1.3's own ``make signoff`` (sign-off of ``mxe`` and ``mxe_eco`` with their
own checks and views, as at that commit), and metal revision 1 (the change,
the splice, the final stage and GDS with the late kit, the synthesis of the
changed RTL, the sign-off of ``mxe_metal``, its own checks, the paths
through the used spares and its views). Last it compared the abstracts of
the two tape-out layouts. After it ended, the release bars (``signoff run
... --release``) ran on the same build for the three configurations, side
by side at four threads each. The clone was checked out by commit, since a
fresh clone carries no tags. The continuous integration run
(``.ci/run``) in another fresh clone of the same commit passed its 14 steps
in 17 minutes beside the last part of the base's sign-off.

Commit 6c8a6af is commit 80951b7, first named as the release, with two
fixes to ``flow/metal.mk`` that the first two fresh clones found, and with
records and documents in between. The design, the change script and every
other flow file are as at 80951b7.

Earlier attempts
----------------

Both stopped on files that the working tree held from earlier builds and a
fresh clone does not.

- Release-1.4a, commit 80951b7, started 13:54. The base built and matched
  route-mc8 and eco-mc8, and the metal revision's final stage stopped at
  14:05 with "flow: no floorplan data": the project's final checks read the
  floorplan data of this tree's own first close, which only a tree that had
  run ``make place`` held. Commit 23a16f0 gives the final stage release
  1.3's floorplan data and netlist from the base worktree, and removes the
  final DEF when the stage fails, since the flow writes it before the
  project's checks and the first attempt's DEF would otherwise have been
  taken as built by the next ``make``.
- Release-1.4b, commit 23a16f0, started 14:32. The metal revision's final
  stage passed, and its sign-off ended ``SIGNOFF FAIL mxe_metal: 25 passed;
  failed: gatesim, size, equiv, record``, each for want of
  ``build/metal/synth/mxe.v``; ``make check-metal`` then stopped at the
  equivalence check for the same file. The rule of ``signoff-metal`` named
  the synthesized netlist before its variable was set, so the prerequisite
  was empty, and the working tree had the file from a ``make metal-synth``
  by hand. Commit 6c8a6af sets the variables before every rule; a scan of
  the four makefiles in their include order found no other rule that names
  a variable set after it. In that clone, with the fix applied, ``make
  metal-synth check-metal-equiv metal-paths views-metal
  check-metal-abstract`` then passed, and release 1.3's side had given
  ``SIGNOFF PASS mxe`` and ``SIGNOFF PASS mxe_eco``. No figure of this
  record comes from that clone, except that its metal revision's final DEF
  equals release-1.4's byte for byte.

The working tree's own build of metal revision 1 (run metal-rev1) did not
survive the replacement of the machine, so release-1.4's DEF cannot be
compared with it byte for byte. Sign-off's ``record`` check passed all 18
of its items against the figures that signoff-metal1 recorded in
``runs/signoff.csv``, and every figure of the README's table came out the
same (below).

Times
-----

.. list-table::
   :header-rows: 1

   * - part
     - start
     - time
   * - clone, worktree of d48fd32
     - 15:47:29
     - 2 s
   * - release 1.3: synthesis
     - 15:47:31
     - 17 s
   * - floorplan, pins, scan flops, corridor, power grid
     - 15:47:48
     - 22 s
   * - placement, spare cells and scan stitching
     - 15:48:10
     - 1 min 12 s
   * - clock trees, spare flops, keep-out split, scan order, repair
     - 15:49:22
     - 1 min 23 s
   * - global and detailed routing, final report, extraction and GDS
     - 15:50:45
     - 2 min 34 s
   * - late kit, ECO, extraction and GDS
     - 15:53:19
     - 2 min 23 s
   * - ``make check-base``
     - 15:55:42
     - 1 s
   * - metal: the change, and the 35 changed nets routed
     - 15:55:44
     - 15 s
   * - metal: splice into the base DEF, database
     - 15:55:59
     - 17 s
   * - metal: this tree's late kit
     - 15:56:17
     - 1 min 4 s
   * - metal: final stage (extraction, reports) and GDS
     - 15:57:21
     - 54 s
   * - metal: synthesis of the changed RTL
     - 15:58:15
     - 26 s
   * - metal: sign-off of ``mxe_metal``, seven threads
     - 15:58:41
     - 46 min 5 s
   * - metal: own checks (scan, keep-out, banned cells, spares, SRAM
       window, equivalence, masks) and the paths through the spares
     - 16:44:46
     - 4 min 5 s
   * - metal: views
     - 16:48:51
     - 1 min 21 s
   * - release 1.3, beside the metal side: sign-off of ``mxe``, seven
       threads
     - 15:55:43
     - 44 min 35 s
   * - release 1.3: own checks, x propagation on the routed netlist,
       routed netlist's equivalence, clock trees and SRAM window
     - 16:40:18
     - 3 min 23 s
   * - release 1.3: sign-off of ``mxe_eco``, seven threads, ``make
       check-eco``, clock trees and SRAM window of the ECO
     - 16:43:41
     - 42 min 58 s
   * - release 1.3: views of both layouts
     - 17:26:39
     - 2 min 17 s
   * - ``make check-metal-abstract``
     - 17:28:57
     - under 1 s
   * - whole ``make signoff``
     - 15:47:29
     - 1 h 41 min 28 s
   * - release bars, three runs side by side
     - 17:28:57
     - 1 h 11 min 18 s

The metal side's times are those at which its lines reached the log. Release
1.3's side writes to a log of its own without times, so its parts are
timed by the files that each part writes last (sign-off's ``report.json``,
the checks' folders and the views' abstracts).

Verdicts
--------

.. code-block:: text

   make signoff:
   SIGNOFF PASS mxe_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS mxe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mxe_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   check_sram_window: PASS, 18 SRAMs inside the window at FF, SS   (first close)
   check_sram_window: PASS, 18 SRAMs inside the window at FF, SS   (ECO)
   check_sram_window: PASS, 18 SRAMs inside the window at FF, SS   (metal revision 1)
   lef_compare: PASS, 421 pins and the obstructions are equal
   make signoff exit 0

   signoff run signoff/mxe_metal.toml --release -j 4 (17:28:57 to 18:40:15):
   SIGNOFF PASS mxe_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

   signoff run signoff/mxe.toml --release -j 4, in build/base (17:28:57 to 18:38:57):
   SIGNOFF PASS mxe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   signoff run signoff/mxe_eco.toml --release -j 4, in build/base (17:28:57 to 18:39:04):
   SIGNOFF PASS mxe_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The ``lock`` check found no copy of the locked limits beside the clone's
folder, so it had nothing to compare and was not applicable; in release
1.3's fresh clone and in the working tree it passed. The three
configurations read the limits from ``signoff/mxe.limits.toml`` as
committed. The ``record`` check of each configuration compared its figures
with ``runs/signoff.csv`` (signoff-mc8, eco-mc8 and signoff-metal1) and
passed. The rows of ``signoff/pending`` are the project's own misses, with
keys that name no sign-off check, so no open item keeps any configuration
from the release bars.

The own checks of the metal revision all passed:

- All 17 chains shift in simulation on the metal netlist with the first
  close's chain list (9,688 scan flops, the three used spare flops in their
  places), and all run in the listed order.
- Keep-out and corridor as in the ECO; 0 of 162,026 instances banned.
- ``check_spares`` with the change's list: 854 spares and 52 holders as
  planned, the 17 listed spares joined at 52 pins, each at most 7.83 um
  from its group's centre, every other spare, holder and REVISION tie cell
  as in the ECO, and REVISION 0x11 from the 16 tie cells.
- SRAM window 13.5 to 34.6 ps at SS and 3.9 to 19.8 ps at FF, inside 0 to
  40 ps.
- The metal netlist, with the spare flops named back, is equivalent to the
  changed RTL's synthesis with ``scan_en`` held at 0 (EQUIVALENT, exit 0).
- Masks: 43 layers compared, 12 routing layers changed (M2 to M7, V1 to
  V6), no base layer and no unknown layer.
- Paths through the used spares: setup at least +229.7 ps at SS and hold
  at least +27.8 ps at FF, in 20 rows each.
- Views: 14 files; the abstract equals the ECO's, 421 pins and the
  obstructions.

Release 1.3's side passed the own checks that run release-1.3 lists: all
17 chains shift and trace, REVISION 0x10 and the spares in both layouts, the
routed netlist's equivalence (exit 0), 0 banned instances in the ECO, and
SRAM windows of 10.6 to 33.0 / 3.9 to 19.4 ps in the first close and 13.5
to 34.6 / 3.9 to 19.8 ps in the ECO.

Against the README
------------------

.. list-table::
   :header-rows: 1

   * - README figure
     - README, from signoff-metal1
     - release-1.4
   * - sign-off
     - ``SIGNOFF PASS mxe_metal: 29 passed``, with ``[frozen]``
     - ``SIGNOFF PASS mxe_metal: 29 passed``; ``frozen`` passes 10 of 10
   * - cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 35 nets, 674.9 um
     - 0, 0, 0, 0; 35 nets, 674.9 um (14 new)
   * - worst setup at SS, func; through the new logic
     - +43.1 ps; at least +229.7 ps
     - +43.1 ps (+212.8 ps in shift); at least +229.7 ps
   * - worst hold at FF; through the new logic
     - +7.5 ps in both modes; at least +27.8 ps
     - +7.5 ps in both modes; at least +27.8 ps
   * - SRAM window (SS / FF)
     - 13.5 to 34.6 / 3.9 to 19.8 ps
     - 13.5 to 34.6 / 3.9 to 19.8 ps
   * - static drop, workload power
     - 1.37%, 142.27 mW
     - 1.37% (9.58 mV), 142.27 mW; by group (``make power-groups``)
       SRAM instances 51.33, assumed SRAM power 78.00, clock 3.04, hold
       buffers 0.12, other cells 9.69 mW
   * - banned instances
     - 0
     - 0
   * - REVISION
     - 0x11 from the tie cells
     - 0x11 from the 16 tie cells in the routed DEF
   * - masks
     - M2 to M7 and V1 to V6; no base layer
     - the same 12 layers; no base layer

No figure differs, so neither the README nor the design changed after the
run. The README's clock-tree figures of eco-mc8 (late skew, gated leaf
spread) were not measured again on the metal revision apart from the SRAM
window, as in run metal-rev1.

Not run or not judged
---------------------

The DRC deck covered 98 of the die's 486 windows in each configuration.
The views are written but not judged by sign-off. ``make check-floorplan``
and the capture patterns are not part of ``make signoff``. Releases 1.0 to
1.2 were not built again; their commits are unchanged and their records
stand.
