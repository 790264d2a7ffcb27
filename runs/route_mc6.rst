Routed layout at six matrices
=============================

Run route-mc6 took the six-matrix netlist from synthesis to GDS with
``make layout``, on four threads. It is the first routed layout of the
engine as specified, and the first full sign-off run. The clock tree,
routing, final report and GDS took under four minutes together.

Clock trees
-----------

The main tree is 335 to 358 ps deep at SS, built with BUFx4 to BUFx12 and a
10 ps skew limit, and the ring tree is 90 ps deep. Each SRAM hangs on the
register tree through a buffer of its own. On extracted wires every SRAM is
clocked ahead of all its driving flops:

.. list-table::
   :header-rows: 1

   * - SRAMs
     - driving flops
     - lead at FF (ps)
     - lead at SS (ps)
   * - 16 reference banks
     - 111 each
     - 11 to 33
     - 6 to 62
   * - 2 coefficient buffers
     - 151 each
     - 6 to 19
     - 11 to 41

The driving flops of each SRAM spread over 16 ps at SS for the banks and
30 ps for the coefficient buffers, so the 40 ps window of design review R6 is
10 to 24 ps wide there. Five SRAMs lead their latest driver by more than
40 ps at SS (bank 0 of window 0 by 62 ps). That costs setup slack on the
SRAM inputs alone, and on extracted wires those paths keep at least 130 ps
of it, while their hold slack at FF is at least 19 ps. The flow
therefore fails only an SRAM clocked after one of its drivers, and reports
the early ones.

Hold buffers
------------

Hold repair with a 15 ps margin inserted 4,144 buffers after the tree and
1,922 on the global routes, 6,066 in all. Only 20 of them sit on SRAM
inputs, where the plan had reserved room for about 4,000. About 5,400 pad
scan paths from one flop's QN to the next flop's SI, where neighbours in a
chain hang on different leaves of the tree. Ordering the chains by clock
leaf after the tree is built would remove most of them.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup at SS (ps)
     - TNS (ps)
     - worst hold at FF (ps)
   * - clock tree, estimated wires
     - +23.8
     - 0
     - +15.0
   * - global route
     - +17.7
     - 0
     - +15.0
   * - extracted, the flow's timer
     - +26.6
     - 0
     - +10.4
   * - sign-off, slack check
     - +35.7
     - 0
     - +10.0

Global routing left no gcell edge over its real track count (254 edges were
over the capacity less the 25% reserve, each with free tracks), and detailed
routing ended with no violations after eight iterations. The layout has
52,190 standard cells, 22,532 um2 of cells and macros, and 49% utilization.
Cells that the later kit release bars number 54 (BUFx12f, BUFx16f, BUFx24
and the SLVT XOR2 and XNOR2), 0.03% of the 166,659 instances, against the
5% that the ECO may change.

Sign-off
--------

The whole sign-off run took 60 minutes on four threads. Of its checks 27
passed, crossings and record failed, and frozen, antenna, rebuilt, levels
and faults had nothing to judge.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - slack, worst setup (func, SS)
     - +35.7 ps
     - 0
   * - slack, worst hold (FF)
     - +10.0 ps
     - 0
   * - clocks, port register skew (clk, SS)
     - 18 ps
     - 50 ps
   * - clocks, slew at register pins (TT)
     - 30.9 ps
     - 60 ps
   * - ir, drop on VSS and VDD
     - 1.37% and 1.11%
     - 3%
   * - power, workload
     - 142.3 mW
     - 
   * - routing, rule violations
     - 0
     - 0
   * - drc, markers in judged rules
     - 0
     - 0
   * - crossings, reset entry
     - 211 registers
     - 0

The setup path runs from an accumulator element's shift register into the
EX2 result of lane 4, and the hold path is a scan path in the register file.
The drop was taken with supplies at 125 points on each rail's M9 pins, and
peaks beside bank 0 of window 1. The DRC deck ran on 98 of the die's 486
windows. The structure check passes with ``op_data[4:0]`` listed as unread.

The crossing check fails on the reset entry. Synthesis maps each reset
bypass (``scan_mode ? rst_in_n : stage2``) to an OA222 cell, whose third
term repeats the inverted raw reset beside the synchronizer output. That
term is logically redundant, yet it gives ``rst_n`` and ``ring_rst_n`` a
path past the synchronizers into 211 registers in functional mode, which the
check reads as a failed synchronizer. The mend belongs in synthesis, which
must keep the bypass as a plain two-way select. The record check fails
because ``runs/signoff.csv`` has no row yet, which a full run with
``--record`` writes once the crossing check passes. Both stand in the
project's pending list.
