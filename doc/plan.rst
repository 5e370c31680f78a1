rgc plan
========

`rgc` removes the downstream amplifier's spectral regrowth from one RF leg's
upstream band (108 to 684 MHz). It predicts the regrowth from the transmit
reference with a memory polynomial and subtracts it from the echo-cancelled
residual. A fast loop tracks one complex gain per polynomial order, and a slow
loop fits the polynomial from a capture of the reference and the amplifier's
coupled-tap observation. The chip stacks four legs as `rgc_quad`.

This document is the specification. The ports, registers and control
sequences are in the interface document, and the review of the plan in the
design review.

Data flow
---------

Samples enter at 614.4 MS/s, one every second cycle of the 1.2288 GHz
``clk``. The reference enters at the west edge and is written into two delay
lines. The residual-path line feeds the Farrow interpolator, the basis
generator and the model, which run west to east under the capture band. The
fast loop sits at the east edge with the residual and upstream registers.
The observation-path line feeds the capture, the correlator and, through the
capture, the slow loop.

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``rgc_delay_line`` (``u_delay_res``, ``u_delay_obs``)
     - 512-sample circular buffer in one 256x64 SRAM, two samples a word,
       aligned read and correlator probe read
   * - ``rgc_farrow``
     - cubic Lagrange interpolation, fractional delay mu
   * - ``rgc_basis``
     - x, x|x|^2 and x|x|^4, 12 bits each
   * - ``rgc_model``
     - memory polynomial, three orders by ``MODEL_TAPS`` taps, output z1, z3,
       z5
   * - ``rgc_fast_loop``
     - estimate, subtraction, sign-error LMS of three complex gains
   * - ``rgc_capture``
     - 2,048 pairs in four 256x128 SRAMs, readback
   * - ``rgc_correlator``
     - sign-data cross-correlation over 512 lags, 32 at a time
   * - ``rgc_block_lms``
     - replay of the capture, block LMS of a working set, write-back
   * - ``rgc_coef_store``
     - 16 coefficient sets in one 256x64 SRAM, port arbitration, shadow bank
   * - ``rgc_sync_strobe``
     - ``sync_in`` and ``sync_out`` registers, strobe count, set-switch timer
   * - ``rgc_regs``
     - register map of the ``clk`` domain
   * - ``rgc_ring``
     - ring parser and forwarder on ``ring_clk``
   * - ``rgc_cdc``
     - toggle handshake between the two domains
   * - wrappers
     - ``rgc_sram_256x64``, ``rgc_sram_256x128``, ``rgc_clock_gate``,
       ``rgc_sync``, ``rgc_reset_sync``

Arithmetic
----------

All values are two's complement. Two operations recur, and every unit output
uses both.

- rnd(v, s) divides v by 2^s and rounds to nearest, ties away from zero:
  (v + 2^(s-1)) >> s for v >= 0, and -((-v + 2^(s-1)) >> s) for v < 0. For
  s = 0 it is v.
- satW(v) clamps v to the range of a W-bit signed number.

A complex product (a + jb)(c + jd) is (ac - bd) + j(ad + bc), computed at full
width before rounding. sgn(v) is +1 for v >= 0 and -1 for v < 0.

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - fraction bits
   * - samples (reference, residual, observation, output)
     - 16
     - 15
   * - basis terms b1, b3, b5
     - 12
     - 11
   * - coefficients c (active, shadow, working, stored)
     - 14
     - 12
   * - model outputs z1, z3, z5
     - 16
     - 15
   * - fast-loop gains G
     - 18
     - 16
   * - estimate
     - 18
     - 15
   * - slow-loop gradient accumulators
     - 40
     - 26

Farrow interpolator
~~~~~~~~~~~~~~~~~~~

Let a(w) be the aligned sample for reference write w, and p0 = a(w), p1 =
a(w-1), p2 = a(w-2), p3 = a(w-3). Each of I and Q is interpolated alone, with
mu the committed fraction (0 to 255, in units of 1/256):

- C3 = -p0 + 3 p1 - 3 p2 + p3
- C2 = 3 p0 - 6 p1 + 3 p2
- C1 = -2 p0 - 3 p1 + 6 p2 - p3
- T2 = C2 + rnd(mu C3, 8)
- T1 = C1 + rnd(mu T2, 8)
- T0 = rnd(mu T1, 8)
- y(w) = sat16(p1 + rnd(10923 T0, 16))

This is the cubic through p0 to p3 evaluated 1 + mu samples behind p0, in
Farrow form, with 1/6 taken as 10923 / 65536. At mu = 0 it returns p1.

Basis generator
~~~~~~~~~~~~~~~

From x = y(w) with parts I and Q:

- m2 = rnd(I^2 + Q^2, 16) (unsigned, at most 32768)
- m4 = rnd(m2^2, 14) (unsigned, at most 65536)
- b1 = sat12(rnd(x, 4))
- b3 = sat12(rnd(x m2, 18))
- b5 = sat12(rnd(x m4, 18))

where x m2 and x m4 scale I and Q alike. These are seven real products a
sample: I^2, Q^2, m2^2, I m2, Q m2, I m4, Q m4.

Model
~~~~~

With order index o (0, 1, 2 for b1, b3, b5), tap m and the active
coefficients c(o, m):

- z_o(w) = sat16(rnd(sum over m of c(o, m) b_o(w - m), 8))

The sum is of complex products at full width. A basis value from before the
fill ends (below) is zero.

Fast loop
~~~~~~~~~

- Gq_o = sat14(rnd(G_o, 4))
- estimate E = sat18(rnd(sum over o of Gq_o z_o, 12))
- output and error e = sat16(r - E), for the residual r
- u_o = sgn(e_I) z_I + sgn(e_Q) z_Q + j (sgn(e_Q) z_I - sgn(e_I) z_Q), with
  z = z_o of that estimate
- G_o = sat18(G_o + rnd(u_o, FAST_SHIFT)) for each part

The update is skipped while ``FAST_ENABLE`` is 0, ``MODEL_ENABLE`` is 0 or
``RES_FILL`` is set, each sampled in the update cycle (t + 2 below), while
``FAST_SHIFT`` is sampled in cycle t. With ``MODEL_ENABLE`` at 0 the estimate
is 0 from the next cycle, and the residual passes unchanged. A ring write to a
gain in the same cycle as an update replaces that gain, and the other gains
still update.

Slow loop
~~~~~~~~~

For a capture of L pairs, reference r(n) and observation v(n), n = 0 to L -
1, the replay forms the basis b_o(n) of r(n) exactly as above (b_o(n) = 0 for
n < 0), and with the working set W:

- prediction p(n) = sat16(rnd(sum over o and m of W(o, m) b_o(n - m), 8))
- error d(n) = sat16(v(n) - p(n))
- gradient A(o, m) = sum over n of d(n) conj(b_o(n - m)), 40 bits, never
  saturating at L = 2048
- after each pass, W(o, m) = sat14(W(o, m) + rnd(A(o, m), SLOW_SHIFT)) for each
  part, and A is cleared

The working set is loaded from the source set before the first pass and
written to the destination set after the last.

Correlator
~~~~~~~~~~

For a target sample t (residual or observation) and a probe sample x at lag
l, the window adds sgn(t_I) sgn(x_I) + sgn(t_Q) sgn(x_Q) to the lag's count.
The peak is the largest count over all 512 lags, and the smallest lag among
equal counts.

Alignment
---------

Cycles are counted at the ports: a sample "at cycle c" has its valid high
at the port in cycle c and is in its input register in cycle c + 1. Let
reference write w be at cycle c(w).

.. list-table::
   :header-rows: 1

   * - path
     - rule
   * - aligned read
     - a(w) = reference sample w - d, d the committed integer delay of the
       path
   * - residual model
     - the z register holds z(w) from cycle c(w) + 32 until the next write's
       z arrives
   * - estimate
     - E in cycle c uses the gains of cycle c - 4 and the z register of cycle
       c - 4
   * - residual
     - a residual at cycle t is corrected with E of cycle t + 1, and the
       output is at the port in cycle t + 2
   * - capture and correlator
     - the aligned observation-path sample a(w), and each probe sample of
       write w, are held from cycle c(w) + 8; an observation or target at
       cycle t is paired with those held in cycle t + 1

With all valids on the same cycle every two cycles:

- residual n is corrected with z(n - 18), whose newest term comes from the
  reference at n - 18 - d - 1 - mu = n - 19 - d - mu;
- observation n is captured with reference n - 4 - d;
- the correlator pairs target n with reference n - 4 - l at lag l, so the peak
  lag l gives ``DELAY_OBS`` = l and ``DELAY_RES`` = l - 15.

The residual path can therefore align echo delays from 27 samples (d = 8) to
519 samples (d = 500).

The RTL holds these latencies exactly, whatever the phase of the valids
against the SRAM schedule, by padding the shorter paths.

Fast loop, cycle by cycle
-------------------------

For a residual at the port in cycle t:

.. list-table::
   :header-rows: 1

   * - cycle
     - register that loads at the end of the cycle
   * - t
     - residual input register
   * - t + 1
     - error and ``up_`` output register: e = sat16(r - E), E of this cycle
   * - t + 2
     - gain registers: G + rnd(u, FAST_SHIFT), with the z that made E
   * - t + 3
     - product stage 1: Gq times z, partial products reduced to carry-save
       words
   * - t + 4
     - product stage 2: the complex products of all three orders summed in
       carry-save form
   * - t + 5
     - low 24 bits of the sum
   * - t + 6
     - estimate register: high part, rounding and saturation

The estimate of cycle t + 7 is the first that reflects the residual, 7 cycles
after it was at the port, within the limit of 8. The ``up_`` outputs are at the
port in cycle t + 2. The gain update uses an error that is about three
samples older than the estimate it changes, a delayed LMS, so the step
(``FAST_SHIFT``) must stay small against the loop's bandwidth.

Delay lines
-----------

Each line is one 256x64 single-port SRAM holding 512 samples, two to a word
(the even sample in bits [31:0], I above Q). A four-cycle schedule serves one
sample every two cycles:

.. list-table::
   :header-rows: 1

   * - slot
     - access
   * - 0
     - write the pair of the two newest samples
   * - 1
     - aligned read
   * - 2
     - correlator probe read
   * - 3
     - idle

Samples wait in a pair register for slot 0. An aligned read returns two
samples, so a read every four cycles keeps up, and a small stream buffer
carries the odd sample across words. The shortest delay of 8 leaves the
newest word written at least two slots before it is read. The read data is
registered beside the macro.

Delay commit and fill
---------------------

``DELAY_RES`` and ``DELAY_OBS`` are staged, and ``COMMIT`` applies both at the
first reference write accepted after the command reaches the ``clk`` domain.
A commit during a capture waits for the capture to end. Integer delays are
clamped to 8 to 500 on commit.

After a reset or a commit, the writes are numbered from 1. For the residual
path with delay d, writes 1 to d + 4 give y(w) = 0 (the model input is held
at zero). ``RES_FILL`` is set in the cycle in which write 1 is in the input
register and clears in the cycle after write d + 4 leaves it, and a gain
update in a cycle with ``RES_FILL`` set is skipped. A capture needs
``OBS_FILL`` clear in the cycle in which the observation is in its input
register. The fill covers the d writes whose aligned read would return
a stale word, and the three older Farrow taps. The observation path has its
own count, and ``OBS_FILL`` holds a capture start off the same way. The
correlator waits for 516 writes since reset.

Coefficient-set switch
----------------------

The coefficient SRAM holds set s at words 16s to 16s + 15, coefficient k =
``MODEL_TAPS`` o + m at word 16s + k (I in [29:16], Q in [13:0]).

- Strobe: a cycle in which the ``sync_in`` register is 1 and was 0 the cycle
  before. The ``sync_out`` register loads from the ``sync_in`` register, so
  the strobe moves exactly two cycles from one leg's ``sync_in`` register to
  the next leg's. ``STROBE_COUNT`` counts strobes.
- At a strobe in register cycle k, an armed leg latches ``SET_NEXT``, disarms
  and starts the preload of that set into the shadow bank, at top priority.
  The preload waits only for a write-back or ring access already holding the
  port, and ends within 40 cycles of k for ``MODEL_TAPS`` up to 5.
- The switch point is X = k + ``SET_DELAY``. Every estimate z(w) of a
  reference write at cycle X or later uses the new set in all its terms, and
  every earlier one the old set. The shadow bank is copied to the active
  registers in one cycle, when write w's data reaches the model, so no
  estimate mixes the sets.
- A preload still running at X is late: the new set then applies from the
  first write after it completes, and ``SET_LATE`` is set.
- ``SET_STATUS`` takes the set number and the strobe count of k when the copy
  is made.

Leg n sees the strobe 2n cycles after leg 0, so ``SET_DELAY`` = D - 2n puts X
on the same cycle in every leg. The smallest programmed value is D - 6 in leg
3, and it must cover the preload bound of 40 cycles, so D is at least 46. We
use D = 48.

The preload bound at five taps: a write-back already holding the port has at
most 15 words left (15 cycles), the preload reads 15 words (15 cycles), the
last read returns 2 cycles later, and the grant and the strobe register take 3
more, 35 cycles in all.

Slow loop
---------

The replay takes 3 x ``MODEL_TAPS`` cycles a sample (12 at four taps). In each
it uses one complex multiply-accumulate for the prediction and one for the
gradient of the previous sample, and its own basis unit, which forms the seven
real products of the next sample on one real multiplier. A pass over 2,048
pairs takes about 24,600 cycles (20 us) at four taps. The replay reads two
pairs a word from the capture SRAMs.

Capture
-------

Pair p (reference and observation, 64 bits) is stored in bank p div 512,
word (p mod 512) div 2, bits [63:0] for even p and [127:64] for odd p, each
sample with I above Q and the reference above the observation. The writer
collects two pairs and writes one word.

Clocks, resets and test
-----------------------

- ``clk`` enters at the middle of the east edge. A buffer fixed beside each
  clock pin drives the trunk, and the tree is built from a root near the
  core centre, with clock wires estimated on M5, to at most 350 ps insertion
  delay and 80 ps skew at the slow corner. Insertion delay is the latest
  arrival at a register or SRAM clock pin, and skew the spread of arrivals
  at the register clock pins, both without OCV derates.
- Every clock gate is split by the location of its registers into copies
  of at most 24 registers within 25 um, each at the centre of its group, and
  the copies are leaves of the register tree. A copy that drives only other
  gates hangs one level higher. Early leaves are then padded with small
  buffers towards the latest tenth, and the SRAM clock pins join the register
  tree after it is built.
- ``ring_clk`` has its own small tree. Every crossing between the domains
  passes through ``rgc_cdc``, whose request and response words are held
  stable while the toggles cross two-flop synchronizers.
- Each reset passes an asynchronous synchronizer stage and two plain
  flip-flops of its clock before any use, clock-gate enables included, so
  assertion and release are both timed. ``test_mode`` bypasses the
  synchronizers.
- Clock gates with a test enable stop the correlator datapath, the slow-loop
  datapath and the capture write path when idle. The synchronized reset is
  ORed into each gate's enable, so gated registers see their reset. State
  machines, done flags and registers read over the ring stay on the free
  clock. ``scan_en`` drives the gates' test enable.
- Full scan: 16 chains, each within one clock domain, the ring domain on a
  chain of its own. The scan ports are declared in the RTL, with ``scan_out``
  tied low, and the chains are stitched after placement. Each chain's last
  flop reaches its ``scan_out`` port through an AND gate with ``test_mode``,
  so the port stays low in functional use, as the RTL has it.

Floorplan
---------

The floorplan is derived from the synthesized area and is fixed from RTL
freeze on. The first estimate was a core of about 205 x 128 um at 54% starting
utilization, with about 6,500 um2 of cells and 7,725 um2 of macros, at an
aspect of 1.6:1. The first synthesis gave more than twice the cells (run
r01), and the floorplan script now derives the core as follows (run r04):

- cells, with every flop counted at its scan flop's size: 14,389 um2
- macros: 4 x 1,404.5 + 3 x 702.2 = 7,725 um2
- core area at 54%: (14,389 + 7,725) / 0.54 = 40,952 um2
- height sqrt(40,952 / 1.6) = 160.0 um and width 256.0 um, rounded up to
  whole rows (0.27 um) and sites: a core of 256.18 x 160.11 um
- die: the core with 1.08 um on every side, 258.34 x 162.27 um

The RTL is frozen at the RTL of commit ba970dc, and with it the outline:

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (um2)
     - aspect
   * - die
     - 258.336
     - 162.270
     - 41,920
     - 1.59:1
   * - core
     - 256.176
     - 160.110
     - 41,016
     - 1.60:1

Any later change of function goes in as an ECO on the frozen design.

The macros stand upright, with their pins facing their logic, because their
pins and supply rails are on M4.

- The capture band holds the four 256x128 SRAMs along the north edge, east of
  the 18 x 18 um keep-out, in two pairs with pin channels of 10 to 15 um.
- The south-west group holds the two delay-line SRAMs and the coefficient
  SRAM along the south edge, pins facing east, in an x range clear of the
  capture band.
- The datapath band runs from the residual-path delay line's pins (Farrow)
  through the basis and model to the fast loop and the residual and upstream
  registers at the east edge.
- The east strip holds the ring, registers, CDC, and the clock and test pins.
  Ring and sync pins share one window on the south and north edges.
- The north-west keep-out holds no cells and no wiring on M1 to M7. Rows
  narrower than 14 um beside a macro are blocked, since they get no tap.

Power
-----

The grid is M1 and M2 rails, M5 and M6 straps with macro grids over the
SRAMs' M4 rails, and M7 straps that are the block's supply pins. M8 and M9
belong to the chip. The static IR-drop limit of 2% per rail is shared as 0.8%
in `rgc` and 1.2% in the M8 and M9 grid of `rgc_quad`. The macros are counted
at 2.5 mW (256x128) and 1.5 mW (256x64), 12.5 mW in all.
