Sign-off of the layout with the new reset synchronizers
=======================================================

Run signoff-mc6c is ``signoff run signoff/mxe.toml -j 6`` on the routed
layout of run route-mc6c (RTL of commit 00d110e, bench of commit 2522f8b).
It took 47 minutes and passed every check:

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 636 s
   PASS  slack        42 of 42 items passed, 777 s
   PASS  bench        12 of 12 items passed, 847 s
   PASS  coverage     3 of 3 items passed, 1084 s
   PASS  ir           2 of 2 items passed, 2020 s
   PASS  drc          3 of 3 items passed, 2775 s
   PASS  mutants      2 of 2 items passed, 2796 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mxe: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

The synchronized main reset now reaches the ports through ordinary
register-to-output paths, and sign-off times them at SS:

.. code-block:: text

   slack max output setup  0.210661  coef_valid  u_reset_sync.domain_n$_DFF_PP0_/QN
   slack max output setup  0.217237  op_ready    u_reset_sync.domain_n$_DFF_PP0_/QN
   slack max output setup  0.227896  fill_ready  u_reset_sync.domain_n$_DFF_PP0_/QN
   slack max output setup  0.263205  cost_valid  u_reset_sync.domain_n$_DFF_PP0_/QN

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-mc6b
     - signoff-mc6c
     - limit
   * - worst setup slack, func at SS
     - +31.8 ps
     - +49.6 ps
     - 0
   * - worst setup slack, shift at SS
     - +257.5 ps
     - +321.1 ps
     - 0
   * - worst hold slack, both modes at FF
     - +11.1 ps
     - +9.4 ps
     - 0
   * - port register skew from the mean arrival
     - 26.8 ps
     - 15.8 ps
     - 50 ps
   * - clock slew at register pins, TT
     - 28.4 ps
     - 27.2 ps
     - 60 ps
   * - static drop
     - 1.37% (9.6 mV)
     - 1.37% (9.6 mV)
     - 3%
   * - workload power (macros 129.3 mW)
     - 142.3 mW
     - 142.1 mW
     - 
   * - placed cells (taps, fill and decaps aside)
     - 52,551
     - 52,611
     - 
   * - router and judged DRC violations
     - 0 and 0
     - 0 and 0
     - 0
   * - lines and branches covered
     - 100% and 100%
     - 99.6% and 99.5%
     - 90%
   * - mutants caught, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 85%, 70%

The worst hold path is a scan shift path between two register-file flops on
different clock leaves. The SRAM inputs keep at least 132 ps of setup slack
at SS.

Three lines are not covered: the scan-mode clear of the reset synchronizer.
The bench runs every case with ``scan_mode`` at 0, as the interface requires
for function, and the scan shift simulation holds both resets inactive, so
no simulation asserts a reset in scan mode.

The rtl check proved all but 337 of 30,512 compare points, which rest on
20,000 random cycles (the lanes' partial products, restructured by
synthesis). The DRC deck ran on 98 of the die's 486 windows, and the 91,649
markers in the 14 rules that stock blocks also break are not judged. The
SRAMs have no layout and count as black boxes in DRC and LVS. Power and drop
rest on the typical-only SRAM model and the macro powers of the
specification, so they are estimates. The two mutants that survive are the
same as in signoff-mc6b and change no port.

Run signoff-mc6c2 repeated the whole run after the timing views changed
the shared constraint file (commit 949ede9) and the configuration was split
into ``mxe.toml`` and ``mxe_common.toml`` (commit 4699121). It took 49
minutes, gave ``SIGNOFF PASS mxe: 29 passed`` and the same figures.
