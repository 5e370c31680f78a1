q07b: the first whole run of rgc_quad
=====================================

The stack built from the r07b leg views (``build/r07b_quad``) was run whole
with the command at 6 cores and ``--record``, on the configuration of commit
56735e7. It took 4,645 s, most of it in the DRC deck and the mutants. The
earlier attempt at 2 cores had not finished its DRC deck after 2.7 hours.

::

    PASS  ir           2 of 2 items passed, 956 s
    PASS  lvs          7 of 7 items passed, 1121 s
    PASS  routing      6 of 6 items passed, 1161 s
    FAIL  mutants      fail all: 46.667 % (at least 85), 14 of 30 caught
                       fail control: 60 % (at least 70), 12 of 20 caught
    FAIL  drc          fail pending/*: nothing fails under the pending row rgc_quad:drc: remove the row
                       note: the deck ran on 364 of the die's 1820 windows
    FAIL  record       fail pending/*: nothing fails under the pending row rgc_quad:record: remove the row
    SIGNOFF FAIL rgc_quad (not signed off): 20 passed; failed: mutants, drc, record;
      open: coverage, size, parasitics, slack, electrical, levels

Results
-------

The DRC deck and the record passed, and failed only on their stale pending
rows, which were removed after the run. Ring and sync join by abutment in
routing and LVS: the 30 nets between legs have no wire, the router's check
and the command's trace of the GDS pass, and ``routing`` and ``lvs`` pass.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - structure, equiv, rtl, crossings, bench, gatesim, grid, lvs, routing
     - PASS
   * - power, ir
     - PASS, 0.159 mW; the legs count at 0 mW, since the leg's own run of
       r07b had no power figure
   * - drc
     - PASS on 364 of 1,820 windows
   * - slack
     - open (tool), output setup -256 ps and input hold -412 ps at SS
   * - parasitics
     - open (tool), 284 port nets on leg pins without wire
   * - electrical
     - open (tool), 676 ports with no buffer at this level
   * - coverage
     - open, 82.92% of branches
   * - mutants
     - FAIL, 14 of 30 and 12 of 20 caught
   * - size, levels
     - open, no planned cell count in the lock, and the leg not signed off

The stack's bench then ran only the four set-switch cases, so the mutants
drawn inside the legs went uncaught. The bench has since gained the leg's
own cases played on chosen legs and a ring error test (see the pending
list for the delay-commit runs that fail on legs 1 to 3).
