r18t: scan hops with their own margin, and skew trims up to the median leaf
==========================================================================

The power of r17 on the heavy window has two parts that toggle at the clock
rate and do no work for the function. The 735 skew trims (BUFx4, SLVT), which
bring every early leaf up to the latest tenth of leaves, drew 3.55 mW. The
8,826 cells of hold repair, most of them on scan hops, drew 1.04 mW. Both
figures are sums over ``power/instances.tsv`` of r17's sign-off, by the
instance names that the flow gives (``clock_trim_*``, ``hold*``).

r18t runs the leg from r17's placement (the same database, byte for byte)
with the flow of commit 2553628 and three changes:

- The scan inputs are left out of the functional hold passes of the tree,
  route and ECO stages and repaired after them with a 5 ps margin, as in
  r17t (plan, Scan chains).
- Leaves are trimmed up to the median leaf, not the latest tenth
  (``cts_trim_percentile`` 0.5, plan, Clock tree).
- The ECO stage's setup repair does not buffer (``-skip_buffering``), since
  its buffering stopped r17t with RSZ-0074.

The tree and route stages ran at 6 threads and the ECO and final stages at
4, beside r18. The ECO stage found nothing to mend (``ECO: setup 2.9 ps,
hold 0.9 ps, 0 slew and 0 capacitance misses``) and kept the routed
database, so its changed setup repair did not run.

.. list-table::
   :header-rows: 1

   * - figure
     - r17
     - r18t
   * - skew trims at the tree stage
     - 735
     - 136
   * - leaf arrivals at the tree stage, SS
     - 326.2 to 363.9 ps, skew 37.7 ps
     - 312.0 to 363.9 ps, skew 51.9 ps
   * - cells of hold repair in the routed database
     - 8,826
     - 2,595
   * - cell area at the route stage
     - 23,751 um2
     - 23,042 um2
   * - setup at SS
     - +5.1 ps
     - +2.9 ps
   * - hold at FF and SS
     - +11.7 ps, +40.3 ps
     - +0.9 ps, +10.4 ps
   * - clock skew, insertion (``check-clock``)
     - 34.0 ps, 333.8 ps
     - 44.2 ps, 332.3 ps
   * - port registers about the mean, worst corner
     - 19.3 ps
     - 25.5 ps (FF)
   * - clock pin slew at TT
     - 39.7 ps
     - 39.9 ps
   * - power at TT, heavy window
     - 76.53 mW
     - 73.87 mW
   * - clock, sequential, combinational, macro, leakage
     - 14.05, 16.02, 26.53, 19.93, 1.15 mW
     - 12.02, 16.08, 25.85, 19.93, 1.15 mW
   * - IR drop of the leg, worse rail
     - 0.68%
     - 0.70%

The leg figures are from ``signoff run signoff/rgc.toml --only
power,clocks,slack,electrical,ir`` on the trial's final database, where all
five checks passed, and from ``scripts/check_clock.tcl`` on it. The power
at the route stage was the same (73.872 mW against 76.5 mW for r17's route
stage).

By instance at the route stage, the trims fell from 3.55 to 0.66 mW and the hold cells from
1.04 to 0.40 mW. The level and leaf buffers rose by 0.48 and 0.27 mW,
since each level buffer now drives leaf inputs (BUFx12f) where it drove the
input of a trim buffer, and the clock gates by 0.12 mW. The net gain is
2.66 mW, and the leg stays 0.17 mW over its goal of 73.7 mW. At the same
spread of current the stack's VDD drop would scale from 1.121% to about
1.082%, against 1.08%.

Weaknesses
----------

- Hold at FF is +0.9 ps, on a path inside the model
  (``u_model/product_sum_b[1][61]_reg`` to ``u_model/reduced_sum[1][16]_reg``).
  The ECO stage mends only a miss, and here the routed database met hold by
  0.9 ps, so no hold margin was added after routing. Flat timing of the
  stack was not run on this leg.
- The ECO stage's setup repair without buffering has not run on a design
  that needed it in the trial itself. It ran in a second ECO of the trial
  (below), where buffer removal then crashed.
- The trial ran at other thread counts than ``make signoff`` (8), so a
  whole run will not give these figures exactly.

A second ECO
------------

The ECO stage ran again on the trial's routed database with its
nothing-to-mend rule asking for hold by the ECO's own 5 ps margin
(``eco_hold_margin``). Its setup repair then crashed in buffer removal,
again on trees built from the global routes read back from the routed
database::

    [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove CloneMove
    Signal 11 received
     3# rsz::Resizer::stitchTrees(...)
     6# rsz::UnbufferMove::doMove(sta::Path const*, float)

With buffer removal and gate cloning also left out, so that the ECO's setup
repair only resizes, the stage went through its repairs. Setup repair,
which counts the inputs' 40 ps margin, began at -5.1 ps on a stream input
(``u_stream_in/obs_in_q[8]_reg``) and ended at +5.3 ps after 16
threshold-voltage swaps. Hold repair went from +0.9 ps to +4.8 ps with 11
hold buffers. Both changes are in the ECO stage of the flow on main.

Not run
-------

The stack, flat timing, views, DRC, LVS and the rest of the leg's sign-off
on this trial.
