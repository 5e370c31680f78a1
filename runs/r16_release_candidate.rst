r16: make signoff with the clock buffers under the straps
=========================================================

r16 is ``make signoff`` from a fresh clone of commit 1627546 with an empty
build folder, an empty environment and an empty home folder, at 8 threads.
It differs from r15 only in the clock-tree stage: the root, branch, level
and leaf buffers are centred under the nearest pair of M5 straps, which r15
showed to be the cause of the leg's worst IR drop.

::

    SIGNOFF OPEN rgc (not signed off): 26 passed; open: goals
    SIGNOFF FAIL rgc_quad (not signed off): 23 passed; failed: drc; open: slack, electrical, levels, goals
    signoff steps failed: signoff-quad flat-timing

.. image:: img/rgc_final_r16.png
   :width: 480

The leg as routed (``make flow-image IMAGE_STAGE=final``), cells coloured by
unit. The leg is open only on its power goal. Every own check of the leg passed:
four-state, scan shift through 16 chains, floorplan, clock, cells and views
at three corners.

IR drop
-------

::

    rgc  VDD  Worstcase IR drop: 3.32e-03 V   Percentage drop : 0.47 %
    rgc  VSS  Worstcase IR drop: 4.75e-03 V   Percentage drop : 0.68 %

The VDD drop fell from 0.750% to 0.47%, as the drop of r15 away from the
clock buffers predicted (3.40 mV). VSS is now the worse rail, at 4.75 mV
beside the coefficient store as in r15 (4.61 mV there). Both meet the goal
of 0.72%.

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r16
   * - leg IR drop, VDD and VSS
     - 0.750%, 0.67%
     - 0.47%, 0.68%
   * - leg power at TT, heavy window
     - 76.62 mW
     - 76.52 mW
   * - clock, sequential, combinational, macro, leakage
     - 14.17, 16.02, 26.50, 19.93, 1.15 mW
     - 14.03, 16.02, 26.53, 19.93, 1.15 mW
   * - stack IR drop, VDD and VSS (bumps 40 um apart)
     - 1.122%, 0.75%
     - 1.12%, 0.75%
   * - setup at SS (leg)
     - +13.6 ps
     - +1.7 ps
   * - hold at FF and SS (leg)
     - +5.3 ps, +34.1 ps
     - +11.0 ps, +39.5 ps
   * - clock insertion and skew (``make check-clock``)
     - 337.9 ps, 40.9 ps
     - 332.4 ps, 32.4 ps
   * - hold buffers at the tree stage
     - 113 + 5 (t2, the same tree)
     - 1,563
   * - placed cells, SLVT share
     - 117,863, 6.9%
     - 117,880, 7.2%
   * - views against flat port timing, worst
     - pass
     - 4.45 ps

Moving the tree's buffers by up to 2.7 um changed the leaves' arrivals
enough that hold repair at the tree stage added 1,563 buffers where t2 had
118, and setup at SS kept only 1.7 ps. The cause of that rise was not
traced in this run.

Power goal and stack IR goal
----------------------------

The leg's power of 76.5 mW misses its goal of 73.7 mW, and the stack's VDD
drop of 1.12% misses 1.08%, inside the locked 1.2% share. Three measures
were built and measured against them: the SRAM clock gates with the probe
stop (macro power 38.7 to 19.9 mW), the register banks gated by their load
conditions (clock and sequential power 33.5 to 30.1 mW, r14 to r16), and
the stack's bump plan (50 to 40 um, plan, Service activity). The chain
reorder took hold buffers out, which counted for about 1 mW in r14. What
remains is datapath switching at the sample rate in the model (12.9 mW),
the block-LMS engine (11.9 mW) and the interpolator (5.1 mW), and the clock
tree (about 11 mW, r14t). Both rows stay in ``signoff/pending``.

Stack
-----

The stack's DRC deck finds 10 markers (8 of M4.AUX.3, 2 of M5.S.2) at the
same two west pins of each off-grid leg as in r15 (7 markers there). Flat
timing at SS misses setup by 10.0 ps on ``leg2_obs_i[6]`` (5.5 ps in r15),
for the cause given in r15: the stream input registers sit behind their new
clock gate, and the input hold margin pads those inputs. Hold in flat timing
is +39.5 ps at SS. The fast corner was not run, since the make step stopped
at the slow one. Neither fault was fixed in this session.

Review draws
------------

``mutants`` ran once more at each level with ``--seed 2``, each in its own
folder, on commit 1e52805 (the same RTL and cases as r16):

::

    rgc       PASS  mutants  2 of 2 items passed
              survivors 105 and 110 (control), both in rgc_delay_line
    rgc_quad  FAIL  mutants  1 of 2 items passed
              fail all: 83.333 % (at least 85), 25 of 30 caught
              survivors 6, 12, 16, 22, 26 (all); 90, 105, 110 (control)

The stack's survivors lie in legs 1 to 3 (ring byte count, a set delay of
zero, the ring launch flag, a block-LMS sum bit, a basis sign) and in the
leg-0 delay line and model. A last step in the ``saturation`` case was added afterwards (a loud replay
and exact rounding ties of x|x|^4, rgc verification, Second draw in the
stack). With it the stack's draw with ``--seed 2`` caught 27 of 30 (90%) and
17 of 20, the default draw 28 of 30 and 19 of 20, and the leg's bench passed
its 12 runs with coverage unchanged (99.23%, 98.36%). Survivors 6, 12 and 16
need inputs that the locked stack bench cannot play, each traced there.
These cases came after r16, so r16's own bench and mutants ran on the
earlier ones. The stack bench's simulation time in those runs was 16.4 and
22.5 s against the 20 s given in its design file; the bench check passed
both times.

``drc`` ran once more at each level with ``--seed 2`` on r16's layouts, each
in its own folder::

    rgc       PASS  drc  3 of 3 items passed (89 of 442 windows)
    rgc_quad  FAIL  drc  3 of 5 items passed (370 of 1,848 windows)
              fail rule/M4.AUX.3: 8 of 'M4 may not bend' at (2.18, 520.75) and 7 more
              fail rule/M5.S.2: 2 at (2.27, 178.05) and (2.27, 178.02)

The stack's markers of the other draw lie at the same leg pins as the
default draw's, and no new place was found.

Not run
-------

Power on a window after a correlator sweep, ``make handoff`` and the
picture of the stack.
Power and IR drop rest on the SRAMs' typical view and are estimates.
