Metal revision 1
================

Run metal-rev1 changes the tape-out database of release 1.3 (run eco-mc8,
commit d48fd32) in metal alone: STATUS gains bit 4, ``drain_wait``, and
REVISION reads 0x11 (Interface, Ring registers). ``make metal`` ran on the
flow of commit b0b3e8b, at four threads, from the ECO layout that release
1.3's own Makefile had built in the fresh clone of run release-1.3, linked
in as the worktree's build folder; ``make check-base`` found both of its
DEFs equal to route-mc8's and eco-mc8's. The fresh clone of release 1.4
built the base again in its own worktree. Sign-off run
signoff-metal1 is ``signoff run signoff/mxe_metal.toml --record`` on the
result, at 12 threads.

The change
----------

``flow/metal_rev1.tcl`` lists the change as plain commands, and
``flow/metal.tcl`` runs it on the ECO's DEF. Each existing net is found by
the pin that drives it, and the nets that the change depends on are checked
against the driver behind them before anything moves. A spare is taken only
if its inputs are still on its group's tie-low net and its output is open,
and the spares used must be exactly those of ``flow/metal_rev1.csv``. Three
flops and 14 gates were joined at 52 pins:

.. list-table::
   :header-rows: 1

   * - spare
     - group
     - kind
     - um from the centre
     - function
   * - ``spare_g14_inv1_0``
     - g14
     - inv1
     - 3.8
     - not ``dec_legal`` (``net5609``, ``dec_valid`` and no illegal check)
   * - ``spare_g14_nor2_0``
     - g14
     - nor2
     - 3.1
     - a legal COMMIT waits (with ``net5664``, not ``commit_wait``)
   * - ``spare_g14_oa21_0``
     - g14
     - oa21
     - 2.7
     - next ``drain_wait``: set or kept, and not in reset (``net2267``)
   * - ``spare_g14_flop_0``
     - g14
     - flop
     - 0.2
     - ``sticky[3]`` on ``clk``
   * - ``spare_g14_inv3_0``
     - g14
     - inv3
     - 3.7
     - ``sticky[3]`` from QN, driving 175 um to the crossing
   * - ``spare_g09_flop_1``
     - g09
     - flop
     - 1.5
     - ``main_holding[3]`` on ``clk``
   * - ``spare_ring_ao22_0``
     - ring
     - ao22
     - 5.3
     - load the holding flop on ``main_start``
   * - ``spare_ring_inv1_0``
     - ring
     - inv1
     - 2.3
     - the held bit from QN
   * - ``spare_ring_nand2_0``, ``spare_ring_oa21_0``
     - ring
     - nand2, oa21
     - 6.4, 6.0
     - the held bit differs from ``sticky[3]``
   * - ``spare_g00_ao21_0``
     - g00
     - ao21
     - 2.1
     - the difference or not yet sent, into input C of ``_44119_``
   * - ``spare_ring_ring_flop_0``
     - ring
     - ring_flop
     - 0.3
     - ``ring_sticky[3]`` on ``ring_clk``
   * - ``spare_g00_ao22_0``
     - g00
     - ao22
     - 0.9
     - take the held bit on ``ring_capture``
   * - ``spare_g00_inv1_0``
     - g00
     - inv1
     - 2.6
     - the ring-side bit from QN
   * - ``spare_g00_nand2_0``, ``spare_g00_nor2_0``
     - g00
     - nand2, nor2
     - 1.5, 1.8
     - read strobe and STATUS select with the ring-side bit
   * - ``spare_ring_ao21_0``
     - ring
     - ao21
     - 7.8
     - the term into input A1 of ``_44081_``, behind the ring reset

Each flop stores its bit as the RTL does, so its QN is the complement and an
inverter spare gives the bit. Every flop keeps its clock, scan enable, SI
and the SI load on its QN, so the chains are unchanged. Three pins of the
base moved: ``_44119_/C`` from ``_09467_`` (QN of ``main_sent``) to the
AO21 in g00, ``_44081_/A1`` from ``_12636_`` to the AO21 in the ring group,
and ``_44040_/A1`` from ``_12585_`` (``g_bit[0].u_low``) to ``_42594_``
(``g_bit[0].u_high``), which sets REVISION bit 0. Every other connection
joins a spare's input to an existing net, or a spare's output to a new net.
The breaks are the 35 spare inputs (32 gate inputs and three flop D pins)
taken off the tie-low nets of the four
groups and the three moved pins.

The first routed version took the legal flag from ``_11382_``, which the
plan had read as not ``dec_legal``. Sign-off's equivalence check failed on
``spare_g14_flop_0``: ``_11382_`` is ``dec_illegal`` without ``dec_valid``,
so a stale COMMIT opcode in an empty decode stage would have set the bit.
The change now takes ``net5609`` (``dec_valid`` and no illegal check)
through a spare inverter, and the same check passed. Equivalence with the
RTL first failed by name: the resynthesized RTL's three new registers had
no partner among the spare flops. ``flow/metal_rev1_registers.csv`` maps
each to its spare, ``scripts/metal_registers.py`` renames them in the
resynthesized netlist that ``equiv`` reads, and ``mxe_metal.toml`` lists the
RTL's three registers under ``[[retimed]]`` for the ``rtl`` check.

Routing
-------

The router of this flow moves neighbouring wires and clock trunks to make
way, whatever their wire type. ``flow/metal.tcl`` therefore holds every
other net as special wiring, shape by shape (50,465 nets, 1,366,659
shapes), routes the 35 changed nets alone on M2 to M7 with global and
detailed routing, and checks that no cell was added, moved or resized.
``scripts/metal_splice.py`` then puts those 35 nets into the ECO's DEF and
proves that every other net's text, and every line outside the nets, is
unchanged. Routing took 12 s and left no violation. The nets changed
(``build/metal/reports/.../metal_nets.csv``; um before and after):

.. list-table::
   :header-rows: 1

   * - nets
     - um before, after
     - layers after
   * - ``metal1_drain_wait`` (new, 5 pins)
     - 175.4
     - M2 5.0, M4 2.7, M5 59.8, M6 107.5
   * - ``metal1_drain_wait_held_next`` (new)
     - 38.8
     - M3 4.2, M4 8.8, M5 25.7
   * - 12 other new nets
     - 0.2 to 18.2
     - M2 to M5
   * - ``net5609`` (legal flag), ``net5664`` (wait)
     - 4.7, 43.4; 6.0, 28.8
     - M2 to M6
   * - ``net2267`` (main reset, 16 pins), ``net2322`` (ring reset, 14 pins)
     - 49.8, 52.9; 9.2, 21.9
     - M2 to M4
   * - 10 tapped nets of the crossing and the ring node
     - 0.5 to 6.4, 15.2 to 19.7
     - M2 to M5
   * - ``_12585_``, ``_42594_`` (REVISION bit 0)
     - 11.5, 0; 0, 11.5
     - M2, M3
   * - the three spare flops' QN nets
     - 0.7 to 2.4, 4.4 to 33.8
     - M2 to M5
   * - the four groups' tie-low nets
     - 4.9 to 17.0, 5.3 to 16.6
     - M2 to M4

In all, 674.9 um of wire, 178 vias, no cell. The integration notes show
the change's spares and nets (Metal changes, Metal revision 1). The mask comparison
(``make mask-diff``, ECO GDS against the metal revision's) found 12 layers
changed, M2 to M7 and V1 to V6, and no base layer; M1, V0, M8, M9 and their
vias are unchanged:

.. list-table::
   :header-rows: 1

   * - layer
     - shapes before, after
     - polygons that differ
   * - M2, V1
     - 815,299 to 815,428; 3,292,894 to 3,292,910
     - 152, 178
   * - M3, V2
     - 636,929 to 637,119; 317,733 to 317,805
     - 156, 218
   * - M4, V3
     - 307,125 to 307,248; 140,292 to 140,344
     - 78, 132
   * - M5, V4
     - 201,987 to 202,045; 111,981 to 112,007
     - 24, 42
   * - M6, V5
     - 85,068 to 85,086; 38,215 to 38,223
     - 6, 8
   * - M7, V6
     - 33,002 to 33,008; 68,698 to 68,702
     - 2, 4

Timing
------

``make metal-paths`` times every path through a used spare on sign-off's
extracted wires, setup at SS and hold at FF with the late kit:

.. list-table::
   :header-rows: 1

   * - through
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``g14``: inverter, NOR2, OA21 into ``sticky[3]``
     - +385.7 (from ``dec_op[56]``)
     - +96.4 to +98.6
   * - ``sticky[3]`` and its inverter to the holding flop, through the
       compare, the start condition and the holding AO22
     - +309.2
     - +73.1 (its own loop)
   * - into the holding flop
     - +229.7 (from ``sticky[0]`` through ``main_start``)
     - +86.1
   * - holding flop to ``ring_sticky[3]``, against the 1 ns bound
     - +701.5
     - +97.3
   * - ``ring_sticky[3]`` and the read term into ``ring_out_data[4]``
     - +5,521.8 to +9,755.0
     - +56.8 to +109.1
   * - spare flops' QN to the next SI
     - 
     - +27.8 to +39.6

The 175 um wire from g14 to the crossing costs what the spare plan's
review measured (Design review, S1): the RVT ``INVx3`` drives its 22.7 fF
in 61.4 ps with a 131.9 ps slew, and the NAND2 behind it then takes 63.5 ps,
about 125 ps for the stage. Each spare gate in series took 26 to 79 ps. The
flow's own report of the routed result (``6_mxe_timing.rpt``) gave +30.2 ps
setup and +7.8 ps hold, as for eco-mc8.

Sign-off (signoff-metal1, ``SIGNOFF PASS mxe_metal: 29 passed``) against
eco-mc8:

.. list-table::
   :header-rows: 1

   * - figure
     - eco-mc8
     - metal-rev1
   * - worst setup at SS, func; shift
     - +43.1 ps; +213.3 ps
     - +43.1 ps; +212.8 ps
   * - worst hold at FF, both modes
     - +7.4 ps
     - +7.5 ps
   * - three worst setup endpoints at SS (func)
     - ``g_lane[2]`` ``ex2_result[3]`` +43.1, ``g_lane[7]``
       ``ex2_result[15]`` +43.3, ``g_lane[6]`` ``ex2_result[15]`` +44.5
     - the same, +43.1, +43.2, +44.5
   * - three worst hold endpoints at FF (func)
     - ``g_lane[1]`` ``ex2_result[13]`` +9.4, ``g_lane[1]``
       ``ex2_result[5]`` +10.7, ``g_lane[3]`` ``ex2_result[6]`` +10.8
     - the same
   * - cells added, removed, moved, resized; nets rerouted
     - 
     - 0, 0, 0, 0; 35
   * - clock slew, skew, mean insertion of ``clk`` at SS
     - 44.8 ps, 34.4 ps, 303.4 ps
     - the same (303.4 ps)
   * - workload power; static drop
     - 142.27 mW; 1.37% (9.6 mV)
     - 142.27 mW; 1.37% (9.6 mV)
   * - wire, vias
     - 692,249.7 um, 667,906
     - 692,774.7 um, 668,084
   * - timed endpoints
     - 42,776
     - 42,782

The README's figure of 142.00 mW is the first close's (signoff-mc8); the
ECO layout reads 142.27 mW. By group (``make power-groups``): SRAM
instances 51.33 mW, assumed SRAM power 78.00, clock network 3.04, hold
buffers 0.12, spares 0.09, other standard cells 9.69. The spares, the 17
used ones included, take 0.09 mW, nearly all of it at the flops' clock
pins, as in eco-mc8.

The XOR2 and XNOR2 arcs at FF
----------------------------

The ECO's log warned (STA-1122) that an arc from A to Y of the RVT
``XOR2x1``, ``XNOR2x1`` and their x2 sizes was passed by when the FF
Liberty was read after the SS one. The late kit copies those files byte for
byte, and the flow's first-close logs, which read the installed kit, show
the same warnings, so the cause is the installed kit and not
``scripts/late_kit.py``. Its ``SIMPLE_RVT_FF`` file is a newer library than
the SS and TT ones, and gives each input of these cells and of ``HAxp5`` a
third timing arc with no condition beside the two conditional ones. A
session with SS loaded first drops that arc (laypnr names A to Y only, the
open timer B to Y as well); sign-off, which loads one corner at a time,
keeps it. Hold through such a cell stays timed at FF by the two conditional
arcs. Nothing was changed in the kit, and metal revision 1 uses no XOR2 or
XNOR2 spare, so its hold is timed in full at sign-off and in the flow.

Own checks
----------

All on the metal revision's final DEF and GDS:

- ``make check-metal-scan``: all 17 chains shift (simulation of the routed
  netlist) and trace in the first close's order; the used spare flops keep
  their chain places.
- ``make check-metal-keepout``: keep-out and corridor blockages, no M1 to
  M4 shape in the keep-out, no M5 shape in the corridor.
- ``make check-metal-banned``: 0 banned instances.
- ``make check-metal-spares``: the 17 listed spares joined at 52 pins, every
  other spare held and open, every spare, holder and REVISION tie cell at
  its reference place and master, and the tie pairs reading 0x11.
  ``make check-spares-case`` shows it failing on an unlisted spare that is
  joined and a listed one that is still held.
- ``make check-metal-window``: the 18 SRAMs lead their drivers by 13.5 to
  34.6 ps at SS and 3.9 to 19.8 ps at FF, as in eco-mc8; no sink's arrival
  moved by more than 0.9 ps.
- ``make check-metal-equiv``: the metal netlist, with the spare flops
  named as their registers, is equal to the changed RTL (the project's own
  proof, 29 s).
- ``make mask-diff``: as above; ``make check-mask-diff-case`` fails on a
  gate shape and lists M3 for a moved wire.
- ``make check-metal-abstract``: the abstract equals release 1.3's pin by
  pin (the router writes the supply pins first now, so the files differ in
  order only).
- ``make check-metal-case``: the metal script refuses an unlisted spare, a
  spare taken twice and a tapped net with the wrong driver, each before
  routing.

The testbench
-------------

Against release 1.3, with line numbers of commit 6f2c7d8, ``tb/mxe_tb.sv``
changed by additions, apart from one line:

- Line 65, changed: ``REVISION_VALUE`` is 8'h11, because this release sets
  it.
- Lines 66 to 75: constants of the STATUS bits and two operations of the
  new test.
- Lines 126 to 133: how the testbench reads the interface's 12-cycle bound
  for a sticky bit, and the sweep of a cutting fill beat, whose cycle the
  interface does not give.
- Lines 1476 to 1840, ``check_drain_wait`` and its tasks: a COMMIT behind a
  slow quantizer (``coef_ready`` low), one right behind another COMMIT, and
  one that starts to wait while the ``illegal`` transfer is in flight each
  set the bit, read on the bound; a COMMIT on an idle drain and illegal
  COMMITs (count 0, 257, 511) on a busy drain leave it clear; it stays
  through reads, after the wait ends and through ``ring_rst_n`` alone,
  also one that cuts its transfer; a fill cut swept from -3 to +1 cycles
  around a waiting COMMIT shows both bits together at one offset at least;
  ``rst_n`` clears it, also falling 0.5 or 1.5 cycles into a wait, and
  STATUS reads 0 in bits 2:0 and 4 on the bound after R3; REVISION reads
  0x11.
- Line 1958: ``+test=ring`` ends with ``check_drain_wait``.

The model predicts ``drain_wait`` where the operation stream decides it (a
COMMIT closer behind a COMMIT than that one's row count) and raises
Ambiguous elsewhere. Six case files now expect bit 4, and ``random_1``
gained one STORE and COMMIT sequence that settles its one undecided read.
``make check-status-mutants`` (in CI) catches nine faults planted in the new
logic and fails on a patch that changes nothing; the four REVISION faults
were updated to the new value. Sign-off's bench, coverage (100% of lines and
branches), mutants (30 of 30, control 19 of 20, the survivor as before) and
the gate-level runs on the metal netlist (16 of 16) passed.

Not run, and open
-----------------

- The project's own proof of the metal netlist against the changed RTL
  first ended undecided (exit 2) with and without the synthesis hints, and
  with both resets named after 25 minutes, because it pairs registers by
  name (Design review, R4). ``make check-metal-equiv`` now gives the three
  spare flops their registers' names in a copy of the netlist and takes the
  hints of the late-kit synthesis; it proved the netlist equal in 29 s.
- Dropping ``commit_in_flight`` from the set condition is not caught: such
  a COMMIT then waits on the busy drain a few cycles later and sets the bit
  inside the 12-cycle bound, so nothing at the ports differs.
- The spare flops' QN-to-SI hold (+27.8 ps) is timed in ``func`` as well.
- DRC ran, as for every run of this design, on 98 of the 486 windows.
- Power and drop rest on the typical-only SRAM model and the assumed SRAM
  power, as before.
