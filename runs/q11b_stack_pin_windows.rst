Q11b and q12t: the stack of routed legs, and the abstract inside the pin windows
===============================================================================

q11b is the first stack built from the views of a routed leg, those of
r11b, on commit b52aa95. It ran the stack's flow, ``make flat-timing`` and
the command's whole run at 4 cores without ``--record``
(``build/q11b_signoff``). The leg's own report then under ``build/signoff``
was the layout-only run of r11b, so the stack counted no leg power, and
its ``levels`` check read a report without a verdict of PASS.

Results
-------

Flat timing with every leg's netlist and parasitics passed at both corners::

    Flat timing of rgc_quad, corner slow, mode func
    Worst setup: 19.7 ps, u_leg1/u_model/active_coef_q[8][4]_reg/QN to u_leg1/u_model/product_sum_b[2][97]_reg/D
    Worst hold: 36.0 ps, u_leg1/u_block_lms/updated_i[13]_reg/QN to u_leg1/u_block_lms/coef_i[2][13]_reg/SI
    Flat timing of rgc_quad, corner fast, mode func
    Worst setup: 177.4 ps, sync_in to u_leg0/u_sync_strobe/sync_in_register_reg/D
    Worst hold: 10.0 ps, u_leg3/u_cdc/request_address[6]_reg/QN to u_leg3/u_coef_store/sram_address[6]_reg/SI

No stack input is among the worst paths, so the 40 ps input hold margin of
the legs covers the stack's leg-to-leg skew. The 30 abutted sync and ring
nets hold by 121.8 ps or more at FF and 240.7 ps or more at SS.

The command::

    SIGNOFF FAIL rgc_quad (not signed off): 20 passed; failed: gatesim, crossings, drc, lvs, constrained, record;
      open: slack, electrical, levels

- ``gatesim``, ``crossings`` and ``constrained`` passed every item and
  failed only on their pending rows. The delay-commit runs of legs 0 to 3
  pass on the stack's netlist, and the legs' ``scan_out`` arcs leave no
  stack port unconstrained or taken as asynchronous.
- ``slack`` and ``electrical`` failed for the causes of their ``tool:``
  rows. Output setup misses by 217 ps and hold by 319 ps at SS, against
  budgets that count from the ideal clock edge while the legs' arcs count
  from their clock pins, and 676 ports meet a leg pin with no buffer of the
  stack between.
- ``lvs`` found three shorts, one in each of legs 1 to 3, each joining
  ``ref_i[10]`` to ``ref_i[13]``.
- ``drc`` found two ``M4.AUX.3`` markers (M4 may not bend) at x 2.18 and
  2.24 um, y 366.7 um, at ``leg2_ref_q[15]``, in 370 of the die's 1,848
  windows.
- ``record`` compared the figures with those of q07b, from older legs.
- ``ir`` read 0.51% on VDD at 0.17 mW, the stack's own cells, since no leg
  power was counted. It does not stand for the stack's drop.

Cause
-----

The legs stand 162.27 um apart, so the west pins of legs 1 to 3 lie off the
stack's M4 tracks. The router reaches each of them from a track above or
below with an M5 stub and a VIA45 onto the pin, inside the 0.3 um window
that the abstract leaves open around the pin. The leg routes vertical M5
wires of other nets along its west edge, over the pins, and the window hid
them. At ``leg1_ref_i[10]`` the stub sat at x 0.060 um in the leg, on an M5
wire that runs from y 5.7 to 42.8 um over the pins of ``ref_i[10]`` to
``ref_i[13]``::

    - leg1_ref_i[10] ( PIN leg1_ref_i[10] ) ( u_leg1 ref_i[10] ) + USE SIGNAL
      + ROUTED M4 ( 204 180204 0 ) ( 261 * )
      NEW M3 ( 261 180204 ) ( * 180300 )
      NEW M4 ( 261 180300 ) ( 2220 * )
      NEW M5 ( 2220 180186 ) ( * 180300 )

The two ``M4.AUX.3`` markers lie at the same kind of stub.

Fix
---

The abstract now writes, inside each window, the leg's own shapes of other
nets on the window's layer, clipped to the window: signal wires and vias,
supply straps and the macros (commit abae0d6). The leg of r11b has 219 such
shapes, and over the west pins the M5 windows are then closed from x 0.048
um on. q12t is the stack of q11b again with that abstract. Detailed routing
ended with no violation, and the stubs moved to free tracks::

    - leg1_ref_i[10] ( PIN leg1_ref_i[10] ) ( u_leg1 ref_i[10] ) + USE SIGNAL
      ...
      NEW M5 ( 2172 180186 ) ( * 180300 )

    PASS  routing      6 of 6 items passed, 407 s
    PASS  lvs          7 of 7 items passed, 481 s
    PASS  drc          3 of 3 items passed, 2398 s
            note: the deck ran on 370 of the die's 1848 windows; --seed draws others

.. list-table::
   :header-rows: 1

   * - check
     - q11b
     - q12t
   * - LVS shorts
     - 3 (legs 1 to 3, ``ref_i[10]`` to ``ref_i[13]``)
     - 0
   * - detailed route violations
     - 0
     - 0
   * - DRC deck, markers in rules that stock blocks do not break
     - 2 ``M4.AUX.3``
     - 0
   * - flat timing, setup at SS and hold at FF
     - +19.7 ps, +10.0 ps
     - not run (same legs and placement)

Not run
-------

The stack's IR drop with the legs' power waits for the whole run, and the
DRC deck saw 370 of 1,848 windows in both runs. The ``crossings``,
``constrained``, ``gatesim``, ``levels`` and flat-timing rows were removed
with the fix, since their checks passed in q11b or wait only for the leg's
own PASS.
