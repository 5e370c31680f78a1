Verification
============

The testbenches were written from rgc plan and rgc interface, separately
from the RTL. They drive and observe only the ports, and the register ring is
driven as a controller would drive it. Expected values come from the
bit-accurate reference model in model/, which generates the vectors in
tests/cases/ (``make cases``).

rgc testbench
-------------

The leg testbench, ``tb/rgc_tb.sv``, has twelve runs that take about 5 s of
simulation together. Each run also checks that each packet leaves
``ring_out`` two ``ring_clk`` cycles later with its hop count decremented,
that ``sync_out`` follows ``sync_in`` by two cycles, and that ``scan_out``
stays low.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``workload``
     - All four streams at one sample every two cycles, a coefficient set
       written, armed and switched in twice in traffic, a full capture, and
       a heavy stretch with a replay pass and a correlator sweep started in
       traffic (Workload, below). Every output bit-exact against the model,
       gains, ``SET_STATUS``, ``ACTIVE_COEF``, ``CORR_RESULT`` and the
       replayed set. Prints ``cycles_per_sample`` over the heavy stretch
       and, from a directed probe, ``fast_loop_cycles``.
   * - ``reset_clk``
     - ``rst_n`` alone in traffic (R8), the first sample after release in
       normal and test mode, a read posted in reset (``CLK_RESET``), reset
       during and after a correlator sweep (R7), ``rst_n`` at ten phases of
       a ring write and read (R5), a capture right after reset with a delay
       of 400 (S3), and a sweep started in a pause of 600 cycles after
       ``rst_n``, which must still wait for 516 written samples.
   * - ``reset_ring``
     - ``ring_rst_n`` alone in traffic, packets 0 to 4 cycles after release,
       a packet cut by the reset (S4), ``ring_rst_n`` at nine handshake
       phases (R5), ``rst_n`` pulses of four cycles at ten phases (S5).
   * - ``ring_protocol``
     - Cut, short and long packets, unknown command, fetch with no read,
       back-to-back read and fetch (R6), bad address, ``WRITE_IGNORED``,
       reset values, ``REFUSED`` and ``START_REFUSED``, the drop count
       saturating at 255.
   * - ``coef_collision``
     - A write-back and a ring write colliding with a preload of the same
       set, swept across the boundary (R3), and a replay restarted while a
       preload contends for the port.
   * - ``set_switch``
     - First strobe after reset, switch on an exact sample, strobe while a
       switch is pending, ``SET_LATE``, an arm that straddles a strobe (R4).
   * - ``delay_commit``
     - Commits merged during a capture, ``STATUS`` right after the merged
       commit has taken effect, clamping to 8 and 500, a commit in
       mid-traffic checked against the model (R8).
   * - ``commit_phase``
     - The commit cycle against the streams (rgc interface, Delay change), with
       ``FAST_SHIFT`` 6 so that one gain update more or less shows in the
       outputs. Twelve ring commits in lockstep traffic, each launched
       one cycle later against ``ring_clk`` than the one before, all
       outputs and the order-1 gains against the model for each candidate
       cycle. Six commits held by a capture, which take effect at a known
       cycle: between samples and on a sample, with the residual beside its
       reference or one cycle behind it, and in a pause of the reference,
       then all gains. A capture started during a fill, whose first pair
       must be the first observation after ``OBS_FILL`` clears. The ring
       commits arrive 99 to 108 cycles after their launch (nine of those ten
       values), six on a cycle with a reference sample and six between
       samples.
   * - ``replay``
     - Capture of 2,048 pairs, replays of one and three passes, the
       written-back set against the model (R10). Prints
       ``replay_cycles_per_sample``.
   * - ``saturation``
     - Full-scale inputs, extreme coefficients, ``FAST_SHIFT`` 0, slow-loop
       saturation, against the model. Then 800 samples at ``FAST_SHIFT`` 6
       with the gains restarted at 1.0 and a set that puts z1, z3 and z5
       each in the thousands, so that one step of any rounded gain moves
       the estimate and shows in the outputs. Last, 400 samples at rms 0.6
       with mu 0, of which 40 are exact rounding ties of x|x|^4 with I of
       both signs, and a replay of 64 pairs captured from them, from that set at
       ``SLOW_SHIFT`` 22, so that the slow loop's products come near full
       scale while the written-back set stays clear of saturation.
   * - ``capture_corr``
     - Capture readback against the pairing rule, a replay of two passes over
       the 40 captured pairs at ``SLOW_SHIFT`` 14 (no coefficient near
       saturation, so every accumulator bit from 14 up reaches the written-back
       set), correlator peaks at odd and even lags on both paths, a tie that
       the smallest lag must win, and peak counts that inverted targets must
       step down and targets with only I inverted must leave unchanged. Last,
       captures of 3, 5 and 1 pairs over one of 8, each followed by a
       readback of all 8 pairs, so that the odd pair after the last one of
       an odd-length capture must keep its value. Then two residual-path
       sweeps over samples 20 cycles apart, the second 783 samples after
       the first, so that its first reads at lags 32 to 63 meet the word
       that the first sweep read last.
   * - ``gaps``
     - Single gaps on each stream (S6), and the cycle at which ``RES_FILL``
       clears.

A command that lands in mid-traffic (a ring commit) reaches the ``clk``
domain at a cycle that the ports do not show. For it the model is run once
for each cycle in which it may arrive, and the testbench requires exactly
one candidate to match every output and register read. For each ring commit,
``commit_phase`` prints the distance of the matching cycle from the launch
and whether that cycle carried a reference sample. The run fails unless both
kinds occurred. The ``CORR_START`` and ``REPLAY_START`` of the workload's
heavy stretch also go in traffic, in a form whose outcome does not depend on
their arrival (Workload). Other commands are sent with the streams paused.

Workload
~~~~~~~~

The ``workload`` run measures the throughput and the fast-loop latency, and
its heavy stretch gives the activity for power, on which the power settings
of the sign-off bound their window. It has five sections.

.. list-table::
   :header-rows: 1

   * - step
     - contents
   * - 1
     - Set 3 written and switched in at the first strobe, 300 samples on
       all four streams.
   * - 2
     - Set 4 armed and switched in traffic, 1,600 samples.
   * - 3
     - Fast-loop probe at ``FAST_SHIFT`` 2.
   * - 4
     - Capture of 2,048 pairs from 2,060 samples, ``FAST_SHIFT`` 9 again.
   * - 5
     - Heavy stretch.

The heavy stretch is 13,300 samples on the reference, residual and
observation without a gap, one sample every two cycles, so its first and
last samples lie 26,598 cycles apart. Each residual gives its output, and
every output is checked against the model. The model and the fast loop are
enabled at ``FAST_SHIFT`` 9, and the residual carries the regrowth of the
active set 4 scaled by gains a little off unity (1.08, 0.93 and 1.1 on
orders 1, 3 and 5), so the gains adapt throughout.

Two commands start the slow loop beside the streams. Both are background
writes of ``COMMAND``, launched at samples 10 and 110 of the stretch:

- ``CORR_START``, a sweep of the observation path with ``CORR_LENGTH`` 768
- ``REPLAY_START``, one pass over the 2,048 pairs from set 4 into set 5 at
  ``SLOW_SHIFT`` 16

The interface lets the two run together. The sweep reads the delay lines
through the probe, and the replay reads the capture SRAMs and holds the
coefficient port for its load and write-back. The rules of rgc interface,
Where requests meet, refuse a capture start and a second replay start during
a replay, and the correlator and the replay share no resource.

The ports do not show the cycle at which either command reaches the ``clk``
domain, and the run is built so that no checked value depends on it. The
observation in the stretch has no added noise, so the signs of each target
equal those of the reference 44 samples earlier (``DELAY_OBS`` 40). Every
window of 768 targets then counts 2 x 768 = 1,536 at lag 40 wherever it
falls, and the case generator checks that no other lag reaches that count in
any 768 consecutive targets of the stretch. The replay reads a complete
capture and a source set that nothing writes while it runs. The model
therefore applies both commands at a fixed sample, and the run needs no
branch.

The model completes a replay at once, so the two ``STATUS`` reads in traffic
give the busy bits themselves. The read launched at sample 400 must show the
sweep and the replay busy. The read launched at sample 12,700 must show the
replay done and the sweep still busy. The sweep starts before the replay,
so this second read shows that it runs beside the whole pass. After the
stretch, ``STATUS``, ``CORR_RESULT`` (lag 40, value 1,536), the twelve words
of set 5, the active set and the gains are read against the model. We ran
two bad variants of the case, one with the second read launched at sample
12,000 (before the pass ends) and one with ``CORR_LENGTH`` 700 (the sweep
ends before the pass). Each failed on the second read.

Power window
^^^^^^^^^^^^

The power window runs from the cycle in which the replay starts to the one
in which it ends. The streams are gapless and the sweep is busy throughout.
We derive the window by cycle arithmetic from the first sample of the
stretch (cycle 29,145 of the testbench's count):

- ``REPLAY_START`` is launched with sample 110, at 29,145 + 2 x 110 =
  29,365. Its packet ends 84 cycles later and reaches the ``clk`` domain
  after 19 more, so the replay starts at cycle 29,468.
- The pass loads the 12 words of set 4 in 16 cycles, replays 2,048 pairs in
  24,636 cycles (12.03 a pair, as the ``replay`` run prints), drains in 18
  and writes set 5 back in 14. That is 24,684 cycles, and ``REPLAY_BUSY``
  falls at cycle 54,152.

The testbench's clock is not exactly 813.8 ps. Its half period of 0.4069 ns
rounds to 0.407 ns at the 1 ps precision of the timescale, so the simulated
period is 0.814 ns. The rising edge at which the testbench's count passes
from N to N + 1 lies at (N + 0.5) x 0.814 ns. At 813.8 ps the bounds would
land 7 and 13 cycles early.

.. list-table::
   :header-rows: 1

   * - event
     - ``clk`` cycle
     - time (ns)
   * - first sample of the stretch
     - 29,145
     - 23,724.437
   * - ``CORR_START`` reaches the ``clk`` domain, sweep busy
     - 29,272
     - 23,827.815
   * - ``REPLAY_START`` reaches the ``clk`` domain, replay busy
     - 29,468
     - 23,987.359
   * - pass starts after the set load
     - 29,484
     - 24,000.383
   * - ``REPLAY_BUSY`` falls after the write-back
     - 54,152
     - 44,080.135
   * - sweep ends
     - 55,164
     - 44,903.903
   * - last sample of the stretch
     - 55,743
     - 45,375.209

The window is therefore ``from_ns`` = 23,987.359 and ``to_ns`` = 44,080.135,
24,684 cycles (20,092.8 ns). The streams run without a gap for 323 cycles
before it and 1,591 after it. The power settings take the whole nanoseconds
inside it, 23,988 to 44,080. The figures come from the bench run of r14. The testbench printed the launch cycles of
both writes and the end of their packets (29,165 and 29,252 for
``CORR_START``, 29,365 and 29,449 for ``REPLAY_START``), and we read the busy
edges and the stream runs from a copy of the testbench with monitors added,
which prints the same cycles and is not part of the project.

.. list-table::
   :header-rows: 1

   * - result
     - value
   * - outputs checked
     - 17,278
   * - ``cycles_per_sample`` over the heavy stretch
     - 2.00
   * - ``fast_loop_cycles``
     - 7
   * - simulated time of the run
     - 50 us

A netlist run without cell delays takes the same cycles, because every
register and crossing then acts on the same edge as in RTL. No ``ring_clk``
edge meets a ``clk`` edge, since the ``ring_clk`` edges lie at 3.1 + 4k ns
and the ``clk`` edges at 0.407 + 0.814n ns, which never coincide on the 1 ps
grid. We did not run the case on a netlist.

rgc_quad testbench
------------------

In its set-switch runs, the stack testbench ``tb/rgc_quad_tb.sv`` drives
identical streams and sets into the four legs. Legs on the same set must give
equal outputs on every sample. The old and new sets differ at each switch
sample, and a leg that switches one sample late is therefore detected.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``set_switch``
     - Three switches with strobes on both sample phases and ``SET_DELAY`` =
       48 - 2n (R2, R4), the strobe 8 cycles through the stack, ring bytes 8
       cycles with the hop count 4 lower.
   * - ``set_switch_write_back``
     - Leg 3 with a slow-loop write-back holding its port at the strobe, at
       the boundary and one cycle either side (S2). No ``SET_LATE``.
   * - ``first_strobe``
     - With ``SET_DELAY`` at its reset value no leg switches. Then two
       ``rst_n`` pulses in traffic, released on either sample phase. No leg
       may take a residual from three cycles after ``rst_n`` falls to one
       cycle after it rises. Each residual before the fall and from five
       cycles after the rise must give its output, and each output must
       equal its residual (the active set is zero before the reset, and
       ``MODEL_ENABLE`` is 0 after it). ``CONTROL``, ``SET_DELAY`` and
       ``STROBE_COUNT`` must then read their reset values. A third pulse is
       released with ``sync_in`` high from 3 cycles before to 6 cycles after
       the rise. ``sync_out`` must stay low, every leg must read
       ``STROBE_COUNT`` 0, and after one strobe every leg must report the set
       taken at strobe 1. During the wait, two correlator sweeps over
       streams of fixed signs, where a target that matches on one part only
       must add nothing. Last, an ``rst_n`` pulse with a set active, after
       which ``ACTIVE_COEF`` must read 0 and each output must equal its
       residual.
   * - ``arm_straddle``
     - A leg armed as the strobe arrives takes the next strobe, and its
       reported strobe count matches the sample where its output changed.
   * - ``leg_case``
     - A case of the leg testbench (``+case=``) played on the legs named by
       ``+legs=``, each addressed over the shared ring by its hop count, and
       checked against the case's expected outputs and registers. Legs left
       out stay silent and keep their reset values. Runs: ``capture_corr``
       and ``saturation`` on all legs, ``gaps`` on legs 1 and 3, and
       ``delay_commit`` on each leg alone.
   * - ``ring_errors``
     - Hop-count addressing past the stack, short, long and unknown
       packets, drop counts to saturation, a read behind a read,
       ``WRITE_IGNORED`` and ``BAD_ADDRESS``, refused starts during a
       capture, and an ``rst_n`` pulse swept across a read, which must show
       both the lost and the executed outcome. Then writes and fetches of
       24 bytes to every leg, whose bytes 16 to 23 repeat a valid packet,
       which each leg must drop, count and pass on whole, and 28 ``rst_n``
       pulses, each released one ring cycle later against the end of a read
       (one cycle before to five after), where each read must be dropped and
       counted or run, never left pending. Every byte of every packet past
       the eighth must leave leg 3 as sent.

In the stack the streams of each leg have a different timing against the
ring. The mid-traffic commit of ``delay_commit`` therefore takes effect on a
cycle with a reference sample on leg 0 and between two samples on legs 1
to 3.

Other checks
------------

The four-state simulation (``make four-state``, Icarus) checks that no
control output of `rgc` is unknown after reset, and no ``up_`` bit after the
first output. ``make four-state-fails`` shows that it fails on an output
forced unknown.

``make check-multipliers`` builds ``rgc_booth_multiplier`` in Verilator at
each of the 12 shapes that the RTL uses and compares the sum and carry words,
added modulo 2^WIDTH, with the product operator. A shape of at most 30
operand bits is checked over every operand pair. A wider one is checked at
each operand's corner values (both extremes, the one above the minimum, -1,
0 and 1) against every value of the other operand up to 20 bits, or 2^20
random values above that, and at 2^24 random pairs.
``make check-multipliers-fails`` builds a copy that leaves out the last
digit's negation bit and expects mismatches (33,554,432 of 67,108,864 at
14 x 12 in r20). The check does not cover the flattened products as
synthesized, which the sign-off's equivalence and gate-level runs cover.

Coverage is measured by sign-off on the RTL, and mutants by sign-off on the
frozen RTL (run h5), both with the testbenches above.

.. list-table::
   :header-rows: 1

   * - measure
     - `rgc`
     - `rgc_quad`
   * - line coverage
     - 99.22%
     - 98.86%
   * - branch coverage
     - 98.25%
     - 97.37%
   * - mutants caught, all modules
     - 28 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 17 of 20
     - 19 of 20

Surviving mutants
-----------------

We traced each survivor of the sign-off draw to the behaviour it changes.
Two of the survivors in the stack changed behaviour at the ports. One was a
wrong accumulator bit in the block-LMS engine of leg 1, which the replay in
``capture_corr`` now shows. The other was the ``clk`` reset synchronizer of
leg 1 bypassed, which the ``rst_n`` pulses of ``first_strobe`` now show. For
the mutants below we found no input sequence within rgc interface that
distinguishes them from the design.

In the leg:

- Capture bank 1 clocked on the falling edge. The macro then samples the
  same register outputs half a cycle early, and its read data arrives half a
  cycle early and stays until the bank's next access. That differs only when
  a read of a bank is followed by another access to it in the next cycle,
  and no unit does that. A capture writes a bank at most every fourth cycle,
  replay reads come a sample period (12 cycles) apart, and ring reads are
  refused during both. The mutant is a timing fault and is left to STA.
- ``refused_returning`` in ``rgc_capture`` without its reset. It is read
  only together with ``ring_returning`` in the same cycle, or one cycle later
  through ``capture_done_read``, and both are reset in the same cycles.
- ``stage_valid`` in ``rgc_basis`` without its reset. After a reset shorter
  than the pipe, the valids left in it carry a cleared second-part flag, so
  they do not raise ``basis_valid``. They reload only I-part registers, which
  the next real sample reloads before its Q part reads them. The reset also
  clears the active coefficients and ``MODEL_ENABLE`` and restarts the fill.
- The block-LMS clock gate held open. Outside a replay the gated registers
  then load nothing, or rotate and flush zeros, and each replay starts by
  loading the whole working set and clearing all accumulators. The gate only
  saves power.
- The block-LMS source set loaded in every cycle but the start cycle, rather
  than at the start. It is used once, when the replay load is granted. By
  the port rules (rgc interface, Where requests meet) the grant comes within
  about 30 cycles of ``REPLAY_START``, behind at most the transaction holding
  the port and one preload. A write to ``REPLAY_CONFIG`` can end no sooner
  than 9 ``ring_clk`` cycles (about 88 ``clk`` cycles) after the
  ``REPLAY_START`` packet.

In the stack:

- ``aligned_known`` of the observation delay line of leg 0 inverted. After the
  first aligned read that follows a reset, the line reads the aligned word
  in every fourth cycle rather than only when it changes, and gets the same
  word. The read moves on after two writes, and a word is rewritten only
  512 - d (at least 12) writes after the read reaches it. Before that read
  it may skip word 252, whose two samples fall inside ``OBS_FILL``, so no
  capture or correlator target meets them.
- In the fast loop of leg 0, the path that rounds the updated order-3 gain
  x up (x + 16) reads ``step_carry_i[3]``, an element that does not exist.
  The simulator resolves that read to a fixed value, which is 0 with the
  seed used by sign-off. A carry of 0 where 1 was due lowers x + 16 by one.
  That changes (x + 16) >> 4 only when x ends in four zeros, and the path is
  taken only when bit 3 of x is set, so the mutant is equivalent there. A
  read that gave 1 would move the rounded gain in updates of ``saturation``
  that show at the outputs. The fast-loop phase of that run also shows a
  wrong carry in the order-5 path, where z5 is otherwise too small to
  matter.
- ``error_q`` of the block-LMS engine of leg 2 loaded in every slot rather
  than in ``ERROR_SLOT`` alone. The prediction it uses loads in ``SUM_SLOT``,
  and the observation shifts only at the period's last edge, where the error
  still takes the value from before the shift. Slot 0 therefore reads the same
  error.

Second draw in the stack
~~~~~~~~~~~~~~~~~~~~~~~~

A mutant run of `rgc_quad` with ``--seed 2`` first caught 25 of 30 mutants
over all modules, below the bar. We also applied each of the five survivors
by hand to one leg, in a copy of the RTL outside the project, and the leg
testbench caught only the first one below.

- Bit 23 of the sum word of the Q prediction term in the block-LMS engine of
  leg 3, stuck at 1. In carry-save form that bit is 0 only when a product
  reaches about half of full scale, which needs a coefficient near 1.0 and a
  basis value near full scale. The replay of ``capture_corr`` runs at a lower
  level, and the one in ``saturation`` leaves every coefficient at its
  limit whatever the error. The leg's ``replay`` and ``coef_collision``
  runs reach such products.
- The sign flag of the I part of x|x|^4 in the basis of leg 2 never written,
  so it keeps its power-on value. The flag only matters when x times m4 ends
  in exactly half an LSB, and the random references of the cases hit no such
  tie.

Both now fail in the last step of ``saturation``, which the stack plays on
all legs and the leg testbench plays too. The stack's run with ``--seed 2``
then caught 27 of 30 over all modules and 17 of 20 in control logic, and the
default draw still gave 28 of 30 and 19 of 20. For the three others we found
no input sequence that the stack testbench of release 1.2 could play. The
first and the third now have tests (Tests for the survivors, below).

- The byte index of the ring parser of leg 1 wrapping past 15 rather than
  holding there. It differs only for a packet of 17 bytes or more addressed
  to leg 1. A write of 24 bytes whose bytes 16 to 23 repeat a valid write is
  executed by the mutant, while the design drops and counts it. The stack
  testbench sends long packets only in ``ring_errors``, 20 bytes to leg 2 and
  12 to leg 3, and a case sends only well-formed packets. The longest packet
  of the leg testbench has 10 bytes.
- The ``SET_DELAY`` = 0 term of the switch timer of leg 3 stuck at 0. The
  switch point is then taken one cycle after the strobe instead of at it,
  and the switch still waits for the preload, so only ``SET_LATE`` rises one
  cycle later. That shows only to a ``CLEAR_STICKY`` or a ``STATUS`` read
  that reaches the ``clk`` domain in the cycle after the strobe, and the
  ports do not show that cycle. No run programs ``SET_DELAY`` 0, and the
  model does not follow the order of a clear and a strobe in one cycle.
- ``ring_waiting`` of the crossing of leg 3 never set. A request posted
  while the handshake leaves a ``clk`` reset, in the three or so
  ``ring_clk`` cycles after the ring end stops seeing the reset, is then
  lost, and its read shows ``PENDING`` until the next read. No run posts in
  that window. The cases cannot drive a reset, ``first_strobe`` waits 200
  cycles after its pulses, and the sweep of ``ring_errors`` resets leg 1
  after its read has been posted. The ``rst_n`` phases of the leg's
  ``reset_clk`` and ``reset_ring`` miss it too.

Second draw of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

The draws with ``--seed 2`` ran again on the 1.2 RTL (commit 158f884),
with the locked benches, during r22. Both pass their bars. The leg caught
30 of 30 over all modules and 18 of 20 in control logic, and the stack 26 of
30 and 17 of 20. We read the RTL behind the two survivors of the leg, and
the traces are below. The others are listed as the tool gave them, with an
earlier trace where one covers the same line. The tests that followed are
in the next section.

- Leg, 105: in the residual-path delay line, ``probe_known`` set rather
  than cleared on a probe bypass (``rgc_delay_line.sv`` line 198). The first
  probe read after a bypass is then skipped only if its word is the word of
  the last probe read before the bypass. The word index repeats every 512
  writes, so this needs a bypass of about a multiple of 512 writes that ends
  on that word.
- Leg, 110: ``writes_since_reset`` of the residual-path delay line counting
  cycles without a write rather than writes (line 145). With gapless
  streams a write comes in every other cycle, so the two counts stay within
  one of each other, and ``probe_ready`` moves only where the streams stop
  in the first 516 writes after a reset.
- Stack, 7, 13 and 16: the ring parser's byte index, the ``SET_DELAY`` = 0
  term of the switch timer and ``ring_waiting`` of the crossing, the three
  traced above.
- Stack, 29: the correlator of leg 1 adding to a count when the signs do
  not both match (``rgc_correlator.sv`` line 267).
- Stack, 90: ``aligned_known`` of the observation delay line of leg 2 held
  at 0, a variant of the ``aligned_known`` survivor traced above.
- Stack, 105: ``write_pending`` of the observation delay line of leg 1 never
  cleared (line 190).
- Stack, 110: the reset of leg 0's active coefficients starting at the
  second coefficient (``rgc_model.sv`` line 79), so the first keeps its
  value until the first set switch.

Tests for the survivors
~~~~~~~~~~~~~~~~~~~~~~~

Each test below was first run on a copy of the RTL outside the project with
the fault made by hand, in one leg, and failed there. Each passes on the
design.

.. list-table::
   :header-rows: 1

   * - survivor
     - test
     - failure on the faulty copy
   * - leg 105, ``probe_known`` set on a bypass
     - ``capture_corr`` title 8
     - ``register 000c reads 001a003f, expected 0020003f``
   * - leg 110, writes since reset counting idle cycles
     - ``reset_clk``, the sweep after the last ``rst_n`` pulse
     - ``register 000c reads 0020002d, expected 002001ea``
   * - stack 7, ring parser byte index wrapping
     - ``ring_errors``, packets of 24 bytes
     - ``leg 1 drop count 0, expected 2``
   * - stack 16, ``ring_waiting`` never set
     - ``ring_errors``, reads across the release
     - ``leg 3 read of 00000007 ending 1 ring cycles after rst_n rose: status 02``
   * - stack 29, correlator adding on a partial match
     - ``first_strobe``, sweeps of fixed signs
     - ``leg 1 CORR_RESULT of the observation path reads 00000007``
   * - stack 110, first active coefficient not reset
     - ``first_strobe``, ``rst_n`` with a set active
     - ``leg 0 ACTIVE_COEF 0 after rst_n reads faceff02``

The sweep of ``capture_corr`` title 8 depends on the correlator's window
timing (a 16-cycle settle and a 32-sample refill). Second sweeps 783 or 784
samples after the first reach the fault, and 775 or 782 do not. The check
stays correct if that timing changes, but may stop reaching the fault. The
sweep of ``reset_clk`` covers the residual path only.

Two survivors have no test:

- Stack 105, ``write_pending`` of the observation delay line never cleared.
  The extra writes rewrite the last completed word with its own data in
  slot 0, which no read uses, so the memory never differs from the design's.
  No register takes the macro's read data except two cycles after its own
  read.
- Stack 13, the ``SET_DELAY`` = 0 term. With ``SET_DELAY`` 0 the faulty leg
  acts as with 1, and only the cycle in which ``SET_LATE`` is set moves.
  In a scratch bench outside the project, a ``CLEAR_STICKY`` swept against
  the strobe read ``SET_LATE`` 1 on the faulty copy and 0 on the design at
  one offset. rgc interface does not fix the cycle in which ``SET_LATE`` is
  set, so a test would pin a cycle that the specification leaves open.

With these tests, the leg's draw with ``--seed 2`` on commit 9b1c512 caught
30 of 30 over all modules and 20 of 20 in control logic, 105 in
``capture_corr`` and 110 in ``reset_clk``. The stack's draw with
``--seed 2`` on the same commit
caught 29 of 30 over all modules and 18 of 20 in control logic. Its
survivors are the ``SET_DELAY`` = 0 term of leg 3 (13), ``aligned_known``
of leg 2 held at 0 (90) and ``write_pending`` of leg 1 never cleared (106),
each traced above. The default draw gave 28 of 30 and 19 of 20, with the
survivors of the sign-off draw listed in Surviving mutants.

The sync hop reads ``sync_held`` since commit 98001ba, and the draws with
``--seed 2`` ran again on that RTL. The leg's draw on 98001ba caught 30 of
30 and 20 of 20. The stack's draw on b818243, whose RTL and benches are
98001ba's, caught 29 of 30 and 18 of 20, with the same three survivors
(13, 90, and ``write_pending`` of leg 1 never cleared, now 107).

Not checked
-----------

- ``MODEL_TAPS`` other than 4. No testbench run and no sign-off check builds
  the design at 3 or 5 taps.
- Correlator counts away from the peak, and which targets form each window.
- Capture lengths of 0 and above 2048.
- Commands in mid-traffic other than commit, ``ARM``, the capture after reset,
  the workload's ``CORR_START`` and ``REPLAY_START``, and the resets.
- Scan shift, and anything that only timing shows (clock gates, SRAM clock
  edges).
- The set-switch runs of the `rgc_quad` testbench model only
  ``FAST_ENABLE`` 0, mu 0 and a delay of 8. Its ``leg_case`` runs take gains,
  the Farrow and commits from the cases of the leg testbench.
