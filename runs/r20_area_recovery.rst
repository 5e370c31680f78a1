r20: Booth multipliers, the 1.2 outline and placement at SS
==========================================================

r20 takes release 1.2 from 1.1's RTL (commit 00acae5) to its RTL freeze at
commit 56b0c44. It is a set of synthesis and placement runs on this machine
at 8 threads, each in its own build folder, with the flow of the commit
named in each step. Synthesis is the flow's own (``make flow-synth``), and
``scripts/synth_units.py`` sums its hierarchical stat report by unit.

Synthesis by unit
-----------------

The 1.1 column is the RTL of 00acae5 synthesized here again, and its total
matches the 107,696 cells that r19 synthesized. The 1.2 column is the frozen
netlist (56b0c44). Areas are cell areas without the SRAMs, in um2.

.. list-table::
   :header-rows: 1

   * - unit
     - multipliers 1.1
     - multipliers 1.2
     - cells 1.1
     - cells 1.2
     - area 1.1
     - area 1.2
   * - model
     - 24 (2,365 um2)
     - 24 (1,695 um2)
     - 35,014
     - 28,150
     - 4,232
     - 3,562
   * - fast loop
     - 12 (1,548 um2)
     - 9, three flattened (548 um2 in the other six)
     - 24,766
     - 18,339
     - 3,030
     - 2,351
   * - block-LMS engine
     - 9 (982 um2)
     - 9 (680 um2)
     - 21,735
     - 18,723
     - 2,816
     - 2,515
   * - basis generator
     - 3 (497 um2)
     - 3 (326 um2)
     - 8,057
     - 6,255
     - 1,005
     - 833
   * - Farrow
     - 3 (298 um2)
     - 3 (213 um2)
     - 6,905
     - 6,105
     - 905
     - 819
   * - correlator
     - 0
     - 0
     - 3,989
     - 3,989
     - 523
     - 523
   * - delay lines, capture, coefficient store
     - 0
     - 0
     - 5,265
     - 5,269
     - 764
     - 765
   * - registers, ring, CDC, sync, stream inputs, resets, top
     - 0
     - 0
     - 1,965
     - 1,965
     - 279
     - 279
   * - total
     - 51 (5,689 um2)
     - 48
     - 107,696
     - 88,795
     - 13,553
     - 11,646

Three trials on the way, each with the same flow:

.. list-table::
   :header-rows: 1

   * - trial
     - RTL
     - cells
     - area (um2)
   * - 12a
     - Booth multipliers only
     - 90,072
     - 11,818
   * - 12b
     - and the three-multiplier fast loop with a Gq_I + Gq_Q register, and
       the six byte products of the basis squares recoded as well
     - 89,734
     - 11,769
   * - 12c
     - as 12b, with only the two cross byte products recoded
     - 89,115
     - 11,687

The basis generator was 6,260 cells in 12a (no byte product recoded), 6,888
in 12b and 6,269 in 12c, so its byte products stay with Yosys's own product
operator (plan, Release 1.2: multipliers and outline).

The check of every multiplier shape against the product operator
(``make check-multipliers``) passed on all 12 shapes, exhaustively on the
eight of at most 30 operand bits. ``make check-multipliers-fails`` found
33,554,432 mismatches of 67,108,864 on the copy without the last
negation bit.

Placement
---------

Each placement ran the flow's floorplan, grid and placement stages on the
new outline, with scan flops, clock gates, 5% OCV and 25 ps of setup
uncertainty, at SS with placement-estimated wires.

.. list-table::
   :header-rows: 1

   * - placement
     - change
     - worst setup (ps)
     - TNS (ps)
     - cells placed
   * - first
     - Gq_I + Gq_Q registered beside Gq in the update cycle
     - -47.0
     - -315.9
     - 92,629
   * - second
     - Gq_I + Gq_Q formed in the product stage as the shared product's
       multiplicand
     - -25.2
     - -237.8
     - 92,402
   * - third (frozen)
     - the shared products flattened into the fast loop at synthesis
     - +1.0
     - 0.0
     - 91,613

The first placement missed on the new adder behind the gain update::

    u_fast_loop/step_q[1][2]_reg/QN  u_fast_loop/rounded_gain_sum[1][14]_reg/D  -47.03

The sum was then moved into the product stage, where it has no register to
go stale (review findings N1 and N2). The second placement missed there
instead, on a 15-bit adder that ABC had mapped as a ripple of 13 MAJ cells
(about 380 ps), because the adder and the multiplier's tree were two
modules, each of which met the 650 ps target alone::

    u_fast_loop/rounded_gain_q[0][0]_reg/QN  u_fast_loop/sum_shared[0][13]_reg/D  -25.16

Flattening the three shared products into the fast loop gave ABC the whole
path, and the third placement met the period::

    u_fast_loop/rounded_gain_i[0][0]_reg/QN  u_fast_loop/sum_shared[0][15]_reg/D   1.00
    u_farrow/product_t1_sum[4]_reg/QN        u_farrow/t0[20]_reg/D                 1.04
    u_model/sum_high_a[0][0]_reg/QN          u_model/z1_i[11]_reg/D                1.78

The third placement has 91,613 cells, 3.0% SLVT, and the floorplan stage
gives 53.7% utilization of the frozen core.

A global route of the second placement's database, with the flow's layer
adjustments and before the clock tree, left no overflow::

    Total          4723669        753071           15.94%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 578503 um

.. image:: img/rgc_placed_r20.png
   :width: 600
   :alt: rgc 1.2 placed in r20, cells coloured by unit, the SRAMs in dark grey

Bench
-----

``make test`` on commit ae33e01 (the frozen RTL) passed: every bench run of
the leg against the model, ``bench_cycles_per_sample`` 2.0,
``bench_fast_loop_cycles`` 7, replay 12.03 cycles a sample, lines 99.24% and
branches 98.36%, mutants 96.7% of all and 85% of control mutants. The four
survivors are those of r19's leg.

Not run in r20: clock tree, routing and every check after placement, the
stack, power and IR drop. The whole run of the frozen design follows.
