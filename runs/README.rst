Runs
====

Each row is one layout run. Setup figures are the worst slack and total
negative slack at SS with the flow's parasitics estimate (extracted wires
for a routed run), hold is the worst hold slack at FF, and cells count
placed standard cells without taps, fill and macros. A dash means the run
did not reach the stage that gives the figure. Records of the runs that
decided something are beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
   * - place-mc4
     - 36ba688
     - detailed placement
     - +27.0
     - 0
     - 
     - 
     - 
     - 19,995
     - 38,045
   * - place-mc5
     - 36ba688
     - detailed placement
     - +10.2
     - 0
     - 
     - 
     - 
     - 20,985
     - 39,832
   * - place-mc6
     - 36ba688
     - detailed placement
     - +18.4
     - 0
     - 
     - 
     - 
     - 21,638
     - 43,687
   * - route-mc4
     - 416a118
     - GDS
     - +19.1
     - 0
     - -1.4
     - 0
     - 0
     - 21,047
     - 43,412
   * - route-mc6
     - 416a118
     - GDS
     - +26.6
     - 0
     - +10.4
     - 0
     - 0
     - 22,532
     - 52,190
   * - route-mc6b
     - 1913423
     - GDS
     - +22.3
     - 0
     - +11.5
     - 0
     - 0
     - 22,345
     - 52,551
   * - route-mc6c
     - 00d110e
     - GDS
     - +40.8
     - 0
     - +11.2
     - 0
     - 0
     - 22,544
     - 52,629
   * - eco-mc6c
     - 4699121
     - ECO on route-mc6c, GDS
     - +24.8
     - 0
     - +12.1
     - 0
     - 0
     - 22,544
     - 52,648
   * - route-sram1
     - 99847d8, trial flow change
     - GDS
     - +38.4
     - 0
     - +2.0
     - 0
     - 0
     - 22,544
     - 52,629
   * - route-scan1
     - trial flow change
     - GDS
     - +24.9
     - 0
     - +13.2
     - 0
     - 0
     - -
     - -
   * - route-scan4
     - trial flow change
     - GDS
     - +20.7
     - 0
     - +12.4
     - 0
     - 0
     - 22,316
     - 49,808
   * - route-mc6d
     - 54dac54
     - GDS
     - +21.2
     - 0
     - +12.6
     - 0
     - 0
     - 22,452
     - 51,444
   * - route-scan6
     - trial flow change
     - GDS
     - +13.9
     - 0
     - +13.4
     - 0
     - 0
     - 22,428
     - 51,398
   * - route-mc6e
     - 8662981
     - GDS
     - +21.7
     - 0
     - +12.2
     - 0
     - 0
     - 22,381
     - 50,446
   * - eco-mc6e
     - 8662981
     - ECO on route-mc6e, GDS
     - +5.4
     - 0
     - +12.2
     - 0
     - 0
     - 22,380
     - 50,447
   * - release-1.0a
     - 9a571ff
     - GDS and sign-off of ``mxe``; stopped at the late kit
     - +21.7
     - 0
     - +12.2
     - 0
     - 0
     - 22,381
     - 50,446
   * - release-1.0
     - 17cb0dd
     - GDS, ECO and both sign-off runs, from a fresh clone
     - +21.7
     - 0
     - +12.2
     - 0
     - 0
     - 22,381
     - 50,446
   * - route-mc6f
     - d8cdc69
     - GDS, with the monitor corridor
     - +13.1
     - 0
     - +11.1
     - 0
     - 0
     - 22,394
     - 50,642
   * - eco-mc6f
     - d8cdc69
     - ECO on route-mc6f, GDS
     - +8.4
     - 0
     - +11.3
     - 0
     - 0
     - 22,392
     - 50,642
   * - release-1.1
     - d7cf961
     - GDS, ECO and both sign-off runs, from a fresh clone
     - +13.1
     - 0
     - +11.1
     - 0
     - 0
     - 22,394
     - 50,642
   * - route-mc8
     - 6effba5
     - GDS, with spares and REVISION
     - +37.3
     - 0
     - +8.4
     - 172
     - 0
     - 22,247
     - 48,667
   * - eco-mc8
     - 6effba5
     - ECO on route-mc8, GDS
     - +30.2
     - 0
     - +7.8
     - not measured
     - 0
     - 22,246
     - 48,667
   * - release-1.3
     - d48fd32
     - GDS, ECO and both sign-off runs, from a fresh clone
     - +37.3
     - 0
     - +8.4
     - 172
     - 0
     - 22,247
     - 48,667
   * - metal-rev1
     - b0b3e8b
     - metal revision 1 on eco-mc8, GDS
     - +30.2
     - 0
     - +7.8
     - not measured
     - 0
     - 22,246
     - 48,667
   * - release-1.4
     - 6c8a6af
     - release 1.3's GDS and ECO, metal revision 1 and the three sign-off
       runs, from a fresh clone
     - +30.2
     - 0
     - +7.8
     - not measured
     - 0
     - 22,246
     - 48,667
   * - cts-mc9a
     - 79c232d, first form of the mend
     - clock tree, stopped on the SRAM window
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - cts-mc9b
     - 79c232d, first form of the mend
     - clock tree, leaves balanced after the tree
     - +30.0
     - -
     - -
     - -
     - -
     - -
     - -
   * - route-mc9a
     - ce6de94
     - GDS
     - +41.2
     - 0
     - +7.9
     - 250
     - 0
     - 22,311
     - 49,345
   * - eco-mc9a
     - ce6de94
     - ECO on route-mc9a, GDS; SRAM window missed
     - +28.1
     - 0
     - +8.3
     - not measured
     - 0
     - 22,310
     - 49,345
   * - route-mc9b
     - trial flow change
     - GDS
     - +42.9
     - 0
     - +7.9
     - 209
     - 0
     - 22,314
     - not kept
   * - route-mc9c
     - trial flow change
     - GDS
     - +44.8
     - 0
     - +7.2
     - 178
     - 0
     - 22,342
     - not kept
   * - eco-mc9c
     - trial flow change
     - ECO on route-mc9c, GDS
     - +28.3
     - 0
     - +7.2
     - not measured
     - 0
     - 22,340
     - not kept
   * - route-mc9
     - c05cf72
     - GDS
     - +44.8
     - 0
     - +7.2
     - 178
     - 0
     - 22,342
     - 49,557
   * - eco-mc9
     - c05cf72
     - ECO on route-mc9, GDS
     - +28.3
     - 0
     - +7.2
     - not measured
     - 0
     - 22,341
     - 49,557
   * - release-2.0
     - a052ae2
     - GDS, ECO and both sign-off runs, from a fresh clone
     - +44.8
     - 0
     - +7.2
     - 178
     - 0
     - 22,342
     - 49,557

Records:

- ``matrix_count.rst``: the first synthesis and placements at four, five
  and six matrices, and the choice of six.
- ``place_mc6.rst``: placement at six matrices, its worst paths.
- ``route_mc4.rst``: the first clock trees and routing, at four matrices,
  which set how the SRAM clocks are built, the tree's skew limit and the hold
  margin.
- ``route_mc6.rst``: the routed layout at six matrices, its SRAM clock
  leads, hold buffers and sign-off.
- ``route_mc6b.rst``: the reset bypass that failed the crossing check, and
  the second routed layout at six matrices.
- ``signoff_mc6b.rst``: the full sign-off run on route-mc6b.
- ``route_mc6c.rst``: the reset synchronizers that now synchronize
  assertion, the third routed layout at six matrices, and the trial run
  route-sram1 on the SRAM clock window, which was not kept.
- ``signoff_mc6c.rst``: the full sign-off run on route-mc6c.
- ``eco_mc6c.rst``: the kit update by ECO on route-mc6c and the sign-off of
  ``mxe_eco``.
- ``route_mc6e.rst``: the scan chain reorder after the tree, the derived
  hold margin, the SRAM clock window set after routing, the keep-out's
  blockages in the final DEF, and the trials on the way (route-scan1 to
  cts-scan7, cts-sram3).
- ``signoff_mc6e.rst``: the full sign-off runs on route-mc6e and on its ECO.
- ``release_1_0.rst``: release 1.0 built by ``make signoff`` from a fresh
  clone, its times and verdicts, the ``--release`` runs, the first attempt
  that stopped at the late kit, and its figures against the README.
- ``route_mc6f.rst``: the monitor corridor, its choice, the global and
  detailed routes against route-mc6e, the sign-off runs signoff-mc6f and
  eco-mc6f with their worst paths, the clock tree figures and the SRAM clock
  window that the corridor run missed by 1.3 ps.
- ``release_1_1.rst``: release 1.1 built by ``make signoff`` from a fresh
  clone, its times and verdicts, the ``--release`` runs, and its figures
  against the README.
- ``route_mc7.rst``: where release 1.1's clock skew came from, the clock
  and hold plan of release 1.2 and its trials, and run route-mc7 with its
  sign-off runs signoff-mc7 and eco-mc7 against route-mc6f.
- ``release_1_2.rst``: release 1.2 built by ``make signoff`` from a fresh
  clone, its times and verdicts, the ``--release`` runs, and its figures
  against the README.
- ``route_mc8.rst``: the spare cells in the placement, the split of clock
  nets at the keep-out and the balance of the clock leaves with their
  trials, and run route-mc8 with its sign-off runs signoff-mc8 and eco-mc8
  against route-mc7, the worst paths, the workload power by group and the
  spares by kind.
- ``release_1_3.rst``: release 1.3 built by ``make signoff`` from a fresh
  clone, its times and verdicts, the ``--release`` runs, the RTL change and
  the testbench's additions, and its figures against the README.
- ``metal_rev1.rst``: metal revision 1 on the ECO layout of release 1.3: the
  spares used, the connections made and broken, the nets rerouted and their
  layers, the masks that changed, the slack through every used spare, the
  sign-off run signoff-metal1 against eco-mc8, the own checks, the
  testbench's additions and what was not run.
- ``release_1_4.rst``: release 1.4 built by ``make signoff`` from a fresh
  clone, with release 1.3 rebuilt at its own commit beside the metal
  revision, its times and verdicts, the ``--release`` runs, the two earlier
  attempts that stopped on files only the working tree held, and its
  figures against the README.
- ``route_mc9.rst``: the crossing mend of release 2.0, its first form that
  failed the crossing check, why it needed new base layers, the leaf
  balance after the tree (cts-mc9a, cts-mc9b), the SRAM buffer sizing with
  room for the late kit and its trials (route-mc9a to route-mc9c), and runs
  route-mc9 and eco-mc9 with their sign-off runs signoff-mc9 and eco-mc9
  against route-mc8 and eco-mc8.
- ``release_2_0.rst``: release 2.0 built by ``make signoff`` from a fresh
  clone, its times and verdicts, its figures against the working tree's
  runs, and the Makefile fix that followed it.
