r26: chain ends off the port registers, and the output drive
=============================================================

r26 is ``make signoff`` in a clean clone, from synthesis to both verdicts,
at ``FLOW_THREADS=10`` in an empty environment with an empty home. It
started at 17:35 on commit 1ba8079. The leg reached its GDS at 19:39, after
2 h 4 min. At 18:10, with the tree stage done, the clone was brought to
afba7de, which changes only ``scripts/check_floorplan.tcl`` (below). The
flow's files are the same at both commits, and the sign-off steps ran on
afba7de. The run ended at 22:51, after 5 h 16 min.

Verdicts::

    SIGNOFF PASS rgc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rgc_quad (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
    signoff steps failed:

Every own check passed: four-state, scan shift on 16 chains, the
floorplan on the placed, tree-stage and final databases, the clock tree,
the cells (SLVT 5.9%), the views at SS, TT and FF (within 3.91, 3.78 and
3.36 ps), and flat timing of the stack at both corners.

Cause
-----

The scan stitch at placement ended no chain on a port register, but the
tree stage reorders each chain leaf by leaf and kept no such rule. In r25's
tree-stage and final databases it ended chain 0 on the ``sync_in``
register, chain 3 on ``up_i[5]``, chain 5 on ``up_q[3]`` and chain 6 on
``up_q[4]``. A chain's last flop drives the scan output gate on the east
edge, 54 to 59 um from these registers, so the QN of each output register
drove that gate as well as its pin (13.6 fF and 180 ps of slew at SS on
``up_q[4]``). In the stack's view ``up_q[4]`` and ``up_q[3]`` missed the
output budget by 200.2 and 181.8 ps, where their neighbours missed by
about 150 ps.

``sync_out`` missed by 190.0 ps on its own, with its register at its pin
and driving it alone. Its arc at SS was 129.8 ps: 77.3 ps from the clock
pin to QN of an LVT SDFHx1, 16.5 ps in an INVx1 and 35.4 ps in the BUFx2
port buffer. A timing pass on r25's final database with its parasitics
swapped the three cells in place:

.. list-table::
   :header-rows: 1

   * - cells of the ``sync_out`` path
     - change of the arc at SS
     - change of the min arc at FF
   * - BUFx4f (LVT) for the port buffer
     - -2.9 ps
     - -1.3 ps
   * - INVx2 and BUFx6f (LVT)
     - -8.3 ps
     - -3.1 ps
   * - SDFHx4 (LVT) flop
     - -26.4 ps
     - -10.3 ps
   * - SDFHx1 SLVT flop
     - -17.5 ps
     - -5.1 ps
   * - INVx2 and BUFx4f SLVT
     - -12.9 ps
     - -4.4 ps
   * - SDFHx1 SLVT flop, INVx2 and BUFx4f SLVT (the fix)
     - -30.8 ps
     - -9.4 ps
   * - SDFHx2 SLVT flop, INVx2 and BUFx4f SLVT
     - -34.3 ps
     - -10.5 ps

The fix keeps the flop's size and footprint. The message of commit 1ba8079
gives 34.3 ps for it, which is the SDFHx2 row; the swap as made gives
30.8 ps in this pass.

Fix
---

- ``flow/cts.tcl``: after the reorder, a chain whose last unit holds a port
  register ends instead on the unit without one nearest the scan output
  gate. The tree stage moved four chain ends (chains 0, 3, 5 and 6)::

      Scan order: 6325 hops across leaves before, 1558 after, 5 buffers removed, 4 chain ends moved off port registers

- ``flow/place.tcl``: the 34 registers of the ``up_`` ports and
  ``sync_out``, and the inverter and port buffer between each and its pin,
  take SLVT, the inverter as INVx2 and the buffer as BUFx4f (102 cells,
  settings ``port_drive_*``). The block's SLVT share rose from 5.4% to
  5.9%.
- The floorplan check runs on the tree-stage and final databases too
  (``make check-floorplan-layout``, a sign-off step). It fails when a chain
  ends on a port register. On r25's tree-stage and final databases it
  fails seven times::

      FLOORPLAN CHECK FAIL: port register u_fast_loop/up_i\[5\]_reg of up_i[5] also drives scan_out_3_gate
      FLOORPLAN CHECK FAIL: port register u_fast_loop/up_q\[3\]_reg of up_q[3] also drives scan_out_5_gate
      FLOORPLAN CHECK FAIL: port register u_fast_loop/up_q\[4\]_reg of up_q[4] also drives scan_out_6_gate
      FLOORPLAN CHECK FAIL: scan chain 0 ends on u_sync_strobe/sync_in_register_reg, the port register of sync_in
      FLOORPLAN CHECK FAIL: scan chain 3 ends on u_fast_loop/up_i\[5\]_reg, the port register of up_i[5]
      FLOORPLAN CHECK FAIL: scan chain 5 ends on u_fast_loop/up_q\[3\]_reg, the port register of up_q[3]
      FLOORPLAN CHECK FAIL: scan chain 6 ends on u_fast_loop/up_q\[4\]_reg, the port register of up_q[4]

  On r26's placed, tree-stage and final databases it passes, each with
  ``Port registers: 117, farthest 5.1 um from its site``.
  ``check-floorplan-fails`` now also stitches ``up_q[4]`` to the end of
  its chain in the placed database and expects both refusals, and it
  passed in r26's clone.
- Two faults of the check itself were mended on the way. Its keep-out step
  read ``dbWire`` bounding boxes, which reach Tcl only as an opaque pointer,
  and stopped on any routed database. It now reads each wire's path
  points. Its clock trace stopped at the clock gates that the tree stage
  splits, so every chain read as two domains after the tree.
- afba7de: the shift hold repair of the tree stage put one hold cell on
  the scan hop after ``up_i[5]`` and one after ``up_q[2]``, whose SLVT flops
  are faster. Each cell feeds only the next flop's scan input. The check
  allowed a scan input only as a direct load, and failed on r26's
  tree-stage database for those two cells. It now follows single-input
  cells to a scan input, and still fails on r25's databases as above.

Chain ends
----------

The flop that drives each scan output gate, and its distance from the gate
(x plus y), in each final database:

.. list-table::
   :header-rows: 1

   * - chain
     - r25
     - r26
   * - 0
     - ``u_sync_strobe/sync_in_register_reg``, 122.7 um
     - ``u_model/reduced_sum[1][4]_reg``, 115.9 um
   * - 1
     - ``u_model/product_carry_b[1][13]_reg``, 94.1 um
     - ``u_model/product_carry_b[1][13]_reg``, 94.1 um
   * - 2
     - ``u_model/product_carry_a[1][17]_reg``, 90.0 um
     - ``u_model/product_carry_a[1][17]_reg``, 90.0 um
   * - 3
     - ``u_fast_loop/up_i[5]_reg``, 58.8 um
     - ``u_fast_loop/res_in_i[7]_reg``, 59.9 um
   * - 4
     - ``u_fast_loop/estimate_i[9]_reg``, 62.3 um
     - ``u_fast_loop/estimate_i[9]_reg``, 62.3 um
   * - 5
     - ``u_fast_loop/up_q[3]_reg``, 54.2 um
     - ``u_fast_loop/estimate_q[3]_reg``, 56.1 um
   * - 6
     - ``u_fast_loop/up_q[4]_reg``, 57.2 um
     - ``u_fast_loop/estimate_q[14]_reg``, 54.1 um
   * - 7
     - ``u_fast_loop/sum_imag[2][18]_reg``, 46.1 um
     - ``u_fast_loop/sum_imag[2][18]_reg``, 46.1 um
   * - 8
     - ``u_fast_loop/carry_shared[2][18]_reg``, 41.3 um
     - ``u_fast_loop/carry_shared[2][18]_reg``, 41.3 um
   * - 9
     - ``u_fast_loop/z_delay_i[1][6]_reg``, 52.9 um
     - ``u_fast_loop/z_delay_i[1][6]_reg``, 52.9 um
   * - 10
     - ``u_fast_loop/step_sum[2][6]_reg``, 61.7 um
     - ``u_fast_loop/step_sum[2][6]_reg``, 61.7 um
   * - 11
     - ``u_block_lms/accumulator_low_i[3][19]_reg``, 76.5 um
     - ``u_block_lms/accumulator_low_i[3][19]_reg``, 76.5 um
   * - 12
     - ``u_block_lms/accumulator_low_q[0][15]_reg``, 33.6 um
     - ``u_block_lms/accumulator_low_q[0][15]_reg``, 33.6 um
   * - 13
     - ``u_block_lms/gradient_term_q[22]_reg``, 23.7 um
     - ``u_block_lms/gradient_term_q[22]_reg``, 23.7 um
   * - 14
     - ``u_block_lms/gradient_term_carry_q[21]_reg``, 17.9 um
     - ``u_block_lms/gradient_term_carry_q[21]_reg``, 17.9 um
   * - 15
     - ``u_ring_reset/third_stage_reg``, 66.9 um
     - ``u_ring_reset/third_stage_reg``, 66.9 um

Chain 3 ends on ``res_in_i[7]``. The ``res_`` registers are left to the
placer and are not among the held port registers, so the reorder may end
a chain on one (plan, Port registers). Its QN load lies inside the leg's
timing, between the register and the fast loop's step logic, and in no
port arc.

Before and after
----------------

The arcs run from the register's clock pin to the port, timed on each
run's final database with its parasitics, and at placement with estimated
wires and an ideal clock. r22's databases were not kept, so its arcs, its
register places and its worst output port are not known.

.. list-table::
   :header-rows: 1

   * - figure
     - r22 (1.2)
     - r25
     - r26
   * - stack output setup at SS, ``tool:`` row, worst port
     - -181.9 ps (port not recorded)
     - -200.2 ps (``up_q[4]``)
     - -169.0 ps (``scan_out[9]``)
   * - the next ports, worst leg of each
     - not recorded
     - ``sync_out`` -190.0, ``up_q[3]`` -181.8, ``scan_out[9]`` -172.1, ``scan_out[11]`` -166.3, ``up_i[5]`` -161.3 ps
     - ``scan_out[11]`` -162.9, ``scan_out[0]`` -161.9, ``sync_out`` -157.8, ``scan_out[2]`` -148.7 ps
   * - worst ``up_`` port
     - not recorded
     - ``up_q[4]`` -200.2 ps
     - ``up_valid`` -110.2 ps, ``up_q[4]`` -105.5 ps
   * - chains ending on a held port register, final
     - not kept
     - 0, 3, 5, 6 (``sync_in``, ``up_i[5]``, ``up_q[3]``, ``up_q[4]``)
     - none
   * - ``sync_out`` register from its pin, x plus y
     - not kept
     - 1.8 um
     - 1.8 um
   * - ``sync_out`` arc at SS (max) and FF (min), final
     - not kept
     - 129.8 ps, 57.4 ps
     - 97.7 ps, 47.5 ps
   * - the same at placement, ideal clock
     - not kept
     - 143.1 ps, 63.1 ps
     - 110.4 ps, 53.1 ps
   * - sync join, setup at SS
     - +470.9 ps
     - +398.3 ps
     - +423.1 ps
   * - sync join, hold at FF and SS
     - +73.2 ps, +149.9 ps
     - +105.3 ps, +197.1 ps
     - +97.7 ps, +174.0 ps
   * - ring joins, hold at FF and SS
     - in r22's record
     - +96.0 ps, +187.4 ps
     - +96.2 ps, +187.7 ps
   * - stack hold at SS, ``tool:`` row
     - -316.8 ps
     - -294.6 ps
     - -296.4 ps
   * - leg setup at SS, hold at FF and SS
     - +10.2, +4.6, +21.8 ps
     - +7.7, +4.6, +18.7 ps
     - +7.1, +4.5, +19.0 ps
   * - clock insertion and skew (``make check-clock``)
     - 296.2, 43.9 ps
     - 293.8, 54.3 ps
     - 293.5, 54.5 ps
   * - port registers about the mean arrival, clock slew at TT
     - in r22's record
     - 20.7 ps, 39.2 ps
     - 25.5 ps, 39.4 ps
   * - IR drop in ``rgc``, VDD and VSS (goal 0.72%)
     - 0.535%, 0.554%
     - 0.636%, 0.608%
     - 0.636%, 0.609%
   * - power on the heavy window (goal 82.8 mW)
     - 73.73 mW
     - 73.91 mW
     - 73.98 mW
   * - placed cells, their area, SLVT share
     - 91,736
     - 92,173, 13,224 um2, 5.4%
     - 92,186, 13,228 um2, 5.9%
   * - views against the full design
     - within 3.27 ps
     - within 3.94 ps
     - within 3.91 ps (SS 3.91, TT 3.78, FF 3.36)

Every output of the stack is now within release 1.2's 181.9 ps. The worst
is ``scan_out[9]``, whose chain ends on a fast-loop register 52.9 um from
its scan output gate, as in r25. ``sync_out`` misses by 157.8 ps: its arc
is 32 ps shorter, and its register's clock still arrives behind the
trim buffer ``clock_trim_71``, 294.2 ps at SS, as in r25. The ``up_`` ports
gained 28 to 42 ps each from the SLVT drive (leg 2), and the three former
chain tails ``up_q[4]``, ``up_q[3]`` and ``up_i[5]`` 95, 83 and 78 ps.

The sync join's setup rose from 398.3 to 423.1 ps at SS with the shorter
arc, and its hold fell from 105.3 to 97.7 ps at FF and from 197.1 to
174.0 ps at SS, for the same reason. It is still 24.5 ps above r22's hold
at FF. The stack's hold ``tool:`` row moved from -294.6 to -296.4 ps at
SS, on ``scan_in[2]``, which this change does not touch; the 1.8 ps were
not traced.

Leg setup at SS is +7.1 ps (r25: +7.7) on a block-LMS path, and hold at
FF +4.5 ps (r25: +4.6), inside the ECO stage's 5 ps margin. The port
registers' spread about the mean clock arrival rose from 20.7 to 25.5 ps,
within its 40.7 ps limit.

The stack's ``tool:`` rows were tried again and hold: output setup misses
by 169.0 ps and hold by 296.4 ps at SS, and 676 ports meet a leg pin with
no buffer of the stack between. Flat timing stands in and passes, setup
+7.1 ps and hold +19.0 ps at SS, hold +4.5 ps at FF. The stack draws
296.10 mW and drops 0.964% on VDD and 0.923% on VSS. Its coverage is
98.89% of lines and 97.31% of branches, and its mutant draw caught 93.3%
and 95% with the survivors of r25 (3, 5, 95). The leg's draw caught
96.7% and 85% with the survivors of r25 (24, 91, 101, 102). The deck
passed on 80 of the leg's 400 windows and 341 of the stack's 1,701.

.. image:: img/rgc_final_r26.png
   :width: 600
   :alt: rgc as routed in r26, cells coloured by unit, the SRAMs in dark grey

.. image:: img/rgc_quad_r26.png
   :width: 200
   :alt: rgc_quad of four legs as routed in r26

Hand-off
~~~~~~~~

``make handoff`` ran in the clone after the run, with the run's record in
``runs/signoff.csv`` set aside, and wrote the set with a manifest of commit
afba7de and a clean tree. ``rgc.gds`` has SHA-256 6ed6cbdc...455fc166, and
``rgc.lef`` is that of r25 (6f65112a...fa036bd4), since no pin moved. The
pin table check passed.

Not run
-------

The review draws with ``--seed 2`` were not run on r26. The RTL and the
benches are those of r25, whose mutant draws with ``--seed 2`` stand, and
the deck ran on the default windows of r26's GDS only. The stack's IR drop on the whole workload run and the
deck's rules over the whole leg were not run. Power and IR drop rest on
the SRAMs' typical view and are estimates.
