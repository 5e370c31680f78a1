r04: placement of the committed RTL, CI flow
============================================

``make flow-ci flow-image`` from an empty build folder on commit 08ec150
(RTL of ba970dc, flow settings of eb1ca60), 8 threads: synthesis,
floorplan, power grid, placement with setup repair, the flow checks, the
floorplan check and its failure demonstration, and the early sign-off run.
It took 17 min 34 s, which sets the flow's share of CI.

::

    cells         107858 cells   13529.8 um2
    LVT            97859 cells     90.7%
    SLVT            9999 cells      9.3%
    Floorplan: 14389 um2 of cells and 7725 um2 of macros at 54% give a core of 256.18 x 160.11 um
    [INFO RSZ-0094] Found 109 endpoints with setup violations.
           0* | ... |  -26.782 |      -75.7 |    -1669.9 |    109 | u_fast_loop/step_q\[0\]\[47\]_reg/D
        final | ... |    0.534 |        0.0 |        0.0 |      0 | u_farrow/interp_value\[4\]_reg/D
    Design area 22140 um^2 54% utilization.
    Placed: 110724 cells, SLVT 4.5% of them
    tns max 0.0
    wns max 0.0
    FLOORPLAN CHECK PASS
    SIGNOFF PARTIAL rgc (not signed off): 5 passed

Worst paths after placement, slow corner, ideal clocks:

::

    u_farrow/t0[5]_reg/QN             u_farrow/scaled_low[26]_reg/D      0.70
    u_farrow/p1[1]_reg/QN             u_farrow/c1[19]_reg/D              1.53
    u_farrow/scaled_high[9]_reg/QN    u_farrow/interp_value[4]_reg/D     2.26

.. list-table::
   :header-rows: 1

   * - figure
     - r03
     - r04
   * - worst slack before setup repair (ps)
     - -14.2
     - -26.8
   * - endpoints short before repair
     - 21
     - 109
   * - worst slack after placement (ps)
     - 0.0
     - 0.0
   * - placed cells
     - 110,608
     - 110,724
   * - cell area with macros (um2)
     - 22,133
     - 22,140

The committed fast loop sits 13 ps further from closure before repair than
the working copy of r03, and repair still closes it with three resized cells
and six buffers. The early run passed lock, taps, constrained, exceptions
and sdc on the placed database. The floorplan check passed and refused a
capture SRAM turned R90, once in the settings and once in the database.

Not run here: clock tree, hold, shift-mode timing, the fast corner and
routing. The Farrow's last stages are the least margin in the block.

The picture is ``runs/img/rgc_placed_r04.png``.
