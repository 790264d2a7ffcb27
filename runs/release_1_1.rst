Release 1.1 from a fresh clone
==============================

Run release-1.1 is ``make signoff`` in a fresh clone of commit d7cf961 with
an empty ``build/`` folder and an empty ``HOME``. It synthesized the RTL,
laid out the first close with the monitor corridor, ran sign-off and the own
checks on it, built the late kit and the ECO, ran sign-off and the checks on
the ECO, and wrote the views of both layouts. Beside it, the release bars
(``signoff run ... --release``) ran on the same build for each
configuration. The clone was checked out by commit, since a fresh clone
carries no tags.

Times
-----

.. list-table::
   :header-rows: 1

   * - part
     - start
     - time
   * - synthesis
     - 22:31:17
     - 11 s
   * - floorplan, pins, scan flops, corridor, power grid
     - 22:31:28
     - 14 s
   * - placement and scan stitching
     - 22:31:42
     - 47 s
   * - clock trees, scan reorder, hold repair
     - 22:32:29
     - 2 min 13 s
   * - global and detailed routing, SRAM clock window
     - 22:34:42
     - 1 min 46 s
   * - final report, extraction and GDS
     - 22:36:28
     - 39 s
   * - sign-off of ``mxe``, six threads
     - 22:37:07
     - 36 min 59 s
   * - own checks and the routed netlist's equivalence
     - 23:14:06
     - 1 min 51 s
   * - late kit, ECO, extraction and GDS
     - 23:15:57
     - 1 min 55 s
   * - sign-off of ``mxe_eco``, six threads, and ``make check-eco``
     - 23:17:52
     - 39 min 35 s
   * - views of both layouts
     - 23:57:27
     - 2 min 16 s
   * - whole run
     - 22:31:17
     - 1 h 28 min 26 s

The times are those at which the lines of each part reached the log. The
two ``--release`` runs (four threads each) ran beside the sign-off runs of
``make signoff``, so every sign-off time above is longer than it would be
alone.

Verdicts
--------

.. code-block:: text

   make signoff:
   SIGNOFF PASS mxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mxe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff exit 0

   signoff run signoff/mxe.toml --release -j 4 (22:47:03 to 23:40:13):
   SIGNOFF PASS mxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/mxe_eco.toml --release -j 4 (23:27:19 to 00:22:12):
   SIGNOFF PASS mxe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both sign-off runs of ``make signoff`` compared their figures with
``runs/signoff.csv`` as recorded by signoff-mc6f and eco-mc6f, and the
``record`` check passed. ``signoff/pending`` has no row, so no open item
keeps either configuration from the release bars.

The own checks that ``make signoff`` runs all passed:

- All 17 chains shift in simulation (9,614 scan flops), and all run in the
  listed order from scan input to scan output, through 3,186 buffers and 62
  inverters in the first close.
- Every reset check passed: 2 runs on the RTL, 6 on the synthesized and 6
  on the routed netlist.
- SLVT is 5.2% of the synthesized and 4.5% of the routed cells.
- 57 cells of the first close are on the banned list (counted, no limit).
- The pin view of the first close and of the ECO: no M1 to M4 shape in the
  keep-out, the corridor's M5 blockage from (84.036, 82.08) to (88.5,
  179.28) um reaching the north edge with 93 free tracks and no M5 shape
  inside, and the three VDD and three VSS straps across the keep-out.
- The routed netlist is equivalent to the RTL with ``scan_en`` held at 0
  (EQUIVALENT, exit 0).
- ``make check-eco``: 0 banned instances, 58 of 57,556 instances changed
  (0.10%, all resized), and the 18 SRAMs, 421 pins, die, 2,652 rows and the
  keep-out's and corridor's blockages as in the first close.

Against the README
------------------

The layout is the one of run route-mc6f. Every DEF from the floorplan to
the final one, the ECO's final DEF, the flow's 29 reports and the chain
order equal route-mc6f's byte for byte. Both GDS files equal route-mc6f's
and eco-mc6f's record by record once the dates that the library and each
cell record are masked. Sign-off's report of ``mxe`` equals that of
signoff-mc6f in 96 of its 97 figures and the report of ``mxe_eco`` that of
eco-mc6f in 101 of its 102. The other figure in each is the RTL
simulation's run time (6.08 s against 6.11 s, 6.72 s against 7.44 s). The pin
view, the abstract, the routed netlist and the chain order of the views
equal those of the working build, and ``make clock-tree`` in the clone
gave the table of the specification (Clock structure) to the tenth of a ps.

.. list-table::
   :header-rows: 1

   * - README target
     - README figure
     - release-1.1
   * - main clock
     - +21.1 ps setup at SS (func), +251.5 ps in shift
     - +21.1 ps, +251.5 ps
   * - hold
     - +10.4 ps at FF in both modes; 3,922 hold buffers, 3,040 on scan
       paths
     - +10.4 ps in both; the flow's hold report unchanged
   * - ring clock
     - crossings bounded at 1 ns and checked
     - ``crossings`` and ``exceptions`` pass
   * - port budgets
     - met, port registers within 20.8 ps of the mean arrival
     - 20.8 ps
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
     - 50,624 routed, 44,408 placed, 40,094 synthesized
     - 50,624, 44,408 (placed DEF unchanged), 40,094
   * - outline
     - die 268.92 x 179.28 um, 48,212 um2
     - 48,212 um2, ``goals`` passes
   * - keep-out
     - blockages in both DEFs, no M1 to M4 wire across
     - ``make check-keepout`` and ``make check-eco-keepout`` pass
   * - monitor corridor
     - M5, (84.036, 82.08) to (88.5, 179.28) um, 93 free tracks, opened in
       the abstract
     - as listed by both pin views; the abstract equals the working build's
   * - edges
     - checked by ``make check-floorplan``
     - ``make check-floorplan``, run in the clone after ``make signoff``
       (it is not part of it), passes every rule
   * - layers
     - 0 router violations, 0 judged DRC markers
     - 0, 0 (98 of the die's 486 windows)
   * - SRAM clocks
     - missed by 1.3 ps, -1 to 40 ps on the flow's extracted wires
     - the flow's SRAM clock report unchanged
   * - modes
     - 17 chains shift and trace; both modes timed; 428 clock gates
     - as above
   * - SLVT share
     - 4.5%
     - 4.5%
   * - static IR drop
     - 1.37% (9.6 mV) at 142.2 mW
     - 1.37% (9.58 mV) at 142.2 mW; the 1.5% goal passes
   * - kit update by ECO
     - 57 swapped, 0 left, 58 of 57,556 changed; +17.4 ps setup at SS,
       +10.8 ps hold at FF
     - 57, 0, 58 of 57,556; +17.4 ps, +10.8 ps

No figure differs, so neither the README nor the design changed after the
run.

Not run or not judged
---------------------

The DRC deck covered 98 of the die's 486 windows in each configuration.
Sign-off's RTL check compared 339 of its 30,512 compare points (multiplier
outputs of the lanes) by 20,000 random cycles rather than by proof. The
views are written but not judged by sign-off. Release 1.0 was not built
again in this session; its commit is unchanged and its record stands.
