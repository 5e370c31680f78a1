r13: release 1.0, make signoff from a clean clone
=================================================

r13 is ``make signoff`` from a fresh clone of commit 738b169 (tag
``v1.0``) with an empty build folder, an empty environment and an empty
home folder. It took 2 h 38 min at 8 threads. It carries the stack grid
that r12 asked for, and otherwise the flow of r12. The leg's routed
database and final netlist have the checksums of r11 and r12.

::

    SIGNOFF PASS rgc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rgc_quad (not signed off): 25 passed; open: slack, electrical;
      not applicable: lock, frozen, antenna, rebuilt, goals, faults, record
    signoff steps failed:

``make signoff`` ended with status 0. The clone had no lock folder beside
it, so ``lock`` had nothing to compare. ``signoff lock`` in the project
passes (``LOCK PASS``, 0 of 2 locked files missing or changed).

``rgc`` is signed off. ``rgc_quad`` is open only on its two ``tool:``
rows, and its own check passes in place of each: flat timing for
``slack``, and the leg's electrical check for ``electrical``.

Own checks
----------

::

    FOUR-STATE PASS: 894 clk cycles, no control output unknown after reset
    SCAN PASS: 16 chains                        (15 of 773 flops on clk, one of 187 on ring_clk)
    FLOORPLAN CHECK PASS
    CLOCK CHECK PASS                            (clk insertion 309.1 ps, skew 34.7 ps, 0 of 2093 clock nets over a macro)
    CELL CHECK PASS                             (SLVT 6.9% of 118397 cells)
    VIEWS CHECK PASS at ss, tt and ff           (3.22, 3.36 and 3.05 ps, 184 ports)
    Flat timing of rgc_quad, corner slow: worst setup 19.7 ps, worst hold 36.0 ps
    Flat timing of rgc_quad, corner fast: worst setup 177.4 ps, worst hold 10.0 ps

Figures
-------

.. image:: img/rgc_quad_r13.png
   :width: 240

The stack's own wires on M2 to M7 over its legs and channel cells (``make
quad-image``). The 30 sync and ring nets between the legs have no wire.
The router's check (0 of 766 signal nets open) and the command's trace of
the GDS (0 of 768 nets open, no short) pass with them.

.. list-table::
   :header-rows: 1

   * - class
     - ``rgc``
     - ``rgc_quad``
   * - setup at SS
     - +15.9 ps
     - +19.7 ps flat; -216.8 ps in the command (tool row)
   * - hold at SS and FF
     - +35.9 ps and +10.0 ps
     - +36.0 ps and +10.0 ps flat; -319.1 ps in the command (tool row)
   * - abutted sync and ring joins
     - 
     - hold +121.7 ps at FF, +240.5 ps at SS
   * - clock tree
     - insertion 309.1 ps, skew 34.7 ps, TT slew 38.0 ps
     - pass
   * - slew and capacitance
     - no miss at SS, TT or FF
     - no miss; 676 ports without a stack buffer (tool row)
   * - static IR drop
     - 0.54% VDD, 0.74% VSS (limit 0.8%)
     - 1.18% VDD, 0.86% VSS (limit 1.2%)
   * - power of the workload at TT
     - 64.65 mW
     - 258.8 mW
   * - DRC deck, LVS, router check
     - pass, 89 of 442 windows
     - pass, 370 of 1,848 windows
   * - RTL comparison, gate-level runs
     - pass
     - pass
   * - coverage, lines and branches
     - 99.22%, 98.25%
     - 98.86%, 97.37%
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 19 of 20
   * - views against flat port timing
     - 3.22, 3.36, 3.05 ps
     - 

Power and IR drop rest on the SRAMs' typical view and are estimates.

Against r12
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r13
   * - ``rgc_quad`` IR drop, VDD and VSS
     - 1.19%, 1.32%
     - 1.18%, 0.86%
   * - ``rgc_quad`` mutants, all
     - 26 of 30
     - 28 of 30
   * - ``rgc_quad`` verdict
     - FAIL (ir), open on two tool rows
     - OPEN on two tool rows

The stack's mutants rose with the benches of commit 9c28c5f, which 738b169
includes. The leg's figures did not change.

Hand-off
--------

After the run, ``runs/signoff.csv`` was restored in the clone, and ``make
handoff`` wrote the 14 files with a manifest that names commit 738b169 and
a clean tree::

    commit 738b169c0eb54653e6d279f66573534db9cec621
    tree clean
    rgc.lef                55836 d46ca1cfebf58140553227f46f95c3fa9432da43cdb6c3467b63d29fb6de910b
    rgc.gds            186614196 bc221e82314810588d04bcc2f2defba98c84d8035e954b4d6de16cae624809cb

Not run
-------

The DRC deck ran on the windows that the command draws by default, a fifth
of each die. The stack's VDD drop passes by 0.016 points on the modelled
bump plan. Eight mutants survive the two benches, each traced in the
verification notes.
