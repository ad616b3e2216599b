Reference model
===============

The reference model in ``model/cde_model.py`` computes everything that
Chub-CDE shows at its ports, bit for bit, from the arithmetic in
``doc/spec.rst``: the FFT engine, the forward and inverse passes, the trial
product, overlap-save and requantization, the CMA lane with its tap-use delay
and second-output rule, the pass costs, the scoring and the hand-off beats.
It uses Python integers and NumPy ``int64`` arrays only. A full scan of 32
hypotheses at ``PASSES`` = 7 takes about one second, because the lane runs all
32 hypotheses side by side and the taps as vectors.

The model does not cover timing: the schedule, the full flags, the register
crossing and resets are left to the testbench.

Interface
---------

The functions below are the ones the benches and vector scripts use. A word is
``((xr, xi), (yr, yi))`` with 16-bit parts.

.. list-table::
   :header-rows: 1

   * - Function
     - Returns
   * - ``twiddle_table()``
     - 256 ``(re, im)`` twiddles, 10 fraction bits
   * - ``fft_engine(words, inverse)``
     - 256 engine outputs in natural order, from 256 inputs in frame
       (bit-reversed) order. The inverse conjugates input and output and
       skips the stage 7 halving.
   * - ``forward_pass(samples, offset)``
     - ``S[4][256]`` from the 1,024 captured samples ``(xi, xq, yi, yq)``
   * - ``trial_product(S_block, trial_h)``
     - ``T[256]`` for one block and 128 trial bins
   * - ``inverse_block(S_block, trial_h)``
     - 256 engine outputs of the inverse pass, after the output conjugate
   * - ``fill_symbols(S, trial_h, shift)``
     - 256 lane symbols as 64-bit integers
   * - ``lane_hypothesis(symbols, passes, step, radius, taps=5)``
     - ``taps[4][taps]``, ``pass_costs``, ``cost`` and an optional per-symbol
       ``trace``. ``second_output=False`` skips the second-output rule, and
       a name from ``SECOND_OUTPUT_RULES`` selects another rule for study.
   * - ``scan(capture_beats, config)``
     - ``best``, ``cost``, ``handoff`` (tag, payload) and ``results``
       (``RESULT[h][r][w]``), with per-hypothesis costs, taps and symbols
   * - ``peaking_gain(peaking)``
     - ``G(k')`` for k' = 0 to 127, the final revision's gain with 14
       fraction bits
   * - ``scaled_response(trial_h, peaking)``
     - ``H'``, the stored bins scaled by the gain

``config`` holds ``offset``, ``passes``, ``shift``, ``step``, ``radius`` and
``trial`` (32 x 128 bins), and optionally ``taps`` and ``peaking``. The
``peaking`` argument of ``scan``, ``trial_product``, ``inverse_block`` and
``fill_symbols`` is the pair (``PEAK_MAIN``, ``PEAK_OUTER``) as register
values. It defaults to ``PEAK_RESET`` (0x20, 0), where the model gives the
base revision's results bit for bit. Array versions of each
step (``engine_array``, ``forward_array``, ``trial_array``,
``inverse_array``, ``lane_samples_array``, ``lane_batch``) work on whole
batches and are what the functions above call.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the model takes the following.

- ``RADIUS`` is unsigned, so ``d = sat16(R2 - mod)`` with ``R2`` from 0 to
  65,535.
- A symbol is valid when its whole window ``2n - c`` to ``2n + TAPS - 1 - c``
  lies in 0 to 511. For odd ``TAPS`` this is the specification's
  ``2n - c >= 0`` and ``2n + c <= 511``.
- The second-output rule acts on the taps after the drain of every pass but
  the last, and ``hYX`` negates each part of the saturated conjugate with a second
  saturation, so a part of -32,768 becomes 32,767 in the real part and
  -32,767 in the imaginary part.
- The running error power saturates after every valid symbol and stays at
  ``2^32 - 1`` once it gets there.
- ``PASSES`` = 0 is taken as 1, and with one pass the second-output rule is
  not applied.
- Bin 128 of the trial product is zero for X and Y alike, before the inverse
  conjugate.

Synthetic signal
----------------

``model/synthetic.py`` makes the snapshots that the cases and checks use. Two
tributaries of 60 GBd 16QAM per polarization are shaped by a root-raised
cosine (roll-off 0.1) at 120 GS/s, rotated by a random Jones matrix and
dispersed by ``L`` km of fibre at 17 ps/nm/km and 1550 nm. White noise at
20 dB SNR is added, a matched root-raised-cosine front-end filter follows,
and the ADC scales the result to 40 LSB RMS per quadrature, rounds and clips
to 8 bits. The delay spread over the 60 GHz symbol bandwidth is 0.981 samples
per km.

Hypothesis ``h`` compensates ``4.2 h`` km, so the 32 hypotheses span 0 to
130.2 km and the last has a spread of 127.7 samples. Its response is
``floor(16384 exp(j phi(k)) + 0.5)`` on each part, with ``phi`` the fibre's
quadratic phase at ``k x 120 / 256`` GHz, which is even in frequency and has
unit modulus. Bins 71 to 127 are zero. The signal and its roll-off end at
30 GHz x 1.1 = 33 GHz, which is bin 70.4, so bin 70 is the last one that
carries signal. Outside the band the response only lengthens the impulse
response, which overlap-save must then wrap (see Overlap-save below).

A snapshot can also be narrowed, as by a cascade of ROADMs. The signal and
its noise then pass a second-order super-Gaussian filter,
``exp(-ln2 / 2 (2f / B)^4)`` in amplitude, 3 dB down at ``B / 2``, ahead of the
receive filter. A cascade of such filters has the same shape with a smaller
``B``. The order is our choice of model and is not taken from a measurement.

Test cases
----------

``model/make_cases.py`` writes one case folder under ``tests/cases/``. Its
arguments are the case name, ``--passes``, ``--km``, ``--seed``,
``--offset``, ``--shift``, ``--step``, ``--radius``, ``--taps``,
``--full-scale``, ``--magnitude``, ``--narrow`` and ``--peak``. The full-scale option raises the signal to 60 LSB RMS per
quadrature and adds a tone of 160 LSB at bin 3, which clips 38% of the ADC
parts. It also sets every trial response to the largest magnitude (32,767 on
the 14-bit scale, a gain of 2) within the band, unless ``--magnitude``
gives another. ``--narrow`` narrows the channel to ``B`` GHz, and ``--peak``
gives the final revision's taps, which go into ``peak.hex``. Each folder's
``README.txt`` holds the command that made it, and
``model/tests/test_cases.py`` fails when a committed case no longer matches
the model.

.. list-table::
   :header-rows: 1

   * - Case
     - Arguments
     - Model result
   * - ``workload``
     - ``--passes 7 --km 60 --seed 1``
     - hypothesis 14 (true 14.29)
   * - ``maxdisp``
     - ``--passes 7 --km 130.2 --seed 2``
     - hypothesis 31 (true 31.00)
   * - ``fullscale``
     - ``--passes 7 --km 60 --seed 3 --shift 8 --step 0 --radius 0x1000 --full-scale``
     - hypothesis 0, a saturation case
   * - ``p1``
     - ``--passes 1 --km 20 --seed 4 --offset 3``
     - hypothesis 5 (true 4.76)
   * - ``p3``
     - ``--passes 3 --km 100 --seed 5 --offset 1``
     - hypothesis 24 (true 23.81)
   * - ``saturation``
     - ``--passes 2 --km 7.4 --seed 47 --offset 1 --shift 5 --step 0 --radius 0x2000 --full-scale``
     - hypothesis 0, every cost saturated, taps on the rails
   * - ``peak_reset``
     - ``--passes 7 --km 60 --seed 1 --peak 0x20 0x00``
     - every file as in ``workload``
   * - ``peak_narrow``
     - ``--passes 7 --km 60 --seed 2 --narrow 40 --peak 0x28 0xfa``
     - hypothesis 14 (true 14.29), margin 1.079 against 1.061 at the reset
       taps
   * - ``peak_limit``
     - ``--passes 7 --km 60 --seed 3 --shift 8 --step 0 --radius 0x1000 --full-scale --magnitude 16384 --peak 0x21 0xd9``
     - hypothesis 0, ``G`` from -23,040 at bin 0 to 22,746 at bin 70, no
       value clamped in ``H'`` or the trial product
   * - ``peak_extreme``
     - ``--passes 7 --km 60 --seed 3 --shift 8 --step 0 --radius 0x1000 --full-scale --peak 0x7f 0x80``
     - hypothesis 0, 2,637 parts of ``H'`` and 32 trial products clamped
   * - ``peak_shift``
     - ``--passes 2 --km 80 --seed 3 --shift 6 --step 0 --radius 0x1000 --full-scale --magnitude 16384 --peak 0x17 0x00``
     - hypothesis 15, the ``SHIFT`` trade of the specification's example
       (taps 0x17 and 0 at ``SHIFT`` 6 for 0x2D and 0 at ``SHIFT`` 7) on a
       full-scale capture

The five ``peak_`` cases are for the final revision. The base revision ignores
the ``PEAK_*`` writes, so only ``peak_reset`` also holds for it.

``model/make_corner_case.py`` writes the ``rotation`` case in the same
format, for a corner that no channel of the synthetic model reaches. It adds
a tone of 100 LSB at bin 117 to X of the 60 km channel at 25 LSB RMS, outside
the signal band, and gives hypothesis 19 a response that passes that bin
alone, at (32767, 32767). Bin 117 is engine input 174, the lower input of its
stage 4 butterfly, so the inverse passes of hypothesis 19 bring eight X real
parts of exactly -32,768 to the -j rotation after stage 4. The script fails
when the case reaches no such value, and ``model/tests/test_corner_case.py``
checks that the committed case is current and that the usual responses reach
none. The tone has a constant modulus, so hypothesis 19 has the lowest cost
and wins.

Every file is read with ``$readmemh``: one hexadecimal value a line, without
a prefix.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Digits
     - Contents
   * - ``capture.hex``
     - 256
     - 32
     - Capture beats, beat 0 first
   * - ``trial.hex``
     - 4,096
     - 8
     - ``TRIAL[h][k]`` at line ``128h + k``
   * - ``regs.hex``
     - 2
     - 8
     - ``CONFIG`` and ``RADIUS`` as the bench writes them
   * - ``handoff.hex``
     - ``1 + 4 TAPS``
     - 10
     - Hand-off beats, tag in the top two digits
   * - ``results.hex``
     - 2,048
     - 8
     - ``RESULT[h][r][w]`` at line ``64h + 8r + w``
   * - ``best.hex``
     - 2
     - 8
     - ``BEST`` with ``VALID`` set, then ``BEST_COST``
   * - ``symbols.hex``
     - 8,192
     - 16
     - Lane symbol ``j`` of hypothesis ``h`` at line ``256h + j``
   * - ``lane.hex``
     - ``32 (4 TAPS + 7)``
     - 8
     - For each hypothesis the ``4 TAPS`` tap words (filter, then tap), then
       7 pass costs, zero beyond ``PASSES``
   * - ``peak.hex``
     - 2
     - 8
     - ``PEAK_MAIN`` and ``PEAK_OUTER`` as the bench writes them, in the
       ``peak_`` cases only

At ``TAPS`` = 5 a hypothesis takes 27 lines of ``lane.hex``.

Algorithm results
-----------------

Every figure in this section comes from ``python3 model/check_algorithm.py``
(about 70 seconds), with the ``--passes`` and ``--rule`` options where a table
gives them. It exits with 1 when a check fails. The checks were seen to fail
on a model that keeps outputs 128 to 255, on trial responses of the wrong
sign, on full-band trial responses, and with the second-output rule after
pass 0 only.

Hypothesis picks
~~~~~~~~~~~~~~~~

We scan eight lengths from 0 to 130.2 km with three seeds each, at
``PASSES`` = 7. The nearest hypothesis counts as true, the other one within a
grid step as a neighbour. Polarization separation is the power on the matched
paths over the crossed ones, from the true hypothesis's taps and the Jones
matrix.

.. list-table::
   :header-rows: 1

   * - ``STEP``, ``RADIUS``
     - Command options
     - True
     - Neighbour
     - Wrong
     - Separation, median
     - Separation, least
   * - 0, 0x3000 (reset values)
     - none
     - 22
     - 2
     - 0
     - 18.5 dB
     - 15.0 dB
   * - 4, 0x0C00
     - none
     - 22
     - 2
     - 0
     - 13.4 dB
     - 2.4 dB

The two neighbour picks at the reset values are at 90 and 128 km, which lie
0.43 and 0.48 of a grid step from the nearest hypothesis, so the picked
dispersion is at most 2.2 km off. The least ratio of second-best to best cost
is 1.008. At the largest supported dispersion (130.2 km, 127.7 samples) all
six scans pick hypothesis 31.

With ``--passes 1`` and ``--passes 3`` no scan picks a wrong hypothesis
either. The reset values pick the nearest one in 23 and 22 of 24 scans.

Overlap-save
~~~~~~~~~~~~

The lane samples of the true hypothesis are compared with a linear
convolution of the snapshot (``OFFSET`` = 1, so that samples exist on both
sides of the window) with the trial response's 256-tap impulse response. The
figures are RMS errors in LSB of a complex sample, against a signal of 58.5
LSB RMS. The float overlap-save keeps outputs 64 to 191, as the lane does.

.. list-table::
   :header-rows: 1

   * - km
     - Spread
     - Full band, model
     - Full band, float
     - Bins 0 to 70, model
     - Bins 0 to 70, float
     - Outputs 128 to 255, float
   * - 30
     - 29.4
     - 0.53
     - 0.28
     - 0.65
     - 0.47
     - 13.14
   * - 60
     - 58.9
     - 0.56
     - 0.33
     - 0.63
     - 0.46
     - 18.18
   * - 90
     - 88.3
     - 2.45
     - 2.43
     - 0.81
     - 0.68
     - 23.16
   * - 130.2
     - 127.7
     - 5.59
     - 5.60
     - 2.62
     - 2.57
     - 28.66

The model adds only the 8-bit output rounding (0.41 LSB RMS) to a float
overlap-save, at most 0.46 LSB RMS in every row. Above about 65 km the
full-band impulse response passes 64 samples, and its part beyond that wraps
into the kept outputs. The trial responses of the cases and checks therefore
stop at bin 70. At 130.2 km the band-limited error is still 2.62 LSB, because
the roll-off band itself has more than 64 samples of delay. The check fails
when a band-limited error passes 3 LSB RMS. Band-limiting costs nothing in
hardware, because firmware loads the trial bins.

Saturation
~~~~~~~~~~

With the ``fullscale`` settings the stages clamp the following numbers of
values over a scan. The forward pass cannot overflow, because of its single
halving.

.. list-table::
   :header-rows: 1

   * - Stage
     - Clamped
   * - Forward pass
     - 0
   * - Trial product
     - 32
   * - Inverse pass
     - 38,547
   * - Requantizer
     - 4,321
   * - Lane output ``y``
     - 452
   * - Lane ``d``, ``e`` and taps
     - 578
   * - Pass costs at ``2^32 - 1``
     - 2

Second output
~~~~~~~~~~~~~

A fibre that rotates the polarization by 45 degrees gives inputs
``(a + b) / sqrt2`` and ``(a - b) / sqrt2``. With centre taps of 1 at the
start, both outputs lie at the saddle point between the tributaries. The
second-output rule sets the Y taps from the X taps at a pass boundary, a copy
of one cycle while the lane is drained. We compared the boundaries at which
the copy is made. Boundary ``p`` comes before pass ``p``, and boundary
``PASSES`` after the last pass.

.. list-table::
   :header-rows: 1

   * - Rule (``--rule``)
     - Boundaries
     - Collisions, 60 blocks
     - Collisions, 200 blocks
     - Collisions at 0x0C00, 60 and 200 blocks
     - Nearest picked
     - Separation, least
     - Y over X error
   * - Skipped
     - none
     - 36
     - 128
     - 33, 110
     -
     -
     -
   * - ``first``
     - 1
     - 2
     - 12
     - 22, 76
     - 19 of 24
     - 17.4 dB
     - 0.23 dB
   * - ``inner`` (model)
     - 1 to ``PASSES - 1``
     - 0
     - 0
     - 2, 12
     - 22 of 24
     - 15.0 dB
     - 0.33 dB
   * - ``every``
     - 1 to ``PASSES``
     - 0
     - 0
     - 1, 10
     - 22 of 24
     - 14.2 dB
     - 1.21 dB
   * - ``last``
     - ``PASSES - 1``
     - 0
     - 0
     - 2, 12
     - 22 of 24
     - 15.0 dB
     - 0.33 dB
   * - ``final``
     - ``PASSES``
     - 0
     - 0
     - 1, 10
     - 19 of 24
     - 14.2 dB
     - 1.21 dB

Every figure is at ``PASSES`` = 7 and ``STEP`` = 0, from
``python3 model/check_algorithm.py --rule RULE``. A collision is a block in
which both outputs carry one tributary. The 60 blocks are those of seed 7 and
the 200 blocks those of seed 8, at ``RADIUS`` = 0x3000 unless the column says
0x0C00. Picks and separation are from the 24 scans above, and no rule picks a
wrong hypothesis. The last column is the median CMA error power of the Y
output over that of the X output, with the final taps of the true
hypothesis. The check fails when the chosen rule lets any of the 260 blocks
collide.

The rule after pass 0 alone fails in blocks where the X output has not left
the saddle point by then. A copy at a later boundary starts the Y output from
an X output that has converged, and no block collides. A copy after the last
pass also removes every collision, but the mirrored taps have the conjugate
frequency response, so they undo the residual dispersion of the hypothesis
with the wrong sign. The Y taps that are handed off then show 1.21 dB more
error than the X taps (2.71 dB in the worst scan), against 0.33 dB when the Y
taps have adapted through the last pass.

The model therefore copies at every boundary but the last. It gives the same
figures as a single copy before the last pass, and it needs no comparison
with ``PASSES`` at the boundary. The picks improve from 19 to 22 of 24 and
the least cost margin from 1.002 to 1.008. The least separation falls from
17.4 to 15.0 dB, because the Y taps adapt for one pass only. At
``--passes 3`` the rule gives 1 and 3 collisions (against 3 and 11 with the
rule after pass 0), and picks the nearest hypothesis in 22 of 24 scans
(against 23). ``RADIUS`` = 0x0C00 slows the X output enough that some blocks
still collide with every rule. ``model/tests/test_singular.py`` requires no
collision over both sets at the reset values, and fails with the rule after
pass 0 alone.

Reset values
~~~~~~~~~~~~

We propose reset values of ``STEP`` = 0 and ``RADIUS`` = 0x3000, so that
``CONFIG`` resets to 0x0000_0770. The tap update shifts by ``8 + STEP``,
so ``STEP`` = 0 is the largest step the lane has. At ``STEP`` = 4 and
``RADIUS`` = 0x0C00 the equalizer has not converged after seven passes for
one of the three random rotations, whose polarizations stay mixed (2.4 dB). For 16QAM the converged output power is
``R2 / 1.32``, so 0x3000 gives an output of 96 LSB RMS and, at an ADC level
of 40 LSB RMS per quadrature, taps near 1.4. ``RADIUS`` also scales the
effective step, since the error grows with ``R2`` times the input power. It
must follow the square of the ADC level, and the taps saturate at 2.0.

Peaking filter
--------------

The final revision scales each trial response by the gain
``G(k') = 512 m + o C(k')`` before the trial product, as ``doc/spec.rst``
(Final revision) gives it, and the model does the same in
``scaled_response``. At the reset taps ``G`` is 16384 on every bin and
``H'`` equals ``H``, so the base cases regenerate byte for byte, and
``peak_reset`` gives the ``workload`` files.

The check runs with ``python3 model/check_algorithm.py --peaking`` (31
seconds) and exits with 1 when it fails. Its figures come from "Adaptive
Compensation of Bandwidth Narrowing Effect for Coherent In-Phase Quadrature
Transponder through Finite Impulse Response Filter", Section 3 and Table 2.
That work uses a three-tap T/2 filter with taps of the same format at
30.1 GBd. A mild setting peaks by 2 dB at 13 GHz and a strong one by 4 dB at
19 GHz, and at a signal bandwidth of 20 GHz only the strong setting recovers
the signal. We scale every frequency by 60 / 30.1, so the narrowing becomes
39.9 GHz, and we read a peaking as the gain at the scaled frequency over the
gain at DC. With a main tap of one the taps are then (0x20, 0xfc) for the
mild and (0x20, 0xfb) for the strong setting. We also raise both by 1.25,
which gives (0x28, 0xfb) and (0x28, 0xfa).

Each row below is nine scans (20, 60 and 100 km, seeds 1 to 3) at
``PASSES`` = 7, ``STEP`` = 0 and ``RADIUS`` = 0x3000. The margin is the
second-best cost over the best, and the last column is the largest tap part
of any hypothesis (the rail is 32,767).

.. list-table::
   :header-rows: 1

   * - Bandwidth
     - Taps
     - True
     - Neighbour
     - Least margin
     - Median margin
     - Largest tap
   * - none
     - reset
     - 9
     - 0
     - 1.160
     - 1.300
     - 23,079
   * - 49.8 GHz
     - reset
     - 9
     - 0
     - 1.127
     - 1.224
     - 24,638
   * - 49.8 GHz
     - strong, 1.25
     - 9
     - 0
     - 1.142
     - 1.245
     - 24,099
   * - 39.9 GHz
     - reset
     - 9
     - 0
     - 1.046
     - 1.119
     - 26,236
   * - 39.9 GHz
     - mild, 1.25
     - 9
     - 0
     - 1.064
     - 1.137
     - 25,528
   * - 39.9 GHz
     - strong, 1.25
     - 9
     - 0
     - 1.068
     - 1.141
     - 26,190
   * - 39.9 GHz
     - strong, 1.0
     - 9
     - 0
     - 1.033
     - 1.140
     - 29,824
   * - 35.0 GHz
     - reset
     - 7
     - 2
     - 1.004
     - 1.071
     - 25,778
   * - 35.0 GHz
     - strong, 1.25
     - 7
     - 2
     - 1.012
     - 1.076
     - 26,369

No scan picks a wrong hypothesis. Narrowing to 39.9 GHz lowers the least
margin of the reset taps from 1.160 to 1.046. The strong setting at 1.25
brings it back to 1.068 and the median from 1.119 to 1.141, which is about a
fifth of the least margin and an eighth of the median margin lost. The check
fails when the strong setting at 1.25 picks a wrong hypothesis at 39.9 GHz or
does not raise both margins over the reset taps'. At 35 GHz the two
neighbour picks (20 and 100 km, seed 3) stay with every setting, so in these
scans peaking keeps margin but does not turn a miss into a pick.

The DC gain matters. With a main tap of one the strong setting has a gain of
0.69 at DC, the lane's taps grow to within 10% of their rail, and the least
margin falls below that of the reset taps (1.033). Raised by 1.25, the
lane's largest tap stays where it is with the reset taps. An earlier channel
model, in which the noise did not pass the narrowing filter, showed no gain
in margin for the settings at a DC gain of one, and it was not kept. These
are nine snapshots a bandwidth on one channel model. Neither the shape of a
real ROADM cascade nor ``STEP`` and ``PASSES`` other than the reset values
have been tried.

Tests
-----

``python3 -m pytest model/tests`` checks the model's arithmetic: the engine
against NumPy's FFT within the rounding error, the trial product, the unit
response through both passes, the lane against a plain per-tap loop written
apart from the model for 3, 5 and 7 taps (including saturation), the tap-use
delay, the edge symbols, the second-output rule at each boundary, the
collisions at 45 degrees, and the committed cases.
One test corrupts a twiddle and expects the engine comparison to fail. The
suite was seen to fail in 13 tests on a copy of the model with a tap-use delay
of 2 and a wrong twiddle rounding.

``model/tests/test_peaking.py`` covers the final revision: the cosine table
and its symmetry, the 19-bit width of ``G``, the exact reset, ``H'`` against
a plain per-bin loop, the carried limit at the forward bound, the rule on
bins 0 and 70, the ``peak_`` case files, and the 39.9 GHz margins of the check
(about 6 seconds). Copies of the model failed it as follows: with the gain
ignored in 10 tests, with ties rounded down in ``H'`` in 6, with the sine in
place of the cosine in 13, and with ``511 m`` in place of ``512 m`` in 20.
