r17t: scan hops with their own hold margin
==========================================

r17's tree stage left 8,211 hold cells, and 7,890 of them end on an SI pin
(r17 record). A scan hop runs from one flop's QN straight to the next
flop's SI, so its only delay is the clock-to-output, and with the 20 ps hold
margin of the tree stage almost every hop needs a cell, inside one leaf as
well as across leaves. Each such cell toggles with its flop's data in
functional mode. Routing can hardly lower a hop's delay, since the hop has
no logic and a short wire.

r17t runs the leg from r17's placement (the same placement database, copied)
with the flow of commit 0bdec44, which the next commit took back out of the
flow until a whole run with it passes. The functional hold passes of the tree,
route and ECO stages leave the scan inputs out by a hold false path, and a
last pass repairs them with a margin of 5 ps (``shift_hold_margin``). Case
analysis on ``scan_en`` does not serve, since the flops' hold checks on SI
are not all conditioned on SE: a first attempt with ``scan_en`` held at 0
found the same 9,805 hold endpoints as r17.

.. list-table::
   :header-rows: 1

   * - figure at the tree stage
     - r17
     - r17t
   * - hold endpoints in the first pass
     - 9,805
     - 2,025
   * - hold cells in the database
     - 8,211
     - 637
   * - hold cells ending on an SI pin
     - 7,890
     - 307
   * - worst hold at the stage, FF and SS
     - +18.6 ps, +38.6 ps
     - +5.0 ps, +15.4 ps
   * - setup at SS
     - +3.7 ps
     - +3.9 ps

The route stage's database has 6,319 fewer nets than r17's (112,365 against
118,684). After the route stage the ECO stage's own timing read setup
+3.9 ps and hold -1.4 ps at FF, which its repair then takes up.

The ECO stage then stopped in its setup repair, before any wire was
touched::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_block_lms/place7999/Y' and net 'u_block_lms/net7998' at grid (208335, 133665): found route to 1 pins, expected 80
    Error: eco.tcl, 46 RSZ-0074

The net is an 80-pin net of the placement stage's repair. The same stage
ran through in r17, where it repaired slew first. The cause was not traced.

Not run
-------

The ECO, final and sign-off stages of r17t, so its final hold and its power
on the heavy window are not known. The trial ran at 6 threads beside r17,
from a placement copied out of r17's build folder.
