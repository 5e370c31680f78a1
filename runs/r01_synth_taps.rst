r01: first synthesis and the number of model taps
==================================================

Synthesis of the full RTL (commit 1085045) with ``flow/synth.tcl`` at each
allowed ``MODEL_TAPS``, to choose the value that comes nearest the planned
50,000 placed cells. The four-tap netlist is the flow's own run; the three-
and five-tap netlists came from the same script with ``-G MODEL_TAPS=N``
added to ``read_slang``. Yosys 0.69, ASAP7 SS Liberty, LVT, RVT and SLVT
allowed, ABC with the platform's speed script.

.. list-table::
   :header-rows: 1

   * - ``MODEL_TAPS``
     - cells
     - flops
     - cell area (um2)
     - with macros (um2)
     - SLVT share
   * - 3
     - 105,815
     - 9,917
     - 13,064
     - 20,789
     - 26.2%
   * - 4
     - 117,930
     - 11,050
     - 14,539
     - 22,264
     - 24.0%
   * - 5
     - 126,235
     - 11,836
     - 15,578
     - 23,303
     - 23.6%

No value comes near 50,000 cells. Each tap adds about 10,000 cells (six
14 x 12 multipliers in the model and three more coefficient words in each
of the active, shadow and working sets), while the fast loop (about 29,000
cells), the block-LMS engine (about 14,000) and the basis, Farrow and delay
lines do not depend on it. The function is kept whole at the plan's four
taps.

The mapped multipliers explain most of the gap to the plan's estimate of
6,500 um2. Without a full-adder map, ABC builds each 12 x 14 partial-product
array from two-input cells, about 1,200 cells a multiplier with its
pipeline registers, and the block has 24 in the model, 12 in the fast loop,
9 in the block-LMS engine, 3 in the Farrow and 10 in the basis.

Cell counts are as Yosys's ``stat`` reports them, including buffers and tie
cells. The floorplan was derived from the four-tap area (r02).
