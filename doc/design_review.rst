Design review
=============

The plan was reviewed before any design work by reviewers who had no part
in it and were given only the requirements and the plan. Each finding below
comes with the case that fails, and the plan was changed as stated. The last
column names the testbench run (``+test=NAME``) or the layout run that covers
the finding. Testbench runs are listed in ``design.json`` and described in
the testbench's own header.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - STORE, STORE, COMMIT, STORE, STORE, COMMIT on consecutive cycles with
       ``coef_ready`` low. The second COMMIT is checked in DEC before the
       first hands its buffer over, both buffers end up with the drain, and
       later stores overwrite rows that have not drained.
     - serious
     - A COMMIT claims the drain in DEC and waits while the drain is busy or
       an earlier COMMIT is between DEC and WB. The buffer exchange and the
       start of the drain happen at the COMMIT's WB.
     - run ``coef``: back-to-back commits with the quantizer stalled, every
       row checked against the model
   * - R2
     - ``coef_ready`` low, high, high, low with row A on the port. A
       registered ready sends A twice and loses B.
     - serious
     - ``coef_ready`` drives the output register's load enables and the skid
       pop directly, with its own timing budget (about 650 ps).
     - runs ``coef`` and ``random``: random ``coef_ready`` with a row
       scoreboard; sign-off port timing of ``coef_ready``
   * - R3
     - ACCRD into row 6 of a matrix, then one cycle later a reader of
       column 0. The readout is ready only at t5, so the reader's EX1 takes
       the stale element.
     - serious
     - ACCRD is in the multiply class (ready at t5) and a reader one cycle
       behind is held for one cycle.
     - run ``hazard``: readout followed at distances 1, 2 and 3 by row and
       column readers
   * - R4
     - The CONFIG shadow has no reset, or returns to the default on
       ``rst_n`` while the ring register keeps the written value and nothing
       sends it again.
     - serious
     - The shadow resets with ``rst_n``, and the ring side sends CONFIG
       whenever the synchronized ``configured`` bit is 0.
     - run ``reset``: non-default CONFIG, ``rst_n`` alone in mid-traffic,
       CONFIG read back and its effect on COST checked after the resend
   * - R5
     - Two stacked coefficient macros of 84 um on a 175 um edge leave about
       7 um for 164 east pins, and their blockage keeps the port registers a
       macro width from the pins.
     - serious
     - The coefficient macros are mirrored so their pins face east into a
       channel of about 18 um that holds the drain, the output registers and
       the east pins.
     - floorplan check in CI (pin sides, macro orientation, channel); the
       placed run's port paths
   * - R6
     - With the stock macro tree the SRAM clocks spread by up to 165 ps, and
       the 1,460 SRAM inputs, which need 50 ps of hold, need up to 17
       buffers each.
     - serious
     - The SRAM clock pins hang on the register tree, each SRAM clocked 0 to
       40 ps before its drivers, with pin channels sized for three hold
       buffers an input.
     - routed runs route-mc6 to route-mc6e: SRAM clock arrivals against
       their drivers; since route-mc6e the window is set on extracted wires
       after routing and every SRAM leads its drivers by 3 to 37 ps at both
       corners; 51 hold buffers on SRAM inputs in route-mc6e, hold slack at
       FF in sign-off
   * - R7
     - ``rst_n`` falls between edges while ``op_ready`` is 1, and the
       sequencer hands over an operation at the next edge that the reset
       discards.
     - moderate
     - Every ready and valid output is ANDed after its register with the
       synchronized reset, so no port takes a transfer at an edge where the
       logic behind it is in reset. A transfer one or two edges earlier is
       lost with the pipeline. R19 made the synchronized reset fall only at
       a clock edge.
     - assertion in every run: every handshake output is 0 at each edge
       where its domain is in reset; runs ``reset`` and ``ring`` assert
       resets between edges in mid-traffic
   * - R8
     - A reset on one side of a handshake clears the request while the other
       side loads the data, or a second ring write changes the source under a
       pending request.
     - moderate
     - Each direction sends from a holding register without reset that loads
       only while the handshake is idle on both sides, and a busy write is
       sent next. Only the ring reset clears the handshake flops, on the
       main side through ``mxe_handshake_reset``, which holds them from the
       third ``clk`` edge after ``ring_rst_n`` falls until the ring domain
       has left its reset. ``rst_n`` clears only the
       CONFIG shadow, ``configured`` and the STATUS sent flag, and the main
       side takes and starts no transfer while either reset holds it.
     - run ``crossing``: power-up with ``rst_n`` released before the ring
       domain takes its reset, then a COST at shift 0; ``rst_n`` pulses of
       0.1 to 3 ns at every cycle from a sticky set to 60 cycles after it;
       two resets 30 to 45 cycles apart, then a sticky bit 10 to 30 cycles
       after the second. Runs ``ring`` and ``reset``; the project check of
       crossing faults, in which the run fails on each part of the earlier
       crossing; power-up runs from all ones and from random states in the
       four-state simulation; crossing check in sign-off
   * - R9
     - A reference read before any SWAP waits for a filled window, the SWAP
       behind it is never accepted, and ``op_ready`` stays low until reset.
     - moderate
     - No interlock on an unfilled window. The read returns what the window
       holds and sets the sticky ``unfilled`` bit.
     - run ``reset``: a read of a never-filled window, then a SWAP, the bit
       read over the ring, traffic continues
   * - R10
     - With ``MATRIX_COUNT`` = 4 an ADD writes matrix 5. The bypass compares
       three bits while the register file drops or aliases the write, so
       readers one and four operations behind disagree.
     - moderate
     - Reserved opcodes and matrix numbers at or above ``MATRIX_COUNT`` are
       decided in DEC, before the bypass tags: no write, zero operands, a
       sticky bit.
     - run ``hazard``: every out-of-range number in every field and every
       reserved opcode, at ``MATRIX_COUNT`` as built
   * - R11
     - With ``scan_en`` held at 1 in the flow, no clock edge passes the gates
       in the timer, so most flops get no shift hold repair.
     - moderate
     - The flow's constraints leave ``scan_en`` and ``scan_mode`` free, and
       only the sign-off modes hold them by case analysis.
     - sign-off timing of mode ``shift`` at FF; the scan shift simulation
       through every chain
   * - R12
     - ``ring_rst_n`` asserted while a frame passes. After release the next
       byte is taken as a hop count, and every later frame is read one byte
       off.
     - moderate
     - A cycle without valid restarts the byte count, a node leaving reset
       ignores bytes until such a cycle, and the ring must leave an idle
       cycle between frames.
     - run ``ring``: ``ring_rst_n`` at each byte of a frame, then a read
       and a write
   * - R13
     - ``rst_n`` alone in mid-fill. The pointer restarts at 0 while the DMA
       carries on at beat 500, so every later window is shifted.
     - moderate
     - ``fill_first`` marks beat 0, and after a main reset beats are dropped
       until one with ``fill_first``. A block cut by a main reset has no
       ``coef_last``, which the interface document states.
     - run ``reset``: ``rst_n`` in mid-window for a DMA that carries on
       and one that restarts
   * - R14
     - The throughput figure counted cycles between acceptances, which gives
       N/(N-1) on a perfect stream and rounds a 4% stall rate to 1.0.
     - minor
     - Both ends are counted, and the figure is printed to four decimals with
       the ready-low cycles by cause.
     - run ``workload``, whose ``row_ops_per_cycle`` the locked goal reads
   * - R15
     - A registered ring input followed by a registered output gives two
       cycles of latency, not one.
     - minor
     - The hop decrement and the read-data substitution sit in front of the
       one output register.
     - every run: every ring byte checked one cycle after it enters
   * - R16
     - The drop budget took the 78 mW of macros as the whole load. Logic
       adds about 25 mW, so the rail current is about 150 mA.
     - minor
     - The straps are sized for at least 150 mA per rail at TT.
     - sign-off ``ir`` at the workload's power
   * - R17
     - A row count of 256 does not fit an 8-bit field, so a full buffer
       drains nothing.
     - minor
     - The count is nine bits, 1 to 256.
     - run ``coef``: COMMIT of 256 rows and of 1 row
   * - R18
     - ``scan_mode`` had no use and would be an unread input.
     - minor
     - ``scan_mode`` bypasses the reset synchronizers, so the tester drives
       the domain resets directly.
     - sign-off ``structure``; the scan shift simulation
   * - R19
     - The DMA streams with ``fill_valid`` and ``fill_ready`` high, and
       ``rst_n`` alone falls between two edges. The AND with the
       asynchronously cleared reset pulls ``fill_ready`` low inside the
       DMA's setup window, so some bits of its beat counter advance and
       others do not, and the DMA is not reset. ``op_ready`` and
       ``cost_valid`` fail the same way. Static timing and RTL simulation
       both pass.
     - serious
     - The synchronizer catches the reset in a flop that the input clears
       and then synchronizes assertion and release through two more flops.
       The last one drives the domain's registers and the port ANDs, so
       every port output changes only after a clock edge, and its paths to
       the ports are timed as register-to-output paths.
     - assertion in every run: no handshake output changes between edges of
       its clock; runs ``reset`` and ``ring``; sign-off timing and crossing
       check of the routed layout
   * - R20
     - Non-default CONFIG is loaded and ``rst_n`` is low for 3 ns. A ring
       side that waits for a status transition to resend CONFIG misses the
       whole pulse between two ``ring_clk`` edges, and the shadow stays at
       the default while CONFIG reads back the written value. A ring reset
       alone would instead see a false release and send the defaults.
     - serious
     - Already in the design from R4. ``configured`` is a level that stays
       0 from the main reset until a complete transfer arrives, and the ring
       side sends whenever it reads 0. After a ring reset the node waits for
       the synchronized copy, so it sends nothing while ``configured`` is 1.
     - run ``reset``: pulses of 3 ns and of less than one cycle with
       non-default CONFIG, then STATUS, CONFIG and a COST checked; a ring
       reset alone, then a COST with the written shift
   * - R21
     - The aligner gives 16 samples of 8 bits in 128 bits, while the lanes
       take eight 16-bit elements. Passed on unchanged, samples 10 and 20
       form one element of 5130, which no crossbar select can split.
     - serious
     - Already in the design. A reference read gives eight samples, chosen
       by ``ref_half``, each zero-extended to 16 bits. There is no packed
       format, so a SAD over 16 samples takes two operations.
     - run ``ops``: a typed window pattern with unequal neighbours and
       samples above 127, read at both halves, unaligned offsets and a row
       wrap, and multiplied by a tap of 1

R19 to R21 come from a second reading of the plan after the first close,
against the design as it then stood.

Walked through without a fault: per-element bypass at distances 1, 2 and 3
in both orientations, a column butterfly right after the last row pass, the
multiply hold, SAD chains into one accumulator with a COST one behind, the
4-cycle reference latency, fill and reads on separate macros, a SWAP right
after a reference read and the reverse, and the skid buffers recovering with
valid held high.

Clock plan of release 1.2
-------------------------

The first form of the clock plan in the specification (Clock structure and
Hold margins), with one RVT delay cell in each SRAM clock chain, was given
with the requirements to a reviewer who had no part in it. The findings C1
to C8 below are answered in the flow of release 1.2 and its run record
(route-mc7).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The SRAM buffers change Vt on the global routes after that stage's
       hold repair has run. In route-mc6f a swap from LVT to RVT made
       coefficient buffer 1 5.1 ps later at FF, leaving its inputs 2 ps of
       their 7 ps margin.
     - serious
     - The last hold repair on the extracted wires after routing now runs
       on every layout, not only after SRAM delay cells, so the endpoints
       that the swap costs are repaired there.
     - route-mc7: last repair and its worst extracted hold in the flow log;
       sign-off hold in both modes
   * - C2
     - The buffers of the last repair are timed on estimated wires, then
       placed, routed and extracted, and nothing checks the result. An
       endpoint repaired to 4 ps that loses 2 ps more misses at sign-off.
     - serious
     - The last repair repeats, up to three passes, until its buffers are
       routed and extracted with the worst hold at 4 ps or more, and the
       flow stops otherwise.
     - route-mc7: ``flow: pass N`` lines; sign-off hold in both modes
   * - C3
     - The 2.4 ps in Hold margins appeared in no run record, and the 1.8 ps
       sign-off offset is one worst endpoint against another, not an
       endpoint's own figure.
     - moderate
     - The per-endpoint distribution of the loss between the global routes
       and the extracted wires of route-mc6f is in the run record. The
       sign-off offset stays a worst-against-worst figure and is listed
       there as such.
     - run record route-mc7, hold margins
   * - C4
     - Vt alone after routing cannot land coefficient buffer 1 of route-mc6f
       in its window: LVT leads by 42 ps at SS, RVT trails by 1.3 ps at FF.
     - serious
     - The SRAMs now reach the routing already inside the window, since the
       tree balances their chains, and after routing the buffers may change
       size as well as Vt, with the changed ones routed again. A miss still
       fails ``make check-sram-window``, which ``make signoff`` runs, and is
       listed in the open items.
     - route-mc7: SRAM window tables at SS and FF
   * - C5
     - Nothing showed that the tree builder counts the time behind the
       delay cell. If it did not, taking the cell out would leave every
       SRAM behind its drivers.
     - moderate
     - Measured in route-mc7: as built, every SRAM was within 14 ps of its
       drivers at both corners (table "as the tree was built" of the flow's
       SRAM clock report), and taking the delay cells out, with the
       buffers sized, moved them 14 to 32 ps earlier at SS. One RVT delay
       cell proved too little at FF and two too much for the tree, so the
       chains hold two SLVT cells.
     - route-mc7: ``4_mxe_sram_clocks.rpt``
   * - C6
     - ``make signoff`` ran no window check, the check read stale tables,
       and it passed one corner alone, a ``nan`` time, fewer SRAMs or
       driver counts that differ between corners. The ECO layout was never
       checked.
     - serious
     - ``make signoff`` runs ``clock-tree`` and ``check-sram-window`` on the
       first close and on the ECO layout. The check requires SS and FF, 18
       SRAMs, finite times and equal driver counts, and its second case
       fails on those inputs.
     - ``make check-sram-window-case``; ``make signoff``
   * - C7
     - The window compares late with late at SS and early with early at FF,
       while hold compares a driver's early arrival with the SRAM's late
       one, so a lead of 0 still leaves the derates' gap on the unshared
       path.
     - minor
     - Left as stated: the window prices hold buffers, and sign-off times
       hold itself. The convention is written in the window check.
     - sign-off hold in both modes
   * - C8
     - Clock leaves over the keep-out are only counted, and the worst clock
       slew of route-mc6f is on such a leaf.
     - minor
     - Left open. The count and the slew are in the run record, and the
       target of no leaf over the keep-out is listed as missed.
     - route-mc7: ``clock_spread.py`` keep-out count

Walked through without a fault: clock-gate enable timing (gates clocked
about 110 ps before their flops), scan shift with ``scan_en`` free in the
flow, the ring clock's bounded crossings, the two flow corners against one
sign-off corner a session, SRAM output hold, SRAM input setup against the
decode budget, the load change when a delay cell comes out, and the tree
builder resizing the chain's buffer.

Spare plan of release 1.3
-------------------------

The spare plan in the specification (Spare cells), with its three example
changes still in draft, the REVISION register and the requirements, was
given to a reviewer who had no part in it, to break it with concrete
metal-only changes. The reviewer worked each change on the routed layouts
of runs route-mc8 and eco-mc8 (late kit, SS). Finding C8 of release 1.2,
the clock leaves over the keep-out, is closed by the split at the keep-out
in the flow of release 1.3 (route-mc8: none).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The timing claim behind the 30 um rule was 2 to 4 times low. A 1x
       gate drives 6.4 ps/fF at SS with the late kit, not 3.2, and the
       claim left out the gate's own delay and the load on the tapped
       driver. On the ECO layout an AO21 in series 30 um away added
       99.9 ps, the ``BUFx4`` 90.1 ps, and an XOR2 inverting
       ``g_lane[2].u_lane.ex2_result[15]`` took its slack from +30.2 to
       -29.3 ps.
     - serious
     - The specification now gives the measured cost and the units whose
       paths can take it (at least 100 ps of slack), and says that the
       lanes' result and product paths, where 252 of 632 registers keep
       less than 80 ps, cannot take a spare in series. Faster spares in
       the lanes would need a new placement; they are not in this release.
     - the reviewer's timing of the three changes on eco-mc8; open for
       the lanes
   * - S2
     - The main side of the ring crossings and the reset synchronizers (x
       188 to 195 um, y 5 to 14 um) has no spare flop on ``clk`` within
       37 um, although an ungated leaf lies 2.6 um from the ring group's
       centre. The first example needs its holding flop there.
     - moderate
     - Not changed in this release, whose layout was signed off when the
       finding came. The example takes the flop from g09, and the limit
       is stated in the specification and the integration notes.
     - example 1 (Specification, Example changes); open
   * - S3
     - The ring area holds too few spares for more than one ring change:
       one new STATUS bit uses both AO22 and both AO21 cells of the ring
       group and g00, and a 4-bit field cannot be built.
     - moderate
     - As S2: stated as a limit, not changed.
     - open
   * - S4
     - The specification did not yet hold the three example changes,
       while the integration notes pointed to them.
     - moderate
     - The examples are in the specification, worked out on the placed
       layout of route-mc8, each checked against the changed RTL and timed
       on the placement.
     - Specification, Example changes
   * - S5
     - The own check did not check a spare flop's chain: a ring flop
       swapped into a ``clk`` chain passed.
     - minor
     - ``check_spares.py`` walks every chain from its ``scan_in`` port and
       requires the ring flops in chain 16 and the others in chains 0 to
       15; the bad case has a ring flop in chain 0.
     - ``make check-spares-case``; ``make check-spares``
   * - S6
     - ``check-eco-spares`` held the ECO to the plan but not to the first
       close: a spare moved by a site or a resized spare flop passed.
     - minor
     - ``check-eco-spares`` compares every spare, holder and revision tie
       cell with the first close's DEF (master, place, orientation, status
       and the net on each pin), and a second bad case moves one spare and
       resizes a spare flop.
     - ``make check-spares-case``; ``make check-eco``
   * - S7
     - ``check-spares`` reads the latest DEF, so it passes on the placement
       alone.
     - minor
     - Left as it is, so that CI checks the spares on the placement. ``make
       signoff`` runs it after the routed layout is built, when the routed
       DEF is the latest.
     - ``make signoff``
   * - S8
     - The specification put the ring node's cells within 15 um of a
       group; the check measured 16.1 um.
     - minor
     - The measured figures are given.
     - Specification, Spare cells
   * - S9
     - The integration notes did not say that the spares are held
       untouched in the database, which the layout tool enforces, nor where
       a cleared bit takes its reset from.
     - minor
     - Both are in the integration notes (Metal changes).
     - integration notes
   * - S10
     - A change across a bus (a 16-bit delay, an 8-bit operand source)
       finds too few flops and AO22 cells within reach.
     - minor
     - Stated as a limit in the specification and the integration notes.
     - open
   * - S11
     - The check held REVISION to a written 0x10, so every metal revision
       would need an edit to the check.
     - minor
     - The check reads the value from the RTL.
     - ``make check-spares``

Walked through without a fault: the counts (854 spares and 52 holders,
1.86% of 48,667 standard cells), the 30 um cover on a 1 um grid and the
82 um flop cover, every spare fixed within 10.8 um of its centre and none in
the keep-out or an SRAM halo, held inputs and open outputs in both DEFs,
holders of 26 to 30 inputs against no limit in the kit, every spare flop on
an ungated leaf of its own clock and in a chain, the revision pairs and
their value in both layouts, no banned spare, the ECO leaving every spare as
it was, and changes to an SRAM enable, a clock gate enable, the issue
decode, a forced enable, a changed constant and a flop with a clear, which
fit.

Metal revision 1 of release 1.4
-------------------------------

The gate-level plan of release 1.4's metal revision 1 on release 1.3's ECO
layout (the spares, their pins and the nets they tap, with the changed RTL
and the requirements) was given to a reviewer who had no part in it when the
change was first scripted, to break it at reset, scan, the handshake and the
ring reset. The reviewer traced every tapped net to its registers, patched
copies of the ECO netlist, proved them against the changed RTL and ran the
testbench on them with the kit's cell models. Sign-off's equivalence check
on the first routed version found the same fault as R1. The make targets
and sign-off runs named below are those of commit 6c8a6af.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The plan took ``_11382_`` for not ``dec_legal``. It is the illegal
       check alone, from 23 ``dec_op`` flops and without ``dec_valid``.
       ``dec_op`` keeps the last operation, so a COMMIT that issues
       without waiting and is followed by a bubble sets the bit while
       ``mem_commit`` is 1. In the reset run the patched netlist read
       STATUS 0x1a where 0x0a was expected, and 3 of the 8 runs failed;
       sign-off's ``equiv`` failed on ``spare_g14_flop_0``.
     - serious
     - ``spare_g14_inv1_0`` on ``net5609`` (``dec_valid`` and no illegal
       check, exactly ``dec_legal``) drives the NOR2 in place of
       ``_11382_``. An AO21 with ``dec_valid`` behind the NOR2 was proved
       as well and not taken.
     - ``equiv`` and ``rtl`` in signoff-metal1, the testbench on the metal
       netlist (``gatesim``, 16 of 16), ``make check-metal-equiv``
   * - R2
     - The plan named no sign-off setting: the new crossing from
       ``spare_g09_flop_1`` to ``spare_ring_ring_flop_0`` was not listed,
       the comparison with the RTL could not pair the three registers with
       the spares' names, and the spare check of the ECO fails on spares
       used by design and on REVISION 0x11.
     - moderate
     - ``signoff/mxe_metal.toml`` lists the crossing and the three
       registers under ``[[retimed]]``, ``equiv`` reads the resynthesized
       RTL with the spares' names, and ``check_spares.py --used`` takes the
       change's list.
     - crossings, ``rtl`` and ``equiv`` in signoff-metal1, ``make
       check-metal-spares``, ``make check-spares-case``
   * - R3
     - Shift is unchanged, but ten flops capture other values: the three
       used spares, ``main_holding[0..2]``, ``main_request``,
       ``main_sent``, ``ring_out_data[0]`` and ``ring_out_data[4]``. Test
       patterns made for release 1.3 miscompare there.
     - moderate
     - The integration notes of release 1.4 (Scan) told the test team to
       generate capture patterns again from the metal netlist, whose chain
       and order files were unchanged.
     - ``make check-metal-scan`` (shift and order)
   * - R4
     - The project's own proof of the metal netlist ended undecided,
       because it pairs registers by name and the spare flops keep theirs.
       With the three flops renamed in a copy of the netlist, and hints
       from a synthesis of the changed RTL, it was proved in about 25 s.
     - minor
     - ``make check-metal-equiv`` renames them from
       ``flow/metal_rev1_registers.csv`` before the proof and takes the
       hints of the late-kit synthesis.
     - ``make check-metal-equiv``, equivalent in 29 s
   * - R5
     - The specification's first example used ``dec_valid &&
       commit_wait`` where the RTL and the interface use a legal COMMIT.
     - minor
     - The example now gives the change as routed.
     - specification

Walked through without a fault: every other tapped net means what the plan
says, rows 2 to 17 compute what they claim, the three flops store the true
value and each QN is used with the right polarity, the spare flops' clocks
come from ungated leaves and SE from ``scan_en`` without inversion, each QN
still drives the next SI, the bench's ``drain_wait`` tests pass on the fixed
netlist (reset during a waiting COMMIT, a ring reset alone, a cut transfer,
sets during a transfer, two bits in one cycle and reads inside the 12-cycle
window) from unknown and random flop states, the holding-to-ring-side path
is the only new path between ``clk`` and ``ring_clk``, and no combinational
path enters the other domain's logic.
