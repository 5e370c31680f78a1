Integration notes
=================

``rgc`` is delivered as a hard macro with the views below, built by ``make
views`` from the final database into ``build/flow/rgc/views/``. The chip
stacks four copies north to south as ``rgc_quad``, and the notes here hold
for that stack and for any other top.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rgc.lef``
     - abstract with pins and obstructions, signal pins on M4 (east and west
       edges) and M5 (north and south edges), supply
       pins ``VDD`` and ``VSS`` as M7 straps
   * - ``rgc_ss.lib``, ``rgc_tt.lib``, ``rgc_ff.lib``
     - timing models at SS, TT and FF, each written in a session that loaded
       only its own corner
   * - ``rgc_ss_min.lib``, ``rgc_tt_min.lib``, ``rgc_ff_min.lib``
     - the early clock-to-output of each corner, read with
       ``read_liberty -min`` beside the model of the same corner
   * - ``rgc.v``, ``rgc.spef``
     - final netlist and extracted parasitics, for flat timing of a top
   * - ``rgc.sdc``
     - functional-mode constraints of the block
   * - ``rgc.gds``
     - layout, with the SRAMs as empty cells to be filled from the kit

The models were written without the ports' driving cell, so a top adds its
own drivers. They were written with ``test_mode`` free, so they carry the
arcs from each chain's last flop to ``scan_out`` as well as the functional
arcs. ``scan_out`` is low in functional use, through an AND with
``test_mode`` after each chain. Their setup and hold values include the block's 5% OCV derates
(10% on the SRAMs), and their clock-to-output is nominal, to be derated by
the top like any cell. The SRAMs have a typical view only, so every figure
that rests on them is an estimate.

Clocks and port timing
----------------------

Port budgets count from the mean clock arrival at the block's registers, not
from the clock pin. Each model states its arcs from the clock pin, so a top
that balances its tree to the legs' clock pins needs no further allowance.
The minimum budget of every port is 0 ps, so each leg pads its own inputs for
hold against data that arrives with the mean clock. Between abutted legs the
launching leg's clock-to-output adds to that margin. The flat timing of
``rgc_quad`` (``make flat-timing``) lists these paths at both corners.

Abutment
--------

``sync_in`` and ``ring_in_*`` on the south edge sit at the same x offsets as
``sync_out`` and ``ring_out_*`` on the north edge, so the north pins of one
copy land on the south pins of the copy above it when the die edges meet.
The west edges are flush, so each leg's front-end DSP still abuts it. The
18 x 18 um north-west keep-out holds no cells and no wiring on M1 to M7.

Power
-----

The block's supply pins are the M7 straps. The chip's M8 and M9 grid lands on
them. Static IR drop is shared between the levels, 0.8% inside ``rgc`` and
1.2% in the grid above it, because the two drops add.
