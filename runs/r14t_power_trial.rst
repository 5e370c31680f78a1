r14t: trial builds of the release 1.1 power recovery
====================================================

Two trial builds judged the power recovery of the plan (rgc plan, Power
recovery) before the release run. t1 is the RTL, synthesis and clock-tree
scripts that became commit 1e52805, without the scan chain reorder, built to
the final database, with the command's ``power`` and ``ir`` checks on the
heavy window. t2 restarts from t1's placement with the reorder added and
runs only the clock-tree stage. Neither ran the rest of sign-off, so their
slack, DRC and LVS are not figures of this record.

Hold buffers at the tree stage
------------------------------

The 6,565 buffers of r11's tree stage were located first, on r11's database
by the path of each buffer's load. The log counts 6,565 and 177 in two
passes. The database holds 9,563 repair cells, since the route and ECO
stages add more:

.. list-table::
   :header-rows: 1

   * - class
     - buffers
   * - scan hop, QN of one flop to SI of the next
     - 8,048
   * - register to register, functional mode
     - 693
   * - SRAM inputs (50 ps of hold in the SRAM view)
     - 518
   * - clocked input ports (40 ps input hold margin)
     - 270
   * - ``scan_in`` ports
     - 34

A scan hop has no logic, only clock-to-Q, so each hop between two leaves of
the tree with more than about 20 ps of skew between them needs delay. The
chains were stitched by location at placement, before the tree existed, and
6,089 of their hops crossed from one leaf to another. The fix is in the chain
order: at the tree stage, before timing repair, each chain is reordered so
that it visits the flops of one leaf before it moves on (``flow/cts.tcl``,
SCAN CHAIN ORDER). On r11's placement that cut the hops across leaves from
6,089 to 1,607 and the repair cells from 9,563 to 8,660, with setup at SS
from -0.60 to +8.59 ps and hold at FF from +15.03 to +19.30 ps at that stage.

.. list-table::
   :header-rows: 1

   * - figure at the tree stage
     - r13
     - t1
     - t2 (t1 with the reorder)
   * - hold repair, two passes
     - 6,565 + 177
     - 3,279 + 130
     - 113 + 5
   * - scan hops across leaves
     - 
     - 6,245
     - 1,586
   * - cell area
     - 
     - 23,604 um2
     - 23,497 um2
   * - setup TNS at SS
     - 
     - 
     - -0.6 ps

t1 needs fewer hold buffers than r13 before the reorder. Its banks sit behind
191 gates, so the tree and the chains differ from r13's, and the share of
each cause in that drop was not traced.

Clock arrivals
--------------

Synthesis of t1 gave 107,703 cells with 191 clock gates over 6,179 flops.
At the tree stage of t1 the ``clk`` late arrivals at SS averaged 339.0 ps
and spread from 328.0 to 362.9 ps. The latest pins are the gated SRAM clocks
(coefficient store 362.9 ps, capture banks 353 to 358 ps), against a mean of
318.4 ps and a latest pin of 333.4 ps at r13's tree stage, which routed to
309.1 ps. The gate adds its delay less that of the buffer copy it replaces.
t2 gave the same arrivals. The insertion delay limit of 350 ps is judged on
the routed database, in the release run.

Power and IR drop
-----------------

t1 on the heavy window, against r14 (release 1.0 on the same window):

.. list-table::
   :header-rows: 1

   * - group (mW at TT)
     - r14
     - t1
   * - clock
     - 15.54
     - 14.16
   * - sequential
     - 17.96
     - 16.03
   * - combinational
     - 27.39
     - 26.63
   * - macro (14.5 assumed included)
     - 38.74
     - 19.93
   * - leakage
     - 1.14
     - 1.15
   * - total
     - 99.63
     - 76.75

.. list-table::
   :header-rows: 1

   * - unit (mW, without the 14.5 mW assumed)
     - r14
     - t1
   * - ``u_capture``
     - 14.06
     - 1.08
   * - clock tree
     - 13.09
     - 11.34
   * - ``u_model``
     - 13.07
     - 12.92
   * - ``u_block_lms``
     - 12.61
     - 11.87
   * - ``u_fast_loop``
     - 7.49
     - 7.20
   * - ``u_farrow``
     - 5.12
     - 5.06
   * - ``u_delay_obs``
     - 4.56
     - 3.61
   * - ``u_delay_res``
     - 4.39
     - 2.52
   * - ``u_coef_store``
     - 3.49
     - 0.19
   * - ``u_basis``
     - 3.47
     - 3.35
   * - ``u_correlator``
     - 1.16
     - 1.04
   * - hold buffers
     - 1.10
     - 1.12

::

    rgc       VDD 0.685% (4.79 mV, worst at clk_branch_4_1)
    rgc       VSS 0.685%

The SRAM gates took 18.8 mW of macro power, the probe stop most of the
difference between the two delay lines, and the load-condition gates 1.4 mW
of clock and 1.9 mW of sequential power. The model, the block-LMS engine and
the interpolator hardly move: their banks load once a sample in the window,
and the products behind them switch at that rate. The leg meets its goal of
0.72% on both rails. The stack's drop scales with the leg's current, so at
76.75 mW a leg and bumps 40 um apart it is expected at about
1.459% x 76.75 / 99.63 = 1.12% on VDD, over the goal of 1.08% and within the
1.2% share. The release run measures it.

Power and IR drop rest on the SRAMs' typical view and are estimates.
