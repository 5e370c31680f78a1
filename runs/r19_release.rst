r19: make signoff of release 1.1
================================

r19 is ``make signoff`` of commit 00acae5 from a fresh clone with an empty
build folder, an empty environment and an empty home folder, at 8 threads.
It is the first whole run with the flow changes that trial r18t tried on
r17's placement (scan hops repaired with their own 5 ps margin, skew trims
up to the median leaf) and with the ECO stage of commit e79a294 (setup
repair by resizing only, hold mended to the ECO's 5 ps margin). It is the
release run of 1.1.

The leg's databases up to placement are the same files, byte for byte, as
r18's. From the tree stage on they differ. The ECO stage found setup at
+6.3 ps, hold at +1.8 ps and 26 slew misses on the routed database, so it
mended them and routed again with no router violation::

    ECO: setup 6.3 ps, hold 1.8 ps, 26 slew and 0 capacitance misses
    [INFO RSZ-0051] Resized 16 instances: 0 up, 0 up match, 0 down, 16 VT
    [INFO RSZ-0032] Inserted 20 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.
    Pin stubs: 3 pins drawn as metal

Leg
---

::

    SIGNOFF OPEN rgc (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
            fail power_mw: 73.879 (at most 73.7)
    FOUR-STATE PASS: 894 clk cycles, no control output unknown after reset
    SCAN PASS: 16 chains
    FLOORPLAN CHECK PASS
    CLOCK CHECK PASS
    CELL CHECK PASS
    VIEWS CHECK PASS at ss, limit 5.0 ps
    VIEWS CHECK PASS at tt, limit 5.0 ps
    VIEWS CHECK PASS at ff, limit 5.0 ps

The leg is open only on its power goal, by 0.18 mW. Every other check and
goal passes, the IR goal included (0.698% against 0.72%).

.. list-table::
   :header-rows: 1

   * - figure
     - r18
     - r19
   * - setup at SS (``func``)
     - +5.1 ps
     - +3.8 ps
   * - hold at FF and SS
     - +11.7, +40.3 ps
     - +4.8, +14.2 ps
   * - clock insertion and skew of ``clk`` (``make check-clock``)
     - 333.8, 34.0 ps
     - 331.4, 43.7 ps
   * - port registers about the mean clock arrival
     - 19.3 ps
     - 25.8 ps
   * - clock pin slew at TT
     - 39.7 ps
     - 39.5 ps
   * - skew trims, cells of hold repair
     - 735, 8,826
     - 136, 2,616
   * - clock nets, over a macro
     - 1,980, 0
     - 1,381, 0
   * - cells with signal pins, SLVT share
     - 117,852, 7.2%
     - 110,911, 8.2%
   * - views against the design, worst
     - 4.00 ps
     - 4.38 ps (SS), 4.28 ps (TT), 3.53 ps (FF)
   * - DRC deck markers beyond the stock classes, router violations
     - 0, 0
     - 0, 0

.. image:: img/rgc_final_r19.png
   :width: 600

The hold slack at FF is the ECO's margin. The median trim leaves the skew
at 43.7 ps against the limit of 80 ps.

Power and IR drop
-----------------

The heavy window is 23,988 to 44,080 ns of the ``workload`` run. The whole
window is the whole run, as release 1.0 took it. The whole-window figures
come from the ``power`` and ``ir`` checks run on r19's final database with
a copy of the leg's configuration that had the two window bounds removed,
in a folder of its own.

.. list-table::
   :header-rows: 1

   * - figure
     - r13, 1.0, whole window
     - r14, 1.0, heavy window
     - r18, heavy window
     - r19, heavy window
     - r19, whole window
   * - leg power at TT
     - 64.65 mW
     - 99.63 mW
     - 76.53 mW
     - 73.88 mW
     - 53.37 mW
   * - clock, sequential, combinational
     - 13.4, 9.0, 3.8 mW
     - 15.54, 17.96, 27.39 mW
     - 14.05, 16.02, 26.53 mW
     - 12.01, 16.07, 25.86 mW
     - 10.75, 11.15, 13.61 mW
   * - macro, leakage
     - 38.6 mW, not read
     - 38.74, 1.14 mW
     - 19.93, 1.15 mW
     - 19.93, 1.15 mW
     - 17.87, 1.16 mW
   * - leg IR drop, VDD and VSS
     - 0.54%, 0.74%
     - 0.620%, 0.948%
     - 0.47%, 0.68%
     - 0.497%, 0.698%
     - 0.408%, 0.592%
   * - stack IR drop, VDD and VSS
     - 1.18%, 0.86% (bumps 50 um apart)
     - 1.825%, 1.327% (50 um)
     - 1.121% VDD (40 um)
     - 1.082%, 0.738% (40 um)
     - not run

Against r18 the clock group fell by 2.04 mW, which is the trims and hold
cells that the median trim and the scan-hop margin took out. The
combinational group fell by 0.67 mW. The leg's worst VSS drop is at a
clock leaf buffer (``clock_leaf_30``, 4.89 mV).

Stack
-----

The stack was built from r19's leg views, and ``make signoff`` ended with
no failed step::

    Pin stubs: 123 pins drawn as metal
    SIGNOFF OPEN rgc_quad (not signed off): 24 passed; open: slack, electrical, levels, goals
            fail ir_drop_pct: 1.0821 (at most 1.08)
    Worst setup: 9.1 ps, u_leg1/u_block_lms/gradient_error_q[15]_reg/QN to u_leg1/u_block_lms/gradient_term_sum_i[21]_reg/D
    Worst hold: 4.8 ps, u_leg0/u_block_lms/coef_i[5][2]_reg/QN to u_leg0/u_block_lms/coef_i[0][2]_reg/SI
    signoff steps failed:

The stack's VDD drop is 7.57 mV (1.082%) at ``u_leg2``, 0.002 points over
its goal, against 1.121% in r18. The DRC deck passed on its 370 windows,
and LVS, routing, crossings, gate-level runs and mutants passed (lines
98.88%, branches 97.54%, mutants 93.3% and 95%). Flat timing with every
leg's netlist and parasitics passed at SS (setup +9.1 ps, hold +14.5 ps)
and at FF (hold +4.8 ps). The abutted joins keep at least +104.6 ps of
hold at FF (``leg2_ring_in_data[1]``) and +216.3 ps at SS
(``leg2_sync_in``).

The two ``tool:`` rows fail as in r13: output setup -221.8 ps and hold
-338.3 ps at SS, and 676 ports without a buffer. The levels check is open
because the leg is OPEN.

The stack's final stage drew its 123 east ports with one-via entries as
metal. A run of the deck's M4 to M7 rules on a clip of r19's stack along
its east edge (x = 250 to 275 um, the whole height) found no M4.W.5
marker away from the clip's cut, where r18's stack had 246.

``make handoff`` in the clone, after the run's update of
``runs/signoff.csv`` had been set aside, wrote a manifest of commit
00acae5 with a clean tree::

    commit 00acae5d75064ed01207edc90b060fb66bfccc05
    tree clean
    rgc.gds            185413498 e22d6254eeffe6534585a67ba6d43e2c968eef9ab0e631b76eea1c2a875b3277

The run took 5 h 38 min, from 12:30 to 18:08.

Review draws
------------

The leg's and the stack's DRC deck ran once more with ``--seed 2`` on r19's
own GDS, each in its own folder::

    rgc       PASS  drc      3 of 3 items passed (89 of 442 windows)
    rgc_quad  PASS  drc      3 of 3 items passed (370 of 1,848 windows)

The mutant draws with ``--seed 2`` of the r18 record ran on the same RTL,
cases and benches as r19 and were not run again.

Not run
-------

The stack's IR drop on the whole window,
and a run of the whole DRC deck over the whole leg. Power and IR drop rest
on the SRAMs' typical view and are estimates.
