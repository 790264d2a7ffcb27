Placement at six matrices
=========================

Run place-mc6 took the six-matrix netlist (39,560 cells) through the
floorplan, global placement with scan stitching, and detailed placement, at
four threads. Every flow check passed: no unconstrained endpoint, no
constraint that matches nothing, every macro legal, every supply pin
connected. The die is 268.92 um by 179.28 um, with 46% utilization at the
floorplan and 46.9% after detailed placement.

.. image:: ../doc/images/mxe_placed.png
   :alt: placed layout, run place-mc6
 Scan_en reaches all 10,042
scan-enable pins with at most 35 loads a net.

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup slack at SS (ps)
     - TNS (ps)
     - cells
   * - global placement
     - 0.0
     - 0
     - 
   * - detailed placement
     - +18.4
     - 0
     - 43,687

The worst paths all end in the first multiplier stage of the lanes. The
operand select register drives 22 loads and takes 126 ps, then the 24-way
select, the partial product and three levels of full adders follow:

.. code-block:: text

   Startpoint: u_issue.ex1_select_a[77]$_DFF_P_
   Endpoint: g_lane[4].u_lane.product_low[19]$_DFF_P_
       22   23.43  126.01  126.01 ^ u_issue.ex1_select_a[77]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
       15   12.29   88.45  390.52 ^ _49986_/Y (AND5x1_ASAP7_75t_SL)
        1    1.51   89.58  548.87 v _50447_/SN (FAx1_ASAP7_75t_R)
                         918.81   data arrival time
                         937.19   data required time
                          18.38   slack (MET)

The clocks are ideal here and the parasitics estimated from placement, so
the tree's skew and the routed wires will move this figure. The select
registers' fan-out is the first place to look if it falls below zero after
the tree. The placer's final overflow was 0.099, and routing has not run.
