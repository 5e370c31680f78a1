r03: delay-targeted mapping, LVT first, setup repair at placement
=================================================================

r02 left 449 endpoints short in the model, fast loop and basis. Two causes
were found and fixed together.

- The RTL (commit ba970dc, here run from a working copy of it in which the
  model and fast loop were part way through that change): a high-fanout
  select in front of the model's multipliers, carry chains in series in one
  stage, and a fast-loop gain step rounded, shifted and added in one cycle.
- The mapping: the platform's ABC speed script ignores ``-D`` and maps every
  module to its own deepest path. Module-level trials of the model showed the
  same RTL at -119 ps with that script and at -45 ps with ABC's own script and
  a 650 ps target. It also sized most cells to RVT, against the plan's LVT as
  the main flavour.

Trial before the change
-----------------------

The r02 netlist's RTL, mapped with ABC's own script at 650 ps on LVT and
SLVT only, and placed without setup repair, read -109.8 ps (model -89,
fast loop -110, block-LMS engine -36). ``repair_timing -setup`` on that
placement then reached -41.6 ps and a TNS of -4.1 ns, with 1,258 cells
resized (1,040 of them Vt swaps) and 186 buffers. That trial fixed the flow
settings now in ``flow/synth.tcl``, ``flow/platform.tcl`` and
``flow/place.tcl``.

This run
--------

``make flow-place`` with the new RTL and settings, 8 threads.

::

    cells         107819 cells   13528.1 um2
    LVT            97815 cells     90.7%
    SLVT           10004 cells      9.3%
    Floorplan: 14387 um2 of cells and 7725 um2 of macros at 54% give a core of 256.18 x 160.11 um
    [INFO RSZ-0094] Found 21 endpoints with setup violations.
           0* | ... |  -14.234 |      -32.5 |      -59.0 |     21 | u_farrow/scaled_high\[26\]_reg/D
        final | ... |    0.856 |        0.0 |        0.0 |      0 | u_farrow/scaled_high\[26\]_reg/D
    Design area 22133 um^2 54% utilization.
    Placed: 110608 cells, SLVT 4.5% of them
    tns max 0.0
    wns max 0.0

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r03
   * - cells after synthesis
     - 111,240
     - 107,819
   * - LVT, RVT, SLVT after synthesis
     - 16%, 48%, 36%
     - 91%, 0%, 9%
   * - worst slack before setup repair (ps)
     - -170.7
     - -14.2
   * - worst slack after placement (ps)
     - -170.7 (no repair)
     - 0.0
   * - TNS (ns)
     - -18.5
     - 0.0
   * - placed cells
     - 116,064
     - 110,608
   * - core (um)
     - 260.50 x 162.81
     - 256.18 x 160.11

Before repair, only the Farrow's output stages missed (21 endpoints, worst
-14.2 ps). Repair resized two cells and added five buffers. The Farrow is
left as written, so its last stage is the least margin in the block (+1 ps
after repair), and it is the first place to look once the clock tree adds
skew.

Not checked here: hold, the clock tree, the shift mode and the fast
corner, which the flow reaches only at the clock tree stage.

The picture is ``runs/img/rgc_placed_r03.png``: the data flow runs from the
residual-path delay line (south-west) through the Farrow and basis to the
model and the fast loop at the east edge, and the block-LMS engine sits on
both sides of the capture band whose SRAMs it reads.
