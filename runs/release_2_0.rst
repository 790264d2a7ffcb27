Release 2.0 from a fresh clone
==============================

Run release-2.0 is ``make signoff`` in a fresh clone of commit a052ae2 with
an empty ``build/`` folder and an empty ``HOME``, with
``SIGNOFF_THREADS=14``. It synthesized the RTL, laid out the first close,
signed it off (``mxe``) and ran its own checks, wrote the late kit, ran the
ECO, signed it off (``mxe_eco``) with its own checks, and wrote the views
of both layouts. The clone was checked out by commit, since a fresh clone
carries no tags. It started at 04:21:38 and ended at 04:54:08 with exit
0, 32 minutes in all; the sign-off of ``mxe`` took 13 minutes and that of
``mxe_eco`` 12.

The continuous integration run (``.ci/run``) passed its 15 steps in 8
minutes in another fresh clone of the same commit, beside the release run,
and again in a fresh clone of commit fa6fcee, which changes only the
Makefile's netlist rule (below).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mxe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mxe_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``lock`` had nothing to compare in the clone's folder. The ``record`` check
passed in both runs against the figures that signoff-mc9 and eco-mc9 wrote
to ``runs/signoff.csv``. The own checks of both layouts passed: scan
(17 chains by simulation and order), four-state reset from unknown on the
RTL and the netlists, keep-out, banned cells (49 in the first close, 0 in
the ECO), spares, equivalence of the routed netlist, the ECO's changes, the
clock trees and the SRAM window, and the views (14 files for each layout).

Against the working tree
------------------------

Both final DEFs are equal byte for byte to those of route-mc9 and eco-mc9
(MD5 ``88f1dd6a`` and ``e8875aa5``). Every one of the 97 figures of the
``mxe`` report and the 102 of the ``mxe_eco`` report equals that of
signoff-mc9 and eco-mc9, the simulation times aside, so every figure of the
README's table came out the same:

.. list-table::
   :header-rows: 1

   * - figure
     - release-2.0, first close
     - release-2.0, ECO
   * - worst setup at SS
     - +56.1 ps
     - +39.3 ps
   * - worst hold at FF
     - +7.1 ps
     - +7.1 ps
   * - SRAM window SS / FF
     - 10.3 to 37.7 / 0.9 to 22.6 ps
     - 9.9 to 39.5 / 0.2 to 24.2 ps
   * - static drop, workload power
     - 1.37%, 142.67 mW
     - 1.37%, 142.95 mW

The ``--release`` runs were made on the working tree's build of the same
layouts (``SIGNOFF PASS mxe: 29 passed`` and ``SIGNOFF PASS mxe_eco: 30
passed``, record compared) and not again on the clone's.

After the release
-----------------

Commit fa6fcee gives the Makefile's rule for the netlist's absolute path an
empty recipe. Without it, ``make layout`` after an RTL change synthesized
again but kept the floorplan and every later stage, because make kept the
netlist's time from before synthesis. A fresh clone builds every stage
anyway, so the release build is not affected. In the working tree, with the
fix, a touched RTL file rebuilt every stage to the same final DEF.
