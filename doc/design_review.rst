Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again later by a second reading of the same
two documents. Each finding below came with a failing case that was worked
through by hand. The table keeps the case, its severity, the fix that went
into the specification, and the test or run that covers it now.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The trial response is even, so its impulse response reaches both ways
       from sample 0. Keeping outputs 128 to 255 of each block wraps
       ``256 - s`` to 255 onto the block's start. At 80 km about 30% of a
       lane's samples are wrong, and the error grows with the hypothesis's
       own dispersion, which biases the scan toward low values.
     - serious
     - Keep outputs 64 to 191 of each block (window samples 64 to 575),
       exact for a spread of up to 129 samples. Trial responses are loaded
       band-limited (bins 71 to 127 zero), since a full-band response wraps
       beyond about 65 km (5.6 LSB RMS at 130 km, 2.6 band-limited).
     - ``model/check_algorithm.py`` compares lane samples with linear
       convolution at the largest supported dispersion and checks that the
       true hypothesis wins. Bench run ``backpressure``, which scans the
       ``maxdisp`` case (130.2 km, hypothesis 31 wins).
   * - R2
     - Samples enter as 8 bits in a 16-bit word and the transform adds
       8 bits. A full-scale clipped tone at bin 1 gives a real part of
       41,393, and a bin of 30,000 + j30,000 times a unit response gives
       42,426. Both wrap.
     - serious
     - Fixed scaling schedule: the forward pass halves once, at stage 7,
       which bounds bins at 23,170. Every butterfly, twiddle product and
       trial product saturates, the requantizer takes a register-set shift,
       and tap updates and costs saturate.
     - Bench runs ``fullscale`` (clipped full-scale capture, largest gains)
       and ``saturation`` (trial products, taps and costs on their rails),
       bit-equal to the model. Model tests of the saturating helpers.
   * - R3
     - The clk side of the register handshake was reset by ``rst_n``. With
       ``rst_n`` asserted just after an acknowledge, ``reg_ack`` rises while
       the domain is in reset. A short pulse while ``reg_req`` is still high
       makes the cleared synchronizer see the request as new and repeat the
       access on reset state.
     - serious
     - The clk side of the crossing is reset by a clk-domain copy of
       ``reg_rst_n``. A request is new only while the synchronized request
       is high and the acknowledge is low. ``reg_ack`` cannot rise while the
       clk domain is in reset.
     - Bench runs ``reset_access`` (``rst_n`` swept across an access),
       ``reset_reg`` (``reg_rst_n`` alone) and ``reset_scan``, each with an
       access in the first cycle after the reset. Unit bench of the
       crossing.
   * - R4
     - Four lanes of about 10,200 um2 in a 2 x 2 array with 5 um channels
       take 2,055 um2 out of the top's 5,217 um2 of placeable area. The top's
       logic then sits at 73% in the base and 89% after the final drop.
     - serious
     - The lane array's bounding box, channels included, is taken out of the
       top's utilization denominator, the core grows by the channel area,
       and the outline is sized from the first placed run with scan, taps,
       hold padding and the drop's cells reserved.
     - ``scripts/check_floorplan`` on the placed top reports the base figure
       and the figure with the drop reserved. ``doc/floorplan.rst``.
   * - R5
     - The shared multiplier array has one pipeline stage, so the gradient
       also takes three cycles and the loop is 12 cycles, not 11. With 11 the
       rule for which symbol first sees new taps was ambiguous.
     - moderate
     - The cycle table in the specification: tap writes in cycles 10 and 11,
       first use by symbol ``n + 3`` on both outputs, timing fixes inside
       the loop only by narrower operands.
     - Lane unit bench and every bench run compare taps and costs bit for
       bit with the model, which fixes the delay exactly.
   * - R6
     - Flops reset synchronously, and a lane's clock gates are closed
       between scans, so a reset of ``rst_n`` alone leaves gated flops at old
       values.
     - moderate
     - ``cde_clock_gate`` opens while its domain's synchronized reset is
       asserted. A reset must be held for at least 4 edges.
     - Bench run ``reset_scan``: a 4-edge ``rst_n`` pulse between scans, and
       the scan after it must be exact.
   * - R7
     - At ``PASSES`` = 3 a hypothesis takes about 3,150 cycles, less than
       the 4,096 needed to fill four lanes, so a fixed stagger switches a
       lane into a half-written buffer.
     - minor
     - A full flag for each half, set by the fill's last write and required
       by the lane's start.
     - Bench run ``p3`` at the top, where the flag is already set whenever
       a lane is started. The lane unit bench starts a lane on a half that
       is not full, checks that it waits with its datapath clock stopped,
       then fills the half and compares the result with the model.
   * - R8
     - In passes 2 to ``PASSES`` the tap window of symbols 0 and 255 splices
       samples that were never adjacent.
     - minor
     - Such symbols are filtered with zeros outside the block and neither
       update taps nor count in the cost.
     - Bit-exact comparison of taps and costs in every bench run.
   * - R9
     - The 256 x 128 and 64 x 256 macros have no write mask, so a 32-bit
       register write into a trial row, or a per-pass cost into the tap
       store, would overwrite the rest of the row.
     - minor
     - Read, merge and write back for register writes into trial rows.
       Per-pass costs stay in flops until the row is written with the taps.
     - Bench run ``collisions`` writes single trial words and reads back
       their neighbours.
   * - R10
     - If the final revision resets both peaking taps to zero, every cost is
       zero and hypothesis 0 wins for base firmware.
     - minor
     - Reset the main tap to 1.0 (0x20) and the outer taps to 0, with the
       multiply by 1.0 exact.
     - Not built yet. The final revision's test set reruns the base cases
       and expects bit-identical results.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With the fibre rotating the polarization by 45 degrees and centre
       taps on both outputs, each output starts midway between the two
       tributaries. In a large share of random 16QAM blocks both outputs
       move to the same tributary, both costs are low, and the main
       equalizer receives a nearly singular tap matrix.
     - serious
     - At the start of every pass after the first the Y output's taps are
       set from the X output's (``hYY[t] = conj(hXX[TAPS-1-t])``,
       ``hYX[t] = -conj(hXY[TAPS-1-t])``). A copy after pass 0 alone left 2
       of 60 blocks collided, because the X output had not yet moved. With
       the copy at every boundary, none of 260 blocks collides at the reset
       values. At ``RADIUS`` = 0x0C00, 12 of 200 still do, and the least
       polarization separation falls from 17.4 to 15.0 dB.
     - ``model/tests/test_singular.py`` (zero collisions over 60 and 200
       blocks, seen to fail with the pass-0 rule). Lane unit bench and every
       bench run compare taps bit for bit, which includes the rule.
   * - S2
     - Masking ``reg_ack`` with a synchronized copy of ``rst_n``: access A
       is acknowledged, a short ``rst_n`` pulse masks ``reg_ack`` for one
       ``reg_clk`` cycle, the requester drops and raises request B, and the
       still-high acknowledge of A is taken as B's. A read then returns A's
       data.
     - serious
     - The reset copy only delays a rise of ``reg_ack``. Once high,
       ``reg_ack`` stays high until the synchronized acknowledge falls.
     - Bench run ``reset_access`` (a 4-edge pulse after an acknowledge at
       twelve offsets). Unit bench of the crossing, seen to fail on the
       masking rule.
   * - S3
     - Eight complex 16 x 16 products at about 500 to 1,000 cells per real
       multiplier are 16,000 to 32,000 cells, the whole top estimate, before
       the delay flops and butterflies.
     - moderate
     - Twiddles are 12 bits with 10 fraction bits, and the hardware may form
       each complex product with three multipliers, since the specification
       defines the exact product rather than its circuit.
     - Cell counts of the first synthesis against the size limit, in
       ``runs/``.
