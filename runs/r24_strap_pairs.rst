r24: tree buffers off the rail stubs beside macros
==================================================

r24 is ``make signoff`` of commit 1d6cda2 at ``FLOW_THREADS=10``, in an
empty environment with an empty home, in the clone of r23. Commit 1d6cda2
differs from r23's 5d00639 in ``flow/cts.tcl`` and in documents only, so
make ran again from the tree stage on, and synthesis, the floorplan, the
grid and placement are r23's, made from the same inputs. It ran from 01:20
to 05:45 (4 h 25 min; the leg reached its GDS at 03:02, after 1 h 42 min).

Verdicts::

    SIGNOFF PASS rgc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rgc_quad (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
    signoff steps failed:

Every own check passed: four-state, scan shift on 16 chains, the
floorplan, the clock tree, the cells, the views at SS, TT and FF, and
flat timing of the stack at both corners.

Cause and fix
-------------

In r23 the worst VSS node was the pin of ``clock_leaf_34``, a BUFx12f at
the west end of row 113, beside the east edge of the south-west macro
group. The tree stage centres every clock buffer under the nearest pair of
VDD and VSS M5 straps. The nearest pair to that leaf's group lay over the
macro, 0.2 um west of the row's first site, so legalization put the buffer
on that first site, 5.2 um of M1 and M2 rail from the first strap that
crosses the row. A scan of r23's final database found three gate copies in
the same kind of stub, 3.0 to 3.9 um from their row's nearest VSS strap,
and every other tree cell within 2.7 um of one.

The tree stage now takes only strap pairs that cross the buffer's own row
segment, and keeps each gate copy between the outermost pairs of its row.
After the tree stage of r24 no tree cell lies more than 2.75 um from a VSS
strap of its own row. The worst node is now the flop ``u_farrow/c3[1]_reg``
in the stub two rows above r23's buffer::

    ir drop/VDD 0.53329 % (at most 0.8), 3.73 mV at clk_branch_4_2 (50.058, 69.93)
    ir drop/VSS 0.604 % (at most 0.8), 4.23 mV at u_farrow/c3[1]_reg (72.765, 38.34)
    goals ir_drop_pct 0.604 (at most 0.72)

The tree itself hardly moved. Before the timing repair the stage placed
295 leaf buffers and 88 level buffers (296 and 89 in r23), and 186 skew
trims (191).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - figure
     - r23
     - r24
   * - size
     - placed cells with signal pins, their area
     - 91,906, 13,185 um2
     - 91,872, 13,181 um2
   * -
     - SLVT share, wire length
     - 5.6%, 463,999 um
     - 5.4%, 464,021 um
   * - timing
     - setup at SS, both modes
     - +17.4 ps
     - +14.0 ps
   * -
     - hold at FF and SS
     - +4.5 ps, +18.1 ps
     - +4.6 ps, +16.7 ps
   * -
     - hold-repair cells, region trims, skew trims, in the final database
     - 2,276, 51, 191
     - 2,249, 51, 186
   * - clock
     - insertion and skew (``make check-clock``)
     - 293.8 ps, 42.1 ps
     - 295.1 ps, 39.9 ps
   * -
     - port registers about the mean arrival, clock slew at TT
     - 15.7 ps, 39.3 ps
     - 13.9 ps, 39.7 ps
   * -
     - clock nets, over a macro
     - 1,364, 0
     - 1,356, 0
   * - power
     - total on the heavy window (goal 82.8 mW)
     - 73.72 mW
     - 73.70 mW
   * -
     - clock, sequential, combinational, macro
     - 11.20, 16.48, 26.11, 19.93 mW
     - 11.16, 16.48, 26.13, 19.93 mW
   * - IR drop
     - ``rgc``, VDD and VSS (goal 0.72%)
     - 0.501%, 0.781%
     - 0.533%, 0.604%
   * -
     - ``rgc_quad``, VDD and VSS (goal 1.08%)
     - 0.961%, 0.921%
     - 0.961%, 0.921%
   * - layout
     - DRC deck, LVS, router
     - pass at both levels
     - pass at both levels (80 of 400 and 341 of 1,701 windows)
   * -
     - views against the full design
     - within 3.88 ps
     - within 3.91 ps (SS 3.83, TT 3.91, FF 3.55)
   * - stack
     - flat timing, setup and hold at SS, hold at FF
     - +21.4 ps, +18.1 ps, +4.5 ps
     - +13.8 ps, +16.7 ps, +4.6 ps
   * -
     - abutted joins, hold at FF and SS
     - +121.8 ps, +243.0 ps
     - +125.6 ps, +246.8 ps
   * -
     - output setup and hold at SS, ``tool:`` row
     - -309.8 ps, -272.1 ps
     - -293.0 ps, -289.3 ps

The bench, coverage and mutant figures of the leg equal r23's, since the RTL
and the benches did not change (99.24% of lines and 98.12% of branches,
96.7% and 85% of mutants). Setup at SS lost 3.4 ps against r23
and hold at FF is still inside the ECO stage's 5 ps margin.

The sync_out arc
----------------

The stack's worst output is ``sync_out``. In r24's final database its path
at SS runs from the clock pin through the tree to ``sync_out_reg`` at
280.0 ps, and then::

    347.2 v u_sync_strobe/sync_out_reg/QN (SDFHx1_ASAP7_75t_L)
    406.5 ^ u_sync_strobe/_295_/Y (INVx1_ASAP7_75t_L)   slew 113.4 ps, 8.9 fF
    467.2 ^ place6723/Y (BUFx3_ASAP7_75t_L)
    522.5 ^ wire1615/Y (BUFx12f_ASAP7_75t_L)
    530.1 ^ sync_out (out)

The INVx1 after the flop's QN drives the output buffers and an OA211 gate,
the term ``strobe || sync_out`` of the register's own next state that the
sync repair of 5d00639 added. Its 59 ps and 113 ps slew come from that
second load on a 1x inverter. r22's database was not kept, so the arc of
1.2 was not compared, but the 1.2 RTL loaded the register's output with the
port alone. The leg meets its own budget for the port, and flat timing of
the stack passes, so the arc was left as it is.

.. image:: img/rgc_final_r24.png
   :width: 600
   :alt: rgc as routed in r24, cells coloured by unit, the SRAMs in dark grey

.. image:: img/rgc_quad_r24.png
   :width: 200
   :alt: rgc_quad of four legs as routed in r24

Stack
~~~~~

``rgc_quad`` is open on its two ``tool:`` rows alone, which were tried again.
Output setup misses by 293.0 ps (``u_leg3/sync_out``) and hold by 289.3 ps
at SS, and 676 ports meet a leg pin with no buffer of the stack between.
Flat timing with every leg's netlist and parasitics stands in and passes:
setup +13.8 ps and hold +16.7 ps at SS, hold +4.6 ps at FF. The abutted
ring joins hold by 125.6 ps at FF and 246.8 ps at SS (ring data bit 2 into
leg 2), and the sync joins by 190.9 and 341.4 ps, with 252.4 ps of setup at
SS. The stack draws 294.96 mW at TT.

Review draws and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~

The deck ran again with ``--seed 2`` on other windows of r24's GDS. The leg
passed on 80 of 400 windows and the stack on 341 of 1,701, no marker in a
judged rule at either level. The mutant draws with
``--seed 2`` ran on commit 9b1c512, which adds bench tests and changes no
RTL. The leg caught 30 of 30 and 20 of 20, and the stack 29 of 30 and 18 of
20 (verification notes, Tests for the survivors). On 1d6cda2 itself the
leg's draw with ``--seed 2`` caught 30 of 30 and 18 of 20, with the two
survivors that those tests now catch.

``make handoff`` ran in the same clone after the run, with the run's record
in ``runs/signoff.csv`` set aside, and wrote the set with a manifest of
commit 1d6cda2 and a clean tree. ``rgc.gds`` has SHA-256 773b3cf2...b505de
and ``rgc.lef`` 07c9b667...19ae0e4, and the pin table check passed.

Not run
-------

Synthesis, the floorplan, the grid and placement were not run again from a
clean clone at 1d6cda2. They are r23's, whose inputs the commit does not
change, but no run has shown that a clean clone gives the same databases at
this commit. The stack's IR drop on the whole workload run and the deck's
rules over the whole leg were not run. Power and IR drop rest on the SRAMs'
typical view and are estimates.
