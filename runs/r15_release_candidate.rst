r15: make signoff of the release 1.1 design
===========================================

r15 is ``make signoff`` from a fresh clone of commit 1e52805 with an empty
build folder, an empty environment and an empty home folder, at 8 threads.
The leg went from synthesis to its views in 1 h 33 min, and the whole run
ended after 2 h 53 min with status 2.

::

    SIGNOFF FAIL rgc (not signed off): 26 passed; failed: goals
    SIGNOFF FAIL rgc_quad (not signed off): 23 passed; failed: drc, levels; open: slack, electrical, goals
    signoff steps failed: signoff-rgc signoff-quad flat-timing

Every other check of the leg passed, with every own check (four-state, scan
shift through 16 chains, floorplan, clock, cells, views at three corners).

Failures
--------

- ``rgc`` goals. ``ir_drop_pct`` is 0.750% against the goal of 0.72%, on VDD
  (5.25 mV), while VSS drops 0.67%. The worst node is ``clk_branch_4_1``, a
  BUFx24 of 0.07 mW, the most of any standard cell, placed at x = 41.85 um,
  halfway between two M5 straps (39.28 and 44.68 um). Along its row the
  drop rises from 1.8 mV at the straps to 5.25 mV at the buffer, so 3.5 mV
  of it is the 18 nm M1 and M2 rails of that one cell. The next hot spots,
  ``clk_branch_2_0`` (4.59 mV) and ``clock_level_17`` (4.37 mV), are also
  clock buffers between straps. Away from the clock buffers the worst VDD
  node reads 3.40 mV and the worst VSS node 4.61 mV (0.66%, beside the
  coefficient store). Trial t1 (r14t) had the same worst cell at 4.79 mV.
  The fix, in commit 1627546, centres the tree's root, branch, level and
  leaf buffers under the nearest pair of M5 straps. ``power_mw`` is
  76.6 mW against 73.7 mW and stands open.
- ``rgc_quad`` goals. The stack's VDD drop is 1.122% (7.85 mV) against the
  goal of 1.08%, within the locked 1.2% share; VSS drops 0.75%. The
  figure follows the leg's power as r14t predicted (1.12%).
- ``rgc_quad`` levels. The check fails because the leg's run failed on its
  goal.
- ``rgc_quad`` drc. Seven markers, four of M4.S.2 and three of V4.S.1-2-3,
  at x = 2.34 to 2.40 um, 0.2 um inside the west edge of legs 1 to 3 at
  10.1 and 18.1 um above each leg's south edge. Legs 1 to 3 lie off the
  stack's M4 tracks (plan, Stack). There the stack's M4 wire runs 18 nm off
  the leg's pin and ends with its M4-M5 via at x = 2.339 um, while the
  leg's drawn M4 of the same pin starts at x = 2.365 um, 26 nm away. In
  r13 the leg's own wire covered the pin. The pin shapes are the same, so
  the new leg's router entered these two pins from inside, and the stack's
  router, which sees only the pin, stopped short of it. This was not fixed
  in this session.
- ``flat-timing``. Setup at SS misses by 5.5 ps on ``leg2_obs_i[14]`` to
  ``u_leg2/u_stream_in/obs_in_i[14]_reg`` (4.8 ps on leg 0). The stream
  input registers now load with their valid behind a clock gate (plan,
  Changes after freeze), so their clock comes 26 ps after the leaf, and the
  leg's input hold margin of 40 ps then padded this input with four HB4
  delay cells (320 ps). The leg's own input budget still passes, but
  against the stack's reference register the path is 5.5 ps long. The
  fast corner was not run, since the make step stopped at the slow one.

Figures
-------

.. list-table::
   :header-rows: 1

   * - class
     - r13 (release 1.0)
     - r15
   * - setup at SS, leg
     - +15.9 ps
     - +13.6 ps
   * - hold at FF and SS, leg
     - +10.0 ps, +35.9 ps
     - +5.3 ps, +34.1 ps
   * - clock insertion and skew (``make check-clock``)
     - 309.1 ps, 34.7 ps
     - 337.9 ps, 40.9 ps (latest SRAM pin 333.5 ps)
   * - TT clock slew
     - 38.0 ps
     - 41.8 ps
   * - placed cells, cell area
     - 118,397, 23,786 um2 with fill
     - 117,863, 15,878 um2 of cells with signal pins
   * - SLVT share
     - 6.9%
     - 6.9%
   * - coverage, lines and branches (leg)
     - 99.22%, 98.25%
     - 99.23%, 98.36%
   * - mutants, all and control (leg)
     - 93.3%, 85%
     - 96.7%, 85%
   * - mutants, all and control (stack)
     - 93.3%, 95%
     - 93.3%, 95%
   * - views against flat port timing
     - 3.22, 3.36, 3.05 ps
     - pass at SS, TT and FF
   * - DRC deck, LVS, router check (leg)
     - pass
     - pass, 0 router violations
   * - DRC deck (stack)
     - pass
     - 7 markers
   * - flat timing of the stack, setup at SS
     - +19.7 ps
     - -5.5 ps

.. list-table:: Power and IR drop
   :header-rows: 1

   * - figure
     - r13, whole ``workload`` run
     - r14, 1.0 on the heavy window
     - r15, heavy window
   * - leg power at TT
     - 64.65 mW
     - 99.63 mW
     - 76.62 mW
   * - clock, sequential, combinational
     - 13.4, 9.0, 3.8 mW
     - 15.54, 17.96, 27.39 mW
     - 14.17, 16.02, 26.50 mW
   * - macro, leakage
     - 38.6 mW, not read
     - 38.74, 1.14 mW
     - 19.93, 1.15 mW
   * - leg IR drop, VDD and VSS
     - 0.54%, 0.74%
     - 0.620%, 0.948%
     - 0.750%, 0.67%
   * - stack IR drop, VDD and VSS
     - 1.18%, 0.86% (bumps 50 um apart)
     - 1.825%, 1.327% (50 um)
     - 1.122%, 0.75% (40 um)
   * - stack power
     - 258.8 mW
     - 
     - 306.6 mW

r15's design was not run on the whole ``workload`` window, which the power
settings no longer name.

SRAM gate enables in the heavy window
-------------------------------------

From the activity that the power check read (static probability of each
gate's enable pin):

.. list-table::
   :header-rows: 1

   * - gate
     - enable duty
   * - ``u_delay_obs`` (the line that the sweep compares)
     - 73.6%
   * - ``u_delay_res``
     - 50.0%
   * - each capture bank
     - 2.1%
   * - ``u_coef_store``
     - 0.10%

The compared line writes in one cycle of four and reads the aligned word and
the probe in one each. The residual line has no probe read (review finding
Q6). A correlator sweep runs through the whole window, so the stop at the
end of a sweep (P3) does not show in it, and no power run covers a window
after a sweep.

Not run
-------

Flat timing at the fast corner, ``make handoff`` and the layout picture of
this run. The DRC deck ran on the windows that the command draws by default.
Power and IR drop rest on the SRAMs' typical view and are estimates.
