r17: make signoff with input setup margins and straight west port wires
=======================================================================

r17 is ``make signoff`` from a fresh clone with an empty build folder, an
empty environment and an empty home folder, at 8 threads. It started at
commit 78a6a74 and took three later commits before the stages that they
change had run, so every stage ran on the files of commit 55c29ee:

- Input margins (78a6a74). The repairs of the tree, route and ECO stages
  move each input's maximum delay 40 ps later beside the 40 ps earlier
  minimum, so hold padding of the stream inputs stops before it spends the
  setup that the stack's reference skew takes (plan, Input hold margin).
- West port wires (c043a28, 55c29ee). Each west port of the stack lies level
  with its leg pin and is joined to it by one straight M4 wire, drawn at the
  route stage while the net is kept from the router.
- ``make signoff`` runs each step with ``-k`` (41b5620), so that flat timing
  reaches its fast corner after a miss at the slow one.

The first stack route stopped on the supply ports, which also reach the west
edge (``Route: west port VSS reaches 4850 pins``). The fix (55c29ee) was
pulled into the clone, and the stack's stages were run again in it with the
same empty environment before its sign-off step began.

::

    SIGNOFF OPEN rgc (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    FOUR-STATE PASS: 894 clk cycles, no control output unknown after reset
    SCAN PASS: 16 chains
    FLOORPLAN CHECK PASS
    Route: 264 west ports joined to their leg pins by straight wires

The leg is open only on its power goal, as in r16.

.. image:: img/rgc_final_r17.png
   :width: 480

The leg as routed (``make flow-image IMAGE_STAGE=final``), cells coloured by
unit.

.. image:: img/rgc_quad_r17.png
   :width: 240

The stack as routed with the west port wires (``make quad-image``).

The first sign-off of the stack failed ``parasitics``: 264 of 766 loaded
nets had none, and they were the west port nets. Their wires, drawn before
routing while the nets were special, were gone from the routed database
(the DEF held no ROUTED part for them). Commit b0c15ad draws them after
detailed routing, as the abutted nets' wires are drawn. The stack's route
and final stages ran again in the same clone and environment, and the
stack's sign-off and flat timing ran on that layout::

    Route: 264 west ports joined to their leg pins by straight wires
    FLAT TIMING PASSED at slow
    Worst setup: 5.1 ps, u_leg2/u_block_lms/gradient_basis_q[3]_reg/QN to u_leg2/u_block_lms/gradient_term_sum_i[14]_reg/D
    Worst hold: 40.3 ps, u_leg0/u_cdc/request_data[18]_reg/QN to u_leg0/u_regs/fraction_staged[2]_reg/D

At FF flat timing passed too::

    FLAT TIMING PASSED at fast
    Worst hold: 11.7 ps, u_leg0/u_correlator/best_lag[0]_reg/QN to u_leg0/u_correlator/peak_lag[0]_reg/D

Flat setup at SS is now set inside a leg, by the same path as the leg's own
setup, and no stream input is among the worst paths (-10.0 ps in r16). The
abutted sync joins keep 200.4 ps of hold and 385.7 ps of setup at SS.

The stack's sign-off on that layout::

    FAIL  drc          3 of 4 items passed, 3694 s
            fail pending/*: nothing fails under the pending row rgc_quad:drc: remove the row
            note: the deck ran on 370 of the die's 1848 windows; --seed draws others
    OPEN  goals        0 of 1 items passed, 0 s
            fail ir_drop_pct: 1.1209 (at most 1.08)
    SIGNOFF FAIL rgc_quad (not signed off): 23 passed; failed: drc; open: slack, electrical, levels, goals

The deck passed at the stack's level. The one failed item is the pending
row of the r16 markers, which no longer fail, and the row was removed after
the run. The stack is otherwise open on its IR goal (1.1209% on VDD, 0.748%
on VSS), its levels check (the leg is OPEN) and the two ``tool:`` rows of
release 1.0. Under signoff 1.6d these gave the same failures as before:
output setup -249.8 ps and hold -323.4 ps at SS against the ideal clock
edge, and 676 ports with no buffer. LVS, routing, crossings, parasitics
and mutants (28 of 30, 19 of 20) passed.

Leg figures
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - r16
     - r17
   * - setup at SS
     - +1.7 ps
     - +5.1 ps
   * - hold at FF and SS
     - +11.0 ps, +39.5 ps
     - +11.7 ps, +40.3 ps
   * - power at TT, heavy window
     - 76.52 mW
     - 76.53 mW
   * - clock, sequential, combinational, macro, leakage
     - 14.03, 16.02, 26.53, 19.93, 1.15 mW
     - 14.05, 16.02, 26.53, 19.93, 1.15 mW
   * - IR drop, VDD and VSS
     - 0.47%, 0.68%
     - 0.47%, 0.68%
   * - placed cells
     - 117,880
     - 117,852
   * - coverage, lines and branches
     - 99.23%, 98.36%
     - 99.23%, 98.36%
   * - mutants, all and control
     - 96.7%, 85%
     - 96.7%, 85%

The worst setup path at SS is inside the block-LMS engine
(``u_block_lms/gradient_basis_q[3]_reg`` to
``u_block_lms/gradient_term_sum_i[14]_reg``). The stream input paths set the
stack's flat setup miss in r15 and r16, and flat timing of the stack shows
whether the new margin covers them.

Hold cells at the tree stage
----------------------------

The log line of hold repair (RSZ-0032) does not count the cells that a pass
inserts. In r17 it reported 85 and then 0, while the database of the tree
stage holds 8,211 hold cells (8,210 HB4 and one BUFx2). The counts of r14t
(113 + 5 on t2) and r16 (1,563) are such log lines, and they do not measure
the effect of the chain reorder. Traced on r17's tree-stage database by the
load at the end of each chain of hold cells:

.. list-table::
   :header-rows: 1

   * - load
     - hold cells
   * - an SI pin alone
     - 6,585
   * - an SI pin and a logic input
     - 1,298
   * - a D pin
     - 120
   * - logic inputs and SRAM pins
     - 208

The 125 cells on port nets are among them. A scan hop has only the flop's
clock-to-output as delay, against the 20 ps hold margin of the tree stage,
so hops inside one leaf need a cell too. Trial r17t takes this up.

Stack DRC at the west pins
--------------------------

As a probe, the flow's DRC deck ran on a flattened clip of the stack's GDS from
x = 0 to 6 um over the whole height, which holds every west port wire and
leg pin. It found no marker of M4 or M5 spacing, bends or vias at the west
pins, where r16 had 10, on both layouts of the stack (without and with the
west port wires). Clipping and flattening break vias at the clip's
edge and in the legs' grids, so the clip also gave via width markers
(the AUX.2 rules) that the sign-off counts among the rules that stock blocks
break. The probe is not a sign-off check.

It also found a marker inside each of the four legs, at the same place of
the leg: ``M5.S.5`` (parallel run of two M5 wires on adjacent tracks, at
least 44 nm) over 22 nm at x = 0.888 to 0.912 um, y = 30.229 to 30.251 um of
the leg. A clip of the leg's own GDS around that place gives the same marker.
The leg's sign-off DRC passed because its 89 windows of 442 do not hold it.

A later run of the deck's M4 to M7 rules over the whole leg GDS of r17
(KLayout, the rules copied from the flow's deck into a scratch script)
found 1,840 markers in four rules and 4 in a fifth::

    M4.S.3  64    M4.S.4  24    M4.S.5  1662    M5.S.5  90
    M4.W.5  4     at x = 258.07 to 258.11 um, y = 50.69, 51.74, 59.14, 65.47 um

M4.S.3 to M5.S.5 are wire rules that the technology LEF does not give the
router, and the command counts their markers as classes that stock blocks
break too, without judging them. So the M5.S.5 marker above is one of
those. The M4.W.5 markers are not. Each is the 40 nm of M4 of a via by which
the router entered an east pin (``up_i[9]``, ``up_i[10]``, ``up_q[1]``,
``up_q[7]``), against a minimum length of 44 nm, since the GDS draws the pin
on its pin datatype only. Commit e6ff476 draws such a pin's box as metal on
its net in the final stage. On r17's ECO database that touched those four
pins, the same run then found no M4.W.5 marker and the other counts
unchanged, and ``drc``, ``lvs`` and ``parasitics`` passed on the result.

Not run
-------

``make handoff``, and the review draws with ``--seed 2``. The sign-off was not run again after the
pending row was removed.
Power and IR drop rest on the SRAMs' typical view and are estimates.
