Release history
===============

A release of the matrix engine is a commit from which ``make signoff``
builds the first close, the ECO on the late kit, their sign-off runs and own
checks, and the hand-off views of both layouts. In release 1.4 alone,
``make signoff`` built release 1.3 that way at its own commit and then the
metal revision on its ECO layout. Each release was also built
in a fresh clone with an empty ``build/``, and the figures of that build
were compared with those of the layout runs that the release came from.

To rebuild a release, clone the repository, check out the release commit and
run ``make signoff`` with an empty ``build/``. A fresh clone has no tags, so
name the commit:

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - layout runs
     - rebuild
     - fresh-clone run
   * - 2.0
     - a052ae2
     - route-mc9, eco-mc9
     - ``git checkout a052ae2 && make signoff``
     - release-2.0, 32 minutes
   * - 1.4
     - 6c8a6af
     - route-mc8, eco-mc8, metal-rev1
     - ``git checkout 6c8a6af && make signoff``
     - release-1.4, 1 hour and 41 minutes
   * - 1.3
     - d48fd32
     - route-mc8, eco-mc8
     - ``git checkout d48fd32 && make signoff``
     - release-1.3, 1 hour and 7 minutes
   * - 1.2
     - 2384d53
     - route-mc7, eco-mc7
     - ``git checkout 2384d53 && make signoff``
     - release-1.2, 2 hours and 5 minutes
   * - 1.1
     - d7cf961
     - route-mc6f, eco-mc6f
     - ``git checkout d7cf961 && make signoff``
     - release-1.1, 1 hour and 28 minutes
   * - 1.0
     - 17cb0dd
     - route-mc6e
     - ``git checkout 17cb0dd && make signoff``
     - release-1.0, 2 hours and 2 minutes

Release 2.0
-----------

Release 2.0 is commit a052ae2. It hands over new base layers. A reset of one domain alone could
leave the two sides of the CONFIG or STATUS handshake out of step, so that
COST used a shift that nobody wrote, or STATUS kept or lost a sticky bit.
Against release 1.4:

- Only the ring reset clears the crossings' handshakes, the main side
  through ``mxe_handshake_reset``, and ``rst_n`` clears only the CONFIG
  shadow, ``configured`` and the STATUS sent flag (Specification, Clocks,
  resets and modes). REVISION reads 0x20, base-layer revision 2. This is
  the third change to the RTL after freeze (Specification, RTL freeze).
- The change needs three flops with an asynchronous clear, which no spare
  has, so the block was laid out again (runs route-mc9 and eco-mc9) with
  the pins, SRAM places, outline, keep-out, corridor, power grid and spare
  plan of release 1.3. The flow balances the clock leaves once more right
  after the tree is built, sizes the SRAM clock buffers with room for the
  late kit, and the scan stitcher keeps every synchronizer's first stage
  off a chain's end.
- The testbench gains the crossing run, and the project's checks show it
  failing on ten faults in the crossings' reset scheme and run its power-up
  from unknown and random flop states.
- ``make signoff`` again builds this tree's first close and ECO, as up to
  release 1.3. Metal revision 1 of release 1.4 is built at commit 6c8a6af,
  and its scripts stay in the tree outside the build and CI.

Known weaknesses beyond those of release 1.4: the SRAM clock window holds
on the ECO layout by 0.2 ps at FF and 0.5 ps at SS (run record of
route-mc9), capture and scan patterns must be generated from this
release's netlist, and a ``ring_rst_n`` pulse that only one of the two
reset synchronizers on ``ring_rst_n`` catches (below the 100 ps that the
integration notes ask for) would hold the handshakes until the next ring
reset.

Build from a fresh clone
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in a fresh clone of commit a052ae2, with an empty
``build/`` and an empty ``HOME`` and ``SIGNOFF_THREADS=14``, ran to the end
in 32 minutes (run release-2.0). It gave ``SIGNOFF PASS mxe: 28 passed``
and ``SIGNOFF PASS mxe_eco: 29 passed``, each with its record compared, and
every own check of both layouts passed. Both final DEFs equal those of
route-mc9 and eco-mc9 byte for byte, and every sign-off figure came out the
same. The ``--release`` runs were made on the working tree's build of the
same layouts. The run record of release-2.0 gives the details.

Release 1.4
-----------

Release 1.4 is commit 6c8a6af. It hands over metal revision 1 of release
1.3's tape-out database: software can now see that the quantizer drains
the coefficient buffers more slowly than the engine fills them. Against
release 1.3:

- STATUS bit 4, ``drain_wait``, and REVISION 0x11 (Interface, Ring
  registers). This is the second change to the RTL after freeze
  (Specification, RTL freeze), and the testbench changed by additions,
  apart from the REVISION value (run record of metal revision 1).
- The change is made in metal alone on the ECO layout of release 1.3 by
  ``flow/metal_rev1.tcl``: 17 spares in four groups and three moved pins,
  35 nets routed with every other net held as it was. No cell was added,
  removed, moved or resized, and no base layer changed (M2 to M7 and V1 to
  V6 did).
- ``make signoff`` builds release 1.3 in a worktree of commit d48fd32 with
  its own Makefile, checks its DEFs against route-mc8 and eco-mc8, and
  signs it off as it stood, beside the metal revision's sign-off
  (``mxe_metal``), own checks and views.
- The README is short, and the release records moved here.

The targets and their figures are the README's. Known weaknesses beyond
those of release 1.3: dropping ``commit_in_flight`` from the bit's set
condition is not seen at the ports, capture patterns must be generated again
(Design review, R3), and the ring node has one AO21 and no AO22 spare left.

Build from a fresh clone
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in a fresh clone of commit 6c8a6af, with an empty
``build/`` and an empty ``HOME`` and ``SIGNOFF_THREADS=14``, ran to the end
in 1 hour and 41 minutes (run release-1.4). It built release 1.3 in its
worktree, found both DEFs equal to route-mc8's and eco-mc8's, and gave
``SIGNOFF PASS mxe: 28 passed`` and ``SIGNOFF PASS mxe_eco: 29 passed`` on
release 1.3's side and ``SIGNOFF PASS mxe_metal: 29 passed`` on the metal
revision's, each with its record compared; ``lock`` had nothing to compare
in the clone's folder and was not applicable. Every own check of the three
layouts passed, and the metal revision's abstract equals the ECO's.
On that build, ``signoff run ... --release`` for ``mxe_metal`` and, in the
worktree, for ``mxe`` and ``mxe_eco`` passed the release bars with the same
verdicts. Every figure of the README's targets table came out
the same. The first two fresh clones, at 80951b7 and at 23a16f0, stopped
on files that only the working tree held (the first close's floorplan data
in the metal revision's final stage, and the changed RTL's synthesis, which
the sign-off rule named through a variable set after it); 6c8a6af fixes
both in ``flow/metal.mk``. The run record of release-1.4 gives the time of
each part, the verdicts, the two attempts and the comparison.

Release 1.3
-----------

Release 1.3 is commit d48fd32. It makes the block a base for metal-only
changes. A block handed to chip integration must be able to take a fix once
its base layers are made, and software must be able to tell which metal
revision it talks to. Against release 1.2 it adds:

- the read-only REVISION ring register at address 0x03 (Interface, Ring
  registers), whose bits come from tie-cell pairs kept through synthesis and
  layout. It is the one change to the RTL after freeze, made for that reason
  (Specification, RTL freeze).
- 854 spare cells in 52 groups with their holders, planned from a stated
  rule by ``scripts/spare_plan.py``, placed by ``flow/spares.tcl``, reviewed
  with three worked changes, and checked in both layouts (Specification,
  Spare cells; Design review, S1 to S11).
- three clock steps (Specification, Clock structure). The spare flops are
  hung on the tree after it is built, clock nets are split at the keep-out,
  and the clock leaves are balanced by flavour on the global routes and
  again on the extracted wires. Release 1.2 had named the split and the
  balance and had not tried them.

The spares changed the placement, so the clock trees, scan order, hold
repair and routing were built again. With the split, no clock net is routed
over the keep-out, and the balance met the skew target at SS and the
insertion target. The pins, SRAM places, outline, keep-out, corridor, power
grid and supply pins are those of release 1.2.

The testbench changed by additions only (``tb/mxe_tb.sv``). The ring run
reads REVISION, writes it eleven times with CONFIG read back between, and
reads it in the first frame that the node takes after a ring reset, and the
random ring traffic reads 0x03.

The workload power is now split into groups that add up to sign-off's
figure (``make power-groups``). In signoff-mc8 the 18 SRAM instances draw
51.29 mW, the assumed SRAM power that sign-off adds on top is 78.00 mW, the
clock network 2.99 mW, the hold buffers 0.12 mW, the spares 0.09 mW and the
other standard cells 9.51 mW, 142.00 mW in all. The record of route-mc7
first gave its instance table's total, with the SRAMs in it, as the standard
cells' power, and its power statements are corrected.

The figures come from route-mc8, eco-mc8 and their sign-off runs on the flow
of commit 6effba5 (see the run record of route-mc8). The full sign-off run
with ``--record`` on the routed layout of run route-mc8 gave ``SIGNOFF PASS
mxe: 28 passed`` and wrote its figures to ``runs/signoff.csv``
(signoff-mc8). The kit update by ECO on that layout, which is the tape-out
database, gave ``SIGNOFF PASS mxe_eco: 29 passed`` with its record written
(eco-mc8).

Against release 1.2
~~~~~~~~~~~~~~~~~~~

Route-mc8 and its sign-off runs are compared with route-mc7 and its own.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - worst setup slack at SS (func)
     - +49.6 ps
     - +51.6 ps
   * - worst hold slack at FF
     - +10.4 ps
     - +7.2 ps
   * - hold buffers
     - 1,991
     - 1,240
   * - late skew of ``clk`` at SS
     - 56.4 ps
     - 32.5 ps
   * - late skew of ``clk`` at FF
     - 31.7 ps
     - 31.2 ps
   * - spread inside one gated leaf at SS, late only
     - 28.5 ps
     - 22.0 ps
   * - mean insertion at SS
     - 306.3 ps
     - 296.4 ps
   * - clock nets with sinks routed over the keep-out
     - 92
     - none
   * - worst clock slew
     - 34.0 ps
     - 42.8 ps
   * - scan chain wire, flop to flop
     - 63 mm
     - 51 mm
   * - workload power
     - 142.44 mW
     - 142.00 mW

The late skew at FF (31.2 ps against 22 ps) and the spread inside one gated
leaf (22.0 ps against 20 ps) stay missed. They are the rows of
``signoff/pending``, each with its best figure and what limits it, and the
limits of the spare plan that the review found are open items as well
(Design review, S1 to S3 and S10). The ECO layout, the tape-out database,
passes as the first close does.

Targets
~~~~~~~

The targets of release 1.3 and the figures measured on its layouts:

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - main clock
     - 1.0 GHz at SS, 0.63 V, 100 C; 30 ps setup uncertainty, 5% OCV;
       release 1.3 at least +33.4 ps, with the spares' cost given
     - +51.6 ps worst setup slack at SS (func), +237.9 ps in shift; +49.6
       ps in release 1.2, so the spares cost no setup slack that sign-off
       shows
     - signoff-mc8
   * - hold
     - 8 ps uncertainty, closed at FF in both modes and both layouts;
       repair margins 7 ps and last 4 ps on extracted wires (Specification,
       Hold margins); release 1.3 at most 2,000 hold buffers
     - +7.2 ps worst hold slack at FF in both modes (+7.4 ps in the ECO
       layout); 1,240 hold buffers, 776 of them on scan paths
     - signoff-mc8, eco-mc8, route-mc8
   * - clock trees
     - release 1.3: late skew of ``clk`` at most 40 ps at SS and 22 ps at
       FF and no worse than 56.4 and 31.7 ps, at most 20 ps inside one
       gated leaf at SS and no worse than 28.5 ps, mean insertion at SS no
       higher than 309.9 ps, no clock net with sinks routed over the
       keep-out
     - late skew 32.5 ps at SS and 31.2 ps at FF, 22.0 ps inside one gated
       leaf (64.9 ps with the derates' gap), mean 296.4 ps; no clock net
       routed over the keep-out; worst clock slew 42.8 ps (limit 60), at a
       spare flop
     - route-mc8, ``make clock-tree``, signoff-mc8
   * - ring clock
     - 100 MHz, asynchronous; ring ports 4 ns
     - constrained, crossings bounded at 1 ns and checked
     - signoff-mc8
   * - port budgets
     - operation 400 ps, fill 500 ps, coefficients 450 ps, costs 400 ps
     - met; registers at ports within 10.5 ps of the mean clock
       arrival
     - signoff-mc8
   * - sustained rate
     - 1 row operation per cycle
     - 1.0000 (``FIGURE row_ops_per_cycle``)
     - testbench run ``workload``
   * - dependent ALU operation
     - an add, subtract or butterfly that needs the result before issues on
       the next cycle, through the bypass
     - 1 cycle (``FIGURE bypass_issue_cycles``, the run fails above 1)
     - testbench run ``hazard``
   * - reference load latency
     - a reference row reaches the lanes at most 4 cycles after its load
       issues
     - 4 cycles (``FIGURE reference_latency_cycles``, the run fails above 4)
     - testbench run ``hazard``
   * - size
     - about 50,000 placed cells, 18 SRAMs
     - 48,667 standard cells after routing (taps, fill and decaps
       aside), 906 of them spare cells and their holders; 45,359 after
       placement; 40,337 synthesized
     - route-mc8, signoff-mc8
   * - outline
     - about 3:2 at 46% starting utilization; die between 48,100 and 48,300
       um2
     - die 268.92 x 179.28 um (1.50), 48,212 um2, 46% at the floorplan
     - signoff-mc8
   * - keep-out
     - 15 x 15 um, a third in from the west, mid height, no cells, no M1 to
       M4
     - placed and checked by ``make check-floorplan``; its blockages stand
       in both routed DEFs, and no M1 to M4 wire crosses it
       (``make check-keepout``, ``make check-eco-keepout``)
     - route-mc8, eco-mc8
   * - monitor corridor
     - a path for the monitor's signals from the keep-out to a die edge, at
       least 16 wires (Specification, Floorplan)
     - M5 from (84.036, 82.08) to (88.5, 179.28) um, north edge, 93 free
       tracks, no block M5 shape inside it in either layout, opened in the
       abstract; supply from the six M5 straps across the keep-out
     - route-mc8, eco-mc8
   * - edges
     - operation and fill west, coefficients and costs east, ring, clocks
       and test south
     - checked by ``make check-floorplan``
     - route-mc8
   * - layers
     - signals on M1 to M7, M8 and M9 for power
     - routed so, 0 router violations, 0 judged DRC markers
     - signoff-mc8
   * - SRAM clocks
     - each SRAM 0 to 40 ps ahead of the flops that drive it, at SS and FF
     - met: 10.6 to 33.0 ps at SS and 3.9 to 19.4 ps at FF; with the late
       kit 13.5 to 34.6 ps and 3.9 to 19.8 ps
     - route-mc8, eco-mc8, ``make check-sram-window``
   * - modes
     - functional and scan shift at 100 MHz, full scan, clock gating
     - both modes timed; 17 chains (16 of 602 or 603 flops on clk, 48 on
       ring_clk, spare flops included) shift in simulation and trace in the
       listed order; 428 clock gates
     - signoff-mc8, ``make check-scan``
   * - SLVT share
     - at most 32% of cells
     - 8.4%, most of the rise in clock buffers that the balance sped up
     - route-mc8, ``make check-slvt``
   * - static IR drop
     - 3% per rail, with 4 mW per 256x64 and 7 mW per 256x128 macro; the
       block's share 1.5%, the parent's grid 1.5% (Specification,
       Floorplan)
     - 1.37% (9.6 mV) at 142.00 mW of workload power (estimate:
       typical-only SRAM model), below release 1.1's 142.16 mW, which
       release 1.2 was to undercut; split into groups above
     - signoff-mc8
   * - kit update by ECO
     - no banned instance, at most 5% of instances changed, SRAMs, pins,
       outline and keep-out unchanged
     - 32 banned instances swapped, 0 left; 32 of 55,599 instances changed
       (0.06%); SRAMs, pins, outline, keep-out, corridor and every spare
       unchanged; +43.1 ps setup at SS and +7.4 ps hold at FF with the late
       kit
     - eco-mc8, ``make check-eco``
   * - spare cells
     - release 1.3: kinds, counts and places from a stated rule, about 1
       to 2% of the placed cells, none barred by the late kit, inputs held,
       outputs open, flops on their clock's tree and in their chains, none
       in the keep-out, in both layouts (Specification, Spare cells)
     - 854 spares and 52 holders in 52 groups, every point of the
       standard-cell area within 30 um of a group, 1.86% of the routed
       standard cells; 70 scan flops on ``clk`` and 4 on ``ring_clk`` in
       their chains; 0.09 mW
     - route-mc8, eco-mc8, ``make check-spares``, ``make check-eco-spares``
   * - REVISION register
     - release 1.3: ring address 0x03, read only, 0x10, each bit from its
       own tie-high and tie-low pair near the ring node
     - reads 0x10 in the testbench, also in the first frame after
       ``ring_rst_n``; a write changes nothing; 16 tie cells in 8 abutting
       pairs in both routed netlists, which are proved equal to the RTL
     - testbench run ``ring``, ``make check-spares``, ``make
       equiv-final``

Known weaknesses
~~~~~~~~~~~~~~~~

These stand in the tape-out database of release 1.3:

- One control mutant survives. It makes the main side of the CONFIG
  crossing capture again while its acknowledge is high. The holding
  register can change in that window only if ``clk`` runs at less than
  about three times ``ring_clk``, so no run at the specified clocks can see
  it. The equivalence checker did not decide it (see the run record of
  route-mc6e). A unit bench of the crossing with random resets and writes
  found no difference at ``clk`` periods of 1 to 4.3 ns and many at 7.7 ns
  and above. It is not part of the project.
- The bench reads ``op_ready``-low causes with a few cycles of slack per
  cause, except in the workload and the hazard run.
- The bench's SRAM enable check takes an operation's legality from the case
  generator's flag, checks only the address of the first bank of a
  three-bank read, and is off in scan mode and before the first main
  reset.
- The bench holds every ready and valid output to change only at an edge of
  its clock, but in zero-delay simulation and not in scan mode. The delay
  after the edge is left to static timing. An operation lost at the first
  two edges of a reset that wrongly completed anyway is seen only where it
  has a visible effect (a cost, a commit, a swap, an accumulation or a
  sticky bit).
- The reference latency figure assumes that a load entering an idle port
  is decoded at the edge that accepts it, which the bench lists among its
  readings of the interface. Were it decoded an edge later, the figure
  would read 5 and the run would fail.
- In shift mode the resets bypass their synchronizers. That entry is taken
  on its reason alone, because sign-off does not search shift mode for
  crossings.
- The ECO's frozen check compares against the first close's DEF, because
  the open tools of sign-off cannot read the router's database, and leaves
  ``logic`` out, because the start's banned cells have no function in the
  late Liberty. The ECO's logic is proved by the equivalence and RTL checks
  instead.
- The global router ended route-mc8 with 172 tracks of overflow and no
  edge short of tracks (1,046 in route-mc7). The detailed router ended
  with 0 violations.
- The scan chains are 51 mm of flop-to-flop wire (63 mm in release 1.2,
  37 mm in release 1.1), because the order keeps neighbours on one clock
  branch.
- The worst clock slew, 42.8 ps at TT against the limit of 60 ps, is at a
  spare flop hung on a leaf up to 28.9 um away. It was 34.0 ps in release
  1.2.
- Hold at FF is +7.2 ps, against +10.4 ps in release 1.2, at the ring input
  ``ring_in_valid``, whose hold is timed from a minimum input delay of 0.
- The corridor check takes each wire and via by its bounding box, which errs
  towards failing, and treats every routing blockage other than the
  keep-out's as a corridor.
- The SRAM clock window is judged by the project's own check on the flow's
  extracted wires, one corner a session, and sign-off does not judge it. The
  check compares late arrivals at SS and early ones at FF, so a lead of 0
  still leaves the derates' gap on the unshared path to sign-off's hold
  check (Design review, C7).
- The DRC deck of sign-off runs on 98 of the die's 486 windows in both
  configurations.
- Every SRAM timing, power and drop figure rests on the kit's typical-only
  abstract model and is an estimate. The supply feed points assume a parent
  grid of straps at a 40 um pitch, and leave out the easternmost M9 strap
  of each rail.
- The interface lets a reset pulse of any width through, but the flop that
  catches it needs the kit's minimum reset pulse (about 50 ps at SS). The
  integration notes ask for 100 ps at the pin, and nothing checks it.

Build from a fresh clone
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in a fresh clone of commit d48fd32, with an empty
``build/`` and an empty ``HOME`` and ``SIGNOFF_THREADS=10``, ran to the end
in 1 hour and 7 minutes (run release-1.3). It gave ``SIGNOFF PASS mxe: 29
passed`` and ``SIGNOFF PASS mxe_eco: 30 passed``, each with its record
compared, and every own check, the spare checks of both layouts and both
SRAM window checks passed. On that build, ``signoff run signoff/mxe.toml
--release`` and ``signoff run signoff/mxe_eco.toml --release`` passed the
release bars with the same verdicts. Every DEF equals route-mc8's and
eco-mc8's, and every figure of the targets table above came out the same.
The run record of release-1.3 gives the time of each part, the verdicts, the
testbench's additions and the comparison. Up to that record, the commits
after d48fd32 changed documents and records only.

Release 1.2
-----------

Release 1.2 is commit 2384d53, the commit after the one that added its
description, which names route-mc7's flow commit. Against release 1.1 it
rebuilds the clock trees and the hold repair:

- the SRAM clock chains are part of the tree from the start instead of being
  hung on it afterwards, which had doubled the tree's skew.
- the scan chains keep neighbours on one clock branch, which halved the hold
  buffers.
- hold is repaired last on the extracted wires.
- setup is repaired to 25 ps.

It also adds the SRAM window check, which ``make signoff`` runs on both
layouts, the split of the clock skew into its parts, and the review of the
clock plan (Design review, Clock plan of release 1.2). The RTL,
constraints, testbench, pins, SRAM places, outline, keep-out, corridor,
power grid and supply pins are those of release 1.1.

Against release 1.1
~~~~~~~~~~~~~~~~~~~

Runs route-mc7, signoff-mc7 and eco-mc7 are compared with route-mc6f,
signoff-mc6f and eco-mc6f.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - worst setup slack at SS
     - +21.1 ps
     - +49.6 ps
   * - worst hold slack at FF, both modes
     - +10.4 ps
     - +10.4 ps
   * - hold buffers
     - 3,922
     - 1,991
   * - late skew of ``clk`` at SS
     - 74.4 ps
     - 56.4 ps
   * - late skew of ``clk`` at FF
     - 37.8 ps
     - 31.7 ps
   * - mean insertion at SS
     - 309.9 ps
     - 306.3 ps
   * - worst clock slew
     - 44.6 ps
     - 34.0 ps
   * - SRAM clock window
     - missed by 1.3 ps
     - met with at least 5.8 ps to spare
   * - scan chain wire, flop to flop
     - 37 mm
     - 63 mm

The skew, the spread inside a gated leaf, the clock nets over the keep-out
and the workload power missed their targets. They were the rows of
``signoff/pending`` in this release:

.. list-table::
   :header-rows: 1

   * - row
     - release 1.2
     - target
   * - ``clock_late_skew_ss``
     - late skew of ``clk`` 56.4 ps at SS
     - 40 ps
   * - ``clock_late_skew_ff``
     - late skew of ``clk`` 31.7 ps at FF
     - 22 ps
   * - ``clock_gated_leaf_spread``
     - 28.5 ps inside one register-file gate at SS, late only; 74.0 ps with
       the derates' early to late gap
     - 20 ps
   * - ``clock_keepout_leaves``
     - 92 clock nets with sinks routed over the keep-out
     - none
   * - ``workload_power``
     - 142.44 mW
     - below release 1.1's 142.16 mW

Build from a fresh clone
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in a fresh clone of commit 2384d53, with an empty
``build/`` and an empty ``HOME``, ran to the end in 2 hours and 5 minutes
(run release-1.2). It gave ``SIGNOFF PASS mxe: 29 passed`` and ``SIGNOFF
PASS mxe_eco: 30 passed``, each with its record compared, and every own
check and both SRAM window checks passed. On that build, ``signoff run
signoff/mxe.toml --release`` and ``signoff run signoff/mxe_eco.toml
--release`` passed the release bars with the same verdicts. Every DEF
equals route-mc7's and eco-mc7's byte for byte, and every figure of the
release's targets table came out the same. The run record of release-1.2
gives the time of each part, the verdicts and the comparison.

Release 1.1
-----------

Release 1.1 is commit d7cf961, tagged ``v1.1`` in the repository where it
was made. Against release 1.0 it adds the monitor corridor and its checks,
the supply shapes for the monitor in the abstract, and the clock tree
figures, and it lays out and signs off both configurations again (runs
route-mc6f, signoff-mc6f, eco-mc6f). The RTL, constraints, pins, SRAM
places, outline and supply pins are those of release 1.0. The corridor
closes the one open item of release 1.0 that stopped chip integration, the
missing path to the monitor.

``signoff/pending`` has no row. Two figures were left open in this
release. Hold repair still added 3,922 buffers, 3,040 of them on scan paths
(route-mc6f). The SRAM clock window of 0 to 40 ps was missed by 1.3 ps,
because the Vt swap of coefficient buffer 1's clock buffer added 5.1 ps at
FF where the flow expected 2 ps (see the run record of route-mc6f).

Build from a fresh clone
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in a fresh clone of commit d7cf961, with an empty
``build/`` and an empty ``HOME``, ran to the end in 1 hour and 28 minutes
(run release-1.1). It gave ``SIGNOFF PASS mxe: 29 passed`` and ``SIGNOFF
PASS mxe_eco: 30 passed``, each with its record compared, and every own
check passed. On that build, ``signoff run signoff/mxe.toml --release`` and
``signoff run signoff/mxe_eco.toml --release`` passed the release bars with
the same verdicts. Every DEF equals route-mc6f's and eco-mc6f's byte for
byte, the GDS files differ only in their recorded dates, and every figure
of the release's targets table came out the same. The run record of
release-1.1 gives the time of each part, the verdicts and the comparison.

Release 1.0
-----------

Release 1.0 is commit 17cb0dd, tagged ``v1.0`` in the repository where it
was made. It holds the RTL, testbench, constraints, flow, sign-off
configurations and documents from which ``make signoff`` builds the first
close, the ECO on the late kit, their sign-off runs and own checks, and the
hand-off views of both layouts. The integration notes describe the views.

In release 1.0 the block had no path to the monitor in the keep-out, and
its figures were those of route-mc6e (see the run records of route-mc6e and
of its sign-off): +33.4 ps setup at SS and +12.2 ps hold at FF, 3,780 hold
buffers and 50,428 routed cells. ``signoff/pending`` had no row.

Build from a fresh clone
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in a fresh clone of the release commit, with an empty
``build/``, ran to the end in 2 hours and 2 minutes (run release-1.0). It
gave ``SIGNOFF PASS mxe: 29 passed`` and ``SIGNOFF PASS mxe_eco: 30
passed``, and every own check passed. On that build, ``signoff run
signoff/mxe.toml --release`` and ``signoff run signoff/mxe_eco.toml
--release`` passed the release bars with the same verdicts. The run's
figures equal those of route-mc6e. The run record of release-1.0 gives the
time of each part, the verdicts, the comparison and the first attempt at
commit 9a571ff, which stopped at the late kit in a fresh clone and led to
the release commit's fix.
