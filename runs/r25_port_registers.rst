r25: port registers at their pins
=================================

r25 is ``make signoff`` of commit b818243 in a clean clone, from synthesis
to both verdicts, at ``FLOW_THREADS=10`` in an empty environment with an
empty home. It ran from 09:24 to 14:52 (5 h 28 min, with the review draws
of both levels beside it). The leg reached its GDS at 11:23, after 1 h
59 min.

Verdicts::

    SIGNOFF PASS rgc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rgc_quad (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
    signoff steps failed:

Every own check passed: four-state, scan shift on 16 chains, the
floorplan with its port registers, the clock tree, the cells, the views at
SS, TT and FF, and flat timing of the stack at both corners.

Cause
-----

The placer drew port registers to their logic. In r24 the ``sync_out``
register sat beside ``sync_previous``, 204 um from its pin, the ring's
registers 69 to 138 um from theirs and the reference stream's up to
95 um. The sync repair of 5d00639 had made ``sync_out`` feed its own next
state (``sync_in_register && (strobe || sync_out)``), so one INVx1 after
the flop's QN drove both that gate and the long route to the pin. A chain
tail on a port register did the same to ``up_i[7]``, whose QN also drove
the scan output gate 58 um away. In the stack's view these were the two
worst outputs, 293.0 and 193.0 ps over the budget.

Fix
---

- ``rgc_sync_strobe`` keeps the hop's function with ``sync_held``, which
  marks a high level that has seen a reset cycle, and loads ``sync_out``
  from ``sync_in_register && !sync_held``. A 2-induction on a miter of the
  old and new hop (``sat -tempinduct`` in Yosys, two reset cycles first)
  found ``sync_out`` and the strobe equal in every later cycle, and failed
  with the reset term left out. The ``sync_out`` register now drives its
  pin alone. Both benches pass unchanged, the stack's held level at the
  release of ``rst_n`` included.
- The placement stage holds every port register of the ``ref_``, ``obs_``,
  ``up_``, sync and ring ports fixed at its site through global placement
  (plan, Port registers). A scan chain no longer ends on a port register.
- The floorplan check requires each of those registers within 10 um of its
  site and each output register to drive only its way to the pin and a
  scan input. On r24's placement it fails 92 times, among them::

      FLOORPLAN CHECK FAIL: port register u_sync_strobe/sync_in_register_reg of sync_in is 95.8 um from its site by its pin, over 10.0 um
      FLOORPLAN CHECK FAIL: port register u_sync_strobe/sync_out_reg of sync_out is 203.3 um from its site by its pin, over 10.0 um
      FLOORPLAN CHECK FAIL: port register u_sync_strobe/sync_out_reg of sync_out also drives u_sync_strobe/_394_

  On r25's placement it passes::

      Port registers: 117, farthest 5.1 um from its site, reach 10.0 um
      FLOORPLAN CHECK PASS

First attempt (r25a)
--------------------

r25a was the same run of commit 98001ba, which also held the 32 ``res_``
registers at their pins. Its placement met setup, but repair at the tree
stage stalled at -18.3 ps (RSZ-0062), where r24 reached its 10 ps margin.
A timing pass over its tree-stage database found 76 of the failing paths
starting at ``u_fast_loop/res_in_i[*]_reg``, now in the south-east corner
about 40 um from the step logic of the fast loop, a path of about 660 ps at
SS. The run was stopped there, and b818243 leaves the ``res_`` registers to
the placer, as before. Their arcs meet the input budget with the wire
inside.

Before and after
----------------

The arcs run from the register's clock pin to the port, timed on each
run's final database with its parasitics, and at placement with estimated
wires and an ideal clock. r22's databases were not kept, so its arc and
register place are not known. Its other figures are those of its run
record and the integration notes of release 1.2.

.. list-table::
   :header-rows: 1

   * - figure
     - r22 (1.2)
     - r24
     - r25
   * - ``sync_out`` register from its pin, x plus y
     - not kept
     - 204.3 um
     - 1.8 um
   * - ``sync_out`` arc at SS (max) and FF (min), final
     - not kept
     - 250.1 ps, 118.8 ps
     - 129.8 ps, 57.4 ps
   * - the same at placement, ideal clock
     - not kept
     - 280.3 ps, 139.3 ps
     - 143.1 ps, 63.1 ps
   * - ``sync_out`` arrival at the port at SS
     - not kept
     - 530.1 ps
     - 423.9 ps
   * - sync join, setup at SS
     - +470.9 ps
     - +252.4 ps
     - +398.3 ps
   * - sync join, hold at FF and SS
     - +73.2 ps, +149.9 ps
     - +190.9 ps, +341.4 ps
     - +105.3 ps, +197.1 ps
   * - stack output setup at SS, ``tool:`` row, worst port
     - -181.9 ps
     - -293.0 ps (``sync_out``)
     - -200.2 ps (``up_q[4]`` of leg 2)
   * - stack output setup at SS of ``sync_out``
     - not recorded
     - -293.0 ps
     - -190.0 ps
   * - leg setup at SS, hold at FF and SS
     - +10.2, +4.6, +21.8 ps
     - +14.0, +4.6, +16.7 ps
     - +7.7, +4.6, +18.7 ps
   * - clock insertion and skew (``make check-clock``)
     - 296.2, 43.9 ps
     - 295.1, 39.9 ps
     - 293.8, 54.3 ps
   * - port registers about the mean arrival, clock slew at TT
     - in r22's record
     - 13.9 ps, 39.7 ps
     - 20.7 ps, 39.2 ps
   * - IR drop in ``rgc``, VDD and VSS (goal 0.72%)
     - 0.535%, 0.554%
     - 0.533%, 0.604%
     - 0.636%, 0.608%
   * - power on the heavy window (goal 82.8 mW)
     - 73.73 mW
     - 73.70 mW
     - 73.91 mW
   * - placed cells, their area, SLVT share
     - 91,736
     - 91,872, 13,181 um2, 5.4%
     - 92,173, 13,224 um2, 5.4%
   * - views against the full design
     - within 3.27 ps
     - within 3.91 ps
     - within 3.94 ps (SS 3.94, TT 3.80, FF 3.37)


The sync arc is half of r24's and the join gained 146 ps of setup, but
two figures stay worse than release 1.2's. The stack's worst output is now
``up_q[4]``, 200.2 ps over its budget, with ``up_q[3]`` at 181.8 ps. In the
final database both registers are chain tails, and each QN drives the scan
output gate 56 um away::

       2   13.6  180.0  130.9  411.6 ^ u_fast_loop/up_q[4]_reg/QN (SDFHx1_ASAP7_75t_L)
       1    0.5   37.1   18.3  429.9 v u_fast_loop/_09607_/Y (INVx1_ASAP7_75t_L)
       1    5.1   28.2   40.5  470.4 v output774/Y (BUFx2_ASAP7_75t_L)

At placement ``up_q[4]`` fed the scan input of ``up_q[5]`` 0.8 um away,
and ``up_q[3]`` that of ``res_in_q[3]``. The tree stage's chain reorder
made them the ends of chains 6 and 5, so the rule in the scan stitch does
not hold after the tree. ``sync_out`` is at 190.0 ps over its budget, with
an arc of 129.8 ps, and its register's clock arrives 16 ps after the mean
at TT and FF. The sync join's setup of 398.3 ps is short of r22's
470.9 ps. r22's databases were not kept, so that difference was not
traced.

Setup at SS fell from +14.0 to +7.7 ps, on a block-LMS path that does not
touch a port. Clock skew rose from 39.9 to 54.3 ps, with the earliest
registers in the capture unit's ``aligned_held`` bank (237.9 ps), and it
stays inside its 80 ps limit. The IR drop rose on VDD to 0.636% at the same clock
branch buffer as in r24.

The stack's ``tool:`` rows were tried again and hold: output setup misses
by 200.2 ps and hold by 294.6 ps at SS, and 676 ports meet a leg pin with
no buffer of the stack between. Flat timing stands in and passes, setup
+7.6 ps and hold +18.7 ps at SS, hold +4.6 ps at FF. The abutted joins hold
by 96.0 ps or more at FF and 187.4 ps or more at SS. The stack draws
295.80 mW and drops 0.963% on VDD and 0.923% on VSS.

Review draws and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~

The deck ran again with ``--seed 2`` on other windows of r25's GDS, in the
same clone. The leg passed on 80 of 400 windows and the stack on 341 of
1,701. The mutant draws with ``--seed 2`` ran on 98001ba for the leg (30 of
30 and 20 of 20) and on b818243 for the stack (29 of 30 and 18 of 20). The
RTL and benches of the two commits are the same. The default draws of the
run caught 96.7% and 85% in the leg and 93.3% and 95% in the stack, with
the survivors of r24.

``make handoff`` ran in the clone after the run, with the run's record in
``runs/signoff.csv`` set aside, and wrote the set with a manifest of commit
b818243 and a clean tree. ``rgc.gds`` has SHA-256 8d4b4b51...551e883 and
``rgc.lef`` 6f65112a...fa036bd4, and the pin table check passed.

.. image:: img/rgc_final_r25.png
   :width: 600
   :alt: rgc as routed in r25, cells coloured by unit, the SRAMs in dark grey

.. image:: img/rgc_quad_r25.png
   :width: 200
   :alt: rgc_quad of four legs as routed in r25

Not run
-------

The floorplan check was not run on the final database, where it stops at
its keep-out step, so chain ends after the tree are checked by no own
check. The stack's IR drop on the whole
workload run and the deck's rules over the whole leg were not run. Power
and IR drop rest on the SRAMs' typical view and are estimates.
