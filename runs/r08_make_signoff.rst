r08: make signoff from a clean checkout
=======================================

r08 is the first ``make signoff`` from a fresh clone, at commit a6813c5,
with an empty build folder: synthesis to GDS, the views, both levels' whole
runs of the command with ``--record``, and the project's own checks. It
carried the fixes that the whole run of r07b asked for: ``scan_out`` gated
by ``test_mode`` at stitching, register arrays mapped before Yosys could
widen them, port buffers moved to their pins, leaf clusters of 45 um, a 20%
slew margin at global route, and a replay case that fills the words past a
set's coefficients before it checks them.

.. image:: img/rgc_final_r08.png
   :width: 600

::

    Placed: 110755 cells, SLVT 4.7% of them          wns max 0.0
    Clock clk, late arrival at the slow corner: mean 322.0 ps, 299.5 to 349.4 ps, skew 49.8 ps
    [INFO DRT-0199]   Number of violations = 0.      elapsed 00:37:54, peak 18872 MB
    ECO: setup -18.1 ps, hold -11.3 ps, 3 slew and 0 capacitance misses
    u_block_lms/gradient_term_q[28]_reg/D  1051.09 1073.48  -22.39 (VIOLATED)   (final report)
    clkbuf_leaf_39_clk_entry/A            320.00  325.35   -5.35 (VIOLATED)
    SIGNOFF FAIL rgc (not signed off): 17 passed; failed: grid, routing, power, lvs, slack, record;
      open: gatesim, rtl, ir, clocks, electrical

Causes
------

Setup. The three failing endpoints are launched from registers behind
``clkbuf_leaf_39_clk_entry``. Its driver, a BUFx24 just west of capture
bank 0, drives 21 loads on both sides of the macro over 180 um of routed
wire, so that leaf arrives 133.6 ps after its driver, where a neighbour
takes 27 ps. The launch clock is 105 ps later than the capture clock on the
worst path, and the same net gives the clock slew misses at TT and FF and
the insertion of 377.1 ps. The ECO stage only resized seven cells, because
rebuffering failed on the ripple of ``gradient_term`` (RSZ-0075).

LVS, grid and routing. The flow still derived the core from the
synthesized area. The new netlist gave a core of 256.61 x 160.38 um
instead of the frozen 256.176 x 160.110 um, so every pin moved, and the
clk entry buffer landed in R0 on a flipped row, with its VDD pin on the VSS
rail.

Bench. The two reset runs fail on the final netlist because the bench
checks ``scan_out`` while ``test_mode`` bypasses the reset synchronizers,
where the interface leaves ``scan_out`` free.

Views. Gated by ``test_mode``, the chain outputs are constant under the
functional constraints, so the views had no arc to ``scan_out``. Every
compared port was within 3.48 ps at SS, against 10.6 ps in r07b.

Fixes after the run
-------------------

- The floorplan keeps the frozen core, and the floorplan check fails on any
  other (it refuses the placed database of r08: ``core is 256.608 x
  160.380 um, not the frozen 256.176 x 160.110 um``).
- The clock entry buffers take their row's orientation.
- The bench checks ``scan_out`` only in functional use.
- The views and their check leave ``test_mode`` free. On the r08 layout the
  check then passes at SS with 184 ports compared; TT and FF were not run.
- Synthesis keeps the state machines' encoding, which left 105 registers of
  the ring and its side of the CDC unpaired in the RTL comparison.
- Leaf clusters return to 60 um with at most 24 registers.

The long clock net has no fix yet beyond the new clusters. r09 tried the
new clusters on the r08 placement and was stopped in detailed routing once
the outline fault was found.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r07b
     - r08
   * - setup at SS, sign-off (ps)
     - +3.3
     - -22.4 (3 endpoints)
   * - hold, sign-off (ps)
     - +7.7
     - +1.5
   * - clk insertion, skew (ps, ``make check-clock``)
     - 331.0, 53.5
     - 377.1, 110.9
   * - clock pins over 60 ps at TT
     - 13, up to 67.4 ps
     - 14, up to 164.1 ps
   * - registers differing from the RTL
     - 702
     - 105
   * - views against the full design (ps, SS)
     - 8.4
     - 3.48, scan_out without arcs
   * - power of the workload (mW)
     - not measured
     - 65.4
   * - cells, SLVT share (``make check-cells``)
     - 119,257, 6.9%
     - 119,418, 7.0%
   * - placed utilization
     - 48.8%
     - 48.8%
   * - DRC in detailed route, sign-off deck
     - 0, PASS
     - 0, PASS

The own checks of the leg: the four-state simulation, scan shift (16 of 16
chains), the floorplan check and the cell check passed; the clock check and
the views check failed as above. Flat timing of the stack built from these
views misses input hold by 16.3 ps at SS and 7.2 ps at FF on
``leg2_ref_i[0]``, and setup by 22.4 ps inside leg 2; every abutted sync and
ring path holds by 77.7 ps or more at FF. The lock check was N/A, because
the clone had no lock beside it; ``signoff lock`` passes in the working
tree.

The stack
---------

The stack's whole run on these views ended ``SIGNOFF FAIL rgc_quad (not
signed off): 17 passed; failed: mutants, crossings, drc, constrained,
record``. The DRC deck (370 of 1,848 windows) and the record passed and
failed only on stale pending rows. The mutants were drawn against the
stack's bench of a6813c5, which then ran only its four set-switch cases
(14 of 30 caught). Crossings and constrained failed on the 64 stack
``scan_out`` ports, which the views of r08 left without arcs. Each leg now
counts with its own 65.41 mW, so the stack draws 261.8 mW, and its grid
drops 1.16% on VDD and 1.19% on VSS against the 1.2% share.

::

    fail unlisted/func: 64 crossings with no [[crossing]] entry: u_leg0.scan_out[14] (asynchronous) to leg0_scan_out[14] (clk) ...
    fail endpoints/func: 64 endpoints are unconstrained: leg0_scan_out[0], leg0_scan_out[10] ...
    Percentage drop  : 1.16 %   (VDD)
    Percentage drop  : 1.19 %   (VSS)
    signoff steps failed: signoff-rgc check-clock check-views signoff-quad flat-timing
