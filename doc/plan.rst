rgc plan
========

`rgc` removes the spectral regrowth of the downstream amplifier from the
upstream band (108 to 684 MHz) of one RF leg. It predicts the regrowth from
the transmit reference with a memory polynomial and subtracts it from the
echo-cancelled residual. A fast loop tracks one complex gain per polynomial
order, and a slow loop fits the polynomial from a capture of the reference and
the amplifier's coupled-tap observation. The chip stacks four legs as
`rgc_quad`.

This plan is the specification. Ports, registers and control sequences are
specified in rgc interface, and the review findings are kept in Design
review.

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

All values are two's complement. Two operations recur, and each unit output
uses both.

- rnd(v, s) divides v by 2^s and rounds to nearest, with ties away from
  zero. It is (v + 2^(s-1)) >> s for v >= 0 and -((-v + 2^(s-1)) >> s) for
  v < 0, and v for s = 0.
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
a(w-1), p2 = a(w-2), p3 = a(w-3). I and Q are interpolated separately, with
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

Here x m2 and x m4 scale I and Q alike. These are seven real products a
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
1, the replay forms the basis b_o(n) of r(n) as above (b_o(n) = 0 for
n < 0), and with the working set W:

- prediction p(n) = sat16(rnd(sum over o and m of W(o, m) b_o(n - m), 8))
- error d(n) = sat16(v(n) - p(n))
- gradient A(o, m) = sum over n of d(n) conj(b_o(n - m)), 40 bits wide,
  which does not saturate at L = 2048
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

Cycles are counted at the ports. A sample "at cycle c" has its valid high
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
       write w, are held from cycle c(w) + 8. An observation or target at
       cycle t is paired with those held in cycle t + 1.

When all valids are high on the same cycle, once every two cycles:

- residual n is corrected with z(n - 18), whose newest term comes from the
  reference at n - 18 - d - 1 - mu = n - 19 - d - mu
- observation n is captured with reference n - 4 - d
- the correlator pairs target n with reference n - 4 - l at lag l, so the peak
  lag l gives ``DELAY_OBS`` = l and ``DELAY_RES`` = l - 15.

The residual path can therefore align echo delays from 27 samples (d = 8) to
519 samples (d = 500).

The RTL keeps these latencies fixed, whatever the phase of the valids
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
samples older than the estimate it changes. Because this is a delayed LMS,
the step (``FAST_SHIFT``) must stay small against the loop bandwidth.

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
at zero). The fill covers the d writes whose aligned read would return a
stale word, and the three older Farrow taps. ``RES_FILL`` is set in the cycle
in which write 1 is in the input register and clears in the cycle after
write d + 4 leaves it. A gain update in a cycle with ``RES_FILL`` set is
skipped.

The observation path has a separate count, and ``OBS_FILL`` holds a capture
start off the same way. A capture needs ``OBS_FILL`` clear in the cycle in
which the observation is at its port. The correlator waits for 516 writes
since reset.

Coefficient-set switch
----------------------

The coefficient SRAM holds set s at words 16s to 16s + 15, coefficient k =
``MODEL_TAPS`` o + m at word 16s + k (I in [29:16], Q in [13:0]).

- A strobe is a cycle in which the ``sync_in`` register is 1 and was 0 the
  cycle before. A ``sync_in`` level held high across the release of ``rst_n``
  is no strobe in any leg. The ``sync_out`` register loads from the
  ``sync_in`` register, but a high level only from a strobe, and the strobe
  therefore takes two cycles from the ``sync_in`` register of one leg to
  that of the next. ``STROBE_COUNT`` counts strobes.
- At a strobe in register cycle k, an armed leg latches ``SET_NEXT``, disarms
  and starts the preload of that set into the shadow bank, at top priority.
  The preload waits only for a write-back, a replay load or a ring access
  already holding the port, and ends within 40 cycles of k for
  ``MODEL_TAPS`` up to 5.
- The switch point is X = k + ``SET_DELAY``, with ``SET_DELAY`` as it was at
  k. A later write of ``SET_DELAY``, ``0xFFFF`` included, leaves a pending
  switch as it is. Each estimate z(w) of a reference write at cycle X or
  later uses the new set in all its terms, and each earlier one uses the old
  set. The shadow bank is copied to the active registers in one cycle, when
  the data of write w reaches the model, and no estimate therefore mixes the
  sets.
- A preload still running at X is late. The new set then applies from the
  first write after it completes, and ``SET_LATE`` is set.
- ``SET_STATUS`` takes the set number and the strobe count of k when the copy
  is made.

Because leg n sees the strobe 2n cycles after leg 0, ``SET_DELAY`` = D - 2n
puts X on the same cycle in all legs. D follows from the worst preload wait,
which comes at five taps, with 3 x 5 = 15 coefficients a set.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - strobe register and grant
     - 3
   * - a write-back or replay load that has just taken the port (15 words)
     - 15
   * - preload of 15 words
     - 15
   * - data of the last read, after the read
     - 2

That is 3 + 15 + 15 + 2 = 35 cycles, or 3 + 12 + 12 + 2 = 29 at four taps.
The preload bound of 40 cycles above lies 5 cycles over it. The smallest
programmed value is D - 6 in leg 3, and D - 6 >= 40 gives D >= 46. We use
D = 48, which leaves 42 cycles in leg 3, 7 more than the worst wait.

Slow loop
---------

The replay takes 3 x ``MODEL_TAPS`` cycles a sample (12 at four taps). In each
sample period it uses one complex multiply-accumulate for the prediction, one
for the gradient of the previous sample, and a dedicated basis unit, which
forms the seven real products of the next sample on one real multiplier. A
pass over 2,048 pairs takes about 24,600 cycles (20 us) at four taps. The
replay reads two pairs a word from the capture SRAMs.

Capture
-------

Pair p (reference and observation, 64 bits) is stored in bank p div 512 at
word (p mod 512) div 2. An even pair takes bits [63:0] and an odd pair bits
[127:64]. Within a pair the reference is above the observation, and within
a sample I is above Q. The writer collects two pairs and writes one word.
The macro has no write mask, so a capture of odd length reads the word of
its last pair when it starts, into the read registers, which no other
access uses while it runs, and writes that word's odd pair back unchanged.

Clocks, resets and test
-----------------------

- ``clk`` and ``ring_clk`` enter at the middle of the east edge. Each has a
  planned tree (below), built to at most 350 ps insertion delay and 80 ps
  skew at the slow corner. Insertion delay is the latest arrival at a
  register or SRAM clock pin, and skew the spread of arrivals at the register
  clock pins, both without OCV derates.
- Every clock gate is split by region and location into copies of at most
  24 registers, or 6 other gates, within 25 um, each at the centre of its
  group. The copies take the place of leaf buffers in the tree.
- ``ring_clk`` has a separate small tree. All crossings between the domains
  pass through ``rgc_cdc``, whose request and response words are held stable
  while the toggles cross two-flop synchronizers.
- Each reset passes through an asynchronous synchronizer stage and two plain
  flip-flops of its clock before any use, including the clock-gate enables.
  Assertion and release are therefore both timed. ``test_mode`` bypasses the
  synchronizers.
- Clock gates with a test enable stop the correlator datapath, the slow-loop
  datapath and the capture write path when idle. The synchronized reset is
  ORed into each gate's enable, so gated registers see their reset. State
  machines, done flags and registers read over the ring stay on the free
  clock. ``scan_en`` drives the gates' test enable.
- Full scan uses 16 chains, each within one clock domain, with the ring
  domain on a separate chain. The scan ports are declared in the RTL, with
  ``scan_out`` tied low, and the chains are stitched after placement. The
  last flop of each chain reaches its ``scan_out`` port through an AND gate
  with ``test_mode``. The port therefore stays low in functional use, as in
  the RTL.

Clock tree
~~~~~~~~~~

The macros divide the core into macro-free rectangles. We cut the core at the
top and bottom edge of each macro and split each slab at the macros in it.
Each rectangle is a clock region. One of them, the datapath band between the
tops of the south-west group (y = 43.1 um) and the bottom of the capture band
(y = 77.2 um), crosses the core from west to east, and both trunks run in it.
Each clock net must have its pins in one region, or in the band and one region
beside it. No clock net therefore crosses a macro or its pin channel, and
``make check-clock`` fails on any clock net whose pins span a macro.

.. list-table:: Clock regions (r11 placement, um)
   :header-rows: 1

   * - region
     - x
     - y
     - contents
   * - 0, 1
     - 17.8 to 27.8, 44.5 to 54.5
     - 1.1 to 43.1
     - pin channels of the delay-line SRAMs, no registers
   * - 2
     - 71.3 to 257.3
     - 1.1 to 43.1
     - south-east, east of the south-west group
   * - 3
     - 1.1 to 257.3
     - 43.1 to 77.2
     - the band
   * - 4
     - 1.1 to 81.3
     - 77.2 to 161.2
     - north-west, beside the keep-out
   * - 5, 6
     - 98.0 to 113.0, 146.5 to 161.5
     - 77.2 to 161.2
     - pin channels of the capture pairs
   * - 7
     - 178.2 to 257.3
     - 77.2 to 161.2
     - north-east, east of the capture band

Each clock's tree has the levels below. A region's sinks (registers and gate
copies) are split by bisection into groups of at most 2,000 within 130 um of
width plus height, and each group gets a branch. Once the levels below are
built, a branch net with more than 16 loads is split by bisection into
parts, and each part gets a branch buffer of its own at its mean x. Every
register is three stages below its branch: a level buffer and a leaf
buffer, a level buffer and a gate copy, or two gate copies in series.

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - place
     - drives
   * - entry
     - BUFx24
     - beside the pin, on the band's top row
     - the root, and the branches east of the root
   * - root
     - BUFx24
     - in the band, midway between the entry and the westmost branch
     - the branches west of it
   * - branch
     - BUFx24
     - on the band's row under or over its group, at the group's mean x, or
       at the group's centre in the band
     - its level buffers, and gate copies that drive gates, 16 at most
   * - level
     - BUFx16f
     - centre of up to 12 leaves within 60 um
     - leaf buffers and gate copies
   * - leaf
     - BUFx12f
     - centre of up to 24 registers within 25 um
     - registers
   * - trim
     - BUFx4
     - at a branch's or a leaf's input
     - the next trim or the branch or leaf

The cells are SLVT, because LVT clock buffers made the latest register 75 ps
later at the slow corner in an early tree (647 against 572 ps). Two trims
then even out the arrivals. Each branch whose registers are early on average
against the latest branch gets trim buffers at its input until its mean is
within half a buffer (22 ps) of the mean of that branch. Each leaf that is
early against the median leaf then gets trim buffers the same way, unless
its latest register, through any gates, would pass that mark. Each trim
buffer switches at the clock rate, so trims cost power. Trimmed up to the
latest tenth of leaves, r17 had 735 of them, which drew 3.55 mW of the
leg's 76.5 mW at TT on the heavy window. Up to the median, trial r18t on the
same placement had 136 (0.66 mW), with a routed skew of 44.2 ps against the
80 ps limit (34.0 ps in r17) and the same insertion delay. The release run
r19 built the tree this way from the same placement, with 136 trims and a
skew of 43.7 ps.

Once placed, every root, branch, level and leaf buffer is moved to the middle
of the nearest pair of M5 VDD and VSS straps, by at most 2.7 um. A BUFx24
halfway between two straps drew the largest drop of the leg in r15 (0.750%
on VDD), and with the buffers under the straps the drop fell to 0.47% on VDD
and 0.68% on VSS (r16). The entry and east buffers stay beside the pin.

Only pairs that cross the buffer's own row are taken, since straps over a
macro reach no row. In r23 a leaf buffer took the pair just beyond a row's
end at the south-west macro group, was legalized onto the row's first site,
5.2 um of rail from the first strap of that row, and gave the leg's worst
drop (0.781% on VSS). For the same reason each gate copy stays between the
outermost pairs of its row. With both rules the leg read 0.533% on VDD and
0.604% on VSS (r24).

Each SRAM clock pin is driven by its wrapper's clock gate alone (Power
recovery). The gate's clock input is fed from the input of the nearest leaf
buffer in the tree of its region, and the gate is placed at the macro's clock
pin. The macro then sees the leaf's input latency plus the gate's delay,
about the registers' latency, and its 25 fF pin loads no register leaf. The
delay-line and coefficient SRAMs sit in pin channels without registers or
rows, so their gates are fed from the band's tree beside the channel and
legalized onto the band's nearest row. In release 1.0 a copy of the leaf
buffer stood in each gate's place.

Clock nets are routed on M6 and M7 and estimated on M6 before routing
(M4 to M7 and M5 up to release 1.1). In the global route of trial r22b the
trunk, branch and level nets took M6 and M7, and the nets out of leaf
buffers and gate copies stayed on the signal layers, mostly M2 and M3, as
they had on M4 to M7. They have the default width
and spacing, because ``repair_timing`` after the tree stopped with ODB-0445
on clock nets that carried a non-default rule.

Clock budget
^^^^^^^^^^^^

The budget is counted at the slow corner with placement parasitics, from
the trial of the tree on the r11 placement (ck6). The routed figures are in
the run records.

.. list-table:: ``clk`` at SS, trial ck6 on the r11 placement
   :header-rows: 1

   * - point
     - arrival (ps)
     - slew (ps)
   * - entry and east buffer outputs
     - 49.9
     - 20.0 and 24.4
   * - root output, 142.1 um from the west edge
     - 114.5
     - 24.1
   * - branch inputs on the root
     - 137.5 to 163.9
     -
   * - branch inputs on the east buffer
     - 67.6 to 93.6
     -
   * - branch means before the region trim
     - 169.5 to 301.0
     -
   * - leaf means after 45 region trims
     - 270.8 to 333.1
     -
   * - register and SRAM clock pins after 904 skew trims
     - 307.4 to 333.4, mean 318.4
     - 49.1 at most

The three stages below a branch take 98 to 145 ps, and the trunk to the
westmost branch about 165 ps. The latest region (the north-west) therefore
sets the insertion delay. The skew of 26.0 ps leaves most of the 80 ps for
routing, and the latest pin leaves 16.6 ps for the routed wires. ``ring_clk``
arrives at 191.0 to 210.5 ps.

With the SRAM gates of release 1.1 the gated macro pins are the latest. At
the tree stage of trial t1 (r14t) the ``clk`` pins spread from 328.0 to
362.9 ps with a mean of 339.0 ps, and the coefficient store's pin (362.9 ps)
and the capture banks' (353 to 358 ps) lie over 350 ps before routing. In
release 1.0 the routed arrivals came out 24 ps under those of the tree stage
(latest pin 333.4 ps at the tree stage of r11, 309.1 ps routed in r13), so
the gated pins are expected at about 339 ps routed, with 11 ps in hand. The
routed figure of the release run is in its record.

Scan chains
-----------

The architecture planned about 16 chains of at most about 650 flops,
about 10,400 flops in all. The netlist of r23 has 11,498 scan flops on
``clk`` and 187 on ``ring_clk``, and with the 16 chains kept each one is
longer than planned (chain trace of ``make scan-shift``):

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0, 1, 3, 5, 7, 9, 11, 13
     - ``clk``
     - 767
   * - 2, 4, 6, 8, 10, 12, 14
     - ``clk``
     - 766
   * - 15
     - ``ring_clk``
     - 187

The ``clk`` chains are 1.18 times the planned 650 flops. One load at the
100 MHz shift clock takes 767 cycles, 7.67 us instead of 6.5 us.

The chains are stitched by location at placement, before the clock tree
exists. At the tree stage, before timing repair, each chain is reordered so
that it takes the flops of one leaf buffer one after another, and it keeps
its flops, its ends and its westward and eastward halves. A flop that
samples the other clock or a flop outside the chains keeps the flop that
followed it, so a synchronizer's first stage still feeds only its second
stage. A hop has only the flop's clock-to-output as delay, so each hop
between leaves whose arrivals differ by more than the hold margin needs hold
buffers. In r11 the hops were 8,048 of the 9,563 repair cells, and the
reorder took the hops across leaves from 6,245 to 1,586 on the trial t2
(r14t).

The reorder did not take out the hold cells that it was expected to. The
tree stage's log line (RSZ-0032) counts only the last batch of each repair
pass, and the 113 + 5 of t2 and the 1,563 of r16 are such counts. In the
database of r17's tree stage there are 8,211 hold cells, and 7,890 of them
drive an SI pin. Hops inside one leaf need them too, because a hop has only
the flop's clock-to-output against the 20 ps hold margin that the tree stage
keeps for routing. A hop has no logic whose delay routing could lower, so
the scan inputs are left out of the functional hold passes of the tree,
route and ECO stages and repaired after those with a margin of 5 ps. The SI
checks of the flops are not all conditioned on the scan enable, so the scan
inputs are excluded by a hold false path for those passes, not by case
analysis. The exclusion lives only in the repair passes. The sign-off's
constraints keep every SI hold check with its 8 ps uncertainty. On r17's
placement this left 637 hold cells at the tree stage in trial r17t, 307 of
them on SI pins. Trial r18t, which also trims leaves only up to the median
(Clock tree), left 2,595 cells of repair named as hold cells in its routed
database against 8,826 in r17's, and they drew 0.40 mW against 1.04 mW.
r19, the first whole run with this flow, kept 2,616 such cells.

The ECO stage of r17t stopped in its setup repair with RSZ-0074, when the
resizer rebuilt an 80-pin net from the global routes read back from the
routed database, although that net's guides reach every pin. Setup repair
in the ECO stage therefore only resizes and leaves buffering to the earlier
stages. In r17 it resized 19 cells and inserted none.

The specification gives the scan ports no budget. The block constraints
give each ``scan_in`` and ``scan_out`` 300 ps in and out against the mean
arrival of the chain clock (``clk`` for chains 0 to 14, ``ring_clk`` for
chain 15), with a minimum of 0 ps. In shift mode both clocks run at 10 ns,
and the 300 ps leave 9.7 ns of the period to the path inside the block. The
0 ps minimum is therefore the binding part, and each leg pads its scan
inputs for hold against data at the mean clock arrival, as it does for the
streams.

Floorplan
---------

The floorplan is derived from the synthesized area and is fixed from RTL
freeze on. The first estimate was a core of about 205 x 128 um at 54% starting
utilization, with about 6,500 um2 of cells and 7,725 um2 of macros, at an
aspect of 1.6:1. The first synthesis gave more than twice the cells (run
r01), and the floorplan script now derives the core as below (run r04).

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - result
   * - cells
     - each flop counted at the size of its scan flop
     - 14,389 um2
   * - macros
     - 4 x (16.72 x 84.0) + 3 x (16.72 x 42.0) = 4 x 1,404.5 + 3 x 702.2
     - 7,725 um2
   * - core area at 54%
     - (14,389 + 7,725) / 0.54
     - 40,952 um2
   * - core height
     - sqrt(40,952 / 1.6) = 160.0 um, rounded up to 593 rows of 0.27 um
     - 160.110 um
   * - core width
     - 1.6 x 160.110, a whole number of sites (4,744 of 0.054 um)
     - 256.176 um
   * - die
     - the core with 1.08 um (four rows) on each side
     - 258.336 x 162.270 um
   * - utilization of that core
     - (14,389 + 7,725) / 41,016, and 54.0% with the netlist of r10
     - 53.9%
   * - aspect
     - 256.176 / 160.110 for the core, 258.336 / 162.270 for the die
     - 1.60, 1.59

The RTL is frozen at commit ba970dc, and the outline with it:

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
Release 1.2 is a derivative with its own freeze, and its outline is derived
in Release 1.2: multipliers and outline.

The macros stand upright, with their pins facing their logic, because their
pins and supply rails are on M4.

- The capture band holds the four 256x128 SRAMs along the north edge, east of
  the 18 x 18 um keep-out, in two pairs with pin channels of 15 um.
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

Port registers
~~~~~~~~~~~~~~

Every port is registered inside the block, and the port registers sit at
their edge, so that the port arcs of the Liberty views hold only the pin's
wire, the port buffer and the register, and the abutted joins run from
register to register across the die edge. The residual's registers are the
one exception (below). The
placer pulls a free register towards its logic, which for ``sync_out``, the
ring and the reference stream lies 70 to 200 um inside the die. The
placement stage therefore holds the port registers fixed at their sites
through global placement and then legalizes them with the other cells.

- A port register is the flop that drives an output through single-input
  cells, or the one flop whose D pin an input reaches without a branch.
  The placement stage holds the 117 registers of the ``ref_``, ``obs_``,
  ``up_``, sync and ring ports.
- The ``res_`` registers are left to the placer, which keeps them beside
  the fast loop's step logic, 2.9 to 39.4 um from their pins (r25). The step paths
  from them take about 660 ps at SS, and held at their pins in the
  south-east corner they missed setup at the tree stage by 18 ps (r25a).
  Their input arcs include that wire and still meet the 370 ps budget.
- A register's site is the core point nearest its pin. Where a macro and
  its halo cover that point, the site moves along the edge past the nearer
  end of the macro. The ``ref_`` pins lie beside the observation delay
  line's SRAM on the west edge, so their registers sit just north of it,
  8.9 to 41.9 um from their pins (r25). Every other held register lies
  within 2.4 um of its pin.
- ``ref_valid`` and ``obs_valid`` also enable their sample registers' clock
  gates, so they have no register of their own in this sense and are
  placed with their logic.
- The ``sync_out`` register drives only its pin. The hop reads
  ``sync_held``, which marks a high level that has seen a reset cycle, and
  not its own output. The registers of ``ring_out_frame`` and ``up_valid``
  are also read inside the leg (synthesis merges ``packet_active`` into
  the first), and they drive those loads from their sites.
- No chain ends on a held port register, because the last flop of a chain
  also drives the scan output gate on the east edge, 50 to 60 um from the
  ``up_`` pins. The scan stitch ends a chain on its last unit without one,
  and the tree stage's chain reorder on the unit without one nearest the
  scan output gate. The ``res_`` registers are not held, and one may end a
  chain. Its QN load then lies inside the leg's own timing and in no port
  arc.
- The registers of the ``up_`` ports and ``sync_out``, and the inverter
  and port buffer between each and its pin, are SLVT cells, the inverter
  an INVx2 and the buffer a BUFx4f. A stack has no registers of its own, so
  the whole arc of each of these ``clk`` outputs counts against the stack's
  output budget.

The floorplan check holds each port register within 10 um of its site,
centre to centre along x and y, in the placed design and again in the
tree-stage and final databases. It also requires every output register to
drive nothing but its path to the pin and the scan input of the next flop
in its chain, directly or through that hop's hold cells, and no chain to
end on a held port register. A pin's register, its port buffer
and the inverter of the register's QN take about 1.9 um of row, and the
ring and sync pins stand 0.48 um apart, so the legalizer spreads such a
group over a few rows next to the edge. The trial placement t26 and r25
put the farthest register 5.1 um from its site, and the 10 um bound
leaves about twice that.

Macro channels
~~~~~~~~~~~~~~

Each SRAM has its signal pins on one long edge, on M4 at a 0.288 um pitch
(six M4 tracks of 0.048 um). A 256x128 has 267 pins on its 84 um edge, and
a 256x64 has 139 on its 42 um edge. M1 to M4 are blocked over the macro, so
a wire leaves its pin on M4 into the channel in front of it and turns onto
a vertical layer there. M5 (0.048 um pitch) and M3 (0.036 um pitch) give
1 / 0.048 + 1 / 0.036 = 48.6 vertical tracks per um, and 36.5 per um once
global routing has kept 25% of each layer free. M7 is left out of the
count.

The floorplan script places the south-west group from the west edge of the
core at x = 1.080 um. Each macro is mirrored (MY) with its pins facing east,
and each next macro is placed one channel further east, snapped up to the
0.054 um site grid. The capture band starts one channel east of the
coefficient store, with banks 0 and 2 mirrored (MY) and banks 1 and 3 in R0. Each
pair then faces one channel, and banks 1 and 2 stand back to back. The nets
are counted in the synthesized netlist of r11.

.. list-table::
   :header-rows: 1

   * - channel
     - x (um)
     - width (um)
     - pins facing it
     - nets through it
   * - east of ``u_delay_obs``
     - 17.800 to 27.810
     - 10.01
     - 139
     - 139
   * - east of ``u_delay_res``
     - 44.530 to 54.540
     - 10.01
     - 139
     - 139
   * - east of ``u_coef_store``
     - 71.260 to 81.270
     - 10.01
     - 139
     - 103 (36 write-data bits tied off)
   * - capture banks 0 and 1
     - 97.990 to 113.022
     - 15.03
     - 2 x 267
     - 397
   * - capture banks 2 and 3
     - 146.462 to 161.514
     - 15.05
     - 2 x 267
     - 397

- A facing pair of capture banks shares 137 nets (write data, address and
  write enable), and each bank has its own chip enable, gated clock and 128
  read-data bits. That makes 137 + 2 x 130 = 397 nets (396 before the SRAM
  clock gates of release 1.1), and all of them leave at the south end of the
  channel, because the tops of the macros are flush with the north edge of
  the core. They need 397 / 36.5 = 10.9 um, which rules out
  10 um. At 15 um the channel gives 548 tracks, 38% over the need, and keeps
  a tapped row (14 um of row and a 0.4 um halo on each side, 14.8 um) for
  cells beside the pins.
- A 10 um south-west channel is narrower than a tapped row and carries
  wires only. Its 365 usable tracks take the 139 nets of one 256x64 with
  more than half to spare.
- The capture band runs from 81.270 to 178.234 um, 96.96 um, and leaves an
  east strip of 257.256 - 178.234 = 79.02 um for the datapath's east end,
  the ring and the east pins.

Pin metal
~~~~~~~~~

The signal pins are M4 boxes of 0.240 x 0.024 um on the west and east
edges and M5 boxes of 0.024 x 0.240 um on the south and north edges. The
GDS carries a pin on its pin datatype only, so the DRC deck sees no more
metal there than the router drew. Where the router enters a pin with one
via and no wire along it, that metal is the via's enclosure, 0.040 um along
the pin against the 0.044 um minimum length of M4 and M5 (M4.W.5 and
M5.W.5). The final stage therefore gives each such pin its own box as
metal on its net. In r17 the router entered four east pins so
(``up_i[9]``, ``up_i[10]``, ``up_q[1]`` and ``up_q[7]``), and a run of the
deck's M4 to M7 rules over the whole leg found them there, outside the
windows that the sign-off drew. The stack's router entered 123 of the
stack's own east ports the same way in r18, and the stack's final stage
mends them by the same step.

Power
-----

The grid is M1 and M2 rails, M5 and M6 straps with macro grids over the
SRAMs' M4 rails, and M7 straps that are the block's supply pins. M8 and M9
belong to the chip. The static IR-drop limit of 2% per rail is shared as 0.8%
in `rgc` and 1.2% in the M8 and M9 grid of `rgc_quad`, because the two drops
add. The stack's grid gets the larger share since it carries the current of
all four legs. The drop is computed at the typical corner, 0.7 V.

.. list-table::
   :header-rows: 1

   * - part
     - share
     - drop
   * - whole rail
     - 2%
     - 14 mV
   * - `rgc`, from its M7 pins to its cells
     - 0.8%
     - 5.6 mV
   * - the M8 and M9 grid of `rgc_quad`, down to the M7 pins of the legs
     - 1.2%
     - 8.4 mV

Over the whole ``workload`` run of release 1.0 each leg draws 64.65 mW at TT
(r12), or 64.65 / 0.7 = 92 mA, and the stack draws 258.8 mW (370 mA), four
legs and 0.17 mW of its own cells. The grid of the leg drops 0.54% on VDD
and 0.74% on VSS (r12).

The stack's grid is two rails of M8 and M9 straps. Straps wider than 1 um
need 1 um of spacing on these layers, and neither layer takes straps wider
than 2 um. The widest grid is then 2 um straps on a 6 um pitch for each
rail, which covers 67% of each layer. The bumps of each rail stood 50 um
apart in release 1.0, and stand 40 um apart from release 1.1 (Service
activity), with 16 um pads, and the VSS bumps are shifted by half a pitch in
both directions. Each pad feeds the straps of its rail that run under it. With
1.6 um straps on a 5.4 um pitch (59%) the stack dropped 1.19% on VDD and
1.32% on VSS (r12), and with the 2 um straps 1.18% and 0.86% (q13t).

The worst nodes are the supply pins of the legs. The drop depends more on
where the feed points lie against these pins than on the metal, and the VDD
figure passes by a small margin that a different bump plan of the chip can
change.

The macros are counted at 2.5 mW (256x128) and 1.5 mW (256x64), 4 x 2.5 +
3 x 1.5 = 14.5 mW in all. The sign-off power check adds these figures to
each macro on top of what its Liberty gives. The typical view charges
1.345 pJ for each edge of the clock pin and 0.13 mW of leakage, the same for
both sizes. A macro whose clock runs in each ``clk`` cycle therefore draws
2 x 1.345 pJ x 1.2288 GHz + 0.13 mW = 3.4 mW from the view before any data
pin toggles. Seven such macros draw 24 mW, more than the 14.5 mW assumed. The
leg's power and the IR drop computed from it rest on the SRAMs' typical
view and are estimates.

Service activity
~~~~~~~~~~~~~~~~

The figures above come from the whole ``workload`` run of release 1.0. That
run stops the streams while it sends each ring command, so samples flow in
about a fifth of its cycles and the slow loop is idle. In service the streams
never stop, and the slow loop captures, correlates and replays beside them.
Static drop scales with the current, so the IR drop is judged on the heaviest
sustained activity:

- the four streams without a gap, one sample every two cycles
- the fast loop adapting
- a replay pass through the block-LMS engine, from its start to its end,
  with a correlator sweep running beside it throughout

A capture cannot run during a replay (rgc interface, Where requests meet), and
a set switch or ring traffic is too brief to weigh against a replay pass of
24,576 cycles. The ``workload`` case carries such a stretch, and the power
settings of the sign-off bound their window on it (rgc verification,
Workload). The IR
targets keep a tenth of each share in hand, because the chip's bump plan can
move the stack's drop.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - target at the heavy window
   * - `rgc`
     - 0.8%
     - 0.72%
   * - `rgc_quad`
     - 1.2%
     - 1.08%

The drop of a given grid scales with the current that it carries, and the
current follows the power at the fixed supply. On the heavy window release
1.0 draws 99.63 mW a leg (r14), and its grid drops 0.62% on VDD and 0.95% on
VSS. With four such legs the stack's grid drops 1.83% on VDD and 1.33% on
VSS with bumps 50 um apart. Both fail their shares.

.. list-table::
   :header-rows: 1

   * - drop at 99.63 mW a leg (r14)
     - figure
     - goal
     - power a leg that meets the goal
   * - `rgc`, VSS
     - 0.948%
     - 0.72%
     - 99.63 x 0.72 / 0.948 = 75.7 mW
   * - `rgc_quad`, VDD, bumps 50 um apart
     - 1.825%
     - 1.08%
     - 99.63 x 1.08 / 1.825 = 59.0 mW
   * - `rgc_quad`, VDD, bumps 40 um apart
     - 1.459%
     - 1.08%
     - 99.63 x 1.08 / 1.459 = 73.7 mW

Power recovery alone would have to take a third of the leg's power off
against the stack at 50 um, more than the measures below can give by their
own estimates (about 20 mW of macro clock and a few mW of register clock).
The stack's modelled bump plan is therefore the second lever. Each rail's
bumps move from 50 to 40 um apart with the 16 um pads kept, and the VSS
bumps stay shifted by half a pitch in both directions. A pad of one rail
then stands 40 / sqrt(2) = 28.3 um from the nearest pad of the other, with
12.3 um between their edges. The further step to 35 um takes the VDD drop
only from 1.459% to 1.399% at r14's legs, because the drop then lies mostly
in the M9 straps between the feed points and the legs' pins, and it leaves
8.7 um between pads. The leg's grid needs no change, since the leg's own
goal is met at a higher power than the stack's.

The stack binds, so the power goal at TT on the heavy window is 73.7 mW a
leg. This assumes that the current keeps its spread over the leg, which the
recovery changes, and the IR figures themselves are what is judged.

Power recovery
~~~~~~~~~~~~~~

Each measure below is judged by the breakdown of the heavy window by group
(clock, sequential, combinational, macro, leakage) and by unit, before and
after, in the run record.

- SRAM clock gates. Each SRAM wrapper has a clock gate (ICG with test
  enable, as every other gate) in front of the macro's clock pin. Its enable
  is the register that drives the macro's chip enable, so the gate passes
  the edge at which the macro samples that enable and no other. Each gate
  takes the place of the buffer copy that fed its SRAM pin in release 1.0
  (Clock tree). A capture bank's gate stands in the pin channel beside the
  clock pin. The channels of the delay lines and the coefficient store are
  too narrow for rows, so their gates stand on the band's bottom row at the
  channel and are fed from the band's tree. The arrival at a macro pin
  changes by the gate's delay less the buffer's, and the read path to the
  register beside the macro and the hold at the macro's inputs move with it.
  Both are timed at SS and FF, and the clock budget is restated from the
  first run with the gates. ``scan_en`` opens every SRAM gate in shift, as
  it does every other gate. ``make check-clock`` counts the gated SRAM pins
  in the insertion delay and fails unless each is driven by its gate.
- Macro clock energy. With a gate, a macro's clock pin charges only in
  cycles that access it. At one sample every two cycles a delay line writes
  in one cycle of four and reads the aligned word in one. The line whose
  reference the correlator compares also reads the probe in one cycle of
  four while a sweep runs. The capture banks see one write or replay read in
  four cycles at most, and the coefficient store only preloads, write-backs
  and ring accesses. In the heavy window the view then charges about
  3.3 mW x (0.5 + 0.75) = 4.1 mW for the delay lines and well under 1 mW
  for the other five macros, against 23.1 mW ungated (24.0 mW with
  leakage).
- Correlator probe. The probe reads only the delay line that the sweep
  compares, only while the sweep runs, and stops when it ends. Outside a
  sweep both delay lines are then accessed in two cycles of four.
- Register banks. A bank is gated by the cycle condition that loads it, not
  by its unit's busy state. In the heavy window every unit is busy, while a
  bank that loads once a sample needs its clock in one cycle of two.
  Synthesis infers a gate for every bank of at least eight registers that
  shares one load condition, so the load condition must be written as the
  register's enable. It is written under the synchronous reset
  (``if (rst) ... else if (load) ...``), so the inferred gate's enable holds
  the reset too, and a bank takes its reset value whatever its load
  condition. The gates of the units' busy states, which the state machines,
  done flags and registers read over the ring stay clear of, are kept.
- Hold buffers. Hold repair at the clock tree stage of r11 inserted 6,565
  buffers. Each buffer sits on a path that toggles, so its class and cause
  are found and fixed in the tree or the chain order. The chains are
  reordered leaf by leaf, and the scan hops, which took 7,890 of the 8,211
  hold cells of r17's tree stage, get their own 5 ps margin (Scan chains).
- Skew trims. The trims that even out the leaves switch at the clock rate,
  and they are placed only up to the median leaf (Clock tree).
- Downsizing. OpenROAD's power recovery in the ECO stage took 0.12 mW
  off the heavy window and left setup and slew misses behind it (trial
  r19t), so the flow does not use it.

If recovery alone cannot reach the IR targets, the grid of the leg and the
modelled bump plan of the stack are the next levers, each derived here
before it is used.

Corners and extraction
----------------------

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on
cells and wires and 10% on the SRAMs, whose only view is typical. The ASAP7
extraction rules have a single RC corner. The parasitics of SS, TT and FF
are therefore one extraction, and the three SPEF files of the hand-off are
the same file under three names. Only the derates separate early and late wire
delays.

Stack
-----

`rgc_quad` holds four legs, leg 0 at the south, each upright (R0) with its
west edge on one line. The north pins of each leg land on the south pins of
the leg above, and the 30 sync and ring nets between legs therefore join by
abutment. A channel of rows east of the legs carries the trees of the shared
clock, reset and test inputs, with a leaf buffer beside each leg pin.

The die leaves a margin of 2.16 um west, south and north of the legs, so
that each stream and chain-end port reaches its leg pin through a routed
wire, which extraction annotates. With each port drawn on its leg pin, those
284 nets had no wire, and a wire drawn over the two pins stopped extraction
(q07b). The margin is eight rows and 45 tracks of M4 and M5. The pins of
leg 0 therefore stay on the track grid, and a south or north port lies on
the track of its leg pin. The core keeps its place against the legs, so
the straps of the stack land on the M7 pins of the legs as they did without
the margin.

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
   * - legs
     - 247.536
     - 4 x 155.520 = 622.080
   * - die
     - 2.160 + 247.536 + 12.960 = 262.656
     - 2.160 + 622.080 + 2.160 = 626.400

From release 1.2 the legs stand 155.52 um (3,240 M4 pitches) above each
other, so every east and west pin of every leg lies on a track of the
stack. In release 1.1 the legs stood 162.27 um apart, which is not a whole
number of M4 pitches, and the east and west pins of legs 1 to 3 lay off the
tracks. The router reached them with a short M5 stub from a neighbouring
track, inside the access window that the abstract of the leg leaves around
each pin. The windows and the straight M4 joins of the west ports hold for
a leg of any height and are kept. The abstract keeps the wires of other nets in the leg obstructed
inside each window, because stubs that landed on them shorted four inputs of
each off-grid leg (q11b). With these obstructions the stack of r12 routed
with no violation and passed LVS and the DRC deck, and each port net got a
wire that extraction annotates.

Input hold margin
~~~~~~~~~~~~~~~~~

Because every minimum input budget is 0 ps, each leg pads its inputs for
hold against data that arrives at the mean clock arrival of that leg. In the
stack the data arrives at the mean of the stack instead, and a leg loses
hold margin on its inputs by two amounts:

- Leg-to-leg skew. The trees of the stack reach the clock pins of the legs
  at different times, and the mean of the stack lies among them.
- The register that stands for the mean. The constraints take one register
  near the mean arrival as the reference for all inputs, and each tool
  session picks this register on the parasitics that it has when it reads
  the constraints. The route and ECO stages of the leg and the flat timing
  of the stack read the constraints before their parasitics. The reference
  of the leg and that of the stack can therefore lie apart by as much as the
  registers of the leg spread about their mean, and the port registers are
  among them.

.. list-table::
   :header-rows: 1

   * - figure
     - ``clk``
     - ``ring_clk``
     - run
   * - leg-to-leg skew
     - 4 ps (leg 2 after legs 0 and 1)
     - not recorded
     - flat timing of the stack on the r07b legs
   * - leg-to-leg skew at SS, at the legs' clock pins
     - 2.6 ps
     - 10.6 ps (leg 2 late)
     - stack routed from views of the r11 placement, each leg's clock pin
       loaded as its entry buffer
   * - latest register after the mean at SS, clock tree stage
     - 35.3 ps (mean 336.8 ps)
     - 15.7 ps (mean 197.3 ps)
     - r07
   * - the same
     - 27.4 ps (mean 322.0 ps)
     - not recorded
     - r08

For each clock the margin is the larger skew plus the larger spread, which
gives 4 + 35.3 = 39.3 ps on ``clk`` and 10.6 + 15.7 = 26.3 ps on ``ring_clk``.
We round the larger up to 40 ps and use it for all inputs. Hold repair at the
clock tree, route and ECO stages of the flow pads each input that has a
clocked minimum delay (the streams, ``sync_in``, ``ring_in_*`` and
``scan_in``) for 40 ps more than the constraints ask, and restores the
constrained delays after each repair. Clocks, resets, ``scan_en`` and
``test_mode`` have no input delay and get no margin. The spreads are taken at
SS, where they are largest, and the same margin applies at FF.

The same two amounts move the stack's reference later than the leg's, which
takes setup slack from every input path. In r15 and r16 the hold padding of
the stream inputs, up to four HB4 cells (320 ps at SS) behind the clock gate
of the input registers, left those paths a few ps in the leg and missed
setup in flat timing of the stack by 5.5 and 10.0 ps. The repairs therefore
also move each input's maximum delay 40 ps later, so that setup repair keeps
that margin on the input paths and hold repair stops padding an input before
it would spend it. An input whose hold padding is stopped this way keeps
less than 40 ps of hold margin, and flat timing at FF shows whether that is
enough.

The margin is larger than the hold misses of flat timing on ``leg2_ref_i[0]``
(8.3 ps at FF on the r07b legs and 16.3 ps at SS on the r08 legs). On the legs
of r12, which carry the margin, flat timing of the stack meets hold on all
inputs. Its worst hold paths, with slacks of +10.0 ps at FF and +36.0 ps at
SS, lie inside a leg. The margin does not cover a tree that misses its skew
target, such as the long clock net of r08, whose registers spread over
110.9 ps. None of these figures rests on the typical view of the SRAMs,
because the clock paths and the port paths contain only standard cells.

Release 1.2: multipliers and outline
------------------------------------

Release 1.1 (commit 00acae5, run r19) placed 110,911 cells, of which the
multipliers, each an AND array of partial products reduced by rows of full
adders, were the largest share. Release 1.2 keeps the function, the cycle
tables and every output bit of 1.1, and rebuilds the multipliers. The
outline is then derived again from the smaller netlist, so 1.2 is a
derivative with its own RTL freeze and its own outline.

Multipliers
~~~~~~~~~~~

Every general multiplier becomes ``rgc_booth_multiplier``, which recodes
its B operand in radix-4 Booth digits (0, +-1, +-2). A B operand of n bits
gives ceil(n / 2) partial products of A + 1 bits instead of n, and the
negation bit of each digit is placed in the free low position of the next
row, so the tree has ceil(n / 2) + 1 rows against n + 1. Each row keeps its
sign bit inverted and one constant row takes back the offsets, as in the
array form. The result is still a sum word and a carry word, equal to the
product modulo 2^WIDTH, so every unit adds them where it did before. The
module stops at elaboration when the last negation bit would meet the
constant row (2 ceil(n / 2) - 2 >= A), which no shape in the RTL does.

The fast loop also takes the three-multiplier form of its three complex
products. With Gq = Gq_I + j Gq_Q and z = zI + j zQ for each order:

- real = zI (Gq_I + Gq_Q) - Gq_Q (zI + zQ)
- imag = zI (Gq_I + Gq_Q) + Gq_I (zQ - zI)

zI + zQ and zQ - zI (17 bits each) are formed on the way from the model's
output registers into the z register, which held no logic in 1.1.
Gq_I + Gq_Q (15 bits) is formed in the product stage from the Gq
registers, as the multiplicand of the shared product, while zI is recoded.
It has no register of its own, so it can never disagree with Gq after a
reset or a ring write to one part of a gain (review finding N1), and the
gain update's cycle keeps its 1.1 logic (review findings P8 and N2). Each
product is at most 2^29 in magnitude and is kept in the 32-bit words of the
order sum, so the real and imaginary sums are the same numbers as in 1.1.
Every multiplier still forms one product in every cycle, so the estimate of
cycle c uses the z register and the gains of cycle c - 4 as before (review
finding P5), and the loop stays at 7 cycles against the 8-cycle bound.

The model keeps its two multipliers a coefficient, shared over the two
cycles of a sample and fed straight from registers (review finding P6).
The basis generator builds its squares I^2 + Q^2 and m2^2 from six byte
products (the high byte squared, high times low, the low byte squared),
which Yosys maps from the product operator. Booth recoding made them larger
in trial syntheses of r20 (6,888 cells for the unit with all six recoded and
6,269 with the two cross products alone, against 6,260 with none, each with
the same multipliers elsewhere), because a square's partial products pair
up and the array form merges them, so the byte products stay as they are. The Farrow's two constant products (x 85
and x 43) are not general multipliers either.

.. list-table::
   :header-rows: 1

   * - unit
     - 1.1
     - 1.2
     - shapes in 1.2 (A x B, B recoded, modulo 2^WIDTH)
   * - model
     - 24 array
     - 24 Booth
     - 12 x (14 x 12, 2^29), 12 x (14 x 13, 2^29)
   * - fast loop
     - 12 array (16 x 14)
     - 9 Booth
     - 3 x (15 x 16, 2^32), 6 x (17 x 14, 2^32)
   * - block-LMS engine
     - 9 array
     - 9 Booth
     - 17 x 18 (2^35), 4 x (14 x 12, 2^27), 4 x (16 x 12, 2^29)
   * - basis generator
     - 3 array, 6 byte products
     - 3 Booth, 6 byte products
     - 17 x 16 (2^34), 2 x (18 x 16, 2^34)
   * - Farrow
     - 3 array
     - 3 Booth
     - 19 x 9 (2^29), 21 x 9 (2^31), 22 x 9 (2^30)
   * - all
     - 51 array
     - 48 Booth
     -

The architecture's count of 58 takes the basis generator as ten
multipliers. The RTL has the 51 above, besides the six byte products.

Every shape is checked against the product operator by
``make check-multipliers`` (tests/multiplier), exhaustively where A + B is
at most 30 bits, and elsewhere at each operand's corner values (both
extremes, the one above the minimum, -1, 0 and 1) against every value of
the other operand up to 20 bits, and against 2^24 random pairs.
``make check-multipliers-fails`` builds a copy without the last negation
bit and expects mismatches.

Expected cells
~~~~~~~~~~~~~~

The synthesis of 1.1's RTL and of 1.2's, by unit, is recorded in r20. The
cell counts below are Yosys's, with buffers and tie cells, and the areas
leave out the SRAMs.

.. list-table::
   :header-rows: 1

   * - unit
     - 1.1 cells
     - 1.2 cells
     - 1.1 area (um2)
     - 1.2 area (um2)
   * - model
     - 35,014
     - 28,150
     - 4,232
     - 3,562
   * - fast loop
     - 24,766
     - 18,339
     - 3,030
     - 2,351
   * - block-LMS engine
     - 21,735
     - 18,723
     - 2,816
     - 2,515
   * - basis generator
     - 8,057
     - 6,255
     - 1,005
     - 833
   * - Farrow
     - 6,905
     - 6,105
     - 905
     - 819
   * - all other units
     - 11,219
     - 11,223
     - 1,566
     - 1,566
   * - total
     - 107,696
     - 88,795
     - 13,553
     - 11,646

The block goes from 13,553 to 11,646 um2 (14.1%). The 51 multipliers of
1.1 took 5,689 um2. In 1.2, 45 of them stay modules of their own with
3,461 um2, and synthesis flattens the fast loop's three shared products
into the fast loop, so that ABC maps the gain-sum adder and the tree as
one path (r20).

Outline
~~~~~~~

The outline is derived as in 1.0 (Floorplan), from the synthesized netlist
with each flop counted at its scan flop's size, at 54% starting
utilization and an aspect of 1.6:1. One rule is added: the die height is a
whole number of 2.16 um steps (eight rows, 45 M4 pitches). With 1.08 um of
margin on each side the core height is then also a whole number of steps.
The leg pitch in the stack is the die height, so every leg's east and west
pins land on the stack's M4 tracks (review finding P7).

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - 1.2
   * - cells
     - the synthesized netlist of 1.2, flops at their scan twins' size
     - 12,497 um2
   * - macros
     - unchanged
     - 7,725 um2
   * - core area at 54%
     - (12,497 + 7,725) / 0.54
     - 37,448 um2
   * - core height
     - sqrt(37,448 / 1.6) = 152.99 um, up to 71 steps of 2.16 um (568 rows)
     - 153.360 um
   * - core width
     - 1.6 x 153.360, 4,544 sites of 0.054 um
     - 245.376 um
   * - die
     - the core with 1.08 um on each side
     - 247.536 x 155.520 um (38,497 um2)
   * - utilization
     - 20,222 / 37,631
     - 53.7%
   * - die height in M4 pitches
     - 155.520 / 0.048
     - 3,240

The die shrinks from 41,920 to 38,497 um2 (8.2%) and the height from 162.270
to 155.520 um. The die-area goal of the locked limits holds 1.1's outline,
and is replaced by the new one at the freeze of 1.2 (review finding P4).

Placed at SS with scan flops, clock gates, 5% OCV and 25 ps of uncertainty,
the frozen netlist has a worst setup slack of +1.0 ps, on the fast loop's
shared product (r20).

Floorplan, grid and stack
~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan keeps its topology and its scripts, which place every object
from the outline and the macro sizes.

- The macros keep their x places, since they are set from the core's west
  edge and the channel widths. The capture band still runs from 81.270 to
  178.234 um, and the east strip narrows from 79.02 to 68.22 um. The
  capture band's tops stay flush with the core's north edge, which moves
  down by 6.75 um. Under the capture band the rows run 69.36 um up from the
  core's south edge (76.11 um in 1.1). Between the top of the south-west
  group (43.08 um) and the capture band's bottom (70.44 um) the datapath
  band, which carries the clock trunks from west to east, is 27.36 um tall
  (101 rows, 34.11 um in 1.1), 20% lower while its cells shrink by 17%
  (review finding N3). A global route of the placed database of r20 left no
  overflow and used 15.9% of the tracks.
- The reference pins keep their offsets, since they follow the south-west
  group. The observation pins are spread from the top of that group to
  2 um below the keep-out, at 2.784 um against 3.024 um, and so end 7.68 um
  lower (``obs_q[15]`` at 134.172 um against 141.852 um). The east streams
  follow the capture band's bottom, and the clock and scan pins the die's
  middle and top. The ring and sync window stays centred between the
  capture band and the core's east edge, at one x on both edges.
  Integration notes give every pin's change.
- The east and west edges hold 104 and 66 pins, 0.67 and 0.42 per um of
  155.52 um, on tracks of 0.048 um.
- The leg's grid keeps its pitches (M5 and M6 at 5.4 um, M7 at 10.8 um), so
  the narrower die has fewer straps and the same metal share, 23 M7 supply
  straps a rail against 24.
- The stack is four of the new legs at a 155.520 um pitch. Its grid and its
  modelled bumps are placed again against the new legs' M7 pins. The bumps
  now sit on a lattice centred on the die, since a lattice started at the
  die's corner lost the east column of VDD bumps on the smaller die and
  left 42.7 um between the last one and the east edge. Centred, VDD has 7
  columns by 16 rows of bumps as in 1.1, and VSS 6 by 15.
- The macros keep their power (19.9 mW in r19) while the cells shrink. The
  IR goals of 1.1 hold (0.72% in the leg, 1.08% in the stack), and the power
  goal is derived again from the first IR run of the new outline.

Power goal
~~~~~~~~~~

The first whole run of the frozen design (r21) gives the power goal of 1.2
from its IR figures, as in 1.1 (Service activity). Static drop scales with
the current, so each share allows the leg's power times the goal over the
drop.

.. list-table::
   :header-rows: 1

   * - drop at 74.46 mW a leg (r21)
     - figure
     - goal
     - power a leg that meets the goal
   * - `rgc`, VDD
     - 0.569%
     - 0.72%
     - 74.46 x 0.72 / 0.569 = 94.2 mW
   * - `rgc_quad`, VDD, bumps 40 um apart on the centred lattice
     - 0.971%
     - 1.08%
     - 74.46 x 1.08 / 0.971 = 82.8 mW

The goal is 82.8 mW a leg on the heavy window at TT. The stack's VDD drop
fell from 1.082% in r19 to 0.971% with the bump lattice centred on the
smaller die, while its VSS drop rose from 0.738% to 0.930%, since VSS has
6 x 15 bumps against 6 x 16. The power itself rose from 73.88 to 74.46 mW
with 17% fewer cells (r21), so the goal moves with the bump plan and not
with the area.

Clock tree of 1.2
~~~~~~~~~~~~~~~~~

In the first whole run (r21) the insertion delay was 354.4 ps against the
350 ps limit. The latest branch was one of region 4, the north-west region
between the west edge and the capture band, above the band. Its net carried
19 copies of the block-LMS engine's gate, each driving one to six inner
gates, 8 copies of the correlator's gate and 8 level buffers, 35 loads over
50 x 65 um, against 4 to 16 on every other branch. Its far loads saw the
edge 82 ps after the branch's output with a slew of 260 ps, so its registers
came 176 ps after the branch's input against 95 to 136 ps for the other
branches, and the region trims lifted every branch to its mean. The band
itself (region 3), which review finding N3 was about, had none of the late
branches.

- A branch net with more than 16 loads is split into parts, each with its
  own branch buffer on the band. Region 4's branch becomes four of 8 or 9
  loads. Alone, this left the tree as late as before (trial r22a): the new
  buffers load the root's net, and the northern parts still reach 65 um into
  the region from the band's edge.
- The clock nets above the leaves move from M4 and M5 (19 to 20 ohm/um in
  the kit's RC table) to M6 and M7 (12 ohm/um). The latest registers lie
  about 290 um of wire from the clock pin, and their path crossed about
  300 um of trunk, branch and level nets.

.. list-table:: ``clk`` at SS from the frozen placement, with 5% OCV
   :header-rows: 1

   * - figure
     - r21
     - r22a, split
     - r22b, split and M6 to M7
   * - latest branch mean before the region trim, tree stage
     - 328.4 ps
     - 330.7 ps
     - 283.2 ps
   * - region and skew trims, tree stage
     - 65 and 233
     - 73 and 185
     - 53 and 125
   * - registers at global route, mean
     - not run
     - 350.8 ps
     - 292.1 ps
   * - latest register at global route
     - not run
     - 385.3 ps
     - 320.8 ps
   * - skew at global route
     - not run
     - 55.7 ps
     - 45.7 ps

The release run (r22) built this tree. Routed, at SS without derates, the
``clk`` insertion delay is 296.2 ps at a capture bank's gated clock pin and
the registers' skew 43.9 ps, against 354.4 and 75.9 ps in r21 and 331.4 and
43.7 ps in release 1.1 (r19). The clock group fell from 11.81 to 11.11 mW
on the heavy window.

Changes after freeze
--------------------

The RTL was frozen at commit ba970dc and is unchanged in release 1.0
(commit 738b169). Every later change to the RTL is listed here with its
reason. Release 1.1 is not an ECO on the frozen database, because the gates
that synthesis infers need synthesis to run again. It is a rebuild of the
whole flow from its RTL with the outline, pins and macro places kept.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - change
     - reason
     - release
   * - A clock gate in each SRAM wrapper, enabled by the chip-enable register
     - The seven macros charge 23.1 mW of clock-pin energy when clocked in
       every cycle (Power, Power recovery). Review finding P2.
     - 1.1
   * - The correlator's probe reads only the line that the sweep compares,
       and stops at the end of a sweep
     - After a sweep both delay lines kept a probe read in every four
       cycles, about 1.65 mW of macro clock with nothing reading the
       result. Review finding P3.
     - 1.1
   * - ``scan_en`` enters the delay lines and the coefficient store, for the
       test enable of their SRAM gates
     - Scan shift opens every clock gate.
     - 1.1
   * - The sample registers of the reference, observation and residual ports
       load only with their valid
     - They change once a sample but were loaded in every cycle. The valid
       input now also reaches a clock gate's enable within its budget.
       Review finding P2.
     - 1.1
   * - In the fast loop, the z delay, sum and difference stages load one
       after another behind the z register, and the step registers load with
       the residual
     - Each changes once a sample but was loaded in every cycle. Review
       finding P2.
     - 1.1
   * - The gain and active-coefficient readback registers load with a ring
       request (``read_request`` from ``rgc_regs``)
     - They were loaded in every cycle and are used only by a ring read.
     - 1.1
   * - In the basis generator, m4 squared, the x m4 products and their
       rounding stage load once a sample, with the I part
     - Only the values loaded with the I part are used. Review finding P2.
     - 1.1
   * - In the block-LMS engine, the replay pair address loads with its read,
       the basis multiplier's stages only for a scheduled product, and the
       coefficient update stages in their own cycle of the update sequence
     - They were loaded in every cycle of a replay, while the multiplier is
       scheduled in 7 cycles of 12 and the update takes 12 cycles after each
       pass. Review finding P2.
     - 1.1
   * - The correlator's target count clears as a window's count starts, and
       the peak candidate registers load only during the peak scan
     - The count was cleared in every cycle outside a window's count, and
       the candidate registers were loaded in every cycle of a sweep.
     - 1.1
   * - In the delay lines, the read delay loads in the cycle after a commit,
       and the SRAM address only with an access
     - Both were loaded in every cycle.
     - 1.1

Release 1.2
~~~~~~~~~~~

Release 1.2 is a derivative of 1.1 with its own RTL freeze and outline
(review finding P4). The RTL of 1.2 is frozen at commit 56b0c44, with the
outline of the section Release 1.2: multipliers and outline, after placed
timing at SS met the period (r20). Its RTL changes keep every output bit of
1.1, and the testbench, the model and its cases are those of 1.1. Each
change is listed with the reason that the synthesis by unit (r20) or a
review finding gave.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - change
     - reason
     - release
   * - ``rgc_booth_multiplier`` (radix-4 Booth digits) replaces the AND
       array multiplier in the model, fast loop, block-LMS engine, basis
       generator and Farrow
     - The 51 multipliers were 5,689 of the 13,553 um2 of cells in 1.1's
       synthesis, and Booth digits halve their partial-product rows. They
       take 3,461 um2 in 1.2 in 45 modules, beside the three that are
       flattened into the fast loop (r20).
     - 1.2
   * - The fast loop forms each complex product with three multipliers,
       with zI + zQ and zQ - zI loaded into the z register beside z, and
       Gq_I + Gq_Q formed from the Gq registers in the product stage
     - The fast loop was 24,766 cells in 1.1, half of them in its twelve
       multipliers. Three multipliers fewer, with the extra terms on the z
       side, where the model's output registers feed the z register
       without logic (review findings P5, P8, N1 and N2).
     - 1.2
