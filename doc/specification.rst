Matrix engine specification
===========================

The matrix engine (MXE) is the matrix-register SIMD engine of the video
encoder. The encoder's sequencer sends it decoded row operations, one per
cycle at 1.0 GHz, which work on a register file of 8x8 matrices of 16-bit
elements. Reference samples stream in from two double-buffered 16 KB windows,
coefficient rows drain to the quantizer from two double-buffered coefficient
buffers, and block costs leave on a port of their own. Configuration and
status use the SoC's 8-bit register ring on its own clock. Each of the SoC's
four encoder pipes holds one copy.

The block is built flat on ASAP7 and signed off as one level, ``mxe``. A
second sign-off configuration, ``mxe_eco``, covers the kit's late update.
What the ports, operations and registers do is specified in the interface
document (Matrix engine interface). This document gives the structure, the
clocking and the floorplan, and derives the main sizes and margins.

The register model follows two published designs. Rows are streamed across
parallel lanes, reductions go into wide packed accumulators, and a transpose
switches the dimension, as in "MOM: a Matrix SIMD Instruction Set Architecture
for Multimedia Applications" (section 3, Matrix special instructions, and
section 3.1, Accumulators in MOM). Lanes that work on a matrix register file
side by side follow "FPGA Implementation and Performance Evaluation of a
Simultaneous Multithreaded Matrix Processor" (section III, The architecture of
SMMP). Their scalar pipelines, threading and instruction sets are not used.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - operation port and decoder
     - ``mxe_issue``
     - two-entry skid buffer, decoder, illegal-operation check, interlocks,
       stage valid bits, sticky status bits
   * - register file
     - ``mxe_regfile``, ``mxe_regfile_slice``
     - ``MATRIX_COUNT`` matrices of 8x8 x 16 bits in eight lane slices
   * - operand crossbar
     - ``mxe_crossbar``
     - per lane and operand, one select over the operand register and the
       two in-flight results
   * - lanes (8)
     - ``mxe_lane``
     - 16x8 signed multiplier, saturating 16-bit ALU, butterfly
   * - accumulators
     - ``mxe_accum``
     - two packed accumulators of eight 32-bit elements, SAD and dot-product
       update, readout, cost reduction and the cost port
   * - load unit
     - ``mxe_load``
     - bank addresses, window and bank select, sample aligner
   * - fill unit
     - ``mxe_fill``
     - fill port skid buffer, fill pointer, window state
   * - store and drain unit
     - ``mxe_coef``
     - coefficient buffer writes, commit, drain and the coefficient port
   * - ring node
     - ``mxe_ring``
     - ring node and the ID, CONFIG and STATUS registers, on ``ring_clk``
   * - crossings
     - ``mxe_cdc_config``, ``mxe_cdc_status``, ``mxe_handshake_reset``
     - request and acknowledge handshakes between ``ring_clk`` and ``clk``,
       and the reset of their main side
   * - wrappers
     - ``mxe_sram_ref``, ``mxe_sram_coef``, ``mxe_clock_gate``,
       ``mxe_sync``, ``mxe_reset_sync``
     - the only modules that name kit cells or macros

``MATRIX_COUNT`` sets most of the area and none of the throughput. The
operation encoding has three bits for a matrix number, and the first
synthesis chose the count between 3 and 6 whose placed cell count comes
nearest 50,000 (see Sizes).

The register file is built as eight lane slices. Slice i holds element
column i of every matrix and is placed beside lane i. A row read or row write
stays inside each slice. A column read takes all eight elements of column c
from slice c and spreads them over the lanes, and a column write sends the
result vector to slice c. Transposes, the second pass of a separable filter
and column butterflies therefore run in place, by addressing alone.

Pipeline
--------

Every operation passes the same six stages, so the register file and the
coefficient buffers each have one write point and operations finish in order.
Edge t0 is the edge at which the operation enters the decode register.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - DEC
     - t0 to t1
     - decode, illegal check, interlocks, bank addresses and enables to the
       reference SRAMs (captured at t1)
   * - MEM
     - t1 to t2
     - SRAM read, window select, bank rotate into a 192-bit register
   * - ALN
     - t2 to t3
     - aligner, register-file read into the operand registers with
       write-through from WB, bypass selects decoded and registered
   * - EX1
     - t3 to t4
     - operand select and crossbar, saturating ALU and butterfly, first
       multiplier stage, absolute difference
   * - EX2
     - t4 to t5
     - second multiplier stage, accumulator update, rounding and saturation;
       ALU results pass through
   * - WB
     - t5 to t6
     - register-file write, coefficient buffer write, cost output register

Only DEC can hold an operation. Behind it the stages always advance, and an
empty stage is a bubble. A reference row reaches the lanes in EX1, four
cycles after t0, which is the latency that the encoder's kernels allow.

A dependent ALU operation one cycle behind its producer takes the EX1 result
register through the bypass, two behind takes the EX2 result register, and
three behind takes the WB data through the register file's write-through.
Bypass matching is per element, because a column read after a row write
overlaps in exactly one element. For each lane and operand, ALN decodes a
select over 24 sources (the operand register's eight elements and the eight
elements of each result register) and registers it, so EX1 holds only data
multiplexers, the 16-bit saturating adder and the result select. A multiply
or accumulator readout is ready only at t5, so a reader one cycle behind is
held in DEC for one cycle. An accumulator update is a one-cycle loop in EX2,
so back-to-back accumulates into one accumulator do not wait.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - use
     - organization
   * - ``fakeram_256x64``
     - 16
     - reference windows
     - two windows of eight banks, 16 KB each
   * - ``fakeram_256x128``
     - 2
     - coefficient buffers
     - one takes stores while the other drains

A window holds 128 x 128 samples of 8 bits. Sample (y, x) is in word
u = x / 8 of row y, in bank u mod 8 at address 2y + u / 8. A segment of 16
samples at column x touches words x/8 to x/8 + 2, which are in three
different banks, so it is read in one cycle. MEM rotates the eight bank words
of the read window so that word x/8 comes first and keeps three of them (192
bits), and ALN shifts by x mod 8 samples. Only 512 bits, the read window's
eight banks, travel to the aligner, because the window select is made in the
band between the two windows.

A fill beat of 128 bits writes two words of one row into two banks of the
fill window at one address, so fill and reference reads never meet on one
macro.

Every SRAM is behind a wrapper. The kit's model ORs a write into the old
word, so the project's simulations use a bench model that stores the written
word. The kit's SRAM Liberty is typical only, so every SRAM timing figure is
an estimate, timed with a 10% derate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - uncertainty (setup, hold)
     - domain
   * - main
     - ``clk``
     - 1.0 ns
     - 30 ps, 8 ps
     - everything but the ring
   * - ring
     - ``ring_clk``
     - 10 ns
     - 30 ps, 8 ps
     - ring node and ring registers

The clocks are asynchronous. CONFIG reaches ``clk`` through a four-phase
request and acknowledge handshake with two-stage synchronizers, and the
sticky status bits return the same way. Each direction sends from a holding
register without reset that loads only while its handshake is idle on both
sides, and a write that arrives while the handshake is busy is sent next.
The main domain keeps a shadow of CONFIG. The ring side sends CONFIG
whenever the synchronized ``configured`` bit shows that the shadow has lost
it, so a main reset of any length is repaired without a ring access.

Each domain has its own reset input, which may fall and rise at any time.
In ``mxe_reset_sync`` a flop that the input clears catches it at once, and
two more flops of the domain's clock then synchronize both its assertion and
its release. ASAP7 scan flops have no asynchronous reset, so the
synchronizer flops are the only asynchronous-reset flops (three on
``ring_clk``, and six on ``clk``, three for each reset input),
and every other register with a reset takes it synchronously. That reset is
the domain's synchronized reset, except for the main side's handshake flops
of the two crossings, which take a handshake reset (see below).
Every ready and valid output is ANDed after its register with the same
synchronized reset, so each port output changes only just after a clock
edge, and a neighbour that is still running never samples a reset edge
inside its setup window. The domain's registers see the reset from the third
edge after the input falls, and the ports are 0 from that edge on. A pulse
shorter than a cycle is still caught by the first flop. In scan mode the
input clears the two synchronizing flops as well, and the output follows the
input directly.

Every handshake flop of both crossings (request, acknowledge, the CONFIG
pending and settle bits, and the handshake synchronizers) is cleared by the
ring reset and by nothing else, so the two sides of a handshake always agree.
The ring side takes the ring domain's synchronized reset. The main side
takes the handshake reset of ``mxe_handshake_reset``, which no part of
``rst_n`` reaches, so ``rst_n`` cannot disturb a handshake. In it, a reset
synchronizer on ``clk`` catches ``ring_rst_n`` and asserts the handshake
reset from the third ``clk`` edge after the input falls, and a two-flop
synchronizer brings the ring domain's synchronized reset to ``clk``. A
hold flop, set while the caught input is low, keeps the handshake reset
asserted until the synchronized ring reset has been seen low, because after
a pulse shorter than a ``ring_clk`` cycle the ring domain takes its reset
well after the caught input has risen again. The synchronized ring reset
then holds it until two ``clk`` edges after the ring domain has left its
reset. The main side is therefore cleared before the ring side and
released after it, for a pulse of any width above the minimum.

``rst_n`` clears only the main side's data: the CONFIG shadow
(``cost_shift``), ``configured``, and the STATUS side's flag that a value
has been sent. While ``rst_n`` holds the main domain in reset, or the ring's
reset state holds its handshakes, the main side takes no CONFIG transfer and
starts no STATUS transfer. A transfer in flight at a main reset therefore
finishes. A CONFIG request still open is taken with the value that it
carries once the main domain has left its reset, and the STATUS side then
sends the cleared sticky bits. A ring reset drops a CONFIG transfer that the
main side has not taken, and the ring side then sends nothing while
``configured`` is 1. A STATUS transfer that the ring reset cuts is sent
again when it ends, and the ring side's copy survives. At power-up with
``ring_rst_n`` held low for three ``ring_clk`` cycles (integration notes,
Resets), the main side takes nothing until the ring domain has
left its reset, so ``configured`` stays 0 until the reset ring side has
sent CONFIG.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - ``clk``
     - ``ring_clk``
   * - ``func``
     - 0
     - 0
     - 1.0 ns
     - 10 ns
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - 10 ns

Every flop but the reset synchronizers is a scan flop. There are sixteen
chains on ``clk`` and one on ``ring_clk``, so no chain mixes clocks. They
are stitched by location after the first global placement, each up one half
of a vertical strip and down the other, and reordered inside each chain once
the clock tree stands, so that a hop rarely goes to a flop on another leaf
that is clocked later. Membership, ends and lengths stay as stitched. No
chain ends on a synchronizer's first stage. The layout writes the order of
every chain (chain, position, flop) for the test team. Clock gates are the kit's ICG cells behind
``mxe_clock_gate``, with the test enable on ``scan_en``. ``scan_mode``
bypasses both reset synchronizers, so the tester drives the domain resets
from ``rst_n`` and ``ring_rst_n`` directly. The flow's constraints leave
``scan_en`` and ``scan_mode`` free, so that one set of runs repairs hold on
the shift paths and through the clock gates. Only the sign-off modes hold
them by case analysis.

The register file is gated per slice and matrix, and the lanes,
accumulators and aligner are gated by their valid bits.

Ports
-----

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - delay (input and output)
   * - operation
     - ``op_valid``, ``op_ready``, ``op_data[63:0]``
     - west
     - 400 ps
   * - fill
     - ``fill_valid``, ``fill_ready``, ``fill_data[127:0]``, ``fill_first``
     - west
     - 500 ps
   * - coefficients
     - ``coef_valid``, ``coef_ready``, ``coef_data[127:0]``, ``coef_last``
     - east
     - 450 ps
   * - costs
     - ``cost_valid``, ``cost_data[31:0]``
     - east
     - 400 ps
   * - ring
     - ``ring_in_valid``, ``ring_in_data[7:0]``, ``ring_out_valid``,
       ``ring_out_data[7:0]``
     - south
     - 4 ns on ``ring_clk``
   * - clocks and resets
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - south
     - resets asynchronous
   * - test
     - ``scan_en``, ``scan_mode``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - south
     - 40% of the period

Every input but ``coef_ready`` goes straight into a register near its pin,
and every output leaves from a register, so each port path is one flop and
its wire. Ready outputs are registered, which is why each valid/ready input
has a two-entry skid buffer. ``coef_ready`` drives the load enables of the
coefficient output register and the skid buffer's pop directly, because a
registered ready would send one row twice and lose the next. Port delays
count from the mean clock arrival at the registers. Inputs are driven by
``BUFx4_ASAP7_75t_L`` and outputs see 5 fF.

Sizes
-----

The plan's estimate was about 7,000 um2 of standard cells (8,000 flops at
0.36 um2 and 40,000 other cells) and 14,045 um2 of macros (16 x 687.97 um2
and 2 x 1,404.5 um2). At 46% starting utilization, macros included, that
gives a core of about 45,700 um2, which is 262 um by 175 um at 3:2. The
layout flow derives the die from the synthesized area in the same way.

The first synthesis counted 34,430 cells at four matrices and 39,560 at six,
and placement at six matrices gave 43,687 cells before the clock tree and
hold repair (runs place-mc4 to place-mc6 in the runs record), so
``MATRIX_COUNT`` is 6. Its 7,254 um2 of standard cells (scan flops
counted) and 14,045 um2 of macros give a die of 268.92 um by 179.28 um
(3:2) and a core of 264.60 um by 174.96 um at 46% utilization at the
floorplan.

After the clock trees, the scan reorder and hold repair, run route-mc6f has
44,408 standard cells placed and 50,624 routed (taps, fill and decaps
aside), 3,922 of them hold buffers. Run route-mc8 of release 1.3, with the
spare cells, has 45,359 placed and 48,667 routed, 906 of them spares and
their holders and 1,240 hold buffers. Run route-mc9 of release 2.0 has
49,557 routed, 2,058 of them hold buffers. The planned size of about 50,000
cells at ``MATRIX_COUNT`` = 6 holds.

The coefficient stack is two macros of 84 um, 168 um in all, so it needs a
core of at least 172 um. The SRAM inputs need 50 ps of hold at every corner
against a scan flop's clock-to-output of about 30 ps at FF, so each of the
1,460 SRAM input pins needs two or three hold buffers even with no skew. The
pin channels are sized for three buffers an input, and the cell estimate
includes them.

Floorplan
---------

The macros are placed from the data flow. Their pins are all on one vertical
edge on M4, so they are placed in facing pairs with a pin channel of about
10 um between them.

- Window 0 is along the north edge and window 1 along the south edge, each a
  row of four facing pairs about 180 um long from the west edge. Bank b of
  both windows are above each other, so the window select for bank b is in
  the middle band between them.
- The two coefficient buffers stand one above the other near the east edge,
  mirrored so their pins face east into a channel of about 18 um. That
  channel holds the drain, its skid buffer, the coefficient and cost output
  registers and the east pins, so ``coef_ready`` reaches its enables within a
  few microns. Store data from the lanes crosses the macros on M5 to M7.
- The middle band holds the logic. From west to east it holds the port
  registers and decoder, the window selects and the aligner, the keep-out,
  then the eight lane slices in lane order with the accumulators.

The keep-out is a 15 x 15 um square for the SoC's process and thermal
monitor, centred a third of the die width in from the west edge and at mid
height. It takes no cells (a placement blockage) and no M1 to M4 routing
(routing obstructions), and the followpin rails are cut around it. It lies
between the load unit and the lane slices, on a path that is registered at
ALN and has a whole cycle for its wire. The register file, crossbar and
lanes, which share the one-cycle bypass loop, are all east of it.

A corridor on M5 joins the keep-out to the north edge, so that the SoC can
route the monitor's signals into the square. It runs from (84.036, 82.08) to
(88.5, 179.28) um: across the west half of the square, through the north
edge of the middle band and over the back of window 0's bank 3 to the die
edge. The block has no M5 wire or via in it (a routing blockage in every
database from the floorplan on) and routes its own M5 wires around it. The
corridor lies between two pairs of M5 supply straps, with 0.3 um clear of
each, so the grid is the same as without it. It holds 93 M5 tracks at the
0.048 um pitch. The block assumes that the monitor needs at most 16 signal
wires, so the corridor has room for them at twice the minimum pitch.

.. image:: images/mxe_corridor.png
   :alt: M5 from the keep-out to the north edge, run route-mc9

The picture shows M5 alone from the keep-out (bottom) to the north edge in
run route-mc9. The corridor's blockage, free of block wires, runs between
two pairs of supply straps over the back of an SRAM.

The north edge was chosen because it has no pins and the corridor crosses
mostly the back of an SRAM, where M5 was unused. In route-mc6e, before the
corridor existed, block wires took 404 um of M5 in the corridor's band to
the north, 540 um in the same band to the south edge (whose west half also
crosses the logic), and 452 um of M6 in the best band between M6 straps to
the west edge, where the port registers and aligner send their buses east.
East of the keep-out are the register file, crossbar and lanes of the
one-cycle bypass loop, which must not lose tracks.

The monitor takes its supply from the block's grid. The three M5 strap
pairs that cross the square (VSS centred at x = 83.46, 88.86 and 94.26 um,
VDD 0.192 um east of each, 0.12 um wide, over the full height of the
square) are supply pins of the abstract inside the square, and the monitor
reaches them with its own V4 vias from M4. The block's drop figure does not
include the monitor, which is assumed to draw less than 1 mW.

Pins follow the interfaces: operation and fill on the west edge in the
middle band, coefficients and costs on the east edge, and ring, clocks,
resets and test on the south edge, each bus in bit order.

The power grid has M1 and M2 followpins, M5 and M6 straps over the standard
cells and across the macros' supply pins on M4, M7 straps only where M8 needs
vias, and a mesh on M8 and M9. Signals route on M1 to M7. The block's supply
pins are the M9 straps. The drop budget is 3% per rail (21 mV at TT). The
macros take 4 mW for each ``fakeram_256x64`` and 7 mW for each
``fakeram_256x128``, 78 mW in all, and the logic adds about 25 mW, so the
straps are sized for at least 150 mA per rail. Drops in a hierarchy add, so
the 3% is split with the SoC's grid. The block takes 1.5% from its feed
points to its cells, and the SoC keeps 1.5% (10.5 mV) for its grid from the
bumps to the feed points. Sign-off holds the block to its 1.5% as a goal. The
feed points assume a parent grid of horizontal straps at a 40 um pitch
across the block's M9 pins.

Clock structure
---------------

``clk`` enters on the south edge and is built as one tree over the flops,
the clock gates and the SRAM clock chains. ``ring_clk`` has its own small
tree in the south of the middle band.

Each SRAM is clocked 0 to 40 ps before every flop that drives its inputs,
at SS and at FF. Within the window, a later SRAM clock costs hold buffers
on the SRAM's inputs (every 12 ps adds another buffer to each input), and
an earlier one costs setup slack on them. ``make check-sram-window`` judges
the window on the routed layout from the tables of ``make clock-tree`` (late
arrivals at SS, early ones at FF) and fails on any miss.

Where the spread came from
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 (run route-mc6f) had 74.4 ps of late skew at SS.
``scripts/clock_spread.py`` splits every flop's late arrival, from the sink
table of ``make clock-tree``, into the trunk (clock port to the input of the
cell that drives the flop's clock net) and the leaf (that cell's input to
the flop), and for a gated flop the trunk again into the top (port to the
gate's clock pin) and the part below the gate:

.. list-table::
   :header-rows: 1

   * - part, route-mc6f at SS
     - range (ps)
     - late skew with the part made equal (ps)
   * - trunk, all 9,573 flops
     - 66.6
     - 35.1
   * - leaf, all flops
     - 35.1
     - 66.6
   * - top, 7,744 gated flops
     - 73.1
     - 95.5
   * - below the gate, gated flops
     - 80.7
     - 76.6

The top and the part below the gate each spread more than the whole, since
the tree builder set each gate's subtree against the gate's own arrival.
Leaf clustering is not the cause: the flops on one clock net spread by
0.4 ps at the median and 11.6 ps at most. The latest 5% of flops are all
register-file storage, the earliest 5% mostly the coefficient buffer's and
the accumulator's. Each of the 386 register-file gates holds one 16-bit
element whose bits sit beside their bit columns, so its 16 flops span a
median of 135 um (x plus y) on five leaf nets. Their late spread is at most
26.5 ps; the 72.6 ps of release 1.1's widest gate counts the derates' early
to late gap too, which on the roughly 280 ps that its flops share is about
46 ps.

The tree stage itself was not the cause. Timed on the placement at the
tree stage, the tree as built had 32.2 ps of late skew; hanging the SRAM
clock buffers on tree nets afterwards took it to 68.4 ps before any
repair. The SRAMs hung on leaf nets that drive clock gates, whose loads
grew by the SRAM wires: one net carried three SRAMs and eight gates, and
its slew went from 26 to 105 ps. The tree builder's own settings moved the
tree little (each run measured at the tree stage, the timer's late spread
over all ways and edges as the builder reports it): no timing-driven skew
74.4 ps as built, a capacitance derate of 0.3 74.4 ps, a 25 ps register
slew aim 70.5 ps, a load ratio of 0.3 74.7 ps, clock gates cloned by region
77.0 ps with 30 ps more insertion, and evening out the tree after the SRAMs
were hung 49.8 ps.

Plan
~~~~

- The SRAM clock pins are on the tree at a planned latency. Before the
  tree is built, each SRAM clock pin gets a buffer beside it and two
  ``BUFx2`` SLVT delay cells ahead of the buffer. The tree builder balances
  the first delay cell's input with the flops, counting the time behind it,
  so the SRAMs load the tree from the start and nothing is hung on it
  later. Once the tree stands, one or both delay cells are taken out of
  each chain, and the SRAM's buffer is given the size and Vt, whichever
  keep its clock furthest inside the window at both corners. After
  detailed routing the buffers are sized again on the extracted wires,
  those that change size are routed again, and their Vt is chosen on the
  new wires. No delay cell is added after routing.
- The clock gates stay one to an enable, where the placer put them.
  Cloning them by region gave more skew and insertion, not less.
- The buffer list stays ``BUFx4`` to ``BUFx12`` in LVT, which the late kit
  keeps.
- Scan chains are ordered behind the tree by where two neighbours' clock
  paths part. With 5% derates on the parted paths, a hop between two
  clock-gate branches reads about 20 ps of capture-late-against-launch-early
  at FF even at equal arrival, and needs a hold buffer, while a hop on one
  clock net needs none. The order prices a hop to another net under the
  same gate at 15 um of scan wire, under the same tree leaf at 40 um and
  anywhere else at 80 um, plus 4 um for every ps by which the capture clock
  comes more than 3 ps later.
- Hold is repaired behind the tree, on the global routes and last on the
  extracted wires after routing, and setup to a margin of 25 ps (see Hold
  margins).
- The spare flops are taken off their clocks while the tree is built and
  hung on the ungated leaf with the nearest pin afterwards (Spare cells).
- Once the tree stands, each clock net whose sinks lie on another side of
  the keep-out than its driver gives those sinks a copy of its driver,
  driven from the same net and placed among them. The side of a point is
  the one that it stands furthest out from, so a net with all its pins on
  one side has no wire over the keep-out. Sinks held untouched (the SRAM
  clock chains) stay where they are.
- Right after the tree is built, before the SRAM clocks are set, again on
  the global routes and last on the extracted wires after routing, every
  ``clk`` leaf whose flops arrive more than 4 ps before or after the
  mean of all flops at SS moves its driver one flavour slower or faster
  (SLVT, LVT, RVT), each driver in one direction only. A buffer above leaves
  that are at the end of their range moves once all its leaves ask for the
  same direction. The flavours share their layout, so no wire changes, and
  the clock gates keep their cells. This delays the ungated leaves, which
  the tree builder leaves ahead of the gated ones, and speeds the late
  register-file leaves.

The first form of the plan, with one RVT delay cell a chain and the scan
order priced by arrival alone, was reviewed before the layout runs (Design
review, C1 to C8). The trials that changed it to the form above are in the
run record of route-mc7.
The last three items came with release 1.3. Their trials are in the run
record of route-mc8: on the placement of release 1.3, the split took the
clock nets with sinks routed over the keep-out from 56 to none, and the
balance took the late skew at SS from about 59 ps on the global routes to
about 30 ps.

The trees as built in run route-mc9 are measured by ``make clock-tree`` on
the routed database and the flow's extracted wires, one corner a session.
An arrival is the insertion delay from the clock port to a flop's clock
pin, early and late as timed with the 5% derates. Skew is the latest late
arrival less the earliest early one, and the late skew leaves out the
derates' early to late gap. A gated leaf is the group of flops under one
clock gate; its spread is given late only and, in brackets, latest late
less earliest early.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - flops
     - earliest (ps)
     - mean (ps)
     - latest (ps)
     - skew (ps)
     - late skew (ps)
     - spread inside one gated leaf (ps)
   * - ``clk``, SS
     - 9,651
     - 294.4
     - 330.7
     - 376.4
     - 82.0
     - 38.5
     - 21.5 (65.0)
   * - ``clk``, FF
     - 9,651
     - 166.6
     - 188.0
     - 218.8
     - 52.2
     - 29.2
     - 16.8 (43.2)
   * - ``ring_clk``, SS
     - 52
     - 59.1
     - 64.5
     - 70.5
     - 11.4
     - 2.0
     - no gates
   * - ``ring_clk``, FF
     - 52
     - 35.1
     - 38.2
     - 41.3
     - 6.2
     - 1.0
     - no gates

The counts include the 70 spare flops on ``clk`` and the four on
``ring_clk``, and the six reset synchronizer flops on ``clk``. Against
route-mc8 of release 1.3 the mean at SS rose from 296.4 to 330.7 ps, with
the balance right after the tree and the new netlist; which of the two
adds how much was not measured. The late skew
is 38.5 ps at SS against 32.5 ps, and 29.2 ps at FF against 31.2 ps. What
is left comes from the register-file leaves, whose drivers are already
SLVT ``BUFx12``, the largest buffer that the late kit keeps, and from the
accumulator gates' buffers, already RVT, so the flavours cannot take it
further. The SRAMs lead their drivers by 10.3 to 37.7 ps at SS and 0.9 to
22.6 ps at FF (``make check-sram-window``).

Hold margins
------------

Hold is repaired three times above the 8 ps hold uncertainty: behind the
clock tree and on the global routes to 7 ps, and last on the extracted
wires after detailed routing to 4 ps. The last repair is repeated, up to
three times, until its own buffers are routed and extracted with the worst
hold at 4 ps or more, and the flow stops if it is not.

The last margin covers what sign-off reads worse than the flow's final
report. Sign-off read the worst hold of route-mc6c 1.8 ps below the flow's
report (+9.4 ps against +11.2 ps), so 4 ps covers it twice over. An earlier
margin only decides how many buffers come early, on estimated wires, and
how many late, on routed ones. Of the 10,648 endpoints within 50 ps of a
hold miss on both the global routes and the extracted wires of route-mc6f,
the loss between the two was 2.4 ps at the 95th percentile and 5.9 ps at
the 99th (16.5 ps at most, on SRAM inputs whose clocks were delayed after
routing). The early margin is the last margin plus the 95th percentile,
6.4 ps, rounded up to 7 ps, so about one endpoint in twenty near the margin
is left to the last repair.

Setup is repaired behind the tree and on the global routes to 25 ps. The
aim is release 1.0's sign-off slack of +33.4 ps. Sign-off read setup
14.9 ps better than the flow's final report on the layout of trial a2 of
route-mc7 (+44.1 ps against +29.2 ps), so the final report needs about
18.5 ps, and between the global routes and the final report the worst
setup moved by up to 6 ps in the trials of route-mc7. The sum, 24.5 ps, is
rounded up to 25 ps.

Timing budgets
--------------

These are estimates at SS, 0.63 V, 100 C, with 5% OCV and 30 ps of setup
uncertainty. The placed runs replace them (see the runs record).

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - EX1 loop: result register, 24-way select, crossbar wire, 16-bit
       saturating add, result select
     - about 500 ps
   * - DEC: decoder, bank addresses, wire to 16 SRAMs up to 200 um away,
       SRAM setup of 55 ps
     - about 450 ps
   * - MEM: SRAM clock to output of 240 ps with derate, window select, wire
       to the aligner, bank rotate
     - about 550 ps
   * - ALN register-file read: 32-way slice multiplexer and 8-way column
       spread
     - about 450 ps
   * - fill input: 500 ps outside, pin to its register
     - about 600 ps
   * - coefficient output: register to pin, 450 ps outside
     - about 550 ps
   * - ``coef_ready``: 450 ps outside, pin to 131 enables and the skid pop,
       setup and uncertainty
     - about 650 ps

RTL freeze
----------

The RTL was frozen at commit a73f8ad with ``MATRIX_COUNT`` = 6, a die of
268.92 um by 179.28 um and 46% utilization at the floorplan. The last change
before that freeze rewrote the reset synchronizers' scan bypass, after the
sign-off crossing check had failed on the mapped select (see the runs
record). One change followed it, at commit 00d110e: the reset synchronizers
now synchronize assertion as well as release (Design review, R19), so the
first close was built again from that commit. The die and the matrix count
did not change. Any later change to the RTL needs a reason from a report, a
review or a failing test, and its commit names it.

Release 1.3 changed the RTL once more, at commit b12be7e, for the reason of
that release: the block is handed over as a base for metal-only changes, and
software must be able to read which metal revision it is talking to. The
ring node gained the read-only REVISION register at address 0x03 (Interface,
Ring registers), whose bits come from pairs of tie cells in
``mxe_revision``. Nothing else in the RTL changed, and the testbench changed
by additions only (see the run record of release 1.3).

Release 1.4 changed the RTL a second time, at commit d0c13d8, for its metal
revision: software could not see that the quantizer drains the coefficient
buffers more slowly than the engine fills them. STATUS gained bit 4,
``drain_wait``, and REVISION read 0x11. The change touched ``mxe_issue``,
``mxe``, ``mxe_cdc_status`` and ``mxe_ring``, and it was made in release
1.3's layout by metal alone (the first of the example changes below). The
testbench changed by additions, apart from the REVISION value (see the run
record of metal revision 1).

Release 2.0 changed the RTL a third time, at commit 79c232d, because the
crossings lost or invented CONFIG and STATUS values when one domain was
reset alone. A reset of one side left the two sides of a handshake out of
step. Now only the ring reset clears the handshake flops, the main side's
through the new ``mxe_handshake_reset``, and ``rst_n`` clears only the
CONFIG shadow, ``configured`` and the STATUS sent flag (see Clocks, resets
and modes). Its reset synchronizer on ``clk`` adds three flops with an
asynchronous clear, which no spare flop has, so the change could not be
made in metal, and the block was laid out again on new base layers.
REVISION reads 0x20 (Interface, Ring registers). The testbench gained the
crossing run and otherwise changed by additions, apart from the REVISION
value.

Sign-off
--------

``mxe`` is the only level. Flat timing across a hierarchy does not apply,
because the block has no hardened partition. The block is flat because the one-cycle bypass
loop and the column bus cross every lane slice, so no slice can be hardened
apart without registering them. Its limits hold the clocks, port budgets,
cell ceiling, drop limit, layers, macro powers, the outline and the
throughput goal, and the project adds the block's share of the drop as a
goal. The
throughput goal reads the figure ``row_ops_per_cycle`` of the workload run,
which holds ``op_valid`` high with every operation class in the order that the
transform, interpolation and motion-search kernels use, keeps the fill and
coefficient ports busy, and divides the operations accepted by the cycles
from the first acceptance to the last, both counted. It must reach 1.0000.

Kit update
----------

The first close is built with the installed kit as it stands. The late
release is then made by script from the installed kit, outside the
repository. It bans ``BUFx12f``, ``BUFx16f`` and ``BUFx24`` in every Vt and the
SLVT ``XOR2`` and ``XNOR2`` cells, and raises wire capacitance by 12% on M1 to
M3 and 8% on M4 to M7, in the extraction rules and in the flow's layer
values. The ECO works on the frozen routed database and only swaps, resizes
and buffers, so that no banned instance remains and at most 5% of instances
change, with SRAMs, pins, outline, keep-out and every spare cell unchanged.
The ECO layout (run eco-mc9 in release 2.0) is the tape-out database and
the base of every later metal-only change. ``mxe_eco`` has the same limits
and a ``[frozen]`` table that holds the ports, clock tree, placement, pins,
pin order and outline of the first close. ``make signoff`` builds this
tree's first close and its ECO and signs off both (``mxe`` and
``mxe_eco``). ``mxe_metal`` judged release 1.4's metal revision 1 on
release 1.3's ECO layout and runs at commit 6c8a6af only.

The kit's FF Liberty of the RVT simple cells (``SIMPLE_RVT_FF``, a newer
file than the SS and TT ones) gives every ``XOR2``, ``XNOR2`` and ``HAxp5``
input a third timing arc with no condition, beside the two conditional arcs
that the SS and TT files have. A session that reads SS first and then FF
drops that arc (STA-1122 in the flow's and the ECO's logs), while sign-off,
which reads one corner at a time, keeps it. The late kit copies the file
unchanged, so the cause is in the installed kit and not in the project's
script. Hold through these cells is still timed at FF by both conditional
arcs. In a trial timing of the ECO layout at FF (the flow's SDC, not a
sign-off run), 191 of the 1,227 hold endpoints through these cells moved by
up to 10.6 ps between the two ways of reading, and the worst of them stayed
at 57.0 ps. A metal change therefore times such a spare at sign-off only.

Spare cells
-----------

The block is handed to chip integration as a base for metal-only changes,
so its layout carries spare cells that a later revision can wire into the
logic without new base layers. The spares are planned for changes in
general, because a change that the spares cannot serve cannot be made in
metal.

The rule is that every point of the standard-cell area lies within 30 um,
counted along x plus y, of the centre of a spare group. A change then takes
a signal out to a spare and back over at most 60 um of wire. Measured on the
ECO layout with the late kit at SS (Design review, S1), one 1x spare gate in
series at that distance adds about 100 ps: its own delay of about 45 ps, its
drive of about 6.4 ps/fF into some 10 fF of wire, and the load that the
tap adds to the driver it joins. The group's ``BUFx4`` used as a repeater
over the same distance adds about 90 ps. That fits the paths of the issue,
load, fill, coefficient and ring units, the SRAM inputs and the clock gate
enables, which keep at least 100 ps of setup slack, but not the lanes'
result and product paths, where 252 of 632 registers have less than 80 ps.
A change there must keep the spare off the critical path, for example by a
changed constant or a term on an early input, or it needs slack taken from
elsewhere. Most of the cost is the gate's own delay and not the wire, so a
denser rule would gain little, and it would put more cells into the busy
middle band.

``scripts/spare_plan.py`` applies the rule to the floorplan data. It lays a
30 um lattice over the core, puts a group at the standard-cell point nearest
the centre of each lattice square that is at least a quarter standard-cell
area (42 groups), and then adds groups where points are still uncovered,
each at the uncovered point that covers the most others (9 more, in the pin
channels between the SRAMs and along the west edge). A ring group near the
ring pins adds flops on ``ring_clk``.

Spare flops go only where the block's registers and the clock tree's leaves
are: the 35 groups in the middle band between the SRAM rows and in the
coefficient channel. A flop hung far from every leaf of the tree arrives
late, and in a trial with flops in all groups the tree builder reached out to
the pin channels and die corners for them, which added a level to the tree
and about 72 ps of insertion delay to every flop at SS. A new register
belongs beside the logic that it extends, which is in the band or the
channel, so the other groups carry gates and tie cells only. Every point of
the standard-cell area is still within 82 um of a spare flop.

The plan is committed as ``flow/spares.csv``, and ``make check-spare-plan``
holds it to the generator. The groups cover every unit: in the routed layout the largest
distance from a unit's named cells to the nearest group centre is under
30 um for the register file, the lanes, the accumulators and the issue,
fill, load and coefficient units, 16.1 um for the ring node and 15.0 um for
the crossings.

Each group holds 15 gates and tie cells, and two flops where registers are,
all RVT like most of the block's logic:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - each group
     - use
   * - ``inv1``, ``inv3``
     - ``INVx1``, ``INVx3``
     - 1, 1
     - inversions, and a stronger inverter for a longer wire
   * - ``buf2``, ``buf4``
     - ``BUFx2``, ``BUFx4``
     - 1, 1
     - repeaters and hold delay for a new path
   * - ``nand2``, ``nor2``
     - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - any two-input function with the inverters
   * - ``ao21``, ``oa21``, ``ao22``
     - ``AO21x1``, ``OA21x2``, ``AO22x1``
     - 1, 1, 1
     - an added term in a decode, a load enable or a read multiplexer bit
   * - ``xor2``, ``xnor2``
     - ``XOR2x1``, ``XNOR2x1``
     - 1, 1
     - comparisons and a changed polarity
   * - ``flop``
     - ``SDFHx1`` on ``clk``
     - 2, in the 35 groups of the band and the channel
     - a new register bit in the main domain
   * - ``tie_high``, ``tie_low``
     - ``TIEHIx1``, ``TIELOx1``
     - 1, 1
     - a changed constant

The ring group adds four ``SDFHx1`` flops on ``ring_clk`` (``ring_flop``),
for a new register or status bit on the ring side. The 52 groups hold 854
spares, and each group also has a tie-low cell that holds the inputs of its
spares. None of these cells is barred by the late kit (Kit update), so the
ECO leaves them as they are.

The spares are built by ``flow/spares.tcl`` after the first global
placement. Every input of a spare gate is held at its group's tie-low cell,
and every output is left open, so a change only breaks the one input
connection that it needs and joins the output. The spare flops are scan
flops with D held low and SE on the scan enable, so they join the scan
chains as any flop does, and a flop that a later change uses is already
clocked and tested. They are taken off their clock while the tree is built
and then hung on the leaf of their clock's tree, above no clock gate, whose
nearest pin is closest, so that they cannot widen the tree. The flops are
not held untouched in the first close, because the tree and the repairs
must be free to work on them, while the gates and tie cells are. The ECO
holds the flops untouched too. Every spare is fixed on a free site within
12 um of its group centre, found by querying the rows, and none stands in
the keep-out.

The revision register's 16 tie cells (Interface, Ring registers) are also
kept through synthesis and layout, in eight tie-high and tie-low pairs that
abut in one row beside the ring group. A metal change sets a REVISION bit by
moving the bit's net from one cell of its pair to the other.

``make check-spares`` and ``make check-eco-spares`` hold the first close and
the ECO to the plan: the count of each kind in each group, the distance to
the centre, held inputs and open outputs, the flops' clock, scan enable and
chain, and the revision pairs and the value that they give.

Example changes
~~~~~~~~~~~~~~~

The three changes below are worked out on the placed layout of release 1.3,
with the spare flops in the band and the channel. Each gives the RTL change,
the cells that it maps to, the spares that it takes from the nearest groups
that hold them, and the pins where it joins the netlist. Distances are
between cell centres, counted along x plus y in the placed DEF. Slacks are
estimated at SS on the placed layout, with wires estimated from placement
and ideal clocks, and show the margin rather than a sign-off figure.

Names from synthesis, such as ``_44119_`` or ``_12679_``, stay as long as the
netlist does. The examples name cells and nets of release 1.3's netlist,
which release 2.0 replaced. Buffers that placement adds (``rebufferN`` and
their nets ``netN``) are named anew in every layout run, so look up the
reset and repeater nets again in the layout that you change.

The spare flop, ``SDFHx1``, has no reset and gives QN only. A register built
from it takes its reset from a NAND2 on the domain's synchronized reset,
which is the synchronous form that the RTL's registers use, and holds its
value through an AO22 and an inverter. A flop that stores the complement of
its bit has the bit itself on QN. That QN net also goes on to the SI of the
next flop in the chain, and it keeps that connection, so the scan chains do
not change. An OR of two signals is an AO21 with both A inputs on one net,
and an AND is an OA21 whose A2 stays on the group's tie-low net.

The first example adds STATUS bit 4, ``drain_wait``, and was made as metal
revision 1 in release 1.4 (Matrix engine integration notes, Metal changes).
It is set while a legal
COMMIT waits in DEC for the drain or for an earlier COMMIT, and only
``rst_n`` clears it. It tells software that the quantizer drains more slowly
than the engine fills the buffers. In the RTL, ``mxe_issue`` sets
``sticky[3]`` with ``dec_legal && commit_wait``, and ``sticky``,
``main_holding``, ``ring_sticky`` and ``status_sticky`` widen to four bits.
The bit takes the path of the other three sticky bits: a sticky flop in the
main domain, a holding flop that loads while the handshake is idle, a
ring-side flop that takes the held copy on ``ring_capture``, and a term in
the read multiplexer. It maps to three flops and 14 gates, which the run
record of metal revision 1 lists as they were routed, with their nets and
the slack through each.

The plan first made on the placed layout tapped ``dec_valid`` and a net that
routing later renamed, and took the change compare from an XNOR2. On the ECO
layout the legal flag is ``net5609`` (``dec_valid`` and no illegal check),
the wait is ``net5664``, and the compare is built from a NAND2 and an OA21,
because hold through the kit's XOR2 and XNOR2 cells is timed differently
when two corners are loaded (Kit update).

The second example makes SAD with ``coef_imm`` set illegal, which keeps that
encoding free for a later SAD against an immediate. In ``mxe_issue``,
``dec_illegal`` gains ``|| (dec_sad && dec_op.coef_imm)``, and the interface
lists the case (Interface, Illegal operations). The legal flag is formed by
``_42831_`` (AND5x1, output ``_11381_``). Its inputs are the checks of the
matrices read and the COMMIT count (A), the check of the matrix written
(B), not ``opcode[4]`` straight from the QN of
``dec_op[58]`` (C, ``_08437_``), not BFLY with span 3 (D) and not opcodes
0x0D to 0x0F (E). The decode already forms SAD (``_42813_``, net ``_11363_``)
and ``coef_imm`` (``_42818_``, net ``_11368_``). The new term goes into leg
C, the earliest of the five:

.. list-table::
   :header-rows: 1

   * - spare
     - group
     - function
     - joins the netlist at
     - um
   * - ``spare_g13_nand2_1``
     - g13
     - not SAD with ``coef_imm``
     - ``_11363_`` and ``_11368_``
     - 16.0, 23.7
   * - ``spare_g13_oa21_0``
     - g13
     - ANDs it with leg C, A2 stays on ``spare_g13_low``
     - ``_08437_``, drives input C of ``_42831_``
     - 13.7, 16.4

g13 holds two NAND2 and one OA21. The signal goes out 24 um and comes back
16 um, inside the 60 um of the rule. Slack through leg C falls from 346 to
168 ps, while the worst path through ``_42831_`` stays at 130 ps because the
matrix checks arrive later. A check on ``op_data`` bits 4:0 cannot be added
this way. Those bits are ignored and have no register, and carrying them
through the skid buffer and DEC would take 15 flops and their multiplexers.

The third example changes constants. ID has no register cells. The ID select
``_44039_`` (AND3x1, address 0x00, net ``_12591_``) joins the read value of
each bit that is 1 in 0x4D: input C of ``_44040_`` (bit 0), ``_44060_``
(bit 2) and ``_44070_`` (bit 3), and input B2 of ``_44087_`` (bit 6). Bits 1,
4, 5 and 7 have no ID term. A bit is cleared by moving its pin to a tie-low
cell and set by adding an AO21. The REVISION bits come from the tie pairs
beside the ring group. The tie-low cell of bit 0 (``g_bit[0].u_low``, net
``_12585_``) drives input A1 of ``_44040_``, where the REVISION select
``_12587_`` on A2 gates it into bit 0 of the read value.

.. list-table::
   :header-rows: 1

   * - change
     - RTL
     - spare
     - connection
     - um
   * - ID 0x4C
     - ``BLOCK_ID`` 8'h4C
     - ``spare_g00_tie_low_0``, or the ring group's tie-low net
       ``spare_ring_low``
     - input C of ``_44040_`` from ``_12591_`` to the tie-low cell
     - 10.6, or 8.5
   * - ID 0x4F
     - ``BLOCK_ID`` 8'h4F
     - ``spare_g00_ao21_0``
     - A1 and A2 on ``_12591_``, B on ``_12605_`` from ``_44052_``, drives
       input B2 of ``_44056_``
     - 10.8, 11.9, 14.9
   * - REVISION 0x11
     - ``REVISION`` 8'h11
     - none
     - input A1 of ``_44040_`` from ``g_bit[0].u_low`` to ``g_bit[0].u_high``
       (net ``_42594_``, open until then)
     - 11.4, then 11.5

These paths are on ``ring_clk`` and keep more than 9.4 ns of slack. Before a
change goes to masks, prove the changed netlist equal to the changed RTL and
time it on the routed layout (Sign-off).

The examples and the review of the plan (Design review, S1 to S11) show
where the spares run short. Near the ring node and the crossings there are
only the ring group and g00, with no spare flop on ``clk``; the main side of
a new crossing bit takes its flop from g09, 37 to 49 um away, and one new
STATUS bit uses both groups' AO22 and AO21 cells, so a second one takes them
from groups 41 to 46 um from the ring node. A change across a bus (a
one-cycle delay on a 16-bit request, or a new 8-bit operand source) finds
too few flops and AO22 cells within reach and cannot be made. A wire from
one unit to another, such as the 172 um from the issue unit to the
crossings in the first example, needs the group's ``BUFx4`` as a line
driver. These limits stand in the layout of release 1.3.

Risks
-----

- The wiring from the register file to the lanes. The slice organization
  keeps row traffic local, and the keep-out is outside the bypass loop.
- Sixteen banks converging on the aligner. The window select is made between
  the windows, so 512 bits, not 1024, travel to the aligner.
- Hold on the SRAM inputs, which need 50 ps at every corner.
- Banned cells at the first close. They are counted as soon as the first
  close is routed, because a high count limits the ECO.
