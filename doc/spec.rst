Chub-CDE specification
======================

Chub-CDE is the blind chromatic-dispersion estimator of the metro coherent
receiver DSP, for one 60 GBd DP-16QAM channel. At link bring-up it takes a
snapshot of raw receiver samples, compensates it with each of 32 trial
dispersion values, lets a short constant-modulus (CMA) equalizer converge on
each, and hands the best value and its taps to the main adaptive equalizer.

The block is closed in ASAP7 at 1.06 GHz. It has one top level, ``chub_cde``,
and four copies of one hardened partition, ``cde_lane``. Ports, registers and
the outcome of every access are in ``doc/interface.rst``. This document gives
the arithmetic bit for bit, the schedule, the clocking and the floorplan. The
reference model in ``model/`` follows it exactly.

Data flow
---------

We capture 256 beats of four T/2 samples (1,024 samples) and scan a window of
640 of them, starting at sample ``128 * OFFSET``.

#. Forward pass, once per scan. The FFT engine transforms four overlapping
   blocks of 256 window samples (block ``b`` starts at window sample
   ``128b``) and writes their spectra, X and Y side by side, into the two
   snapshot-spectrum stores.
#. Inverse pass, once per hypothesis. For each bin the block multiplies the
   snapshot bin by the trial response and the engine transforms it back.
   Overlap-save keeps outputs 64 to 191 of each block, so the four blocks give
   window samples 64 to 575 (512 samples, 256 symbols).
#. Fill. The kept samples are requantized to 8 bits, paired into symbols and
   written into the idle half of one lane's double buffer.
#. Lane. Lane ``l`` scores hypotheses ``l``, ``l + 4``, ..., ``l + 28``. It runs
   ``PASSES`` passes of the CMA equalizer over its 256 symbols and reports the
   error power of the last pass as the cost.
#. Scoring. The running minimum of the costs and its index are kept (ties go
   to the lower index). At the end the winner's cost and taps are sent over
   the hand-off port.

Notation
--------

All values are two's complement integers. ``>>`` is an arithmetic right shift
(floor division by a power of two).

- ``rnd(v, s)`` rounds half up: ``(v + 2^(s-1)) >> s`` for ``s >= 1``, and
  ``v`` for ``s = 0``.
- ``satN(v)`` clamps ``v`` to ``[-2^(N-1), 2^(N-1) - 1]``.
- ``usatN(v)`` clamps ``v`` to ``[0, 2^N - 1]``.
- A complex value ``z`` has parts ``z.r`` and ``z.i``. ``conj(z)`` is
  ``(z.r, sat16(-z.i))`` on 16-bit parts.
- ``bitrev8(n)`` reverses the 8 bits of ``n``.

A complex product of ``a`` by ``b`` is computed exactly,
``(a.r*b.r - a.i*b.i, a.r*b.i + a.i*b.r)``, before any rounding. How the
hardware forms it (four or three multipliers) does not change the result.

Capture window
--------------

Window sample ``w`` (0 to 639) is snapshot sample ``c = 128 * OFFSET + w``,
taken from beat ``c / 4``, position ``c % 4``. Its X value is
``(XI, XQ)`` and its Y value ``(YI, YQ)``, sign-extended to 16 bits.

FFT engine
----------

The engine is a 256-point radix-2^2 single-path delay-feedback pipeline,
decimation in time. It takes its input in bit-reversed order and delivers
natural order. Its word is 64 bits: the X and Y values, each a complex number
with 16-bit parts, go through side by side with the same operations.

Let ``a[0..255]`` hold one block in bit-reversed order, ``a[n] = x[bitrev8(n)]``.
The engine computes eight radix-2 stages ``s = 0..7`` in place on ``a``. Stage
``s`` has span ``m = 2^s``. For every index ``n`` with bit ``s`` clear:

- ``u = a[n]`` and ``v = a[n + m]``
- ``a[n] = B(u + v)`` and ``a[n + m] = B(u - v)``

where ``B`` is ``sat16`` on each part, except at stage 7 of a forward pass,
where it is ``sat16(rnd(., 1))`` on each part. That single halving is the
whole scaling schedule of the forward pass: bins are then bounded by
256 x 181 / 2 = 23,170. The inverse pass has no halving.

Between stages, two rotations are applied to ``a``:

- After each even stage ``s = 2p`` (p = 0 to 3), every ``a[n]`` with bits
  ``2p`` and ``2p + 1`` of ``n`` both set is multiplied by ``-j``:
  ``(r, i)`` becomes ``(i, sat16(-r))``.
- Before each even stage ``s = 2p`` with p = 1, 2, 3, every ``a[n]`` is
  multiplied by the twiddle ``W(e)`` with exponent
  ``e = j * q' * 256 / (4m)``, where ``m = 4^p``, ``j = n mod m``,
  ``q = (n / m) mod 4``, and ``q'`` is ``q`` with its two bits swapped
  (0, 2, 1, 3 for q = 0, 1, 2, 3). The product is
  ``sat16(rnd(z * W(e), 10))`` on each part.

The twiddle table holds 12-bit signed values with 10 fraction bits:
``W(e).r = floor(1024 * cos(2 pi e / 256) + 0.5)`` and
``W(e).i = floor(-1024 * sin(2 pi e / 256) + 0.5)``, computed in double
precision, for e = 0 to 255. ``W(0)`` is exactly 1, so those products are
exact, and the hardware may bypass them. Twelve bits keep the coefficient
error near 2^-11, about 66 dB below full scale, well under the 8-bit input.

The 1-to-32-word delays of stages 0 to 5 are flip-flops (63 words, 4,032
flops). Stage 6 uses the 64 x 64 register file and stage 7 the 128 x 64
register file.

Forward pass
~~~~~~~~~~~~

Block ``b`` (0 to 3) is window samples ``128b`` to ``128b + 255``. The engine
reads them from the capture buffer at bit-reversed positions, one sample per
cycle, and its output ``S_b[k]`` (k = 0 to 255, natural order) is written to the
snapshot-spectrum stores.

Inverse pass
~~~~~~~~~~~~

For hypothesis ``h`` and block ``b``, the engine input at bit-reversed position
``n`` is ``conj(T[k])`` with ``k = bitrev8(n)``, and the kept output is
``conj`` of the engine output. The trial product of bin ``k`` is

- ``T[k] = sat16(rnd(S_b[k] * H_h(k'), 14))`` on each part, for X and Y alike,
- ``k' = k`` for k = 0 to 127, ``k' = 256 - k`` for k = 129 to 255,
- ``T[128] = 0``, since bin 128 lies at 60 GHz, outside the signal.

``H_h(k')`` is ``TRIAL[h][k']``, 16-bit parts with 14 fraction bits. The
inverse transform has no 1/256 factor. For a unit response its output is 128
times the input samples, and ``SHIFT`` = 7 returns it to the input scale.

Overlap-save and requantization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trial response is even, so its impulse response is centred on sample 0 and
reaches both ways. Outputs 0 to 63 and 192 to 255 of each block are dropped.
Output ``n`` (64 to 191) of block ``b`` becomes lane sample
``i = 128b + n - 64`` (0 to 511), which is window sample ``i + 64``. This is
exact for a dispersion spread of up to 129 samples, about 130 km of standard
fibre, when the trial response is zero outside the signal band. With 60 GBd
and a roll-off of 0.1 the signal ends at 33 GHz, bin 70.4 at 120/256 GHz a
bin, so trial bins 71 to 127 are loaded as zero. A full-band response has a
longer impulse response and wraps at the block edges beyond about 65 km.

Each part of a kept output is requantized to ``sat8(rnd(v, SHIFT))``. Lane
symbol ``j`` (0 to 255) is the pair of samples ``2j`` and ``2j + 1``, written
as one 64-bit word with sample ``2j`` in bits 31:0 and sample ``2j + 1`` in
bits 63:32, each in the capture sample format.

CMA lane
--------

Each lane equalizes one hypothesis at a time with a 2x2 butterfly of four
filters (XX, XY, YX, YY), each ``TAPS`` complex T/2-spaced taps. ``TAPS`` is 5.
Let ``c = (TAPS - 1) / 2`` and let ``xX[i]``, ``xY[i]`` be the complex X and Y
values of lane sample ``i``.

Taps are 16-bit signed with 14 fraction bits. At the start of a hypothesis
``hXX[c] = hYY[c] = 16384`` (1.0) and every other tap is 0.

For symbol ``n``, with window ``xX[2n + t - c]``, ``xY[2n + t - c]``
(t = 0 to ``TAPS - 1``, zero outside 0 to 511):

#. ``accX = sum_t (hXX[t] * xX[2n+t-c] + hXY[t] * xY[2n+t-c])`` and
   ``accY = sum_t (hYX[t] * xX[2n+t-c] + hYY[t] * xY[2n+t-c])``, exact.
#. ``y = sat10(rnd(acc, 14))`` on each part.
#. ``mod = y.r^2 + y.i^2`` (unsigned, at most 2^19).
#. ``d = sat16(R2 - mod)``.
#. ``e = sat16(rnd(y * d, 10))`` on each part (``y * d`` is real times
   complex).
#. For every tap, with ``g`` the X or Y input value that the tap multiplies:
   ``h = sat16(h + rnd(e * conj(g), 8 + STEP))``, where ``e`` is ``eX`` for the
   XX and XY taps and ``eY`` for the YX and YY taps, and ``conj(g)`` is taken
   on 8-bit parts without saturation.
#. The symbol adds ``(dX^2 + dY^2) >> 4`` to the pass's error power.

A symbol is valid when its whole window lies in the block
(``2n - c >= 0`` and ``2n + c <= 511``). Symbols 0 and 255 are not valid at
``TAPS`` = 5. A symbol that is not valid is filtered with zeros outside the
block, but it neither updates taps nor adds to the error power.

Tap-use delay. Within a pass, symbol ``n`` is filtered with the taps after the
updates of symbols ``0`` to ``n - 3`` of that pass. The updates of symbols
``n - 2`` and ``n - 1`` are not yet written. Every pass begins with all
updates of the previous pass applied. This is the delay of the 12-cycle update
loop (below), and the model reproduces it exactly.

Second output. At the start of every pass after the first, once the last
update of the previous pass has been applied, the Y output's taps are set from
the X output's, so that the two outputs stay on different tributaries:
``hYY[t] = conj(hXX[TAPS-1-t])`` and ``hYX[t] = sat16(-1 * conj(hXY[TAPS-1-t]))``
on each part, with ``conj`` saturating as above. No copy is made after the last
pass, so the handed-off Y taps have adapted for one pass. With one pass no copy
is made at all. A copy after pass 0 alone still let both outputs settle on one
tributary when the X output had not left its starting point by then (2 of 60
random blocks at a 45-degree rotation). With a copy at every boundary no block
of 260 did.

Pass cost. The error power of a pass is ``usat32`` of its running sum, taken
after each symbol. The cost of a hypothesis is the error power of its last
pass, and all per-pass values are kept in the tap store.

Update loop
~~~~~~~~~~~

The lane reads one symbol from its buffer every four cycles. A shared array of
``2 * TAPS`` complex 16 x 8 multipliers, with one pipeline stage, issues in
each four-cycle slot the X-output filter products, the Y-output filter
products, and the X and Y gradient products of the symbol two slots earlier.
With the read of symbol ``n`` in cycle 0:

.. list-table::
   :header-rows: 1

   * - Step
     - X output
     - Y output
   * - Buffer read, SRAM output register
     - 0, 1
     - 0, 1
   * - Filter products issued, out
     - 2, 3
     - 3, 4
   * - Sum
     - 4
     - 5
   * - Modulus square
     - 5
     - 6
   * - Error multiply (two cycles)
     - 6 to 7
     - 7 to 8
   * - Gradient products issued, out
     - 8, 9
     - 9, 10
   * - Tap write
     - 10
     - 11

The loop is exactly 12 cycles from the read to the last tap write, the
specification's limit, so no register can be added inside it. Symbol
``n + 2`` is filtered in cycles 10 (X) and 11 (Y) with the old taps, so the
update of symbol ``n`` is first used by symbol ``n + 3`` on both outputs.
Timing fixes inside the loop come from narrower operands, never from extra
stages.

Tap store
~~~~~~~~~

Each lane's 64 x 256 tap store gives each of its eight hypotheses (slot
``s = h / 4``) eight rows. Row ``8s + f`` holds the taps of filter ``f`` (0 XX,
1 XY, 2 YX, 3 YY), tap ``t`` in bits ``32t + 31`` to ``32t`` as real part in
the upper and imaginary part in the lower 16 bits, zero above ``TAPS``. Row
``8s + 4`` holds the error power of pass ``p`` in bits ``32p + 31`` to ``32p``,
zero above ``PASSES``. Rows ``8s + 5`` to ``8s + 7`` are never written. The
lane keeps per-pass costs in flip-flops and writes all five rows when the
hypothesis ends, because the macro has no write mask.

Schedule
--------

The sequencer runs the inverse passes in hypothesis order, ``h = 0`` to 31.
Hypothesis ``h`` goes to lane ``h % 4`` as slot ``s = h / 4``, into buffer half
``s % 2``. Its inverse pass starts when that half is free, which for ``s >= 2``
means the lane has finished slot ``s - 2``. A lane starts a hypothesis only on a
full half: each half has a full flag that the fill's last write sets and the
lane clears when it takes the half.

A pass takes exactly 1,037 cycles at ``TAPS`` = 5, which is 259 slots of four
cycles and one cycle at the boundary. The slots are the 256 symbol reads, one
more because symbol ``n`` is filtered in the slot of read ``n + 1``, whose
first sample its window needs, and two for the update loop to drain. A
hypothesis adds one cycle to take its half, one to set up and five to write
the tap store. On a half that is already full, ``res_done`` therefore comes
``1,037 * PASSES + 7`` cycles after the edge that takes ``ctl_start``. A lane
that waits for its half ends ``1,037 * PASSES + 8`` cycles after the edge that
takes the fill's last write, since that write sets the flag one edge later.

At ``PASSES`` = 7 the scan is about 1,300 (forward) + 300 (inverse latency)
+ 4 x 1,024 (staggered first fills) + 8 x 7,260 (eight rounds) + 100
(hand-off) = 63,900 cycles, within the 70,000 limit. At ``PASSES`` of 4 or
more the inverse passes keep ahead of the lanes after the first round. At 3
or less the inverse passes set the pace and the full flags make the lanes
wait.

The engine runs in frames of 256 cycles on a grid that is fixed from the end
of the ``clk`` reset, and every pass of a block is issued at a frame boundary.
A scan therefore waits up to 255 cycles for its forward pass. At ``PASSES`` of
3 or less each lane starts a fixed number of cycles after the fill of its
half, so with ``ho_ready`` high and no register access during the scan the
last hand-off beat falls at a fixed point of the frame grid, which moves by
1,037 cycles for each pass added.

Scoring and hand-off
--------------------

When a lane finishes a hypothesis, the scoring unit compares its cost with the
running best. The new hypothesis wins if its cost is lower, or equal with a
lower index. After the 32nd hypothesis the unit reads the winner's four tap
rows from its lane's store and sends the header and ``4 * TAPS`` tap beats.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reaches
   * - ``clk``
     - 0.943 ns (1.06 GHz)
     - Datapath, lanes, register file
   * - ``reg_clk``
     - 10 ns, asynchronous
     - Register port front end

Modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns,
``scan_en`` and ``test_mode`` are 1, and every clock gate is open through its
test enable.

Each domain has its own reset synchronizer (``cde_sync``). In ``test_mode``
the synchronizer is bypassed so that reset is controllable from the pin.
Each domain's reset then leaves a distribution register (``cde_reset_sync``
with ``DISTRIBUTE`` set), so that the reset pin reaches only that register
and the synchronizer's first stage, and the wide reset net starts at a clock
edge. This adds one edge to the reset's effect (doc/interface.rst, Resets). All
other flip-flops reset synchronously, since the ASAP7 scan flops have no
asynchronous reset. ``cde_clock_gate`` is an ICG with a test enable. A gate
in front of flops opens while its domain's synchronized reset is asserted, so
that a synchronous reset reaches every flop behind a closed gate. A memory's
own gate (see Memories) has its reset input tied off and follows the memory's
enable, because no flop stands behind it and the macro has no reset.

Register crossing
~~~~~~~~~~~~~~~~~

The ``reg_clk`` front end registers ``reg_req`` (cleared by ``reg_rst_n``) and
holds address, data and direction as the protocol keeps them stable. The
request crosses to ``clk`` through ``cde_sync``. The ``clk`` side keeps an
acknowledge level ``ack``. A request is new while the synchronized request is
high and ``ack`` is low. The access is performed once, its read data is
captured, and ``ack`` is set. ``ack`` clears when the synchronized request
falls. ``ack`` crosses back through ``cde_sync``.

- The ``clk`` side of the crossing (request synchronizer, ``ack`` and read
  data) is reset by a ``clk``-domain copy of ``reg_rst_n``, never by
  ``rst_n``.
- While the ``clk`` domain is in reset, the ``clk`` side starts no access.
- ``reg_ack`` rises only when the synchronized ``ack`` is high and a
  synchronized copy of the ``clk`` domain's reset is inactive. Once high it
  stays high until the synchronized ``ack`` falls. The reset copy can delay a
  rise of ``reg_ack`` but never cut a high one short, so an access served
  before ``rst_n`` asserts is acknowledged exactly once.

The register block lies under the ``reg_`` pins on the north edge and the
scoring unit on the east edge, about 300 um apart. The start, the result
read and the ``BEST`` values cross between them from a register at one end
into a plain register, with no logic in front, at the other:

- The scoring unit registers ``scan_start``, ``result_req`` and the result
  address on arrival, and acts on them one cycle later.
- The register file registers the scoring unit's ``result_ack``, its read
  word and ``BEST``, ``BEST_COST`` and ``BEST.VALID`` before the read-data
  select.

A ``RESULT`` read therefore takes two ``clk`` cycles more, and ``BEST`` and
``BEST_COST`` are read one cycle old. ``DONE`` and the copy of
``BEST.VALID`` are set on the same edge. A ``RESULT`` read counts as
performed when its acknowledge reaches the register file. A ``rst_n`` that
clears the acknowledge on its way abandons the read, and the read is made
again once the reset ends, on tap stores that the reset leaves unchanged.

Registers without reset
~~~~~~~~~~~~~~~~~~~~~~~

Only control state is reset. Datapath registers, the fields that travel with
a valid flag or a state, and the reset synchronizers themselves have no
reset. Each of them is in one of two groups:

- Known after reset. It is loaded on every edge of its clock from reset
  registers, configuration registers or a pin, so its value is known by the
  end of any reset of its domain.
- Unknown after reset. It is loaded in the same edge that sets a reset valid
  flag or state, or it carries data from a memory. Nothing reads it for a
  control decision or at a port before that edge.

A later reset of either domain, or of ``rst_n`` alone, leaves these registers
at their last values. The reset clears the flags and states that qualify
them, so a stale value is never taken as new.

The clock gate's latch in ``cde_clock_gate`` has no reset either. It is
transparent while ``clk`` is low. In a gate in front of flops it follows an
enable that is held high during reset. In a memory's own gate it follows the
memory's enable, which is unknown until the reset has passed the
distribution register (one edge later than the other gates' latches, in the
four-state run). The macro's ``ce_in`` is then unknown too, and its contents
are undefined after power-up in any case.

At power-up no output is known until the asserted reset has passed the
domain's synchronizer and distribution register. Synthesis warns that the
netlist then leaves ``cap_ready`` and 14 more outputs unknown where the RTL
has a value, and it names ``u_clk_reset.g_distribute.rst_n_q`` first among the
sources. The RTL has a value there because a simulator gives a choice with an
unknown select the value on which its arms agree, where gates give an unknown.
With the resets held as
doc/interface.rst (Resets) requires, the RTL and the final netlists both have
``cap_ready`` and ``ho_valid`` known from the fourth edge of ``clk`` and
``reg_ack`` from the fourth edge of ``reg_clk``, which is when the interface
requires them low. No reset can remove the warning, since the register it
names carries the reset.

Registers are named below by their path in the top, as the netlists name
their flops, and ``*`` stands for any part of a name. The RTL column gives
the line of each ``always_ff`` block. ``make check-four-state-final`` reads
the "After reset" column. Every flop that is unknown at the end of the first
reset in the final netlists must belong to an "unknown" row and to no "known"
row, and every "unknown" row must hold such a flop.

That check, on the final netlists of the release run of commit ``00a4bdb``
(``runs/release_1.rst``), found 20,613 of the 21,732 flops of the top and its
four lanes unknown at the end of the first reset, all in "unknown" rows. It
then checked 39,697 cycles with no unknown ``cap_ready``, ``ho_valid`` or
``reg_ack``. These cycles hold a scan of 35,833 cycles that sent all 21
hand-off beats, a scan cut by ``rst_n`` and a ``reg_rst_n`` pulse in the middle
of a read. All 244 cycles with ``ho_valid`` high, or with ``reg_ack`` high
after a read, carried known data. At the end 124 flops were still unknown, all
on the ``TRIAL`` and ``RESULT`` access paths that the run does not use. The
synthesized netlists of the same run, which the synthesis warning is about,
gave the same figures. On the RTL, ``make check-four-state`` checked the same
39,697 cycles with the trial stores unwritten, with no unknown output.
The final revision's synthesized top (``make check-four-state-final
FOUR_STATE_NETLIST_chub_cde=build/chub_cde_final/synth/chub_cde.v``, with the
base's final lane) gave the same cycle, beat and data figures, with 20,717 of
its 21,994 flops unknown at the end of the first reset, all in "unknown" rows.

.. list-table::
   :header-rows: 1

   * - Register
     - RTL
     - After reset
     - Why no reset is needed
   * - ``u_clk_reset.u_sync.*``, ``u_clk_reset.g_distribute.rst_n_q``,
       ``u_reg_reset.u_sync.*``, ``u_reg_reset.g_distribute.rst_n_q``,
       ``u_regs.u_file.u_reg_reset_sync.*``,
       ``u_regs.u_port.u_clk_reset_sync.*``
     - ``cde_sync`` 13, ``cde_reset_sync`` 37
     - known
     - These carry a reset. Each holds the asserted level two or three edges
       after its input asserts.
   * - ``u_capture.read_beat_q``, ``u_capture.read_position_q``,
       ``u_capture.select_position``
     - ``cde_capture`` 94, 128
     - known
     - Loaded every cycle from ``OFFSET`` and the sequencer's window sample.
       The buffer address takes them only while ``read_q`` is set.
   * - ``u_capture.window_word``
     - ``cde_capture`` 141
     - unknown
     - Capture buffer data. The forward pass reads the buffer only once
       ``SNAPSHOT`` is set, after all 256 beats are written.
   * - ``u_sequencer.next_free``, ``u_sequencer.sample_delay``,
       ``u_sequencer.window_sample``
     - ``cde_sequencer`` 89, 154
     - known
     - Loaded every cycle from reset registers.
   * - ``u_sequencer.ctl_slot``
     - ``cde_sequencer`` 201
     - unknown
     - Loaded in the edge that sets ``ctl_start``, and read by the lane only
       with it.
   * - ``u_spectrum.store_index``, ``u_spectrum.read_snapshot_*``,
       ``u_spectrum.read_trial_*``, ``u_spectrum.read_odd``,
       ``u_spectrum.read_word``, ``u_spectrum.read_zero``,
       ``u_spectrum.select_odd``, ``u_spectrum.select_word``,
       ``u_spectrum.select_*_macro``, ``u_spectrum.select_zero``,
       ``u_spectrum.engine_data``
     - ``cde_spectrum`` 63, 118, 262, 343
     - known
     - Loaded every cycle from reset registers, or behind a gate that is open
       during reset. ``engine_data`` is 0 whenever neither valid flag is set.
   * - ``u_spectrum.store_data``, ``u_spectrum.store_even``
     - ``cde_spectrum`` 63, 68
     - unknown
     - Engine output, written to the snapshot stores only with
       ``store_valid``.
   * - ``u_spectrum.access_we``, ``u_spectrum.access_macro``,
       ``u_spectrum.access_row``, ``u_spectrum.access_word``,
       ``u_spectrum.access_data``, ``u_spectrum.trial_rdata``
     - ``cde_spectrum`` 166, 237
     - unknown
     - Loaded as a trial access leaves ``ACCESS_IDLE`` or enters
       ``ACCESS_REPLY``, and read only in the access states or with
       ``trial_ack``.
   * - ``u_spectrum.u_product_*.*``
     - ``cde_spectrum_product`` 31, 50, 72, and in the final revision
       ``cde_spectrum_scale`` 36, 51, 69
     - unknown
     - Trial product pipeline. In the final revision it includes the
       selected response, partial products and ``H'`` of
       ``u_product_scale``, which serves both products. ``engine_data`` takes
       it only with ``result_valid``.
   * - ``u_spectrum.delay_snapshot_row``, ``u_spectrum.delay_snapshot_macro``,
       ``u_spectrum.delay_odd``, ``u_spectrum.u_product_scale.cosine``,
       ``u_spectrum.u_product_scale.gain``
     - final revision ``cde_spectrum`` 122, ``cde_spectrum_scale`` 20, 36
     - known
     - Final revision only. Loaded every cycle from the read registers, or
       from them and the ``PEAK_*`` registers behind a gate that is open
       during reset.
   * - ``u_fft.stage0_in``, ``u_fft.u_twiddle*.real_digits``,
       ``u_fft.u_twiddle*.imaginary_digits``
     - ``cde_fft`` 111, ``cde_fft_twiddle`` 58
     - known
     - Loaded every cycle of the datapath clock, which runs during reset,
       from ``engine_data`` and the frame position.
   * - ``u_fft.out_data``, ``u_fft.u_stage*.delay_line``,
       ``u_fft.u_stage*.delayed``, ``u_fft.u_stage*.out_data``,
       ``u_fft.u_twiddle*.u_multiplier_*.*``
     - ``cde_fft`` 231, ``cde_fft_stage`` 29, 68, ``cde_fft_memory_stage``
       52, 87, ``cde_fft_multiplier`` 100, 116
     - unknown
     - Engine datapath. Each unit takes frame position 0 at its own latency,
       so a block's outputs depend on that block's inputs alone. The block
       tags and ``out_valid`` are reset.
   * - ``u_fill.take_index``, ``u_fill.shift``, ``u_fill.sample_odd``,
       ``u_fill.sample_symbol``, ``u_fill.sample_lane``,
       ``u_fill.sample_half``
     - ``cde_fill`` 46, 75, 103
     - known
     - Loaded from ``out_index``, ``SHIFT`` and the reset block and hypothesis
       counts, on ``clk`` or behind a gate that is open during reset. The
       fill's flags take them only with ``take_valid`` or ``sample_valid``.
   * - ``u_fill.take_data``, ``u_fill.sample_data``, ``u_fill.even_sample``,
       ``u_fill.fill_half``, ``u_fill.fill_addr``, ``u_fill.fill_data``
     - ``cde_fill`` 46, 103, 114, 137
     - unknown
     - Requantized samples and the fill bus, which is loaded in the edge that
       sets a ``fill_valid`` bit.
   * - ``u_lane*.fill_half_q``, ``u_lane*.fill_addr_q``,
       ``u_lane*.fill_data_q``
     - ``cde_lane`` 46
     - unknown
     - The fill bus one cycle later. Buffer writes and full flags take it
       only with ``fill_valid_q``.
   * - ``u_lane*.u_control.window_fill``, ``u_lane*.u_control.load_*``,
       ``u_lane*.u_equalizer.gradient_issue``,
       ``u_lane*.u_equalizer.gradient_stage``, ``u_lane*.u_equalizer.side_y``
     - ``cde_lane_control`` 150, 163, ``cde_lane_equalizer`` 90, 194
     - known
     - Loaded every cycle from the lane's state and slot cycle. The
       equalizer's copies are behind a gate that is open during reset. They
       steer the datapath only.
   * - ``u_lane*.u_control.slot``, ``u_lane*.u_control.last_pass``,
       ``u_lane*.u_control.step``, ``u_lane*.u_control.radius``
     - ``cde_lane_control`` 133
     - unknown
     - Loaded as the lane leaves ``IDLE``, and read only in later states.
   * - ``u_lane*.u_equalizer.*``
     - ``cde_lane_equalizer`` 72, 142, 157, 176, 215, 264, 273, 281,
       ``cde_lane_multiplier`` 46, 123, 142
     - unknown
     - Window, taps, error power and costs are set in ``START`` of every
       hypothesis. The pipelines between them hold values of the running
       hypothesis by the first tap update and error sum, which the reset
       ``valid_pipe`` enables.
   * - ``u_lane*.u_store.pending_address``, ``u_lane*.u_store.issued_word``
     - ``cde_lane_store`` 58
     - unknown
     - Loaded with ``pending`` and ``issued``.
   * - ``u_regs.u_port.we_held``, ``u_regs.u_port.addr_held``,
       ``u_regs.u_port.wdata_held``, ``u_regs.u_port.reg_rdata``
     - ``cde_regs_port`` 39, 84
     - unknown
     - Loaded as a request rises or as ``reg_ack`` rises. The ``clk`` side
       reads the held fields only once ``req_held`` has crossed.
   * - ``u_regs.u_file.access_we``, ``u_regs.u_file.access_addr``,
       ``u_regs.u_file.access_wdata``
     - ``cde_regs_file`` 110
     - unknown
     - Loaded at ``access_start`` and read only in the access phases.
   * - ``u_regs.u_file.best_hypothesis_q``, ``u_regs.u_file.best_cost_q``,
       ``u_regs.u_file.best_valid_q``
     - ``cde_regs_file`` 228
     - known
     - Loaded every cycle from the scoring unit's ``BEST`` registers, which
       reset.
   * - ``u_regs.u_file.result_rdata_q``
     - ``cde_regs_file`` 228
     - unknown
     - Loaded every cycle from ``u_score.word``. The read data takes it
       only with ``result_ack_q``.
   * - ``u_score.pending_cost``, ``u_score.candidate_cost``,
       ``u_score.candidate_hypothesis``, ``u_score.read_for_result``,
       ``u_score.read_lane``, ``u_score.res_rd_addr``, ``u_score.word``,
       ``u_score.result_address``
     - ``cde_score`` 118, 136, 207, 235, 261
     - unknown
     - Loaded in the edge that sets ``pending``, ``candidate_valid``,
       ``read_busy``, ``word_valid``, ``result_ack`` or ``result_pending``.
   * - ``u_score.result_addr_q``
     - ``cde_score`` 81
     - unknown
     - Loaded every cycle from the register file's ``access_addr``.
       ``result_address`` takes it only with ``result_req_q``.
   * - ``u_score.ho_data``
     - ``cde_score`` 291
     - unknown
     - Loaded in the edge that sets ``ho_valid``.

Two ports carry unknown data where doc/interface.rst defines none:
``ho_data`` before the first header, and ``reg_rdata`` before the first read.
On the acknowledge of a ``TRIAL`` write, ``reg_rdata`` holds the data of the
last ``TRIAL`` read, which is unknown if none has been made since power-up.

The metal-fix revisions of release 1.2 define ``reg_rdata`` on the acknowledge
of every write. The four-state run of release 1.0 found ``reg_rdata`` unknown
on the acknowledge of a ``TRIAL`` write made before any ``TRIAL`` read,
because ``access_rdata`` takes the trial store's read register
(``u_spectrum.trial_rdata``) on every forwarded access, writes included. The
interface allows it, but a bridge that registers the read data on every
acknowledge carries the unknown into the chip's simulation. In release 1.2 the
end of every write clears ``access_rdata`` instead of loading it, so each
write is acknowledged with 0 (doc/interface.rst, Register port). The write is
a term of the register's clear condition rather than a gate on each data bit,
because the fix is to be made with spare cells on the routed layouts of both
revisions. Synthesis folds the direction into the select terms that all 32
read-data bits share, so the netlist change stays on those few nets.

The trial stores are the one source of unknown values that reaches control.
With ``TRIAL`` never written, the netlist takes unknown costs into the
winner's choice and ``ho_valid`` becomes unknown after the header. In the RTL
the same costs pass, since a simulator takes an unknown ``if`` as false. On
silicon such a scan ends with a meaningless result, but a netlist simulation
stalls, so every netlist test loads the trial stores before its first scan.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Wrapper
     - Count
     - Where
     - Contents
   * - ``fakeram_256x128``
     - ``cde_sram_256x128``
     - 1
     - top
     - Capture buffer, 256 beats
   * - ``fakeram_256x128``
     - ``cde_sram_256x128``
     - 2
     - top
     - Snapshot spectra
   * - ``fakeram_256x128``
     - ``cde_sram_256x128``
     - 4
     - top
     - Trial spectra
   * - ``fakeregfile_128x64``
     - ``cde_rf_128x64``
     - 1
     - top
     - Stage 7 delay
   * - ``fakeregfile_64x64``
     - ``cde_rf_64x64``
     - 1
     - top
     - Stage 6 delay
   * - ``fakeram_256x64``
     - ``cde_sram_256x64``
     - 2 per lane
     - lane
     - Double-buffered symbols
   * - ``fakeram7_64x256``
     - ``cde_sram_64x256``
     - 1 per lane
     - lane
     - Taps and per-pass costs

That is 9 + 4 x 3 = 21 macros. Every one has only a typical timing view, so its
timing carries a 10% derate and every figure that rests on it is an estimate.

Each single-port macro is clocked through a clock gate in its wrapper, opened
by the macro's own enable, so its clock runs only in cycles that access it.
``test_mode`` holds the gate open. The macros' Liberty charges the clock pin
its access energy on every edge, enabled or not (doc/power.rst). A cycle
without an access leaves the read data as it was, as with the enable low and
the clock running. The two register files sit behind the engine's own gate
and have none of their own.

Snapshot spectrum. Bin ``k`` of block ``b`` is in macro ``b / 2``, row
``128 * (b % 2) + k / 2``, bits 63:0 for even ``k`` and 127:64 for odd ``k``.
A bin is X real (63:48), X imaginary (47:32), Y real (31:16), Y imaginary
(15:0) within its half.

Trial spectra. Bin ``k`` (0 to 127) of hypothesis ``h`` is in macro
``h / 8``, row ``32 * (h % 8) + k / 4``, bits ``32w + 31`` to ``32w`` with
``w = k % 4``.

Lane partition
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Main clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset from the top's synchronizer, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6 each
     - Scan chains
   * - ``fill_valid``
     - in
     - 1
     - Write one symbol into the buffer
   * - ``fill_half``
     - in
     - 1
     - Buffer half written
   * - ``fill_addr``
     - in
     - 8
     - Symbol index; the write of symbol 255 sets the half's full flag
   * - ``fill_data``
     - in
     - 64
     - Symbol
   * - ``ctl_start``
     - in
     - 1
     - Pulse: start the hypothesis of ``ctl_slot`` on half ``ctl_slot[0]``
   * - ``ctl_slot``
     - in
     - 3
     - Hypothesis slot (tap-store rows ``8 * ctl_slot`` up)
   * - ``ctl_passes``
     - in
     - 3
     - Passes, 1 to 7 (0 is taken as 1); static during a scan
   * - ``ctl_step``
     - in
     - 4
     - Step size exponent; static during a scan
   * - ``ctl_radius``
     - in
     - 16
     - CMA modulus target; static during a scan
   * - ``res_busy``
     - out
     - 1
     - A hypothesis is started and not yet written back
   * - ``res_done``
     - out
     - 1
     - Pulse: the hypothesis's rows are written
   * - ``res_cost``
     - out
     - 32
     - Cost of the finished hypothesis, valid with ``res_done``
   * - ``res_rd_req``
     - in
     - 1
     - Pulse: read one tap-store word
   * - ``res_rd_addr``
     - in
     - 9
     - Row (8:3) and word (2:0)
   * - ``res_rd_valid``
     - out
     - 1
     - Pulse: ``res_rd_data`` holds the word
   * - ``res_rd_data``
     - out
     - 32
     - Tap-store word

The sequencer pulses ``ctl_start`` only while the lane is idle. The lane then
waits for the full flag of half ``ctl_slot[0]``, clears it and runs. A read
request that meets the lane's own write-back waits until the write-back ends.

The equalizer runs on a datapath clock from the lane's own gate
(``u_clock_gate``, a ``cde_clock_gate``). The gate is enabled from the edge at
which the lane takes a full half to the end of its last pass. Outside reset
and test mode the datapath clock is therefore stopped while the lane is idle,
while it waits for a fill and while it writes the tap store.

Timing budgets
--------------

The derivations are in ``doc/constraints.rst``, and the figures below are
what the constraints hold.

- Capture. Of the 943 ps period, 615 ps are outside, 28 ps uncertainty and
  55 ps the capture macro's setup with its derate, which leaves 245 ps from
  the pin to the macro's write data. Hold at FF needs 63 ps after a zero
  minimum input delay. The macro is clocked ahead of the mean arrival, by as
  much as leaves the hold with no delay cells, and only its data pins see the
  port, since its enable, write and address come from registers.
- Hand-off. 380 ps outside in each direction. Every hand-off output leaves a
  register and ``ho_ready`` enters one.
- Register port and scan. 5 ns of ``reg_clk`` outside. The request and
  acknowledge crossings are bounded to one ``clk`` period.
- Lane ports. The fill bus, control, read request and reset have 472 ps
  outside, the result outputs 566 ps, and the lane's scan ports 660 ps,
  from the top's floorplan.
- The update loop and the engine's twiddle multipliers are pipelined for the
  full period, and no multicycle path is used.

Floorplan
---------

The outline is a rectangle of 1.60:1, 344.7 x 214.9 um, with data flowing
from west to east. The capture macro stands on the west edge behind the
``cap_`` pins, the engine with its two register files and the six spectrum
stores in four macro columns in the west region, the register block under the
``reg_`` pins on the north edge, the lanes in a mirrored 2 x 2 array with
channels of 5.13 and 5.4 um, and the scoring unit along the east edge behind
the ``ho_`` pins. A lane is 106.3 x 100.4 um with its double buffer by the
fill pins and its tap store by the result pins.

Utilization is standard-cell area with taps and without fill, over the core
left after the macros. At the top the lane array's bounding box, channels
included, also leaves the denominator. The lanes are placed at 54.1%
against 54%, and the top's own logic at 46.9% against 46%, or 50.8% with the
final revision's 3,500 cells reserved against 56%. The final revision's
placed top reads 49.3%. ``doc/floorplan.rst``
gives the derivation, the power grid and the pin sides.

RTL freeze
----------

The RTL is frozen with the outline below, taken from the placed runs of the
frozen RTL with scan flops, taps and placement repair in, as the flow then
stood.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Die (um)
     - 108.486 x 102.6
     - 344.682 x 214.92 (1.60:1)
   * - Core (um)
     - 106.326 x 100.44
     - 340.362 x 210.6
   * - Placed utilization
     - 54.0% (target 54%)
     - 45.3% (target 46%)
   * - With the final drop's 3,500 cells
     -
     - 49.3% (at most 56%)
   * - Channels between lanes
     -
     - 5.13 and 5.4 um (under 12 um)

The plan sized the top at about 16,000 cells and the lane at 26,000. The
lane synthesizes to 25,755 logic cells, as planned. The top's own logic is
33,339 cells at the freeze and 33,779 against the current flow's placed lane
view, twice the plan, and we take that as its planned size from the freeze
on. Two parts of the engine account for the difference:

- The six twiddle multipliers. Design review case S3 put eight complex
  16 x 16 products at 16,000 to 32,000 cells alone, against the whole
  16,000 of the plan. With 12-bit twiddles and three multipliers a product
  they are still several thousand cells.
- The short delays of stages 0 to 5, 63 words of 64 bits in 4,032 scan
  flops. Of the top's 7,716 registers, 5,831 are in the engine.

The limits hold synthesis within 1.5 times 32,000 cells, 48,000, and the top
stays at 69% of that. The floorplan was sized from the placed top, so the
outline and utilization above already carry the real size.

Two changes came from the first full pass, each from a sign-off or flat
timing report (``runs/top_signoff_timing.rst``):

- Each domain's reset leaves a distribution register. Flat timing had
  found ``rst_n`` sensitized into every lane register through the gate that
  synthesis made of the test-mode bypass and the synchronizer output
  (-178.4 ps at SS), and the crossing check found ``reg_rst_n`` reaching
  ``reg_ack`` and the request flops the same way. Each reset now acts one
  edge later.
- The capture memory writes in every cycle in which ``cap_ready`` is high,
  at the count of beats taken, from registers alone. Sign-off had read
  -24.0 ps of setup from ``cap_valid`` through the write-enable gate.

Scan
----

The lane has 3,504 flops and the top 7,716. With at most about 800 flops a
chain, the lane has 6 chains of 584 and the top 12 of its own. Chain 0
holds the 88 flops on ``reg_clk``, and its ports are timed on that clock. The top brings the lanes' 24 chains to its
pins, so ``scan_in`` and ``scan_out`` are 36 bits wide. The ASAP7 scan flop
has only an inverting output, so a chain may invert its data.

Final revision
--------------

The final revision adds a symmetric three-tap real peaking filter for links
that a cascade of ROADMs has narrowed. Its taps are ``m`` (``PEAK_MAIN``) and
``o`` (``PEAK_OUTER``), signed 8 bits with 5 fraction bits, and one pair
serves all four tributaries. On T/2 samples the filter has the response
``P(k) = m / 32 + 2 (o / 32) cos(2 pi k / 256)`` at bin ``k``. We fold it into
the trial response once per bin, ahead of the trial product, so that X and Y
share one scaling. The lanes and every other step are those of the base
revision, and ``ID`` reads 0x43444502.

Gain and trial product
~~~~~~~~~~~~~~~~~~~~~~

The cosine table holds ``C(k') = W(k').r`` of the twiddle table,
``floor(1024 * cos(2 pi k' / 256) + 0.5)`` in double precision, for
k' = 0 to 127. Its values are 12-bit signed with 10 fraction bits, from 1024 at
k' = 0 to -1024 at k' = 127. The table has quarter-wave symmetry,
``C(128 - k') = -C(k')`` for k' = 0 to 64, so the hardware may hold 65 entries
and a sign.

With ``k'`` as in the inverse pass, bin ``k`` of hypothesis ``h`` is formed as
follows.

- ``G(k') = 512 m + o * C(k')``, exact. This is ``P(k)`` with 14 fraction
  bits, because ``1024 m + 2 o C(k')`` has 15. Its magnitude is at most
  512 x 128 + 128 x 1024 = 196,608, so it fits 19 bits signed without
  rounding or saturation.
- ``H'_h(k') = sat16(rnd(H_h(k') * G(k'), 14))`` on each part (real times
  complex).
- ``T[k] = sat16(rnd(S_b[k] * H'_h(k'), 14))`` on each part, for X and Y
  alike, and ``T[128] = 0``, as in the base revision with ``H'`` in place of
  ``H``.

A read of ``TRIAL`` returns the stored ``H``, never ``H'``.

At the reset values ``m`` = 0x20 and ``o`` = 0, ``G(k')`` is 16384 on every
bin. Then ``H * G`` is ``H * 2^14`` on each part, and
``rnd(H * 2^14, 14) = (H * 2^14 + 2^13) >> 14 = H``, which ``sat16`` leaves
unchanged because ``H`` is a 16-bit value. ``H'`` equals ``H`` on every bin,
so the trial products and every result after them are those of the base
revision bit for bit. Firmware written for the base revision never writes
``PEAK_*`` and gets the base results.

Largest gain
~~~~~~~~~~~~

We let ``|P(k)|`` stand for ``|G(k')| / 16384``. The forward pass bounds a bin
at 23,170, and a unit-modulus trial response (parts of
``floor(16384 e^(j phi) + 0.5)``) has a magnitude of at most 16,385. Up to a
``|P(k)|`` of 1.40625 (45/32), neither ``H'`` nor ``T`` clamps for any
snapshot and any unit-modulus trial response. ``H'`` then stays under 23,042
in magnitude and ``T`` under 32,587 on each part. Above about 1.414 a bin at
the forward bound can clamp in the trial product, and from 2.0 up ``H'``
itself clamps. Results in saturation are still those of the formulae
above, and the model gives them bit for bit.

The bound covers the trial product only. The inverse engine takes ``T``, which
the gain raises by up to the largest ``|P|``, so the engine's headroom shrinks
by that factor. A capture near full scale that clamps a few parts in the
engine at the reset taps clamps many more at a gain of 45/32, and its costs
then depart from those of the linear pass.

``C`` falls with ``k'`` and ``G`` is linear in ``C``, so the extremes of ``G``
over a run of bins lie at its ends. With unit-modulus trial responses,
firmware keeps ``|G(k')|`` at or below 23,040 on every bin with a nonzero
response:

- With trial bins 71 to 127 at zero, as firmware loads them, the ends are
  k' = 0 (``C`` = 1024) and k' = 70 (``C`` = -150), so
  ``|512 m + 1024 o|`` and ``|512 m - 150 o|`` must each be at most 23,040.
- For any trial set, ``|m| + 2 |o| <= 45`` (0x2D) is enough, since
  ``|C| <= 1024``.

For more gain, firmware divides both taps by ``2^n``, rounded to 5 fraction
bits, until the rule above holds, and lowers ``SHIFT`` by ``n``. The inverse
pass is linear up to its roundings, so each step of ``SHIFT`` gives back a
factor of 2 at the requantizer, and ``SHIFT`` = 7 leaves room for ``n`` up to 7.
Where the capture runs near full scale, firmware makes the same trade for any
gain above 1, which keeps the engine's headroom that of the base revision.
Taps 0x17 and 0 at ``SHIFT`` 6, for example, take the place of 0x2D and 0 at
``SHIFT`` 7. In the model, with the full-scale capture
``synthetic.snapshot(80.0, 3, gain=FULL_SCALE_GAIN)`` and ``trial_set()``, the
taps 0x2D and 0 clamp parts in the inverse engine and 0x17 and 0 clamp none.
``RADIUS`` follows the square of the lane sample level, as in the base
revision.

The block does not check the rule. Taps outside it are used as written, every
step saturates as described above, and a scan can then pick a wrong
hypothesis.

Peaking registers
~~~~~~~~~~~~~~~~~

``PEAK_MAIN`` (0x0008) and ``PEAK_OUTER`` (0x0009) are ``clk``-domain
registers in the register block, with the field and reset values of
``doc/interface.rst``.

- Bits 7:0 hold the tap. Bits 31:8 read 0 and ignore writes, so a read does
  not sign-extend.
- The gain is formed from the registers themselves. A write while ``BUSY`` is
  acknowledged and ignored, so the taps that a scan uses are those at its
  start, and they hold until it ends.
- ``rst_n`` sets ``PEAK_MAIN`` to 0x20 and ``PEAK_OUTER`` to 0, at the edge at
  which ``CONFIG`` and ``RADIUS`` take their reset values.
- ``reg_rst_n`` alone leaves both registers, and a running scan keeps its
  taps.
- In the base revision both addresses read 0 and ignore writes, and the
  datapath has no gain step.

Pipeline
~~~~~~~~

The cosine is looked up from the trial bin that the macro address registers
hold, and the selected trial response is registered ahead of the scaling
multiply, so no new path starts at a macro output. Cycles count from the issue
of a bin.

.. list-table::
   :header-rows: 1

   * - Step
     - Base
     - Final
   * - Issue, ``k'`` from the issue position
     - 0
     - 0
   * - Trial macro address registered (with the snapshot's in the base)
     - 1
     - 1
   * - Trial macro outputs and row select, ``C(k')`` registered
     - 2
     - 2
   * - Selected response and ``G(k')`` registered
     -
     - 3
   * - Scaling partial products registered, snapshot address registered
     -
     - 4
   * - ``H'`` rounded, saturated and registered, snapshot macro read
     -
     - 5
   * - Trial product (three stages)
     - 3 to 5
     - 6 to 8
   * - Engine input register
     - 6
     - 9

The snapshot macros are read three cycles after the trial macros. Their row,
macro select and word select pass three more registers, so the bin meets
``H'`` at the trial product with no delay of the 64-bit word, and the path from
a snapshot macro through the bin select into the trial product is the base
revision's. The ``8 x 12`` multiply and the add of ``G`` take one period, and
each ``16 x 19`` scaling multiply is split at bit 9 of ``G`` into a signed
upper and an unsigned lower part, which the next stage adds, as the trial
product splits its own. Every new path is register to register in one
period, and no multicycle path is used. The three added valid bits are reset
like the product's own. The other added registers carry data or addresses and
have no reset, and each has its row in Registers without reset.

Both passes must reach the engine on the same frame position. The sequencer's
issue lead therefore grows from 6 to 9 cycles, and the forward pass requests
its capture read 5 cycles after the issue instead of 2, with its window sample
delayed to match. The passes keep their engine frames, so only the wait for
the first frame changes. A start in 3 of the 256 frame phases misses the
frame that the base revision would have caught and waits one frame more, and
the longest wait over all phases grows by 3 cycles.

The base revision's scan measures 64,302 cycles in bench run ``workload``.
From the same start phase the final revision's scan is as long, or one frame
(256 cycles) longer in the 3 phases that now miss their frame. ``workload``
can therefore read up to 64,558 cycles, and the worst start phase takes 3
cycles more than the base's worst, both under the 70,000 limit. On the final
RTL ``workload`` reads 64,302 cycles, since its start is not one of the 3
phases (``signoff run signoff/chub_cde_final.toml --only lock,design,bench``).

Area
~~~~

Every part lies in the top. The flops below are those that synthesis of the
final revision keeps (``make synth-final``). It removes the 9 lowest bits of
each lower partial product, since the rounded sum never reads them.

.. list-table::
   :header-rows: 1

   * - Part
     - Flops
   * - ``PEAK_*`` registers
     - 16
   * - Cosine register
     - 12
   * - Gain ``G``
     - 19
   * - Selected response
     - 32
   * - Scaling partial products (100 in the RTL)
     - 82
   * - Scaled response ``H'``
     - 32
   * - Snapshot row, macro and word select delay
     - 30
   * - Added valid bits
     - 3
   * - Forward alignment
     - 3
   * - Sequencer capture request and window sample delay
     - 33
   * - Total
     - 262

The same synthesis gives the top's own logic 35,796 logic cells and 7,978
registers, 2,017 cells and 262 registers more than the base's 33,779 and
7,716 against the same placed lane view, within the goal of 36,839. That
leaves about 1,500 of the 3,500 cells reserved for the drop to clock gating,
buffers, hold and placement repair.

The stitching parts the ``clk`` flops at gaps of more than 40 um. In the base
this gives a west group of 7,285 flops on 10 chains (longest 729) and the
scoring unit's 345 flops on one. Every added flop lies in the west group, whose
chains then hold at most 755 flops each, under the limit of 800. The reserved
3,500 cells keep the top at 50.8% against 56% (Floorplan), and the final
revision's placed top reads 49.3%.
