Runs
====

Each run that decided something has a record beside this table. Slack is
setup at the slow corner (SS, 0.63 V, 100 C, 5% derates, 25 ps
uncertainty) with ideal clocks and placement-estimated wires until the
clock tree is built. Hold, overflow and DRC need the clock tree and routing,
which no run has reached yet.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - cells
   * - r01
     - 1085045
     - synthesis at 3, 4, 5 taps
     - 
     - 
     - 
     - 
     - 
     - 14,539 (4 taps)
     - 117,930 (4 taps)
   * - r02
     - 1085045
     - placement
     - -170.7
     - -18.5
     - not run
     - not run
     - not run
     - 15,290
     - 116,064
   * - r03
     - ba970dc (working copy)
     - placement
     - 0.0
     - 0.0
     - not run
     - not run
     - not run
     - 14,408
     - 110,608
   * - r04
     - 08ec150
     - placement (CI flow)
     - 0.0
     - 0.0
     - not run
     - not run
     - not run
     - 14,415
     - 110,724
