Clock tree and routing at four matrices
=======================================

Run route-mc4 took the four-matrix placement (place-mc4) through the clock
trees, global and detailed routing, fill, extraction and GDS. It was the
first run of these stages and set how the SRAM clocks are built, the skew
limit of the tree and the hold margin.

SRAM clocks
-----------

Design review R6 asks that each SRAM be clocked 0 to 40 ps before every flop
that drives its inputs. The SRAM clock pins are taken off the clock before
the tree is built. Afterwards each SRAM gets a buffer of its own beside its
clock pin, hung on a tree net within 80 um, and the net and the buffer size
are chosen by timing each candidate at both corners.

With the stock tree and one buffer size, 14 of the 18 SRAMs could not be
placed in the window. The driving flops of an SRAM spread over 18 ps at FF
and 21 ps at SS, so the window at SS was only 19 ps wide, and the tree nets
near the SRAMs in the north and south rows arrived at the wrong time. A skew
limit of 10 ps on the tree, six buffer sizes from BUFx2 to BUFx8, and a
second pass after legalizing brought all 18 into the window.

.. list-table::
   :header-rows: 1

   * - tree
     - SRAMs in the window
     - hold buffers at the tree
     - worst setup at SS (ps)
   * - stock, one buffer size
     - 4 of 18
     - 1,461
     - +21.8
   * - skew limit 10 ps, six sizes, two passes
     - 18 of 18
     - 1,680
     - +20.8

On extracted wires every SRAM led all its drivers, by 0 to 35 ps at SS and
3 to 20 ps at FF.

Hold buffers
------------

Hold repair with a 10 ps margin inserted 1,680 buffers after the tree and
1,997 more on the global routes, 3,677 in all. About 15 chains sit on SRAM
inputs. Nearly all the rest pad scan paths (a flop's QN into the next SI),
where neighbours in a chain hang on different leaves. The tree is about
150 ps deep at FF, and where two such flops share little of it, the 5% early
and late derates alone part them by up to 15 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup at SS (ps)
     - TNS (ps)
     - worst hold at FF (ps)
   * - clock tree, estimated wires
     - +20.8
     - 0
     - +10.0
   * - global route
     - +15.2
     - 0
     - +8.2
   * - extracted, the flow's timer
     - +19.1
     - 0
     - -1.4
   * - sign-off, slack check
     - +27.6
     - 0
     - +1.4

Global routing left no gcell edge over its real track count (51 edges were
over the capacity less the 25% reserve, each with free tracks). Detailed
routing ended with no violations after seven iterations. The design had
43,412 standard cells, 21,047 um2 of cells and macros and 49% utilization.
The 56 cells that the later kit release bars are 0.04% of the 144,812
instances, against the 5% that the ECO may change.

The worst sign-off hold path runs from ``scan_in[4]`` to the first flop of
its chain, with 1.4 ps to spare, and four more paths were under 7 ps. The
hold margin was therefore raised to 15 ps for the next run. Sign-off's
structure check passed, and the crossing check failed on the reset bypass,
which the six-matrix record describes.
