rgc interface
=============

An `rgc` leg takes the reference, observation and residual streams, returns
the cleaned upstream, and is configured and read over a register ring. This
document specifies what a user of one leg sees at its ports and through its
registers, and rgc plan gives the arithmetic and cycle timing behind it. Each
leg of `rgc_quad` has the same interface, with the port prefixes given under
rgc_quad below.

Ports
-----

Every input is registered at the edge, inside the block, and each output comes
straight from a register. Times are budgets from the mean clock arrival at the
port registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge
     - clock
     - budget
     - function
   * - ``clk``
     - in
     - east
     - 
     - 
     - main clock, 813.8 ps
   * - ``ring_clk``
     - in
     - east
     - 
     - 
     - ring clock, a period of 8 ns or more at any phase to ``clk``
   * - ``rst_n``
     - in
     - east
     - async
     - 
     - reset of the ``clk`` domain, active low
   * - ``ring_rst_n``
     - in
     - east
     - async
     - 
     - reset of the ring domain, active low
   * - ``scan_en``, ``test_mode``
     - in
     - east
     - 
     - 
     - scan shift enable, test mode (0 in functional use)
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - east
     - 
     - 
     - 16 scan chains
   * - ``ref_valid``, ``ref_i[15:0]``, ``ref_q[15:0]``
     - in
     - west
     - ``clk``
     - 330 ps
     - transmit reference
   * - ``obs_valid``, ``obs_i[15:0]``, ``obs_q[15:0]``
     - in
     - west
     - ``clk``
     - 330 ps
     - coupled-tap observation
   * - ``res_valid``, ``res_i[15:0]``, ``res_q[15:0]``
     - in
     - east
     - ``clk``
     - 370 ps
     - echo-cancelled residual
   * - ``up_valid``, ``up_i[15:0]``, ``up_q[15:0]``
     - out
     - east
     - ``clk``
     - 370 ps
     - cleaned upstream
   * - ``sync_in``
     - in
     - south
     - ``clk``
     - 410 ps
     - frame sync strobe from the leg below
   * - ``sync_out``
     - out
     - north
     - ``clk``
     - 410 ps
     - frame sync strobe to the leg above
   * - ``ring_in_data[7:0]``, ``ring_in_frame``
     - in
     - south
     - ``ring_clk``
     - 3.6 ns
     - register ring from the leg below
   * - ``ring_out_data[7:0]``, ``ring_out_frame``
     - out
     - north
     - ``ring_clk``
     - 3.6 ns
     - register ring to the leg above

Samples are two's complement, I and Q each 16 bits with 15 fraction bits
(full scale is 1.0). A stream carries at most one sample every second cycle,
and a sample is taken on each ``clk`` edge where its valid is high. There is
no backpressure. From three cycles after ``rst_n`` falls until its
synchronizer releases the domain (three cycles after ``rst_n`` rises), every
stream input is ignored and ``up_valid`` and ``sync_out`` are low.

The scan ports are functional only with ``test_mode`` high. In functional use
``scan_en`` and ``test_mode`` are held low and ``scan_out`` is low.

Streams
-------

The front-end DSP presents the reference, the residual and the observation in
lockstep. When two of them run, their valids are asserted in the same cycle.
The block still defines what happens otherwise.

- The delay lines advance by accepted reference samples, and a delay counts
  accepted reference samples.
- Each accepted residual gives one output sample, two cycles later
  (``res_valid`` at the port on cycle t, ``up_valid`` at the port on cycle
  t + 2). ``up_i`` and ``up_q`` hold their value between outputs and are 0
  after reset. The residual is corrected with the estimate that is in the
  estimate register at that moment (rgc plan, Fast loop). When the reference
  has a gap, the residual is therefore corrected with the estimate of the
  latest reference sample, and the gains adapt as usual.
- A reference sample with no residual updates the estimate and nothing else.
- A capture stores one pair for each accepted observation sample, with the
  aligned reference present at that moment. Reference samples with no
  observation are not captured.

With valids on the same cycle, residual sample n is paired with the reference
interpolated at n - 19 - d - mu, where d and mu are the committed integer
and fractional delay of the residual path, and observation sample n is
captured with reference n - 4 - d, where d is the committed delay of the
observation path. The derivation is in rgc plan, Alignment.

Register ring
-------------

The ring runs on ``ring_clk``. A packet is a run of bytes on
``ring_in_data`` with ``ring_in_frame`` high on every byte, and at least one
cycle of ``ring_in_frame`` low between packets. Bytes are sent most
significant first.

.. list-table::
   :header-rows: 1

   * - byte
     - write
     - read
     - fetch
   * - 0
     - hop count
     - hop count
     - hop count
   * - 1
     - ``0x01``
     - ``0x02``
     - ``0x03``
   * - 2, 3
     - address [15:8], [7:0]
     - address [15:8], [7:0]
     - status, drop count (returned)
   * - 4 to 7
     - data [31:24] to [7:0]
     - (none)
     - data [31:24] to [7:0] (returned)
   * - length
     - 8 bytes
     - 4 bytes
     - 8 bytes

Each leg forwards each packet that it has started two ``ring_clk`` cycles
later, with the hop count decremented by one (modulo 256). A leg executes a
packet whose hop count arrives as 0. The controller therefore addresses leg n
of a chain with hop count n, and the four legs are identical.

- A packet starts only on a rising edge of ``ring_in_frame``. A byte with
  frame high that does not follow a start is ignored and not forwarded.
- After ``ring_rst_n`` the leg starts nothing, and forwards nothing, until it
  has sampled ``ring_in_frame`` low. The sampling also runs during reset. A
  packet whose first byte is sampled at the third ``ring_clk`` edge that sees
  ``ring_rst_n`` high, or later, is accepted, and one whose first byte is
  sampled earlier is ignored whole. The tail of a packet that was cut by the
  reset is neither forwarded nor parsed.
- A write or read runs only at the end of its packet (the cycle where frame
  falls), and only if the packet length matches its command.
- A fetch addressed to this leg has bytes 2 to 7 replaced, as it passes, by
  the status byte, the drop count and the read data. Its length is checked at
  its end, and a wrong length counts as a drop.
- A packet addressed to this leg is dropped if it is cut, has the wrong length
  or carries an unknown command. A write or read is also dropped if it finds
  the previous request still in flight or the ``clk`` domain in reset. Each
  drop adds one to the drop count, an 8-bit count that saturates at 255 and
  clears only at ``ring_rst_n``. Dropped packets are still forwarded.

A read posts a request into the ``clk`` domain and returns nothing. A later
fetch collects the result.

.. list-table::
   :header-rows: 1

   * - status bit
     - name
     - meaning
   * - 0
     - ``VALID``
     - the data is the result of the last read
   * - 1
     - ``PENDING``
     - the last read is still in flight
   * - 2
     - ``CLK_RESET``
     - the ``clk`` domain is in reset, or the last read was lost to a reset
   * - 3
     - ``BAD_ADDRESS``
     - the last read named no register
   * - 4
     - ``REFUSED``
     - the last read found its memory busy (a capture read during a capture
       or replay)
   * - 7:5
     - 
     - 0

The data bytes are 0 unless ``VALID`` is set. A new read clears ``VALID``
and the error bits and sets ``PENDING``. The result stays until the next read,
so a fetch may be repeated. A fetch with no read since the ring reset returns
status 0.

A write has no reply. It takes effect in the ``clk`` domain in the order
received. A write to a read-only or unmapped address is ignored and sets the
sticky ``WRITE_IGNORED`` bit of ``STATUS``.

Register map
------------

Registers are 32 bits wide and addressed by word. They live in the ``clk``
domain. Unused bits read 0 and are ignored on write.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x52474310`` + taps
     - [31:8] ``0x524743``, [7:4] version 1, [3:0] ``MODEL_TAPS``
   * - ``0x0001``
     - ``CONTROL``
     - RW
     - ``0x00000A00``
     - [0] ``MODEL_ENABLE``, [1] ``FAST_ENABLE``, [2] ``CORR_SOURCE``
       (0 residual, 1 observation), [11:8] ``FAST_SHIFT``
   * - ``0x0002``
     - ``DELAY_RES``
     - RW
     - ``0x00000008``
     - [8:0] integer delay (staged), [23:16] fraction mu x 256 (staged)
   * - ``0x0003``
     - ``DELAY_OBS``
     - RW
     - ``0x00000008``
     - [8:0] integer delay (staged)
   * - ``0x0004``
     - ``COMMAND``
     - WO
     - 
     - write 1 to start: [0] ``COMMIT``, [1] ``ARM``, [2]
       ``CAPTURE_START``, [3] ``CORR_START``, [4] ``REPLAY_START``, [5]
       ``CLEAR_STICKY``. Reads 0. Within one write, ``COMMIT`` acts before
       ``CAPTURE_START`` and ``CLEAR_STICKY`` before the starts, so a capture
       started with a commit waits for the new fill, and a start refused by
       the same write leaves ``START_REFUSED`` set.
   * - ``0x0005``
     - ``STATUS``
     - RO
     - 
     - [0] ``COMMIT_PENDING`` (a commit waits for a capture to end), [1]
       ``RES_FILL``, [2] ``OBS_FILL``, [3] ``CAPTURE_BUSY``, [4]
       ``CAPTURE_DONE``, [5] ``CORR_BUSY``, [6] ``CORR_DONE``, [7]
       ``REPLAY_BUSY``, [8] ``REPLAY_DONE``, [9] ``ARMED``, [10]
       ``SWITCH_PENDING``. Sticky bits: [16] ``SET_LATE``, [17]
       ``START_REFUSED``, [18] ``WRITE_IGNORED``
   * - ``0x0006``
     - ``SET_NEXT``
     - RW
     - 0
     - [3:0] coefficient set to take at the next strobe
   * - ``0x0007``
     - ``SET_DELAY``
     - RW
     - ``0x0000FFFF``
     - [15:0] cycles from the strobe to the switch. ``0xFFFF`` disables the
       switch.
   * - ``0x0008``
     - ``SET_STATUS``
     - RO
     - 0
     - [3:0] active set, [8] a set has been taken since reset, [31:16] the
       ``STROBE_COUNT`` value that includes the strobe at which it was taken
       (the first strobe after reset is 1)
   * - ``0x0009``
     - ``STROBE_COUNT``
     - RO
     - 0
     - [15:0] strobes seen since reset, wrapping
   * - ``0x000A``
     - ``CAPTURE_LENGTH``
     - RW
     - ``0x00000800``
     - [11:0] pairs to capture. Values above 2048 capture 2048, and 0
       captures nothing and sets ``CAPTURE_DONE`` at once.
   * - ``0x000B``
     - ``CORR_LENGTH``
     - RW
     - ``0x00000400``
     - [11:0] target samples per window of 32 lags. 0 gives every count 0,
       so ``CORR_RESULT`` is 0.
   * - ``0x000C``
     - ``CORR_RESULT``
     - RO
     - 0
     - [8:0] peak lag, [31:16] peak value (signed)
   * - ``0x000D``
     - ``REPLAY_CONFIG``
     - RW
     - ``0x00180000``
     - [3:0] source set, [7:4] destination set, [11:8] passes, [20:16]
       ``SLOW_SHIFT``
   * - ``0x0010`` to ``0x0015``
     - ``GAIN1_I``, ``GAIN1_Q``, ``GAIN3_I``, ``GAIN3_Q``, ``GAIN5_I``,
       ``GAIN5_Q``
     - RW
     - ``0x00010000`` (I), 0 (Q)
     - [17:0] fast-loop gain, signed, 16 fraction bits
   * - ``0x0100`` to ``0x01FF``
     - ``COEF_STORE``
     - RW
     - 
     - word 16s + k of the coefficient SRAM, with I in [29:16] and Q in
       [13:0]. Reads sign-extend to [31:16] and [15:0].
   * - ``0x0200`` to ``0x020E``
     - ``ACTIVE_COEF``
     - RO
     - 0
     - active coefficient k, in the format of ``COEF_STORE``. A read of k
       from 3 x ``MODEL_TAPS`` on reports ``BAD_ADDRESS``.
   * - ``0x1000`` to ``0x1FFF``
     - ``CAPTURE``
     - RO
     - 
     - pair p at ``0x1000 + 2p`` (reference) and ``0x1001 + 2p``
       (observation), with I in [31:16] and Q in [15:0]

Coefficient k of a set is order index o = k div ``MODEL_TAPS`` (0, 1, 2 for
orders 1, 3, 5) and memory tap m = k mod ``MODEL_TAPS``. Words 3 x
``MODEL_TAPS`` to 15 of each set are plain storage. A passes value of 0
means one pass.

Integer delays are clamped to 8 to 500 when they are committed. A fraction
applies to the residual path only.

Control sequences
-----------------

Delay change
   Write ``DELAY_RES`` and ``DELAY_OBS``, then ``COMMAND.COMMIT``. The commit
   takes effect in one ``clk`` cycle, called c below. For a ring write, c
   follows the end of the packet by the crossing into the ``clk`` domain,
   which is not visible at the ports. A commit written while a capture runs
   waits for the capture to end, with ``COMMIT_PENDING`` set. Cycle c is then
   the third cycle after the observation of the last pair (for an observation
   taken in cycle t, c = t + 3).

   In the list below, a sample in cycle t is one taken at its port in
   cycle t.

   - Reference samples from cycle c on are written with both staged values,
     and the first of them starts the fill. A reference sample in cycle c - 1
     or earlier is written with the old delays.
   - ``RES_FILL`` and ``OBS_FILL`` are set from cycle c + 1.
   - A residual in cycle t updates the gains in cycle t + 2, and only if
     ``FAST_ENABLE`` and ``MODEL_ENABLE`` are set and ``RES_FILL`` is clear in
     that cycle. The last gain update before the commit is therefore that of
     the last residual in cycle c - 2 or earlier. A residual in cycle c - 1
     does not update the gains, even though with lockstep streams its
     reference sample still takes the old delays.
   - Each path fills for d + 4 reference samples, where d is its new integer
     delay. During the fill ``RES_FILL`` holds the model input at zero, and
     ``OBS_FILL`` holds captures off. Each bit clears two cycles after the last
     sample of its fill, so the residual taken with that sample is the first
     to update the gains again.

   A commit that takes effect before an earlier one has met a reference
   sample merges with it. Reset starts the same fill with d = 8.

Capture
   ``CAPTURE_START`` waits while ``OBS_FILL`` is set, then stores
   ``CAPTURE_LENGTH`` pairs from pair 0 on, and sets ``CAPTURE_DONE``.
   ``CAPTURE_BUSY`` is also set during the wait. The capture can then be read
   over the ring, and a replay uses the number of pairs actually captured.
   With no capture since reset, a replay uses 0 pairs and writes the source
   set unchanged to the destination.

Coarse delay search
   ``CORR_START`` sweeps lags 0 to 511 of the path that ``CORR_SOURCE``
   selects, in 16 windows of 32 lags with ``CORR_LENGTH`` target samples
   each. It then sets ``CORR_DONE`` and ``CORR_RESULT``.

   The sweep waits until 516 reference samples have been written since
   reset, so that no probe reads a word from before the reset.
   ``CORR_BUSY`` is also set during the wait. Each window first lets the
   probe settle and refills its 32 lags, and a sweep therefore takes somewhat
   more than 16 x ``CORR_LENGTH`` target samples. Because the window bounds
   are not tied to any sample, the counts are meaningful for a stationary
   signal.

   For the residual path, write ``DELAY_RES`` = peak lag - 15, and for the
   observation path ``DELAY_OBS`` = peak lag (rgc plan, Alignment).

Slow-loop replay
   ``REPLAY_START`` latches ``REPLAY_CONFIG``, loads the source set into the
   working set, replays the capture ``passes`` times, updating the working set
   after each pass, and writes it to the destination set in one burst, then
   sets ``REPLAY_DONE``.

Each ``DONE`` bit stays set until the next start of its operation or a reset.
``CORR_SOURCE`` and ``CORR_LENGTH`` are latched at ``CORR_START``.
``CAPTURE_LENGTH`` is latched at ``CAPTURE_START``.

Set switch
   Write ``SET_NEXT`` and ``COMMAND.ARM`` in each leg within one frame, and
   write ``SET_DELAY`` = D - 2n in leg n once. At the next strobe an armed leg
   latches ``SET_NEXT``, disarms, and preloads that set into its shadow bank.
   The switch then takes effect as stated in rgc plan, Coefficient-set
   switch, and ``SET_STATUS`` reports it. D must be at least 46.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - coefficient SRAM port
     - set preload, replay load, replay write-back, ring access
     - Granted by whole transaction. A preload, a replay load (3 x
       ``MODEL_TAPS`` words) and a write-back (3 x ``MODEL_TAPS`` words) hold
       the port for all their words, and a ring access for one word. When the
       port is free the order of grant is preload, then write-back or replay
       load, then ring. A preload waits only for the one transaction already
       holding the port (a write-back, a replay load or a ring access). A
       preload of a set therefore sees either all or none of a write-back to
       the same set, and a ring write either before or after the whole
       preload.
   * - capture SRAMs
     - capture writes, replay reads, ring reads
     - A ring read while a capture waits or runs, or while a replay runs, is
       refused (status ``REFUSED``). ``CAPTURE_START`` during a replay,
       ``REPLAY_START`` during a capture or in the same write as
       ``CAPTURE_START``, and any start while the same operation runs are
       ignored and set ``START_REFUSED``.
   * - delay registers
     - commit, running capture
     - The commit waits for the capture to end. ``COMMIT_PENDING`` then
       clears, and the commit takes effect three cycles after the last pair's
       observation (Delay change). A second commit while one is pending is
       merged into it, with the staged values at the moment it applies.
   * - arming and strobe
     - ``ARM`` write, sync strobe
     - An arm that reaches the ``clk`` domain before the strobe's cycle at
       the ``sync_in`` register is taken at that strobe, and a later one at
       the next strobe. The strobe count in ``SET_STATUS`` says which. While
       ``SET_DELAY`` is ``0xFFFF`` a strobe takes no arm, and the leg stays
       armed.
   * - switch and strobe
     - strobe while a switch is pending
     - The strobe is counted and does not restart the timer. An arm while a
       switch is pending waits for a later strobe.
   * - ring requests
     - read or write while one is in flight
     - Dropped and counted. The controller sends the next write or read only
       after a fetch has shown ``PENDING`` clear after a read, and at least
       60 ns after the last byte of a write. Such a request is never dropped
       as in flight.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously at their pins. Each
is then passed through an asynchronous synchronizer stage and two plain
flip-flops of its clock, so both the assertion and the release reach the
logic synchronously, two to three cycles after the pin.

- ``rst_n`` alone resets every register of the ``clk`` domain to the values
  above: delays, gains, active and shadow coefficients, fill counters,
  capture, correlator and replay state, the set switch and the strobe count.
  The SRAM contents are kept, and the coefficient sets and the capture stay
  readable. No delay-line word written before the reset is read, because the
  fill counters hold the model and captures off and the sweep waits. The
  ring keeps running and forwards packets. A write or read addressed to the
  leg while its ``clk`` domain is in reset is dropped, and a fetch reports
  ``CLK_RESET``.
- ``ring_rst_n`` alone resets the ring parser, the drop count, the fetch
  result and the ring output registers (``ring_out_frame`` low). The ``clk``
  domain keeps running with its registers unchanged.
- Either reset also resets both ends of the handshake between the domains.
  Neither end leaves reset until the other end has been seen in reset through
  a synchronizer. A request in flight at a reset is therefore lost and does
  not run, however short the reset pulse, and a read lost this way reports
  ``CLK_RESET``. A read that had already run in the ``clk`` domain when the
  reset came returns its data as ``VALID``. A read posted while the handshake
  is leaving reset waits for it and then runs. ``rst_n`` releases the ``clk``
  domain whether or not ``ring_clk`` runs.
- In ``test_mode`` both synchronizers are bypassed, and each pin then drives
  the synchronous reset of its domain, which acts at every clock edge at
  which the pin is low.

rgc_quad
--------

Four legs stand north to south, leg 0 at the south. ``clk``, ``ring_clk``,
``rst_n``, ``ring_rst_n``, ``scan_en`` and ``test_mode`` are shared. The
stream and scan ports of leg n carry the prefix ``legN_`` (``leg2_res_i``,
``leg0_scan_in``).

``sync_in`` and ``ring_in_*`` enter leg 0. The ``sync_out`` and
``ring_out_*`` of each leg drive the inputs of the next leg by abutment, and
leg 3 drives ``sync_out`` and ``ring_out_*``. The strobe takes two cycles
from the ``sync_in`` register of one leg to that of the next, and a ring byte
takes two ``ring_clk`` cycles.
