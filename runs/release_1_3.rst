Release 1.3 from a fresh clone
==============================

Run release-1.3 is ``make signoff`` in a fresh clone of commit d48fd32 with
an empty ``build/`` folder and an empty ``HOME``, with ``SIGNOFF_THREADS=10``
since nothing else ran beside it but the continuous integration run. It
synthesized the RTL with the REVISION register, laid out the first close
with the spare cells and the clock steps of release 1.3, ran sign-off, the
own checks and the SRAM window check on it, built the late kit and the ECO,
ran sign-off, its checks and the SRAM window check on the ECO, and wrote the
views of both layouts. After it ended, the release bars (``signoff run ...
--release``) ran on the same build for each configuration, side by side.
The clone was checked out by commit, since a fresh clone carries no tags.
The continuous integration run (``.ci/run``) in another fresh clone of the
same commit passed its 12 steps in 19 minutes beside it.

The RTL change of this release
------------------------------

REVISION (ring address 0x03, Interface, Ring registers) is the one change to
the RTL after freeze, made for the reason of this release: a block handed
over as the base for metal-only changes must tell software which metal
revision it is. ``rtl/mxe_revision.sv`` is new, ``rtl/mxe_ring.sv`` decodes
the address, and synthesis keeps all 16 tie cells.

The testbench changed by additions only. Against release 1.2, with line
numbers of commit 1150e0d:

- ``tb/mxe_tb.sv`` lines 58 to 66: constants for the ring register
  addresses, the write bit, ID and REVISION's value.
- Lines 109 and 110: a note that the REVISION read after a ring reset is the
  one frame sent at R5, the earliest that the node takes.
- Line 1287: random ring traffic turns a quarter of its reads of unused
  addresses into reads of 0x03.
- Lines 1340 to 1347, ``request_frame``: one frame for this node through the
  existing ring driver and monitor.
- Lines 1349 to 1360, ``last_status_read``: the STATUS value that the
  program last read and checked.
- Lines 1362 to 1398, ``check_revision``: a read of 0x03, a CONFIG write
  and read back, STATUS and ID, then eleven writes to 0x03 (0x00, 0xFF,
  0xEF, 0x10, 0x55, 0xAA, four random values and 0xFA), each followed by
  reads of 0x03 and CONFIG, and STATUS and ID again.
- Lines 1400 to 1456, ``read_revision_after_ring_reset``: a ring reset with
  valid bytes from F4 to R3, which the node must ignore, an idle cycle at
  R4, and a read of 0x03 with byte 0 at R5, checked by the monitor and
  directly at R7; then CONFIG reads 0x00 and 0x03 reads 0x10.
- Line 1574: ``+test=ring`` ends with ``check_revision``.
- The one changed line, 1288: random reads now expect 0x10 at 0x03 and 0
  at 0x04 to 0x7F, as before.
- ``tb/models``: models of ``TIEHIx1_ASAP7_75t_R`` and
  ``TIELOx1_ASAP7_75t_R`` for the project's own simulations.

The model returns 0x10 at 0x03 and ignores writes there, and its self-test
covers both and the read after a ring reset. The generator's ring case
already read 0x03, so ``tests/cases/ring.ops.hex`` changed in one line (it
now expects 0x10). Sign-off's draw of 50 mutants reached the ring node three
times and REVISION not at all, so ``make check-revision-mutants`` (in CI)
plants four faults: REVISION 0x11 ("ring byte 2: expected 10, seen 11"),
address 0x04 and a set bit on its tie-low cell ("seen 00"), and a write to
0x03 that reaches CONFIG ("expected 05, seen 00"). All four are caught, and
a patch that changes only a comment makes the check fail.

Times
-----

.. list-table::
   :header-rows: 1

   * - part
     - start
     - time
   * - synthesis
     - 09:07:47
     - 14 s
   * - floorplan, pins, scan flops, corridor, power grid
     - 09:08:01
     - 19 s
   * - placement, spare cells and scan stitching
     - 09:08:20
     - 1 min 3 s
   * - clock trees with the SRAM chains, spare flops, keep-out split, scan
       order, repair
     - 09:09:23
     - 1 min 21 s
   * - global and detailed routing with the leaf balance, SRAM buffers,
       last hold repair, final report, extraction and GDS
     - 09:10:44
     - 2 min 37 s
   * - sign-off of ``mxe``, ten threads
     - 09:13:21
     - 28 min 7 s
   * - own checks, the routed netlist's equivalence, clock trees and SRAM
       window
     - 09:41:28
     - 2 min 44 s
   * - late kit, ECO, extraction and GDS
     - 09:44:12
     - 1 min 45 s
   * - sign-off of ``mxe_eco``, ten threads, ``make check-eco``, clock
       trees and SRAM window of the ECO
     - 09:45:57
     - 26 min 57 s
   * - views of both layouts
     - 10:12:54
     - 1 min 39 s
   * - whole run
     - 09:07:47
     - 1 h 6 min 46 s

The times are those at which the lines of each part reached the log. The
continuous integration run went beside the first 19 minutes. A first start
of both runs at commit dd7f85d was stopped two minutes in and started again
at d48fd32, which adds the REVISION fault check, after the machine's null
device had been replaced by a link for a few seconds and the integration
run had failed on it; no result of that start is used.

Verdicts
--------

.. code-block:: text

   make signoff:
   SIGNOFF PASS mxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mxe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   check_sram_window: PASS, 18 SRAMs inside the window at FF, SS   (first close)
   check_sram_window: PASS, 18 SRAMs inside the window at FF, SS   (ECO)
   make signoff exit 0

   signoff run signoff/mxe.toml --release -j 7 (10:14:33 to 10:54:27):
   SIGNOFF PASS mxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/mxe_eco.toml --release -j 7 (10:14:33 to 10:55:04):
   SIGNOFF PASS mxe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both sign-off runs of ``make signoff`` compared their figures with
``runs/signoff.csv`` as recorded by signoff-mc8 and eco-mc8, and the
``record`` check passed. The rows of ``signoff/pending`` are the project's
own misses, with keys that name no sign-off check, so no open item keeps
either configuration from the release bars.

The own checks that ``make signoff`` runs all passed:

- All 17 chains shift in simulation (9,688 scan flops, the 74 spare flops
  among them), and all run in the listed order from scan input to scan
  output.
- Every reset check passed: 2 runs on the RTL, 6 on the synthesized and 6
  on the routed netlist.
- SLVT is 5.6% of the synthesized and 8.4% of the routed cells.
- 32 cells of the first close are on the banned list (counted, no limit).
- The pin views of both layouts: no M1 to M4 shape in the keep-out, the
  corridor's M5 blockage reaching the north edge with 93 free tracks, and
  the three VDD and three VSS straps across the keep-out.
- ``make check-spares`` on the first close: 854 spares and 52 holders as
  planned, every spare flop in its clock's chains, REVISION 0x10 from its
  tie pairs; ``make check-spare-plan``: the committed plan is the
  generator's.
- The routed netlist is equivalent to the RTL with ``scan_en`` held at 0
  (exit 0).
- ``make clock-tree`` and ``make check-sram-window`` on the first close:
  every SRAM 10.6 to 33.0 ps ahead of its drivers at SS and 3.9 to 19.4 ps
  at FF; on the ECO with the late kit 13.5 to 34.6 ps and 3.9 to 19.8 ps.
- ``make check-eco``: 0 banned instances, 32 of 55,599 instances changed
  (0.06%), the SRAMs, pins, die, rows and the keep-out's and corridor's
  blockages as in the first close, and all 922 spare cells, holders and
  REVISION tie cells as the first close has them.

Against the README
------------------

The layout is the one of run route-mc8. Every DEF of the first close from
the floorplan to the final one, the ECO's final DEF, the flow's 30 reports,
the chain order, both layouts' SRAM window tables and clock-tree reports
equal route-mc8's and eco-mc8's. Sign-off's report of ``mxe`` equals that
of signoff-mc8 in 96 of its 97 figures and the report of ``mxe_eco`` that of
eco-mc8 in 101 of its 102. The other figure in each is the RTL simulation's
run time (8.34 s against 6.46 s for ``mxe``, 7.00 s against 8.58 s for
``mxe_eco``).

.. list-table::
   :header-rows: 1

   * - README target
     - README figure
     - release-1.3
   * - main clock
     - +51.6 ps setup at SS (func), +237.9 ps in shift
     - +51.6 ps, +237.9 ps
   * - hold
     - +7.2 ps at FF in both modes, +7.4 ps in the ECO; 1,240 hold buffers,
       776 on scan paths
     - +7.2 ps, +7.4 ps; the flow's reports unchanged
   * - clock trees
     - late skew 32.5 / 31.2 ps, gated leaf 22.0 (64.9) ps, mean 296.4 ps,
       no clock net over the keep-out, slew 42.8 ps
     - the same ``make clock-tree`` reports; slew 42.8 ps; the same DEF, so
       the same nets
   * - ring clock
     - crossings bounded at 1 ns and checked
     - ``crossings`` and ``exceptions`` pass
   * - port budgets
     - met, port registers within 10.5 ps of the mean arrival
     - 10.5 ps
   * - sustained rate, dependent ALU operation, reference load latency
     - 1.0000, 1 cycle, 4 cycles
     - 1.0000, 1, 4
   * - size
     - 48,667 routed (906 spares and holders), 45,359 placed, 40,337
       synthesized
     - the same DEFs; 40,337
   * - outline
     - die 268.92 x 179.28 um, 48,212 um2
     - 48,212 um2, ``goals`` passes
   * - keep-out, monitor corridor
     - blockages in both DEFs, no M1 to M4 wire across; M5 corridor with
       93 free tracks
     - ``make check-keepout`` and ``make check-eco-keepout`` pass
   * - edges
     - checked by ``make check-floorplan``
     - not part of ``make signoff``; the placed DEF equals route-mc8's,
       which passed it in the continuous integration run
   * - layers
     - 0 router violations, 0 judged DRC markers
     - 0, 0 (98 of the die's 486 windows)
   * - SRAM clocks
     - 10.6 to 33.0 ps at SS, 3.9 to 19.4 ps at FF; late kit 13.5 to 34.6
       and 3.9 to 19.8 ps
     - the same tables for both layouts
   * - modes
     - 17 chains shift and trace; both modes timed; 428 clock gates
     - as above
   * - SLVT share
     - 8.4%
     - 8.4%
   * - static IR drop
     - 1.37% (9.6 mV) at 142.00 mW
     - 1.37% (9.57 mV) at 142.00 mW; the 1.5% goal passes
   * - kit update by ECO
     - 32 swapped, 0 left, 32 of 55,599 changed, spares unchanged; +43.1 ps
       setup at SS, +7.4 ps hold at FF
     - 0 left, 32 of 55,599, 922 spare and tie cells as in the first close;
       +43.1 ps, +7.4 ps
   * - spare cells
     - 854 spares and 52 holders, 1.86%, 0.09 mW
     - ``make check-spares`` and ``make check-eco-spares`` pass; 0.09 mW
   * - REVISION register
     - 0x10, write ignored, read at R5; 16 tie cells in both netlists,
       proved equal to the RTL
     - bench runs pass; both pairs' checks pass; ``equiv-final`` and both
       ``equiv`` checks pass

No figure differs, so neither the README nor the design changed after the
run.

Not run or not judged
---------------------

The DRC deck covered 98 of the die's 486 windows in each configuration.
The views are written but not judged by sign-off. ``make check-floorplan``
is not part of ``make signoff`` and was not run in this clone. Releases 1.0
to 1.2 were not built again in this session; their commits are unchanged
and their records stand.
