Matrix engine interface
=======================

The matrix engine (MXE) takes one decoded matrix operation per cycle from the
encoder's sequencer, works on a register file of 8x8 matrices of 16-bit
elements, reads reference samples from two double-buffered windows, and sends
coefficient rows to the quantizer and block costs to mode decision. This
document gives everything that can be seen at the ports, the operations and
the ring registers, and it is the reference for the testbench and the model.

Numbers are signed two's complement unless stated. Bit 0 is the least
significant bit. Element ``i`` of a 128-bit vector is bits ``16*i+15:16*i``.

Ports
-----

Every input but ``coef_ready`` is registered before use, and every output
comes from a register. Transfers on a valid/ready port happen at a rising edge
of ``clk`` at which both valid and ready are 1.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     - 
     - main clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - main reset, active low
   * - ``ring_clk``
     - in
     - 1
     - 
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``op_valid``
     - in
     - 1
     - ``clk``
     - an operation is offered
   * - ``op_ready``
     - out
     - 1
     - ``clk``
     - the engine accepts an operation
   * - ``op_data``
     - in
     - 64
     - ``clk``
     - the operation (see Operations)
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     - a fill beat is offered
   * - ``fill_ready``
     - out
     - 1
     - ``clk``
     - the engine accepts a fill beat
   * - ``fill_data``
     - in
     - 128
     - ``clk``
     - 16 samples of 8 bits, sample 0 in bits 7:0
   * - ``fill_first``
     - in
     - 1
     - ``clk``
     - this beat is beat 0 of a window
   * - ``coef_valid``
     - out
     - 1
     - ``clk``
     - a coefficient row is offered
   * - ``coef_ready``
     - in
     - 1
     - ``clk``
     - the quantizer accepts the row
   * - ``coef_data``
     - out
     - 128
     - ``clk``
     - eight 16-bit coefficients, element 0 in bits 15:0
   * - ``coef_last``
     - out
     - 1
     - ``clk``
     - this row is the last row of a committed block
   * - ``cost_valid``
     - out
     - 1
     - ``clk``
     - ``cost_data`` holds a new cost; no ready
   * - ``cost_data``
     - out
     - 32
     - ``clk``
     - block cost
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - a ring byte is present
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - ring byte from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - a ring byte is sent
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - ring byte to the next node
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable; 0 in functional use
   * - ``scan_mode``
     - in
     - 1
     - 
     - test mode; 0 in functional use
   * - ``scan_in``
     - in
     - 17
     - 
     - scan chain inputs; chain 16 is on ``ring_clk``
   * - ``scan_out``
     - out
     - 17
     - 
     - scan chain outputs

``scan_en`` and ``scan_mode`` must be 0 for every function described here.
In the RTL the scan outputs are 0 and the scan inputs are unused. The chains
are stitched in the layout.

Handshakes
~~~~~~~~~~

``op_ready``, ``fill_ready``, ``coef_valid``, ``cost_valid`` and
``ring_out_valid`` change only just after a rising edge of their clock,
never between edges, and a reset does not change that. Each is ANDed after
its register with the domain's synchronized reset, which is itself a
register of that clock (see Resets). In ``scan_mode`` the resets bypass the
synchronizers, and this does not hold.

``op_valid`` and ``fill_valid`` may be raised and dropped at any time. The
engine makes no assumption about data offered while valid is low, and the
sender need not hold an offer that was not taken.

``coef_valid`` stays 1 with ``coef_data`` and ``coef_last`` unchanged until
the row is taken, except when ``rst_n`` is asserted. ``cost_valid`` is 1 for
exactly one cycle per cost.

Operations
----------

``op_data`` fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:59
     - ``opcode``
     - operation, from the table below
   * - 58
     - ``d_col``
     - destination is a column (1) or a row (0)
   * - 57:55
     - ``d_mat``
     - destination matrix
   * - 54:52
     - ``d_idx``
     - destination row or column number
   * - 51
     - ``a_col``
     - operand A is a column
   * - 50:48
     - ``a_mat``
     - operand A matrix
   * - 47:45
     - ``a_idx``
     - operand A row or column number
   * - 44
     - ``b_col``
     - operand B is a column
   * - 43:41
     - ``b_mat``
     - operand B matrix
   * - 40:38
     - ``b_idx``
     - operand B row or column number
   * - 37
     - ``a_ref``
     - operand A is a reference segment, not a register
   * - 36:30
     - ``ref_y``
     - reference row, 0 to 127
   * - 29:23
     - ``ref_x``
     - reference column, 0 to 127
   * - 22
     - ``ref_half``
     - which eight samples of the segment (0: samples 0 to 7)
   * - 21
     - ``acc``
     - accumulator number
   * - 20
     - ``acc_init``
     - start the accumulator from zero
   * - 19
     - ``coef_imm``
     - the multiplier coefficient is ``imm``, not operand B
   * - 18:11
     - ``imm``
     - signed 8-bit coefficient; the row number for STORE
   * - 19:11
     - ``count``
     - row count for COMMIT, 1 to 256
   * - 10:7
     - ``shift``
     - rounding shift, 0 to 15
   * - 6:5
     - ``span``
     - butterfly span, 1 shifted left by this field
   * - 4:0
     - 
     - ignored

Matrix element (r, c) is row r, column c. A row operand or destination
(``*_col`` = 0) with number n is the vector (n, 0) to (n, 7), element i being
(n, i). A column with number n is (0, n) to (7, n), element i being (i, n). A
row written from a column read is a transpose.

Operand A is the register vector named by ``a_col``, ``a_mat`` and
``a_idx``, or, with ``a_ref`` set, eight reference samples zero-extended to
16 bits (see Reference reads). Operand B is always a register vector.
The coefficient C for lane i is ``imm`` when ``coef_imm`` is 1, and bits 7:0
of B element i, read as a signed byte, when it is 0.

Definitions used below: ``sat(v)`` clamps v to -32768..32767.
``rnd(v, s)`` is v for s = 0 and ``(v + 2**(s-1)) >> s`` otherwise, computed
without overflow, with an arithmetic shift.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - reads
     - effect (for each lane i, 0 to 7)
     - class
   * - 0x00
     - NOP
     - 
     - nothing
     - 
   * - 0x01
     - MOV
     - A
     - D[i] = A[i]
     - ALU
   * - 0x02
     - ADD
     - A, B
     - D[i] = sat(A[i] + B[i])
     - ALU
   * - 0x03
     - SUB
     - A, B
     - D[i] = sat(A[i] - B[i])
     - ALU
   * - 0x04
     - BFLY
     - A
     - with s = 1 << span and j = i XOR s: D[i] = sat(A[i] + A[j]) if
       (i AND s) is 0, else D[i] = sat(A[j] - A[i])
     - ALU
   * - 0x05
     - MUL
     - A, C
     - D[i] = sat(rnd(A[i] * C[i], shift))
     - multiply
   * - 0x06
     - MAC
     - A, C
     - ACC[acc][i] = (acc_init ? 0 : ACC[acc][i]) + A[i] * C[i]
     - accumulate
   * - 0x07
     - SAD
     - A, B
     - ACC[acc][i] = (acc_init ? 0 : ACC[acc][i]) + abs(A[i] - B[i])
     - accumulate
   * - 0x08
     - ACCRD
     - accumulator
     - D[i] = sat(rnd(ACC[acc][i], shift))
     - multiply
   * - 0x09
     - COST
     - accumulator
     - sends (ACC[acc][0] + ... + ACC[acc][7]) >> cost_shift on the cost
       port: the sum of the signed elements is formed exactly, shifted
       arithmetically, and its low 32 bits are sent
     - 
   * - 0x0A
     - STORE
     - A
     - row ``imm`` of the store buffer = A
     - 
   * - 0x0B
     - COMMIT
     - 
     - hands the store buffer with ``count`` rows to the drain (see
       Coefficient buffers)
     - 
   * - 0x0C
     - SWAP
     - 
     - exchanges the read and fill windows (see Reference windows)
     - 
   * - 0x0D to 0x1F
     - reserved
     - 
     - illegal
     - 

D is the destination vector. B is read only where the table lists it, or C
when ``coef_imm`` is 0. The two accumulators hold eight 32-bit elements each,
and MAC and SAD wrap modulo 2**32. ``cost_shift`` is a configuration field
(see Ring registers). The accumulators have no reset and must be started with
``acc_init``.

Every operation takes effect in the order in which it was accepted, as if
each finished before the next one started. The bypass and the interlocks
below make this true for every pair of operations, in both orientations and
at every distance, so the order of operations is never free.

Illegal operations
~~~~~~~~~~~~~~~~~~

An operation is illegal when its opcode is reserved, when it is BFLY with
``span`` = 3, when it is COMMIT with ``count`` 0 or above 256, or when any
matrix number that it reads or writes (per the table, A only when ``a_ref`` is
0) is at or above ``MATRIX_COUNT``. An illegal operation is accepted like any
other and has no effect on registers, accumulators, buffers, windows or
ports, except that it sets the sticky bit ``illegal`` in STATUS. It never
holds the port.

Timing and throughput
~~~~~~~~~~~~~~~~~~~~~

The engine accepts one operation per cycle. ``op_ready`` falls only for the
reasons below. An operation that waits stays in decode, and up to two later
operations are held in the port's buffer before ``op_ready`` falls. A
one-cycle hold leaves one operation in the buffer until a cycle in which
none is accepted, so in an unbroken stream ``op_ready`` is 0 for one cycle
after the second such hold, not after the first.

.. list-table::
   :header-rows: 1

   * - cause
     - the operation in decode waits while
   * - multiply dependence
     - it reads a register vector (A when ``a_ref`` is 0, and B or C where it
       reads them) that shares an element with the destination of a legal MUL
       or ACCRD accepted immediately before it, for one cycle
   * - swap
     - it is SWAP and the fill window is not complete
   * - commit
     - it is COMMIT and the drain is busy, or an earlier COMMIT has not yet
       finished write-back
   * - reset
     - the main domain is in reset (see Resets). ``op_ready`` and
       ``fill_ready`` are set again at R4, so the first transfer can be at R5

Two vectors of one matrix share an element when they have the same
orientation and number, or when they have different orientations. An ALU
result (MOV, ADD, SUB, BFLY) is passed to any reader one cycle behind without
a wait. A SAD or MAC followed by ACCRD or COST on the same accumulator does
not wait.

Reference windows
-----------------

Two windows of 128 by 128 samples of 8 bits are held in sixteen banks. One
is the read window, used by operations with ``a_ref`` set, and the other is
the fill window, written by the fill port. After ``rst_n`` window 0 is the
read window, window 1 is the fill window, and neither has been filled.

Reference reads
~~~~~~~~~~~~~~~

An operation with ``a_ref`` set reads the segment of 16 samples that starts
at sample (``ref_y``, ``ref_x``) of the read window, and A[i] is sample
``i + 8*ref_half`` of the segment, zero-extended. The window is read as one
line of 16384 samples in raster order, so a segment that runs past column 127
continues at column 0 of the next row, and past row 127 at row 0.
Every operation sees a reference read as these eight 16-bit elements. There
is no packed format of 16 samples, so a SAD over a row of 16 samples takes
two operations, one with each ``ref_half``.

Reading a window that has not been completely filled since ``rst_n``
returns what the banks hold, which is undefined, and sets the sticky bit
``unfilled`` in STATUS. It is not held. Only a legal operation that reads A
(MOV, ADD, SUB, BFLY, MUL, MAC, SAD, STORE) with ``a_ref`` set reads the
window. ``a_ref`` is ignored on every other operation.

Fill port
~~~~~~~~~

Each accepted beat k (0 to 1023) of a window writes samples ``16*k`` to
``16*k + 15`` in raster order, that is 16 samples of row ``k / 8`` starting
at column ``16*(k mod 8)``. A beat with ``fill_first`` is beat 0 and starts
the fill window again. After beat 1023 the fill window is complete, and
the fill unit takes no further beat until a SWAP. Up to two beats can still
be accepted into the port's buffer, where they wait, and ``fill_ready`` then
stays low. Apart from this and reset, ``fill_ready`` is 1, so the port takes
a beat in every cycle.

After ``rst_n``, and after each SWAP, the fill unit drops beats until one
arrives with ``fill_first``. Dropped beats are accepted and have no effect.
A ``fill_first`` beat that arrives before beat 1023 of the current window
restarts it at beat 0, and sets the sticky bit ``fill_cut`` in STATUS.

Swap
~~~~

SWAP waits until the fill window is complete, then exchanges the two windows.
Reads accepted before the SWAP use the old read window, and reads accepted
after it use the new one. The old read window becomes the fill window, which
is not complete.

Coefficient buffers
-------------------

Two buffers of 256 rows of 128 bits are used in turns. One is the store
buffer, written by STORE, and the other can be drained. After ``rst_n``
buffer 0 is the store buffer and the drain is idle.

COMMIT with count N hands the store buffer to the drain, which sends its rows
0 to N-1 in order on the coefficient port, with ``coef_last`` on row N-1. The
other buffer becomes the store buffer, with its old contents, and STORE
operations after the COMMIT write it. Stores accepted before a COMMIT are in
its block. The drain is busy from the COMMIT until its row N-1 has been
taken. The drain sends one row per cycle while ``coef_ready`` is 1, and the
first row appears two cycles after the COMMIT finishes write-back.

When ``rst_n`` is asserted during a drain, the block is cut off without
``coef_last``, and the rows not sent are lost. The quantizer's input must be
reset by the same reset.

Cost port
---------

COST puts its sum on ``cost_data`` with ``cost_valid`` for one cycle, at
least six cycles after it is accepted, and costs leave in the order of their
operations. ``cost_data`` keeps its value until the next
COST.

Ring registers
--------------

The ring carries frames of three bytes on ``ring_in_data``, with
``ring_in_valid`` 1 across the frame and 0 for at least one cycle between
frames:

.. list-table::
   :header-rows: 1

   * - byte
     - contents
   * - 0
     - hop count
   * - 1
     - bit 7: write (1) or read (0); bits 6:0: register address
   * - 2
     - write data, or read data on the way out

The node sends every byte on ``ring_out_data`` one ``ring_clk`` cycle after
it arrives, with ``ring_out_valid`` equal to the delayed ``ring_in_valid``.
Byte 0 leaves decremented by one (0 becomes 255). When byte 0 arrives as 0
the frame is for this node: a write updates the register, and a read
replaces byte 2 with the register's value. Bytes after the third in one valid
run are sent on unchanged. A write to a read-only or unused address has no
effect, and a read of an unused address returns 0.

After ``ring_rst_n`` the node sends nothing and acts on nothing until it has
seen a cycle with ``ring_in_valid`` 0, sampled at R4 or later (see Resets),
so a frame can start at R5 at the earliest. A frame that starts earlier is
dropped and not passed on to the nodes behind. The bytes of a frame cut by
the reset are lost.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - read
     - 0x4D
     - block identifier
   * - 0x01
     - CONFIG
     - read, write
     - 0x00
     - bits 3:0: ``cost_shift``; bits 7:4 read 0
   * - 0x02
     - STATUS
     - read
     - 0x00
     - bit 0 ``illegal``, bit 1 ``unfilled``, bit 2 ``fill_cut``, bit 3
       ``configured``, bit 4 ``drain_wait``; bits 7:5 read 0
   * - 0x03
     - REVISION
     - read
     - 0x20
     - bits 7:4: base-layer revision; bits 3:0: metal revision

CONFIG is held in the ring domain and copied to a shadow in the main domain
by a handshake. A write reaches the shadow within 12 ``ring_clk`` cycles, and
operations accepted before it arrives use the old value. ``configured`` is 1
while the shadow holds a copy of CONFIG received since the last ``rst_n``.
It is 0 from the main domain's reset until a complete transfer has arrived,
and the ring side sends CONFIG whenever it reads 0, so a main reset of any
width is followed by a transfer. After ``rst_n`` alone, a transfer that was
in flight at the reset is still taken after R3 with the value that it
carries, ahead of a write that waited behind it, so ``configured`` can read
1 before that write arrives. A ring reset alone sends nothing while
``configured`` is 1, so the shadow keeps the written value. STATUS shows
``configured`` through a synchronizer, up to three ``ring_clk`` cycles after
it changes. After ``rst_n``, read it from three ``ring_clk`` cycles after F3.
STATUS bits 2:0 and bit 4 are copies of sticky bits in the main domain, which
only ``rst_n`` clears, and reach the register within 12 ``ring_clk`` cycles.

``drain_wait`` is set in every ``clk`` cycle in which a legal COMMIT is in
decode and waits because the drain is busy or an earlier COMMIT has not
finished write-back (the commit cause in Timing and throughput). It tells
software that the quantizer takes coefficient rows more slowly than the
engine fills the buffers, so the encoder's throughput is set by
``coef_ready`` and not by the engine. An illegal COMMIT and a COMMIT that
goes through without waiting leave it unchanged. Where requests meet, the
register shows the following:

.. list-table::
   :header-rows: 1

   * - case
     - STATUS shows
   * - ``drain_wait`` set in the same ``clk`` cycle as another sticky bit
     - both bits together, from one transfer
   * - a sticky bit set while a transfer is in flight
     - the old value until that transfer is taken, then the new value from
       the next transfer, still within 12 ``ring_clk`` cycles of the set
   * - a STATUS read in those 12 cycles
     - the old value or the new one; bits set in one ``clk`` cycle always
       show together
   * - ``rst_n`` while a COMMIT waits
     - ``drain_wait`` may be set by a wait at F1 or F2 and is cleared from
       F3 with the other sticky bits; the COMMIT is discarded, and STATUS
       reads 0 in bits 2:0 and 4 within 12 ``ring_clk`` cycles of R3
   * - ``ring_rst_n`` alone
     - no change: the ring side keeps its copy, a transfer cut by the reset
       is taken again once the reset ends, and the main domain keeps its
       sticky bits

REVISION tells software which layout it is talking to. Its value comes from
tie cells, so it holds from the first frame that the node takes after
``ring_rst_n`` and does not depend on either reset. It reads 0x20 in this
release: base-layer revision 2, metal revision 0. A change made in metal
alone raises the metal revision, and a new set of base layers raises the
base-layer revision and sets the metal revision back to 0.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous inputs. Inside the engine
each is caught at once by a flop that it clears, and both its assertion and
its release then pass two more flops of the domain's clock. Number the
domain clock's rising edges from the first one at least 50 ps after the
input falls (F1, F2, ...) and after it rises (R1, R2, ...), because an input
that changes closer to an edge may be seen one edge later. The domain's
registers take their reset values at every edge from F3 to R3, and its ready
and valid outputs are 0 at every edge from F3 until their registers set them
again. A transfer at F1 or F2 is taken as usual and then lost to the reset,
like any other operation in the pipeline. A low pulse of at least 100 ps
(integration notes, Resets), even one that ends between two edges, is
caught, and the registers then see at least one edge of reset. In
``scan_mode`` the synchronizers are bypassed and the domain follows its
reset input directly.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``rst_n`` alone
     - the pipeline and the operations in it, the port buffers, the window
       state (no window filled, window 0 read), the coefficient buffer state
       (buffer 0 for stores, drain idle), the sticky bits, the cost port and
       the CONFIG shadow (back to 0x00, ``configured`` 0)
     - the register file, the accumulators, the banks' and the coefficient
       buffers' contents, the ring registers, and the CONFIG and STATUS
       handshakes
   * - ``ring_rst_n`` alone
     - the ring node, CONFIG (back to 0x00), and both sides of the CONFIG
       and STATUS handshakes
     - the CONFIG shadow, so the main domain keeps the written value, and
       the rest of the main domain
   * - both
     - all of the above
     - the register file, the accumulators, and the banks' and the
       coefficient buffers' contents

A register-file, accumulator or coefficient-buffer write that falls at F3
or earlier takes effect, and later writes are discarded. An operation's
accumulator update falls at its t5, and its register-file or buffer write
at its t6 (Specification, Pipeline).

After ``rst_n`` ends, the ring side sends CONFIG to the shadow again without
any ring access, and ``configured`` becomes 1. Until then operations use
``cost_shift`` = 0. An operation offered in the first cycle after
``op_ready`` rises is accepted and executed normally, and so is a fill beat.

``rst_n`` does not clear the handshakes that carry CONFIG and STATUS
between the domains, so a transfer in flight at a main reset finishes (see
Ring registers). While the main domain is in reset it takes no CONFIG and
starts no STATUS transfer. After R3, once the transfer in flight has
finished, it sends its cleared sticky bits.

The handshakes are cleared by ``ring_rst_n``, on the main side from the
third ``clk`` edge after ``ring_rst_n`` falls until the ring domain has left
its reset. A CONFIG transfer that has not reached the shadow by then is
dropped. When the two resets overlap, the main domain takes nothing that was
in flight when ``ring_rst_n`` fell, and after both the ring side sends
CONFIG (0x00) and the main domain sends its sticky bits (0). At power-up,
with ``ring_rst_n`` held low for at least three ``ring_clk`` cycles, the
main domain takes no CONFIG until the ring
domain has taken its reset and left it, whichever reset ends first, so
``configured`` stays 0 until the ring side has sent CONFIG.

Parameters
----------

``MATRIX_COUNT`` (3 to 6) is the number of matrices, and it is 6 in this
design. The register file, the illegal-operation check and the bypass
follow it, so matrix numbers 6 and 7 are illegal.
