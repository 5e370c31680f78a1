r23: sign-off run of the capture and sync repairs
=================================================

r23 is ``make signoff`` of commit 5d00639 from a clean clone, with an empty
build folder, an empty environment and an empty home, at
``FLOW_THREADS=10``. It ran from 19:55 to 00:43 (4 h 48 min; the leg took 2 h 05 min to its GDS), and the clone stayed at
that commit. The commit is release 1.2 (158f884) with two RTL repairs and
their tests, so every stage ran again from synthesis, on the frozen outline,
pins, grid, constraints and flow of 1.2.

Verdicts::

    SIGNOFF FAIL rgc (not signed off): 26 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rgc_quad (not signed off): 25 passed; failed: levels; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
    signoff steps failed: signoff-rgc signoff-quad

The leg fails one goal. The static IR drop on VSS is 0.781% against the
0.72% goal. The 0.8% limit of the ``ir`` check holds, and every other check
and goal passes. Every own check passed (four-state, scan shift on 16 chains, the floorplan, the clock tree, the cells, the views at SS, TT and FF, and flat timing of the stack at both corners).

Repairs
-------

Capture of odd length
    ``rgc_capture`` packs an even and an odd pair into one 128-bit word, and
    the macro has no write mask. A capture whose last pair was even wrote
    the whole word, with the odd half still holding the last odd pair of the
    write register, so pair L of a capture of L pairs was overwritten. A
    capture of odd length now reads the word of its last pair in its start
    cycle. The read returns into the read registers beside the banks, which
    no ring read or replay uses while the capture runs, and the write of the
    last pair takes its odd half from there. A ring read that arrives in the
    start cycle is refused. The delay lines write a word only once both of
    its samples have arrived, and the coefficient store writes one
    coefficient a word, so neither had the fault.

Sync held across the release
    The ``sync_in`` register and its previous-cycle copy have no reset, so a
    level held high across the release of ``rst_n`` was no strobe in leg 0.
    The ``sync_out`` register, reset to 0, then loaded the held 1, and leg 1
    saw an edge that leg 0 had not counted and passed it on. The hop now
    passes a high level on only from a counted edge, so the held level is a
    strobe in no leg, and the next strobe is the first in every leg.

Tests
-----

Each test was run on the old RTL (the two files of a99ea12) in the same
bench build and failed there, as filed:

- ``capture_corr``, title 7: captures of 3, 5 and 1 pairs over the 8 pairs
  of title 5, each read back whole. On the old RTL::

      ERROR register 1006 reads 04d3bdb4, expected 1268f5eb (mask ffffffff)

  ``04d3bdb4`` is the reference of pair 1 of the 3-pair capture, and
  ``1268f5eb`` that of pair 3 of the 8-pair capture.

- ``first_strobe``: a third ``rst_n`` pulse released with ``sync_in`` high
  from 3 cycles before to 6 after the rise. ``sync_out`` must stay low,
  ``STROBE_COUNT`` must read 0 in every leg, and after one strobe every leg
  must report the set taken at strobe 1. On the old RTL, 14 errors, among
  them::

      BENCH FAIL: sync_out passed on a sync_in level held across the release of rst_n (cycle 83466)
      BENCH FAIL: leg 1 STROBE_COUNT after sync_in held across the release reads 00000001, expected 00000000 under mask 0000ffff (cycle 84477)
      BENCH FAIL: leg 1 SET_STATUS 00020103, expected set 3 taken at strobe 1 (cycle 86708)

Both pass on 5d00639, in the leg's bench and in the stack's (``leg_case``
of ``capture_corr`` on all four legs, and ``first_strobe``).

IR goal
-------

The worst VSS node is the pin of ``clock_leaf_34``, a BUFx12f leaf buffer
that the tree stage placed at the west end of row 113 (x 71.82 um, y 31.86
um), where the row starts beside the east edge of the south-west macro group.
The first M5 strap that reaches that row is at x 76.98 um, and the M1 and
M2 rails between carry the row's current over 5.2 um. The node reads 5.46
mV. The same stub two rows up, with no clock buffer in it, reads 4.25 mV,
and the rest of the die stays under 3.6 mV. The buffer draws 13.7 uW, no more
than the other leaves, so the drop comes from its place at the end of the
stub, not from its load. r22 had no such cell there, and its VSS drop was
0.554%.

A trial on a scratch copy of r23's final database moved the buffer to x 76.2
um in the same row, with no other change and the routing left as it was,
and ran the command's ``power`` and ``ir`` checks alone. VSS fell to 0.607%,
with the worst node then at ``u_farrow/c3[1]_reg`` in the stub two rows up
(4.25 mV). This is only evidence for the cause, since the moved buffer was
not routed. The fix belongs in the flow, so that no clock buffer is left in
a row stub beside a macro edge, and needs a new run of the tree stage and
everything after it. It was not made in this run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - figure
     - r22 (1.2)
     - r23
   * - size
     - synthesized cells
     - 88,795
     - 89,108
   * -
     - placed cells with signal pins, their area
     - 91,736, 13,176 um2
     - 91,906, 13,185 um2
   * -
     - SLVT share, wire length
     - 5.7%, 456,779 um
     - 5.6%, 463,999 um
   * - timing
     - setup at SS, both modes
     - +10.2 ps
     - +17.4 ps
   * -
     - hold at FF and SS
     - +4.6 ps, +21.8 ps
     - +4.5 ps, +18.1 ps
   * -
     - hold-repair cells, region trims, skew trims, in the final database
     - 2,303, 56, 125
     - 2,276, 51, 191
   * - clock
     - insertion and skew (``make check-clock``)
     - 296.2 ps, 43.9 ps
     - 293.8 ps, 42.1 ps
   * -
     - port registers about the mean arrival, clock slew at TT
     - 23.5 ps, 42.1 ps
     - 15.7 ps, 39.3 ps
   * -
     - clock nets, over a macro
     - 1,326, 0
     - 1,364, 0
   * - power
     - total on the heavy window (goal 82.8 mW)
     - 73.73 mW
     - 73.72 mW
   * -
     - clock, sequential, combinational, macro
     - 11.11, 16.47, 26.22, 19.92 mW
     - 11.20, 16.48, 26.11, 19.93 mW
   * - IR drop
     - ``rgc``, VDD and VSS (goal 0.72%)
     - 0.535%, 0.554%
     - 0.501%, 0.781%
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
     - within 3.27 ps
     - within 3.88 ps (SS 3.83, TT 3.88, FF 3.24)
   * - stack
     - flat timing, setup and hold at SS, hold at FF
     - +11.4 ps, +21.8 ps, +4.6 ps
     - +21.4 ps, +18.1 ps, +4.5 ps
   * -
     - abutted joins, hold at FF and SS
     - +73.2 ps, +149.9 ps
     - +121.8 ps, +243.0 ps
   * -
     - output setup and hold at SS, ``tool:`` row
     - -181.9 ps, -316.8 ps
     - -309.8 ps, -272.1 ps
   * - bench
     - cycles a sample, fast loop, replay
     - 2.00, 7, 12.03
     - 2.00, 7, 12.03
   * -
     - coverage of the leg, lines and branches
     - 99.23%, 98.36%
     - 99.24%, 98.12%
   * -
     - mutants of the leg and the stack, all and control
     - 96.7%, 85%; 93.3%, 95%
     - 96.7%, 85%; 93.3%, 95%

The repairs add 313 cells at synthesis: the capture's fetch, its tags and
the odd-half select, and one gate in the sync hop. Setup at SS gained 7.2 ps
and hold at FF stayed inside the ECO stage's 5 ps margin (+4.5 ps). The
scan chains are 767 or 766 flops on ``clk`` (eight of 767, seven of 766) and
187 on ``ring_clk``, from the chain trace of ``make scan-shift``.

Stack
~~~~~

The stack fails ``levels`` only because the leg's report says FAIL, and is
otherwise open on its two ``tool:`` rows, which were tried again and still
hold. Output setup misses by 309.8 ps and hold by 272.1 ps at SS. The worst
output is now ``sync_out``, whose arc in the leg's SS view is 525 ps from
the clock pin, with the leg's 253.6 ps mean arrival behind it. We did not
trace why that arc is longer than in r22. 676 ports meet a leg pin with no
buffer of the stack between. Flat timing with every leg's netlist and
parasitics stands in and passes: setup +21.4 ps and hold +18.1 ps at SS,
hold +4.5 ps at FF. The abutted joins hold by 121.8 ps at FF and 243.0 ps at
SS (ring data bit 2), and the sync joins by 201.8 and 355.6 ps, with 235.5 ps
of setup at SS. The stack draws 295.05 mW at TT.

.. image:: img/rgc_final_r23.png
   :width: 600
   :alt: rgc as routed in r23, cells coloured by unit, the SRAMs in dark grey

.. image:: img/rgc_quad_r23.png
   :width: 200
   :alt: rgc_quad of four legs as routed in r23

Not run
-------

The review draws with another seed, the stack's IR drop on the whole
workload run, and the deck's rules over the whole leg. ``make handoff`` was
not run, since the leg is not signed off. Power and IR drop rest on the
SRAMs' typical view and are estimates.
