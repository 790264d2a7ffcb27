Matrix count
============

The register file's matrix count sets most of the area and none of the
throughput. It was to be chosen from 3 to 6 after the first synthesis, as
the count whose placed cell count comes nearest 50,000.

The first synthesis of the four-matrix RTL gave 34,430 cells (7,564 flops,
300 clock gates, 3,794 buffers and inverters, 22,752 logic cells), 5,398 um2
of standard cells and SLVT at 4.4%. The same RTL at other counts gave:

.. list-table::
   :header-rows: 1

   * - matrices
     - synthesized cells
     - flops
     - placed cells (run)
     - worst setup slack after detailed placement
   * - 3
     - 30,850
     - 6,537
     - not placed
     - 
   * - 4
     - 34,430
     - 7,564
     - 38,045 (place-mc4)
     - +27.0 ps
   * - 5
     - 36,189
     - 8,591
     - 39,832 (place-mc5)
     - +10.2 ps
   * - 6
     - 39,560
     - 9,618
     - 43,687 (place-mc6)
     - +18.4 ps

Placement adds the scan flops' extra area, the scan enable tree and repair
buffers, about 3,600 to 4,100 cells. The clock tree and hold repair come
later. A trial tree run at four matrices inserted about 900 hold buffers,
and the plan expects up to 4,000 on the SRAM inputs, so six matrices lands
between about 45,000 and 49,000 cells after routing, nearest 50,000. Five
would land 4,000 lower. ``MATRIX_COUNT`` is therefore 6.

Six matrices also make the core tall enough for the planned coefficient
stack. At four matrices the derived core was 168.5 um high, under the
172 um that two stacked 84 um macros need, so the flow placed them as a
facing pair in the middle band. At six the core is 264.6 um by 175.0 um and
the stack stands at the east edge with its pins facing east.

The slack at six matrices stays positive. The worst paths after detailed
placement end in the lanes (accumulator readout into the EX2 result, and the
operand selects into the multiplier's first stage), as at four.
