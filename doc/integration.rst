Matrix engine integration notes
===============================

The matrix engine (MXE) is a hard block of 268.92 um by 179.28 um on ASAP7,
with its own power grid up to M9, full scan and two clocks. You place one
copy in each of the SoC's four encoder pipes, next to the pipe's sequencer,
fetch DMA, quantizer and mode decision. The cell is ``mxe``, with the
default ``MATRIX_COUNT`` of 6. Do not override the parameter, because the
layout, the views and sign-off are all for six matrices.

What the ports, operations and ring registers do is given in the interface
document (Matrix engine interface). The floorplan, clocking and budgets are
derived in the specification (Matrix engine specification). This note gives
what you need in the SoC around them.

Views
-----

Two routed layouts are delivered. The first close is built with the kit as
installed. The ECO layout is the first close after the kit's late update,
and is the one to place in an SoC that uses the late kit. Both pass
sign-off. The views of each are written by one make target:

.. list-table::
   :header-rows: 1

   * - target
     - folder
     - layout
   * - ``make views``
     - ``build/views/base``
     - first close, timed with the installed kit
   * - ``make views-eco``
     - ``build/views/eco``
     - ECO, timed with the late kit from ``make kit-late``

``make signoff`` runs both at its end. Each folder holds:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``mxe.odb``
     - the routed database
   * - ``mxe.gds``
     - layout, merged with the cells' layouts; each SRAM is an empty cell
   * - ``mxe.def``
     - routed DEF, with the keep-out's and the corridor's blockages
   * - ``mxe.v``
     - routed netlist with scan and clock trees, without taps, fill and
       decaps
   * - ``mxe.spef``
     - parasitics of the routed wires, as the layout flow extracted them
   * - ``mxe.lef``
     - abstract, with the keep-out and the corridor opened (see Keep-out and
       corridor)
   * - ``mxe_SS.lib``, ``mxe_TT.lib``, ``mxe_FF.lib``
     - timing models, one corner each (see Timing views)
   * - ``mxe_func.sdc``, ``mxe_shift.sdc``
     - the block's constraints of each mode, as the timer read them
   * - ``mxe_pins.csv``
     - pin order, die, SRAM places, keep-out, corridor and the monitor's
       supply shapes
   * - ``scan_chains.txt``, ``scan_order.txt``
     - scan chain list and order (see Scan)

The SPEF and the timing models come from the layout flow's extraction.
Sign-off extracts the layout again with its own tools, and its figures are
the ones given below.

Pins
----

Every signal pin is on the die edge. Buses are in bit order, bit 0 first
from the south on the west and east edges and from the west on the south
edge. ``mxe_pins.csv`` gives each pin's edge, order, layer and position in
um.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - span
   * - west
     - M4
     - 197: ``fill_*`` from the south, then ``op_*``
     - y = 46.4 to 132.9 um, the middle band between the reference windows
   * - east
     - M4
     - 164: ``coef_data[63:0]`` from the south, then the coefficient
       controls, ``cost_*`` and ``coef_data[127:64]``
     - y = 2.7 to 176.6 um, beside the coefficient buffers
   * - south
     - M5
     - 58: from the west ``ring_*``, ``ring_clk``, ``ring_rst_n``,
       ``clk``, ``rst_n``, then ``scan_*``
     - x = 184.8 to 231.8 um

Place the sequencer and the DMA on the west, the quantizer and mode
decision on the east, and the ring, clocks, resets and test access on the
south. The port budgets below assume these neighbours. Each bus is ordered
so that its wires need not cross between the block and a neighbour that
keeps the same order.

Keep-out and corridor
---------------------

The keep-out is the square from (82.134, 82.08) to (97.134, 97.08) um, a
third of the die width in from the west edge and at mid height. It is for
the SoC's process and thermal monitor, which you place inside it. The block
has no cells there and no wire on M1 to M4. Its DEF and database carry a
placement blockage and routing blockages on M1 to M4 over the square, and
its followpin rails stop at the square's edges.

The monitor's signals reach it through a corridor on M5 from the square to
the north edge. The corridor is the rectangle from (84.036, 82.08) to
(88.5, 179.28) um. It covers the west part of the square and runs north
over the back of window 0's bank 3 to the die edge, where no block pin is.
The block has no M5 wire or via inside it, and its DEF and database carry an
M5 routing blockage over it. The corridor holds 93 M5 tracks at the kit's
0.048 um pitch. The block is laid out for a monitor with at most 16 signal
wires, which leaves room for wide spacing or shields. Check your monitor
against this before you place it.

To connect the monitor, route its signals in the SoC to the block's north
edge between x = 84.036 and 88.5 um, on M5 down the corridor into the
square, and through V4 to M4 inside the square. M1 to M4 are free over the
whole square, so the monitor's own pins can be anywhere in it. Outside the
corridor and the square the block obstructs every layer.

The monitor takes its supply from the block's M5 straps that cross the
square:

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - strap centres (x, um)
     - width
     - span (y, um)
   * - VSS
     - M5
     - 83.46, 88.86, 94.26
     - 0.12 um
     - 82.08 to 97.08 within the square
   * - VDD
     - M5
     - 83.652, 89.052, 94.452
     - 0.12 um
     - 82.08 to 97.08 within the square

Drop V4 vias from the monitor's M4 supply wires onto them. The straps are
part of the block's grid, which sign-off checks for drop without the
monitor, so the monitor must draw less than 1 mW. Wires of M6 and M7 and
the straps of M6 to M9 cross the square above the corridor's layer.

The abstract that the layout tool writes covers the whole block on every
layer. ``mxe.lef`` opens the keep-out in the obstructions of M1 to M4 and of
the Vt implant layers, opens the corridor on M5, and gives the six straps
inside the square as M5 shapes of the ``VDD`` and ``VSS`` pins, with the M5
obstruction cut around them. ``mxe_pins.csv`` lists the keep-out, the
corridor with its track count and the supply shapes. Route the parent's
other signals around the block, and its supply on the Pad layer above M9.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - domain
     - mean arrival at the registers (SS, TT, FF)
   * - ``clk``
     - 1.0 GHz, 100 MHz in shift
     - everything but the ring node
     - 329, 239, 188 ps
   * - ``ring_clk``
     - 100 MHz
     - ring node and ring registers
     - 64, 48, 38 ps

The arrivals are sign-off's figures for the first close (run
signoff-mc9). In the ECO layout with the late kit, ``clk`` arrives at 338,
245 and 192 ps. The clocks are asynchronous to each other. They meet only
at the block's own synchronizers and handshakes, so you need no relation
between them. The SRAMs are clocked on the register tree, 0.9 to 37.7 ps
ahead of the flops that drive them at SS and FF (0.2 to 39.5 ps in the ECO
layout). The trees' spread is given in the specification (Clock
structure).

Port budgets count from the mean clock arrival at the block's registers, not
from the clock pin. Balance the parent's clock to the registers that talk
to the block against these arrivals, or time the paths across the boundary
with the timing models, which include them.

Resets
------

``rst_n`` resets the main domain and ``ring_rst_n`` the ring domain. Both
are asynchronous and active low. You may assert and release either at any
time and in any order, with or without the other. Inside, a flop that the
input clears catches it at once, and two more flops of the domain's clock
synchronize assertion and release. The domain's registers are in reset from
the third clock edge after the input falls to the third edge after it
rises, and its ready and valid outputs are 0 from that third edge until
their registers set them again. The interface document gives the edges
exactly (Resets).

The first flop catches a low pulse of any width above its own minimum reset
pulse, which the kit gives as about 50 ps at SS for an edge of 40 ps. Give
each reset pin a pulse of at least 100 ps, so that the input buffer and the
wire cannot narrow it below that. The block does not check the pulse width.

After ``rst_n`` rises, ``op_ready`` and ``fill_ready`` are set again at R4,
so the first transfer can be at R5 (Interface, Resets). An operation or a
fill beat offered in the first cycle after ``op_ready`` or ``fill_ready``
rises is taken and executed normally. Reset the quantizer's input with the
same ``rst_n``, because a drain that a reset cuts ends without
``coef_last``.

You need not write CONFIG again after a main reset. The ring side sends its
copy of CONFIG to the main domain by itself, within 12 ``ring_clk`` cycles,
and STATUS bit 3 (``configured``) shows when it has arrived. Operations in
that window use ``cost_shift`` = 0, so hold off COST operations until
``configured`` reads 1 when that matters. STATUS shows ``configured``
through a synchronizer, so a read within three ``ring_clk`` cycles of F3
can still show the old 1. Read it from three ``ring_clk`` cycles after F3.
A CONFIG write made just before the reset can arrive after ``configured``
reads 1 (Interface, Ring registers).

A ring reset alone returns the ring's CONFIG register to 0x00 but leaves the
main domain's copy, so operations keep the written ``cost_shift`` while the
ring reads 0x00. A later main reset would then bring 0x00 across. A write
whose transfer the ring reset cuts is lost. Write CONFIG again after every
ring reset.

Hold ``ring_rst_n`` low at power-up for at least three ``ring_clk``
cycles, so that the ring domain takes its reset before the input rises.
The main domain then takes no CONFIG
until the ring domain has been reset, whichever reset you release first, and
``configured`` stays 0 until the ring side has sent its CONFIG of 0x00.

Scan
----

The block has 17 scan chains. Chains 0 to 15 are on ``clk``, and chain 16
is on ``ring_clk``, so no chain mixes clocks. Every flop is a scan flop
except the nine reset synchronizer flops, three on ``ring_clk`` and six on
``clk``, three of which catch ``ring_rst_n``. The chains hold
the 70 spare flops on ``clk`` and the four on ``ring_clk`` (Metal changes).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length
     - end to end
   * - 0, 5, 10
     - ``clk``
     - 602 flops
     - not inverted
   * - 1 to 4, 6 to 9, 11 to 15
     - ``clk``
     - 603 flops
     - inverted
   * - 16
     - ``ring_clk``
     - 49 flops
     - inverted

Each scan flop passes its inverted state to the next flop, so a chain of an
odd length inverts from ``scan_in`` to ``scan_out``.

The chains, their order and the flops differ from those of release 1.4,
so generate the scan patterns again from this release's netlist.

.. list-table::
   :header-rows: 1

   * - phase
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - ``clk`` 1.0 GHz, ``ring_clk`` 100 MHz
   * - shift
     - 1
     - 1
     - both at up to 100 MHz
   * - capture
     - 1
     - 0
     - at the shift frequency

``scan_en`` also opens every clock gate, so that each flop shifts. Only
shift is timed with ``scan_mode`` at 1. Capture runs the functional paths,
which are timed at 1.0 GHz in the functional mode, so capture at the shift
frequency is safe. At-speed capture is not part of the timed modes.

In scan mode both reset synchronizers are bypassed, and each domain follows
its reset pin directly, so the tester drives the domain resets. Hold each
reset steady while you shift. To apply or release a reset in capture, change
the pin at least 1 ns before the next clock edge, which is the bound that
the constraints place on a reset path into the registers.

``scan_chains.txt`` lists each chain's clock, length and end flops, and
``scan_order.txt`` gives one line per flop with its chain and its position,
0 being the flop next to ``scan_in``. The order is traced through the
view's own netlist when the view is written. The ECO layout keeps the first
close's chains and order.

Power
-----

The block's supply pins are the straps on M9, 1.6 um wide and vertical,
from y = 2.15 to 177.13 um. VDD straps are centred at x = 9.66 um and every
10 um up to 259.66 um, and VSS straps at x = 14.66 um and every 10 um up to
264.66 um, 26 of each. Below them the block's grid runs M8 and M9 as a mesh,
M7 where M8 needs vias, M5 and M6 straps, and the M1 and M2 followpins.

Join the straps from above, on the Pad layer. The drop analysis feeds each
rail where a parent grid of horizontal straps at a 40 um pitch crosses its
pins, at y = 10, 50, 90, 130 and 170 um on 25 of the 26 straps (the
easternmost strap of each rail has no feed point in the analysis). A parent
grid that is sparser than that, or that misses these crossings, gives the
block a larger drop than the figure below.

The drop budget is 3% per rail (21 mV at 0.7 V). Drops in a hierarchy add,
so the budget is split between the levels. The block takes 1.5% from its
feed points to its cells, and sign-off holds it to that share. The parent
keeps the other 1.5% (10.5 mV) for its grid from the bumps to the feed
points.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - static drop, worst rail
     - 1.37% (9.6 mV) against the block's 1.5%
     - signoff-mc9, first close and ECO alike
   * - workload power at TT
     - 142.67 mW (142.95 mW in the ECO layout)
     - signoff-mc9, eco-mc9

The workload power of the first close splits into the 18 SRAM instances
on their typical models (51.34 mW), the assumed SRAM power of 4 mW for each
``fakeram_256x64`` and 7 mW for each ``fakeram_256x128`` that the
specification adds on top of them (78.00 mW), and the standard cells
(13.33 mW: clock network 3.50 mW, hold buffers 0.22 mW, spare cells
0.09 mW and the other cells 9.53 mW). ``make power-groups
SIGNOFF_RUN=FOLDER`` gives the split of a sign-off run. The SRAM figures
are estimates.

Timing views
------------

Each timing model is written from the routed block with the extracted
wires, in a session that loads one corner only. With several corners
loaded, every model would take the slow corner's clock-to-output and hide
hold misses in the parent.

.. list-table::
   :header-rows: 1

   * - view
     - conditions
   * - ``mxe_SS.lib``
     - SS, 0.63 V, 100 C
   * - ``mxe_TT.lib``
     - TT, 0.70 V, 25 C
   * - ``mxe_FF.lib``
     - FF, 0.77 V, 0 C

The models are written in the functional mode, with ``scan_en`` and
``scan_mode`` at 0, 5% derates on cells and wires (early 0.95, late 1.05),
and 10% on the SRAM arcs, whose Liberty is typical only. They leave the
input drivers out, because the parent's netlist has its own. The SDC files
are the block's own modes as the timer read them, with a ``BUFx4`` driving
every input and 5 fF on every output.

Meet these budgets at the block's pins, counted from the mean clock arrival
at its registers:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - inputs arrive by
     - outputs leave you
   * - ``op_*``
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``fill_*``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``coef_*``
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``cost_*``
     - ``clk``
     - 
     - 400 ps
   * - ``ring_*``
     - ``ring_clk``
     - 4 ns
     - 4 ns
   * - ``scan_in``, ``scan_out`` of chains 0 to 15, ``scan_en``,
       ``scan_mode``
     - ``clk``
     - 40% of the period
     - 40% of the period
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``ring_clk``
     - 40% of the period
     - 40% of the period

An input must hold until the clock edge at the block's registers (a minimum
delay of 0). Every input but ``coef_ready`` goes straight into a register
near its pin, and every output leaves from a register. ``coef_ready`` drives
the enables of the coefficient output register and its skid buffer
directly, so give it the earliest arrival that the quantizer allows. The
block's inputs are timed with a ``BUFx4`` driving them and its outputs with
5 fF, so keep each boundary wire within that.

The resets are asynchronous. Within the block, each reaches its registers
within 1 ns.

Kit update
----------

The kit's late release bans ``BUFx12f``, ``BUFx16f`` and ``BUFx24`` in every
Vt and the SLVT ``XOR2`` and ``XNOR2`` cells, and raises wire capacitance by
12% on M1 to M3 and 8% on M4 to M7. ``make kit-late`` writes it from the
installed kit into ``build/kit_late``, and ``make eco`` takes the first
close's routed database through it. The ECO layout is in ``build/eco``, and
its views in ``build/views/eco``.

In release 2.0 the ECO (run eco-mc9) took the first close of run route-mc9
through the late kit. It swapped the 49 banned instances (banned buffers to
``BUFx12`` of the same Vt, SLVT ``XOR2`` and ``XNOR2`` to LVT) and rerouted
the changed nets. That is 49 of 56,471 instances (0.09%), and no cell was
added. The SRAMs, pins, outline, keep-out, corridor, clock tree, scan chains
and every spare cell stayed as they were. Both layouts pass sign-off (runs
signoff-mc9 and eco-mc9). With the late kit the worst setup slack at SS is
+39.3 ps and the worst hold slack at FF +7.1 ps, against +56.1 ps and
+7.1 ps for the first close with the installed kit.

The pins, the abstract, the corridor and the scan views are the same for
both layouts,
so you can change from one to the other without changes in the parent's
floorplan or test program. Only the timing models, the netlist, the
parasitics and the GDS differ.

Metal changes
-------------

The ECO layout of release 2.0 (run eco-mc9) is the tape-out database, and it
is built so that a later revision can change the function in metal alone. It
carries spare cells and a register that tells software which metal revision
it is.

REVISION (ring address 0x03, Interface, Ring registers) reads 0x20 in
release 2.0, which is base-layer revision 2 and metal revision 0. Each of its
eight bits is a net joined to one cell of a pair of tie cells,
``u_ring.u_revision.g_bit[i].u_high`` (``TIEHIx1``) and
``u_ring.u_revision.g_bit[i].u_low`` (``TIELOx1``), which abut in one row
beside the ring node's spare group. Bit 5 is on its ``u_high`` and the other
seven bits on their ``u_low``. To count a metal revision, move the net of
each bit that changes to the other cell of its pair, for example bit 0 for
metal revision 1 (0x21).

The spare cells stand in 52 groups that ``flow/spares.csv`` lists with
their centres and kinds, so that every point of the standard-cell area is
within 30 um (x plus y) of a group. Each group has inverters, buffers,
NAND2, NOR2, AO21, OA21, AO22, XOR2, XNOR2, a tie-high and a tie-low cell,
and the 35 groups in the middle band and the coefficient channel add two
scan flops on ``clk``. The ring group near the ring pins adds four scan
flops on ``ring_clk``. In release 2.0 all 854 spares and the 52 holders are
placed and none is used. The Specification (Spare cells) gives the rule, the
kinds and three worked changes.

.. image:: images/mxe_spares.png
   :alt: spare groups of run route-mc9

The picture shows the spare groups of run route-mc9: gates and tie cells in
green, spare flops in orange, the REVISION tie pairs in violet beside the
ring group near the south edge, the SRAMs as outlines and the keep-out in
red.

.. list-table::
   :header-rows: 1

   * - what
     - name
     - connections today
   * - spare gate
     - ``spare_<group>_<kind>_<index>``
     - every input on the group's net ``spare_<group>_low``, output open
   * - spare tie cell
     - ``spare_<group>_tie_high_0``, ``spare_<group>_tie_low_0``
     - output open
   * - spare flop
     - ``spare_<group>_flop_<index>``, ``spare_ring_ring_flop_<index>``
     - D on ``spare_<group>_low``, SE on the scan enable, CLK on a leaf of
       its clock's tree with no clock gate above it, SI and QN in a scan
       chain
   * - holder
     - ``spare_<group>_hold``
     - tie-low cell driving ``spare_<group>_low``

To use a spare gate, disconnect the inputs you need from
``spare_<group>_low`` and join them and the output to the logic. To use a
spare flop, move D to the new logic and take its QN where the new state is
read. Its scan connections stay, so it keeps its place in the chain, and
the scan order of the views stays correct. The spare flops have no reset
pin, so a bit that ``rst_n`` must clear needs its clear built from gates
into D. The scan flops' only output is QN, so the state is inverted unless
you invert D as well.

The gates, tie cells, holders and the revision tie cells are held
untouched in both databases, and in the ECO database the spare flops too.
The layout tool refuses to change the connections of such a cell (ODB-0370),
so clear the hold on the cells that a change uses first. A clear for a bit
that ``rst_n`` must clear comes from the synchronized reset of the domain
(``u_reset_sync`` for ``clk``, ``u_ring_reset_sync`` for ``ring_clk``): the
``rst_n`` and ``ring_rst_n`` pins reach only the synchronizers, and the
constraints bound their paths at 1 ns and check no hold on them. ``make
check-spares`` and ``make check-eco-spares`` count every spare and check its
connections.

A metal change of release 2.0 starts from the ECO layout's final DEF. Write
its connections as a change script in the form of ``flow/metal_rev1.tcl`` at
commit 6c8a6af, with its list of spares and, for new registers, the map from
the RTL's register names to the spare flops. Build it with a make include in
the form of that commit's ``flow/metal.mk``, with ``BASE_ECO_RESULTS``
pointed at this release's ECO results (``build/eco/results/asap7/mxe/eco``).
Every spare is free.

Timing of a spare
~~~~~~~~~~~~~~~~~

A spare gate in series on a path adds about 100 ps at SS with the late kit,
so the lanes' result and product paths, which keep less than 80 ps, cannot
take one. The ring node and the crossings have few spares near them, and a
change across a bus finds too few flops. The Specification lists these
limits (Spare cells).

Metal revision 1 of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 handed over metal revision 1 of release 1.3's ECO layout, which
added STATUS bit 4 (``drain_wait``) from 17 spares and set REVISION to
0x11. Release 2.0 has that bit in its base layers. Metal revision 1 is
built at commit 6c8a6af (``git checkout 6c8a6af && make signoff``) with its
own scripts and sign-off configuration (``flow/metal.mk``,
``flow/metal_rev1.tcl`` and ``signoff/mxe_metal.toml``). Later commits keep
them in the tree but leave them out of the build, and they do not apply to
release 2.0's layout, whose base layers differ.

Estimates
---------

These figures rest on the kit's abstract SRAM models, whose Liberty is
typical only, and are estimates:

- every timing path into or out of an SRAM, timed with a 10% derate on the
  SRAM arcs at every corner,
- the SRAM clock window of 0 to 40 ps, which is measured on the layout
  flow's extracted wires and not by sign-off,
- the SRAM power and hence the workload power and the static drop.

The kit ships no layout for its SRAMs, so the GDS holds each of them as an
empty cell. Replace them with the SoC's own memories before tape-out, and time
and check the block again with their models.
