Integration notes
=================

``rgc`` is the regrowth canceller of one RF leg, delivered as an ASAP7 hard
macro. It runs on ``clk`` at 1.2288 GHz (813.8 ps) and on ``ring_clk`` at
125 MHz, asynchronous to ``clk``. The chip stacks four copies north to south
as ``rgc_quad``, leg 0 at the south, and the legs join their frame sync
strobe and register ring by abutment. The ports and registers are specified
in the rgc interface document.

Each figure below names its run. r26 is the ``make signoff`` of main
(commit afba7de) from a clean checkout, with the RTL repairs of release 1.2
and the port registers at their pins. r25 is the run before it, r22 that of
release 1.2 and r13 that of release 1.0. The sign-off verdicts are in the
README. The leg of r26 is signed off.

Hand-off
--------

``make handoff`` builds the final database and the views where they are out
of date, and copies them into ``build/handoff/`` together with a manifest.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - contents
   * - ``rgc.lef``
     - abstract, signal pins on M4 (west and east) and M5 (south and north),
       supply pins ``VDD`` and ``VSS`` as M7 straps, every layer from M1 to
       M7 obstructed over the whole outline except the pin access windows
   * - ``rgc.gds``
     - layout, with the SRAMs as empty cells of their kit names
       (``fakeram_256x64``, ``fakeram_256x128``), since the kit gives them as
       LEF only
   * - ``rgc_ss.lib``, ``rgc_tt.lib``, ``rgc_ff.lib``
     - timing models at SS, TT and FF, each written in a session that loaded
       only its own corner
   * - ``rgc_ss_min.lib``, ``rgc_tt_min.lib``, ``rgc_ff_min.lib``
     - early clock-to-output of each corner, read with ``read_liberty -min``
       beside the model of the same corner
   * - ``rgc.v``
     - final gate netlist, without taps and fill
   * - ``rgc_ss.spef``, ``rgc_tt.spef``, ``rgc_ff.spef``
     - extracted parasitics of the final layout for each corner
   * - ``rgc_func.sdc``, ``rgc_shift.sdc``
     - block constraints of the functional and the scan shift mode
   * - ``manifest.txt``
     - size in bytes and SHA-256 of every file, and the commit they came from

The manifest names the commit of the checkout that ran ``make handoff``
(``git rev-parse HEAD``) and says whether its tree was clean. The files
belong to that commit only when the same checkout built them with a clean
tree, as ``make signoff`` from a clean clone does.

The files are collected beside ``build/handoff/`` and moved there only when
all of them pass. A failed target leaves an earlier hand-off as it was.
The target fails when a file is missing or empty, and when the LEF has any
of these faults:

- a signal pin that is not on exactly one edge of the outline, or lies
  outside M1 to M7
- a supply pin on any layer but M7
- a point of M1 to M7 inside the outline that is neither obstructed nor in
  a pin access window

``make pin-table-fails`` shows the script refusing ``sync_out`` moved
0.1 um in from the north edge, a LEF without its M5 obstruction, one whose M3
obstruction stops 1 um short of the east edge, and ``VDD`` on M6.

A few points hold for every hand-off:

- The ASAP7 extraction rules have a single corner. The three SPEF files
  are therefore one extraction under three names, with equal checksums in
  the manifest. Sign-off read the same 83.01 pF of wire capacitance at
  SS, TT and FF (r13). Only the 5% net derate of the constraints separates early
  and late wire delays.
- The SDC files name cells inside the block (synchronizer first stages, the
  handshake words, the SRAMs), so they time the leg's netlist with its SPEF,
  not the Liberty model. Both have the interface constraints written in.
- The SDC files source ``/opt/signoff/sdc.tcl``, the sign-off command's
  helper, for ``at_mean_arrival``, and a session that reads them needs that
  file. Set the Tcl global ``::clock_tree_built`` to 1 before ``read_sdc``
  on the routed netlist. The helper then counts the port budgets from the
  mean clock arrival at the port registers of the loaded corner, as the
  budgets are meant. Without it the budgets count from the ideal clock
  edge.
- The LEF obstructs each layer from M1 to M7 over the whole outline,
  except a window 0.3 um around each signal pin on the pin's layer and the
  layer above (M4 and M5 for the east and west pins, M5 and M6 for the
  south and north pins). Inside each window the block's own wires, vias,
  supply straps and macros of other nets stay obstructed as drawn. A top
  therefore routes over the block on M8 and M9 only and reaches the pins
  from outside the outline. The writer also puts a rectangle over the
  outline on each threshold implant layer that the block uses (``LVTN``,
  ``LVTP``, ``SLVTN``, ``SLVTP``).
- The windows are there for the stack. Its legs stand 162.27 um apart,
  which is no whole number of the 0.048 um M4 pitch, so the M4 pins of legs
  1 to 3 lie off the stack's tracks. The router reaches such a pin from a
  nearby track with a short M5 stub and a via, and under a solid
  obstruction it stops with ``DRT-0073`` (no access point). With the
  block's own wires left out of the windows, such stubs landed on the
  leg's M5 wires over the west pins and shorted four inputs of each
  off-grid leg (q11b). With them written in, the stack routes, and passes
  LVS and the DRC deck (q12t, r13).
- From release 1.2 the leg is 155.52 um high, 3,240 M4 pitches, and a
  stack keeps every leg's pins on its tracks. A trial stack of 1.2 legs, built
  from the power grid database of the frozen leg (r20), routed with no
  violation both with the windows and with every layer obstructed solid. The
  windows are kept, since a top that places the leg off its tracks needs
  them and the shapes written inside them leave a router nothing to short.

``make handoff`` on the r26 build wrote all 14 files and the manifest
(manifest of commit afba7de, tree clean, pin table check passed), as it did
on the r25 build (b818243),
on the r22 build of release 1.2 (158f884) and the r13 build of release 1.0
(738b169).

Outline and pins
----------------

The table below comes from the LEF of r21, the first whole run of release
1.2, whose outline is 247.536 x 155.520 um. The pins of r22's LEF, the
release run, are the same. The pins of releases 1.0 and
1.1 (258.336 x 162.270 um) are those of the pin table of r13, and their
changes are given in Release 1.2 outline and pins.

Signal pins are 0.024 um wide and reach 0.24 um into the block.

.. include:: pins.rst

Abutment
--------

``sync_in``, ``ring_in_frame`` and ``ring_in_data[7:0]`` on the south edge
sit at the same x offsets as ``sync_out``, ``ring_out_frame`` and
``ring_out_data[7:0]`` on the north edge, from 215.628 to 219.516 um. The
north pins of one leg therefore land on the south pins of the leg above
when the die edges meet. The west edges are flush, and each leg's
front-end DSP still abuts it. No wire or buffer is placed between the
legs.

Both sides of every join are registered, and each of those registers sits
at its pin, 1.8 to 2.4 um from it (pin centre to register centre, r26).
The ``sync_out`` register drives nothing but its pin, through an SLVT
inverter and port buffer, and no scan chain ends on a port register. It loads from the
``sync_in`` register, a high level only from a strobe, and the strobe
moves exactly two ``clk`` cycles from one leg to the next. A ring byte moves two ``ring_clk``
cycles. The leg's own minimum budget at these pins is 0 ps, and between
legs the launching leg's clock-to-output adds to that margin.

Flat timing of ``rgc_quad`` with every leg's netlist and parasitics (``make
flat-timing``, r26) gives these margins for the 30 abutted nets:

.. list-table::
   :header-rows: 1
   :widths: 34 10 18 18 20

   * - join
     - nets
     - worst hold at FF (ps)
     - worst hold at SS (ps)
     - worst setup at SS (ps)
   * - ``sync_out`` to ``sync_in``
     - 3
     - 97.7
     - 174.0
     - 423.1
   * - ``ring_out_data`` to ``ring_in_data``
     - 24
     - 96.2
     - 187.7
     - 7,554.8
   * - ``ring_out_frame`` to ``ring_in_frame``
     - 3
     - 104.0
     - 202.2
     - 7,605.8

Every abutted sync and ring path holds by 96.2 ps or more at FF and by
174.0 ps or more at SS (r26).

Release 1.2 outline and pins
----------------------------

Release 1.2 rebuilds the multipliers and derives the outline again from the
smaller netlist, at 54% utilization and with the die height a whole number
of 2.16 um steps (rgc plan, Release 1.2). The ports, their edges and their
order are those of 1.1. In ``rgc_quad`` the leg pitch is the die height.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - 1.1
     - 1.2
   * - die (um)
     - 258.336 x 162.270
     - 247.536 x 155.520
   * - core (um)
     - 256.176 x 160.110
     - 245.376 x 153.360
   * - leg pitch in ``rgc_quad`` (um)
     - 162.270
     - 155.520
   * - leg pitch in M4 pitches of 0.048 um
     - 3,380.625
     - 3,240
   * - north-west keep-out, y (um)
     - 144.270 to 162.270
     - 137.520 to 155.520
   * - M7 supply straps on each rail
     - 24
     - 23

A chip built at the 162.27 um pitch keeps release 1.1 (commit 00acae5). The
1.2 leg does not fit such a chip. Leg n of a stack stands n x 6.75 um further
south than in 1.1, so the pins of leg 3 lie 20.25 um lower before their own
changes below, and the observation pins move inside the leg as well.

The 1.2 offsets below were read from the block's terminals in the floorplan
database of the frozen leg (r20), and the LEF of r21 (the pin table above)
gives the same offsets. The 1.1 offsets are those of the pin table of r13,
the same pins as 1.1. Offsets are pin centres as in that table, and bit k of
a bus lies at its first offset plus k times its pitch.

West edge
~~~~~~~~~

The reference pins follow the south-west macro group and keep their offsets
and their 1.152 um pitch. The observation pins are spread between that group
and 2 um below the keep-out, which moved down with the north edge, and
their pitch closes from 3.024 to 2.784 um.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - pins
     - 1.1 first (um)
     - 1.1 last (um)
     - 1.2 first (um)
     - 1.2 last (um)
     - change of first (um)
     - change of last (um)
   * - ``ref_valid``
     - 3.084
     -
     - 3.084
     -
     - 0
     -
   * - ``ref_i[15:0]``
     - 4.236
     - 21.516
     - 4.236
     - 21.516
     - 0
     - 0
   * - ``ref_q[15:0]``
     - 22.668
     - 39.948
     - 22.668
     - 39.948
     - 0
     - 0
   * - ``obs_valid``
     - 45.084
     -
     - 45.084
     -
     - 0
     -
   * - ``obs_i[15:0]``
     - 48.108
     - 93.468
     - 47.868
     - 89.628
     - -0.240
     - -3.840
   * - ``obs_q[15:0]``
     - 96.492
     - 141.852
     - 92.412
     - 134.172
     - -4.080
     - -7.680

East, south and north edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The residual and upstream streams are spread over the datapath band under
the capture band, whose bottom is 6.75 um lower, so their pitch closes from
1.056 to 0.960 um. The clock, reset and test inputs keep their 0.960 um
steps from the middle of the edge and move down with it. The scan pins run
from 8 um above the middle to 4 um below the north edge, at a pitch of
4.224 um against 4.416 um.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - pins
     - 1.1 first (um)
     - 1.1 last (um)
     - 1.2 first (um)
     - 1.2 last (um)
     - change of first (um)
     - change of last (um)
   * - ``res_valid``
     - 3.084
     -
     - 3.084
     -
     - 0
     -
   * - ``res_i[15:0]``
     - 4.140
     - 19.980
     - 4.044
     - 18.444
     - -0.096
     - -1.536
   * - ``res_q[15:0]``
     - 21.036
     - 36.876
     - 19.404
     - 33.804
     - -1.632
     - -3.072
   * - ``up_valid``
     - 40.140
     -
     - 36.780
     -
     - -3.360
     -
   * - ``up_i[15:0]``
     - 41.196
     - 57.036
     - 37.740
     - 52.140
     - -3.456
     - -4.896
   * - ``up_q[15:0]``
     - 58.092
     - 73.932
     - 53.100
     - 67.500
     - -4.992
     - -6.432
   * - ``clk`` to ``test_mode`` (six pins)
     - 81.180
     - 85.980
     - 77.772
     - 82.572
     - -3.408
     - -3.408
   * - ``scan_in[15:0]``
     - 89.148
     - 155.388
     - 85.788
     - 149.148
     - -3.360
     - -6.240
   * - ``scan_out[15:0]``
     - 91.356
     - 157.596
     - 87.900
     - 151.260
     - -3.456
     - -6.336

The ring and sync window stays centred between the capture band and the
core's east edge, which moved 10.8 um west. The window therefore moves
5.424 um west and keeps its 0.432 um pitch. It lies at the same x on both
edges, and stacked 1.2 legs join by abutment as before.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - pins
     - 1.1 (um)
     - 1.2 (um)
     - change (um)
   * - ``sync_in``, ``sync_out``
     - 215.628
     - 210.204
     - -5.424
   * - ``ring_in_frame``, ``ring_out_frame``
     - 216.060
     - 210.636
     - -5.424
   * - ``ring_in_data[7:0]``, ``ring_out_data[7:0]``
     - 216.492 to 219.516
     - 211.068 to 214.092
     - -5.424

Stack of 1.2 legs
~~~~~~~~~~~~~~~~~

The stack keeps its 2.16 um margin and its 12.96 um channel. Four 1.2 legs
give a die of 262.656 x 626.400 um against 273.456 x 653.400 um in 1.1, and
every one of the 264 west and 392 east ports of a trial stack built on the
frozen leg's power grid database (r20) lies on an M4 track level with its
leg pin. In 1.1 the east
ports of legs 1 to 3 stood 18, 12 and 6 nm off their pins on the nearest
tracks, and the west ports lay level with off-track pins. The modelled bumps
of the stack (40 um apart, 16 um pads) now sit on a lattice centred on the
die. Started from the die's south-west corner as in 1.1, the array lost its
east column of VDD bumps on the smaller die, and its last VDD column lay
42.7 um from the east edge against 13.5 um in 1.1. Centred, it has 7 VDD
columns by 16 rows and 6 VSS columns by 15 rows, which feed 304 points on
VDD and 240 on VSS (304 and 256 in 1.1), and the outer VDD columns lie
11.3 um from the west and east edges.

Clocks and port timing
----------------------

``clk`` and ``ring_clk`` enter at the east edge. Each drives its own tree
inside the block from a buffer beside its pin, and there is no generated
clock. Port budgets count from the mean clock arrival at the block's port
registers, with a BUFx2 (LVT) driving each input and 5 fF on each output.
The minimum budget of every port is 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - ports
     - clock
     - budget
     - source
   * - ``ref_*``, ``obs_*`` in
     - ``clk``
     - 330 ps
     - specification
   * - ``res_*`` in, ``up_*`` out
     - ``clk``
     - 370 ps
     - specification
   * - ``sync_in``, ``sync_out``
     - ``clk``
     - 410 ps
     - specification
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 3.6 ns
     - specification
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 300 ps
     - block constraints
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - 300 ps
     - block constraints

The Liberty models state every arc from the clock pin. Their setup, hold
and clock-to-output values therefore include the block's clock insertion
from the pin to the port registers, and the port buffers and hold buffers
between each pin and its register. They do not include the port's driving
cell, because the models were written with a driver of no delay that keeps
the BUFx2's slew, so the top adds its own drivers. Output loads are left to
the clock-to-output tables, which are indexed by load. A top that balances
its tree to the legs' clock pins needs no further allowance for the
insertion.

The port registers of the ``obs_``, ``up_``, sync and ring ports sit at
their pins, 1.8 to 2.4 um from them (r26). The registers of the ``up_``
ports and ``sync_out`` and the cells between them and their pins are SLVT,
which shortens those clock-to-output arcs. The ``ref_`` pins lie beside
the observation delay line's SRAM on the west edge, and their registers
sit just north of it, 8.9 to 41.9 um from the pins. The residual's
registers (``res_``) are placed with the fast loop's step logic, 2.9 to
39.4 um from their pins (r26), and ``ref_valid``, ``obs_valid`` and
``res_valid``, which also enable clock gates, with their logic. The arcs
of these ports include the wire to the register.

- Setup and hold values include the block's 5% OCV derates (10% on the
  SRAMs). Clock-to-output is nominal and is derated by the top like any
  cell.
- The models agree with the flat port timing of the full design within
  3.91, 3.78 and 3.36 ps at SS, TT and FF (``make check-views``, r26),
  over all 184 compared ports, ``scan_out`` included. The models are written with ``test_mode`` free, so
  that a top can time its scan outputs.

The clock arrivals at the block's port registers, from the sign-off's clock
check of r22 (release 1.2):

.. list-table::
   :header-rows: 1
   :widths: 16 10 30 44

   * - clock
     - corner
     - mean arrival at the registers (ps)
     - port register farthest from the mean (ps)
   * - ``clk``
     - SS
     - 255.9
     - 279.4 (``res_in_q[3]``)
   * - ``clk``
     - TT
     - 202.3
     - 216.8 (``res_in_q[3]``)
   * - ``clk``
     - FF
     - 173.8
     - 163.9 (``carry_shared[2][19]``)
   * - ``ring_clk``
     - SS
     - 166.2
     - 175.5 (``ring_out_data[7]``)
   * - ``ring_clk``
     - TT
     - 130.8
     - 135.2 (``ring_out_data[7]``)
   * - ``ring_clk``
     - FF
     - 112.3
     - 109.6 (``data_in[0]``)

Input hold margin
~~~~~~~~~~~~~~~~~

Every minimum input budget is 0 ps, and each leg pads its inputs for hold
against data at its own mean clock arrival. In the stack, data arrives
against the stack's mean, which differs from each leg's by the leg-to-leg
skew of the stack's trees and by the spread of the leg's registers about
its mean. The leg's hold repair therefore pads every clocked input (the
streams, ``sync_in``, ``ring_in_*`` and ``scan_in``) for 40 ps more than
the constraints ask (rgc plan, Input hold margin). The margin covers a
leg-to-leg skew of up to 4 ps on ``clk`` and 10.6 ps on ``ring_clk``, the
largest measured on stacks of these legs, and the stack was closed with
it. Flat timing of r13 gives hold of +10.0 ps at FF and
+36.0 ps at SS, both inside a leg, and no stack input is among the worst
paths. A chip that places the legs with a larger leg-to-leg skew must
check its input hold in flat timing.

Resets
------

Each reset is asserted asynchronously at its pin and reaches the logic
through an asynchronous synchronizer stage and two plain flip-flops of its
clock. Both assertion and release therefore arrive synchronously, two to
three cycles after the pin. The constraints bound each reset pin to one
``clk`` period (813.8 ps in functional mode) and check no hold on it.

.. list-table::
   :header-rows: 1
   :widths: 14 14 40 32

   * - reset
     - domain
     - resets
     - keeps running
   * - ``rst_n``
     - ``clk``
     - delays, gains, active and shadow coefficients, fill counters,
       capture, correlator and replay state, the set switch and the strobe
       count (the SRAM contents are kept)
     - the ring domain, which forwards every packet
   * - ``ring_rst_n``
     - ``ring_clk``
     - ring parser, drop count, fetch result and ring output registers
     - the ``clk`` domain, with its registers unchanged

No port accepts a transfer while the logic behind it is in reset:

- From three cycles after ``rst_n`` falls until three cycles after it
  rises, every stream input is ignored, and ``up_valid`` and ``sync_out``
  are low.
- A write or read addressed to a leg whose ``clk`` domain is in reset is
  dropped and counted, and a fetch reports ``CLK_RESET``.
- After ``ring_rst_n`` a leg starts and forwards nothing until it has
  sampled ``ring_in_frame`` low, and ``ring_out_frame`` is low.
- Either reset resets both ends of the handshake between the domains. A
  request in flight at a reset is lost and never runs.

In ``test_mode`` both synchronizers are bypassed and the pins drive the
resets directly. In ``rgc_quad`` the two resets are shared and go straight to
every leg's pins, and each leg releases them through its own synchronizer.

Test
----

The block has full scan in 16 chains, each within one clock domain. Every
flop of a chain feeds the next from its inverting output, and a bit leaves a
chain of odd length inverted.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 20 22

   * - chains
     - clock
     - flops each
     - inversions, ``scan_in`` to ``scan_out``
     - source
   * - 0, 1, 3, 5, 6, 8, 10, 11, 13
     - ``clk``
     - 767
     - 767
     - r26, chain trace of ``make scan-shift``
   * - 2, 4, 7, 9, 12, 14
     - ``clk``
     - 766
     - 766
     - r26, chain trace of ``make scan-shift``
   * - 15
     - ``ring_clk``
     - 187
     - 187
     - r26, chain trace of ``make scan-shift``

Each scan port has a budget of 300 ps against the mean arrival of its
chain's clock (see Clocks and port timing).

- Shift runs at 100 MHz, with both clocks at 10 ns in the shift
  constraints.
- ``scan_en`` selects the scan input of every scan flop and drives the test
  enable of every clock gate.
- ``test_mode`` bypasses both reset synchronizers and opens the AND gate
  between each chain's last flop and its ``scan_out``.
- In functional use ``scan_en`` and ``test_mode`` are held low, and
  ``scan_out`` is low.

A shift simulation of the final netlist passed on all 16 chains (``make
scan-shift``, r26). In ``rgc_quad`` each leg keeps its own
chains as ``legN_scan_in`` and ``legN_scan_out``, 64 in all, with
``scan_en`` and ``test_mode`` shared.

Power
-----

The supply pins are the M7 straps of the supply table above, 23 on each
rail at a 10.8 um pitch (r23). The chip's M8 and M9 grid lands on them, and
the block puts no wiring on M8 or M9. Because the two drops add, the static
IR-drop limit of 2% per rail is shared between the levels.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - figure
     - limit
     - result
   * - static IR drop inside ``rgc``
     - 0.8%
     - 0.64% on VDD, 0.61% on VSS (r26), estimate
   * - static IR drop in the M8 and M9 grid of ``rgc_quad``
     - 1.2%
     - 0.96% on VDD, 0.92% on VSS (r26), estimate
   * - power of a leg at TT, heavy window of the workload
     - none
     - 73.98 mW (r26), estimate
   * - power of the four-leg stack at TT
     - none
     - 296.10 mW (r26), estimate

The power check adds 2.5 mW to each 256x128 SRAM and 1.5 mW to each
256x64, 14.5 mW in all, on top of what their typical view gives. That view
alone charges about 3.4 mW to a macro whose clock runs on each ``clk``
cycle (rgc plan, Power). The leg's 73.98 mW (r26) therefore holds both the
view's figure and the added 14.5 mW.

North-west keep-out
-------------------

An 18 x 18 um square at the north-west corner of the die is kept for the
leg's thermal sensor and process monitor. It lies at x 0 to 18 um and y
137.520 to 155.520 um. The block puts no cells and no wiring on M1 to M7 in
it, and the M7 straps in its columns (two on each rail) stop below it, at
137.448 um (r23). The LEF obstructs the square on M1 to M7 like the rest of
the block.

Estimates
---------

The SRAMs have a typical view only, which the block times at every corner
with a 10% derate. These figures rest on that view and are estimates:

- the power of the heavy window, 73.98 mW a leg and 296.10 mW for the
  stack (r26)
- the IR drop of the leg and of the stack's grid, computed from that power
- the timing of the paths inside the leg that start or end at an SRAM

The port arcs of the Liberty models run between the pins and the port
registers, and the abutted paths from port register to port register.
Both rest on the kit's cells alone.

Open
----

``rgc`` of main (r26) is signed off. Release 1.2 (r22) is signed off and
carries the two RTL defects that main repairs.
``rgc_quad`` is open on two checks that the pending list names as faults of
the sign-off command:

- Port budgets of the stack count from the ideal clock edge, because the
  stack has no registers of its own, while the legs' models count from
  their clock pins. Flat timing with every leg's netlist and parasitics
  passes in its place.
- The electrical check wants a buffer of the stack at each port, and every
  port meets a leg pin that the leg buffers inside.

For integration the following matter as well:

- The stack's drop is 0.964% on VDD and 0.923% on VSS against its 1.2%
  share, on the modelled bump plan (bumps 40 um apart, r26). A different
  bump plan of the chip must be checked again.
- The power and IR figures rest on the SRAMs' typical view.
- How the chip places its sensor and monitor in the keep-out is not yet
  agreed, since the LEF is a plain rectangle that obstructs the square.
