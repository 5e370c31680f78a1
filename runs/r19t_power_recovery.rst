r19t: power recovery by downsizing in the ECO stage
===================================================

r19t is a trial of OpenROAD's power recovery, which downsizes cells and
moves them to a slower threshold where a path has slack. It ran on the
routed database of trial r18t (r17's placement, the flow of commit
796a421), with the ECO stage of commit 00acae5 and one extra step after
the setup repair::

    repair_timing -recover_power 100 -setup_margin $eco_setup_margin -verbose

The rest of the stage, the final stage and the sign-off's ``power`` check
ran as on main, at 4 threads.

Result
------

::

    [INFO RSZ-0141] Resized 3087 instances.
    clk     2.67      (setup slack after recovery, ps; 5.28 before it)
    figures: power_mw=73.751

Downsizing 3,087 cells took 0.12 mW off the heavy window (73.87 mW in
r18t) and 0.1% of the area. The clock group was the same (12.02 mW), and
the combinational group fell from 25.85 to 25.73 mW. The final stage then
reported setup at -6.55 ps (``u_block_lms/shifted_q[10]_reg/D``) and 801
pins over their slew limit, the worst by 113 ps at the inputs of block-LMS
and capture gates that recovery had left behind smaller drivers. The ECO
stage's ``repair_design`` runs before the recovery step, so nothing
mended those nets.

.. list-table::
   :header-rows: 1

   * - figure
     - r18t
     - r19t
   * - power on the heavy window
     - 73.87 mW
     - 73.75 mW
   * - combinational group
     - 25.85 mW
     - 25.73 mW
   * - setup at SS, final stage
     - +2.9 ps
     - -6.55 ps
   * - pins over the slew limit
     - 0
     - 801

The step is not taken into the flow. The 0.12 mW it can give is less than
the 0.17 mW that r18t lacks, and the slew repair that it would need puts
buffers back. The recovery found 3,087 cells that it could change, out of
about 100,000 logic cells, and we have not traced why it left the rest.

Not run: the rest of the sign-off on this database, and the IR drop.
