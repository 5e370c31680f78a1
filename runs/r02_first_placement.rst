r02: first placement of the full RTL
====================================

The flow through placement (``make flow-place``) on the four-tap netlist of
r01: floorplan derived from the synthesized area, macros placed by query,
power grid, scan flops swapped in, timing-driven global placement, scan
stitching, ``repair_design`` and detailed placement, 8 threads. Clocks are
ideal and wire loads come from the placement. The slow corner is SS, 0.63 V,
100 C with 5% derates and 25 ps of setup uncertainty.

Floorplan
---------

``flow/rgc/floorplan.tcl`` took 15,124 um2 of cells (the synthesized area
with every flop at its scan flop's size) and 7,725 um2 of macros at 54%
and 1.6:1, a core of 260.50 x 162.81 um (die 262.66 x 164.97 um). The
plan's first estimate of 205 x 128 um rested on 6,500 um2 of cells. The
floorplan stage moved the 6,514 SLVT cells with the most slack to LVT,
which brought SLVT from 35.9% to 30.0% of cells.

::

    Floorplan: 15124 um2 of cells and 7725 um2 of macros at 54% give a core of 260.50 x 162.81 um
    [INFO IFP-0102] Core area:                        42411.354 um^2
    Design area 23015 um^2 54% utilization.

Timing
------

::

    tns max -18540.4
    wns max -170.7
    u_model/pair[1][25]_reg/D (SDFHx1_ASAP7_75t_L)  ...  -170.7 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - unit
     - failing endpoints
     - worst slack (ps)
   * - ``u_model``
     - 175
     - -170.7
   * - ``u_fast_loop``
     - 228
     - -64
   * - ``u_basis``
     - 46
     - -27

Every other unit, every port budget and every crossing bound meets. The
worst path starts at ``u_model/real_products_reg``, the select that tells
each time-shared multiplier whether it forms the real or the imaginary pair.
It fans out to 44 loads through a buffer tree that takes 270 ps, and then
about 25 levels of logic reach the pair register. The first placement of
the day, before the floorplan and SLVT cap were settled, read -186.4 ps on
the same path.

Cause and fix
-------------

The cause is in the RTL: a high-fanout select in front of the datapath,
and a carry-propagate add behind a compressor in the same stage. The fast
loop's worst path is the gain update, which formed the rounded and shifted
step and added it to the gain in one cycle. The fixes are in r03: the select
replicated per multiplier group, the pair add split, and the gain step
formed before the update cycle.

The picture is ``runs/img/rgc_placed_r02.png``, coloured by unit.
