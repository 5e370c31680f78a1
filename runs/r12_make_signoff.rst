r12: make signoff from a clean clone, with the stack on routed legs
===================================================================

r12 is ``make signoff`` from a fresh clone of commit abae0d6 with an empty
build folder, run with an empty environment and an empty home folder. It
took 2 h 25 min at 8 threads: synthesis to GDS of the leg in 54 min, the
views, both levels' whole runs of the command with ``--record``, flat
timing and the project's own checks. The RTL is the frozen RTL (ba970dc).
The leg's flow reproduced r11 exactly: the synthesized netlist, the placed
and the routed databases have the checksums of r11's.

::

    SIGNOFF PASS rgc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rgc_quad (not signed off): 24 passed; failed: ir; open: slack, electrical;
      not applicable: lock, frozen, antenna, rebuilt, goals, faults, record
    signoff steps failed: signoff-quad

The clone had no lock folder beside it, so ``lock`` had nothing to compare.
``signoff lock`` in the project compares the two locked files and passes::

    pass files: 0 of 2 locked files are missing or changed
    LOCK PASS

The leg
-------

Every check of the command and every own check passed::

    FOUR-STATE PASS: 894 clk cycles, no control output unknown after reset
    SCAN PASS: 16 chains                        (15 of 773 flops on clk, one of 187 on ring_clk)
    FLOORPLAN CHECK PASS
    CLOCK CHECK PASS                            (clk insertion 309.1 ps, skew 34.7 ps, 0 of 2093 clock nets over a macro)
    CELL CHECK PASS                             (SLVT 6.9% of 118397 cells)
    VIEWS CHECK PASS at ss, tt and ff           (3.22, 3.36 and 3.05 ps, 184 ports)

.. list-table:: sign-off figures of ``rgc`` in r12
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup +15.9 ps at SS, hold +10.0 ps at FF and +35.9 ps at SS, in
       ``func`` and ``shift``
   * - clocks
     - latency 282.1 ps, skew 36.4 ps, port registers within 17.0 ps of the
       mean at FF (limit 40.7 ps), clock pin slew 38.0 ps at TT (limit 60 ps)
   * - electrical
     - no slew or capacitance miss at SS, TT or FF, worst slew 284.1 ps
       against 320 ps
   * - ir
     - 0.539% on VDD and 0.741% on VSS (limit 0.8%) at 64.65 mW, an estimate
       on the SRAMs' typical view
   * - drc, lvs, routing
     - pass, the deck in 89 of 442 windows
   * - bench, coverage, mutants
     - pass, 99.22% of lines and 98.25% of branches, 28 of 30 mutants and
       17 of 20 in control logic
   * - goals
     - throughput 2 cycles a sample, fast loop 7 cycles, die 41,920 um2

The stack
---------

.. image:: img/rgc_quad_r12.png
   :width: 240

The stack's own wires on M2 to M7 over the outlines of the four legs and
of the east channel's cells (``make quad-image``). The 30 sync and ring
nets between legs have no wire, and the router's check (0 of 766 signal
nets open) and the command's trace of the GDS (0 of 768 nets open, no
short) pass. Flat timing with every leg's netlist and parasitics passed at
both corners::

    Flat timing of rgc_quad, corner slow, mode func
    Worst setup: 19.7 ps, u_leg1/u_model/active_coef_q[8][4]_reg/QN to u_leg1/u_model/product_sum_b[2][97]_reg/D
    Worst hold: 36.0 ps, u_leg1/u_block_lms/updated_i[13]_reg/QN to u_leg1/u_block_lms/coef_i[2][13]_reg/SI
    Flat timing of rgc_quad, corner fast, mode func
    Worst setup: 177.4 ps, sync_in to u_leg0/u_sync_strobe/sync_in_register_reg/D
    Worst hold: 10.0 ps, u_leg3/u_cdc/request_address[6]_reg/QN to u_leg3/u_coef_store/sram_address[6]_reg/SI

The abutted nets hold by 121.8 ps or more at FF and by 240.7 ps or more at
SS. ``levels`` passed on the leg's report of this run, ``drc`` in 370 of
the die's 1,848 windows, and the stack's bench, coverage, mutants (26 of
30, the benches of abae0d6), gate-level runs, crossings and constraints
all passed. ``slack`` and ``electrical`` failed for the causes of their
``tool:`` rows, with the figures of q11b.

The stack failed static IR drop on VSS::

    fail drop/VSS: 1.3166 % (at most 1.2), 9.22 mV at u_leg0 (129.44, 82.586)
    note: static, with ideal supplies: VDD at the 195 points of power.sources; VSS at the 168 points of power.sources

VDD read 1.194%. Each leg counts with 64.65 mW, 258.8 mW for the stack.

Cause and fix
-------------

The stack's M8 and M9 straps were 1.6 um wide on a 5.4 um pitch for each
rail, and each leg's current enters the grid at its M7 pins. The worst
node on both rails is a leg (VSS) or a channel buffer beside one (VDD).
Straps wider than 1 um need 1 um of spacing on M8 and M9, and the layers
take at most 2 um, so the widest grid of two rails is 2 um straps on a
6 um pitch, 67% of each layer against 59%. The feed points under the bump
pads were generated again on the new straps (``make quad-bumps``). q13t is
the stack of r12 rebuilt with that grid:

.. list-table::
   :header-rows: 1

   * - static IR drop of the stack's grid
     - r12 (1.6 um on 5.4 um)
     - q13t (2.0 um on 6.0 um)
   * - VDD
     - 1.194%, at ``clk_leaf_buffer2``
     - 1.184%, at ``u_leg2``
   * - VSS
     - 1.317%, at ``u_leg0``
     - 0.861%, at ``u_leg0``
   * - feed points, VDD and VSS
     - 195, 168
     - 182, 156

On q13t the command's grid, LVS and DRC deck (370 of 1,848 windows) also
pass. VSS moved far more than the metal did, because the feed points moved
with the straps under the pads. VDD passes by 0.016 points, and a bump plan of
the chip that differs from the modelled one (50 um pitch, 16 um pads) may
change it in either direction. The fix is commit 738b169.

Before and after by class
-------------------------

r08 was the first whole run of both levels, on the first legs.

.. list-table::
   :header-rows: 1

   * - class
     - r08
     - r12
   * - ``rgc`` verdict
     - FAIL (grid, routing, power, lvs, slack, record)
     - PASS
   * - setup at SS, sign-off
     - -22.4 ps
     - +15.9 ps
   * - hold at SS and FF, sign-off
     - +1.5 ps
     - +10.0 ps (FF)
   * - ``clk`` insertion and skew (own check)
     - 377.1 ps, 110.9 ps
     - 309.1 ps, 34.7 ps
   * - supplies: VDD to VSS short, IR drop in the leg
     - short at the entry buffer, IR not measured
     - no short, 0.54% and 0.74%
   * - logic: RTL comparison, gate-level runs
     - 105 registers unpaired, two reset runs failed
     - pass, pass
   * - views against flat port timing
     - 3.48 ps at SS only, no ``scan_out`` arcs
     - 3.22, 3.36 and 3.05 ps at SS, TT and FF with ``scan_out``
   * - flat timing of the stack
     - input hold -16.3 ps (SS), -7.2 ps (FF)
     - setup +19.7 ps, hold +10.0 ps (FF)
   * - stack crossings and constraints
     - 64 ``scan_out`` ports asynchronous and unconstrained
     - pass
   * - stack gate-level runs
     - delay-commit runs of legs 1 to 3 failed
     - pass
   * - stack IR drop
     - 1.16% VDD, 1.19% VSS
     - 1.19% VDD, 1.32% VSS (fixed after the run, q13t)
   * - ``rgc_quad`` verdict
     - FAIL (mutants, crossings, drc, constrained, record)
     - FAIL (ir), open on two ``tool:`` rows

Not run
-------

The DRC deck ran on a fifth of each die's windows, the windows that the
command draws by default. The whole run of the stack with the new grid is
the next ``make signoff``.
