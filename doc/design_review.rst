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
     - The final revision's bench runs every base run at the reset taps,
       with bit-identical results, and bench run
       ``test=workload,case=peak_reset`` gives the ``peak_reset`` case.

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

Final revision
--------------

The final revision's design (the specification's "Final revision" section,
with the register map, the accesses that meet and the resets of
``doc/interface.rst``) was read against the requirements and the rest of the
specification before its RTL was written. Arithmetic cases were run in the
reference model. Timing and cell figures are from the base top's layout
reports and from synthesis of the named logic alone with the SS libraries and
a 943 ps clock. They are estimates, since no final revision netlist or layout
exists yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The section says the datapath carries ``|P(k)|`` up to 45/32 without
       saturation for any snapshot, but its rule bounds only ``H'`` and
       ``T``. A full-scale snapshot of the model
       (``synthetic.snapshot(80.0, 3, gain=FULL_SCALE_GAIN)`` with
       ``trial_set()``) at ``PEAK_MAIN`` = 0x2D and ``PEAK_OUTER`` = 0, which
       the rule allows, clamps 177 parts in the inverse engine over the 32
       hypotheses, against 2 at the reset taps. With the reset ``CONFIG``
       and ``RADIUS`` hypothesis 19 still wins. Outside the rule, at
       ``PEAK_MAIN`` = 0x7F, hypothesis 7 wins.
     - minor
     - Say that the rule keeps ``H'`` and ``T`` free of clamps and that the
       inverse engine's headroom shrinks by the largest ``|P|``. Where the
       capture runs near full scale, firmware trades ``SHIFT`` for any gain
       above 1 (taps 0x17 and 0 at ``SHIFT`` 6 leave no engine clamp in the
       same case). State that the block does not check the rule and that a
       scan outside it can pick a wrong hypothesis.
     - Bench run ``test=collisions,then=peak_limit`` checks, bit for bit,
       a full-scale capture at the rule's limit whose inverse passes clamp
       in the engine, and ``test=p3,then=peak_shift`` the trade's taps 0x17
       and 0 at ``SHIFT`` 6 on a full-scale capture. A model test checks
       that one step of the ``SHIFT`` trade removes the engine clamps of
       that case.
   * - F2
     - ``make check-four-state-final`` fails on any flop that is unknown
       after the first reset and that no "unknown" row of the table in
       "Registers without reset" names. The final revision adds 264 such
       flops (the two-cycle delay of the snapshot word, 128, the scaling
       partial products, 104, and ``H'``, 32), and the section gives neither
       their paths nor their group. ``H'`` serves X and Y alike, so it
       cannot lie inside either ``u_spectrum.u_product_*`` instance, and the
       check fails on the final netlists.
     - minor
     - Add rows with the new registers' paths. The selected response, the
       partial products and ``H'`` are unknown (macro data, taken only with
       the delayed valid bits). They lie in ``u_spectrum.u_product_scale``,
       under the existing unknown row ``u_spectrum.u_product_*.*``, because
       an unknown row whose registers exist only in the final revision would
       fail the same check on the base netlists. ``C(k')``, ``G(k')`` and the
       delayed snapshot address are known, loaded on every cycle from reset
       registers, the first two behind a gate that is open during reset.
     - ``make check-four-state-final`` on the final revision's netlists,
       with the new rows in the table.
   * - F3
     - The section puts the scan at 63,902 cycles, 2 more than the base's
       estimate of 63,900. The base measures 64,301 cycles in bench run
       ``workload`` (64,302 in sign-off on the bench of commit ``bd032fb``).
       From the same start phase the final revision's scan is as long as the
       base's, or one frame (256 cycles) longer for the 2 phases that miss
       their frame, so ``workload`` can read up to 64,558.
     - minor
     - Derive the figure from the measured base, at most 64,558 cycles for
       the ``workload`` start and 2 cycles more than the base's worst over
       all phases (3 with the issue lead of 9 of F6), both under 70,000.
     - Bench run ``test=workload,case=peak_reset`` on the final revision
       prints ``FIGURE scan_cycles`` and fails above 70,000 cycles.
   * - F4
     - The section says the top's chains hold about 725 flops outside chain
       0. The stitching parts the ``clk`` flops at gaps of more than 40 um,
       which gives a west group of 7,285 flops on 10 chains (longest 729, as
       measured) and the scoring unit's 345 flops on one. All 339 new flops
       lie in the west group, whose chains then hold 763 flops each. The
       limit of 800 still holds.
     - minor
     - Give the longest chain of the final revision from the west group
       and the added flops (763 for 339 flops).
     - The scan shift simulation and the floorplan check on the final
       revision's placed top, with every chain under 800 flops.
   * - F5
     - The documents disagree on the top's utilization. The table of
       ``doc/floorplan.rst`` reads 45.3%, while its own rows (6,639 um2 of
       cells over 14,559 um2 of free area) give 45.6%, and its text puts the
       drop at 49.3%. The specification gives 45.6% and 49.5%. At 0.16 um2 a
       cell the 3,500 cells are 560 um2, which gives 49.4% from the table's
       rows.
     - minor
     - Derive the base figure and the reserve once, in
       ``doc/floorplan.rst``, from one placed run, and quote that figure in
       the specification.
     - ``scripts/check_floorplan`` on the final revision's placed top
       reports its utilization against 56%.
   * - F6
     - The section says every new path is register to register in one
       period. The operand select is combinational from the macro outputs
       to the trial product's first registers, so the scaling multiply of
       cycle 2 starts at the trial macros' read data. Its base version has
       +34.0 ps at SS at the clock-tree stage (snapshot macro to
       ``u_product_x.bin_sum[15]``, 239.8 ps of derated read, 154.4 ps of
       select and buffers and 394.4 ps of 17-bit adder, with the macro
       clocked 88.5 ps after the flop). Synthesis of the 16-way select and
       the 16 x 10 partial products, with the read and that lag as input
       delay, needs about 800 ps of the 943 ps period (met at 800 ps,
       96 ps short at 700 ps), where the base's select and adder meet
       700 ps.
     - moderate
     - Either keep two stages and state this path and its budget in the
       pipeline text, with its layout slack in the run record, or register
       the selected response at cycle 3, move the partial products to 4 and
       ``H'`` to 5, and take an issue lead of 9 (3 of the 256 start phases
       then wait a frame more than in the base).
     - Sign-off setup at SS on the final revision, with the worst path from
       a trial macro into the scaling registers given in the run record.

The other topics were worked through and found sound.

- Widths. ``G(k')`` runs from -196,608 (``m`` = ``o`` = -128 at k' = 0,
  ``P`` = -12) to 196,096, inside 19 bits, and ``H * G`` fits 34 bits before
  rounding. The cosine table equals ``W(k').r`` and keeps its quarter-wave
  symmetry on every entry. At ``G`` = 23,040 a unit-modulus response gives
  ``|H'|`` of at most 23,041.6, and the forward engine's linear bound with
  its own twiddles is 23,170.5 (bin 0), so ``T`` stays at or below 32,586.3,
  under the section's 32,587. At the extreme taps ``H'`` and ``T`` clamp
  through ``sat16``, and every later step saturates as in the base, so no
  value wraps. ``TRIAL`` reads return ``H``, and the hand-off carries only
  saturated lane values.
- Reset values. All 65,536 values of a part give ``H'`` = ``H``, -32,768
  included (``(-536,870,912 + 8,192) >> 14``). ``G`` = 16,384 splits at bit 9
  into 32 and 0. The trial products of all 2,401 operand sets with parts of
  -32,768, -32,767, -1, 0, 1, 16,384 and 32,767 equal the base's.
- Registers and resets. Register accesses are serial, so a tap write cannot
  meet ``START``. Tap writes are ignored while ``BUSY``, which falls only at
  the last hand-off beat, after the last inverse pass. ``rst_n`` alone in a
  scan abandons it and resets the taps with ``CONFIG``. An access that
  waited on it is performed on the reset state, where ``BUSY`` is 0, so a
  tap write is then taken. ``reg_rst_n`` alone leaves the taps and the scan.
  The first access after either reset is served as usual.
- Other timing. The ``8 x 12`` multiply and add of ``G`` meet 500 ps in
  synthesis of that logic alone, and the scaling's partial products from
  registers and its sum, rounding and saturation meet 600 ps. The gain path
  crosses about 190 um from the register block (``CONFIG`` flops near
  y = 200 um in the base layout) to the trial product (near y = 35 um),
  with over 400 ps left for that wire.
- Schedule. With an issue lead of 8 the frame decision falls at engine frame
  position 247 instead of 249. The first inverse pass waits for
  ``snapshot_written``, which the sequencer sees 530 cycles after block 3
  enters the engine (frame position 18, two frames on), so its frame is
  unchanged. At ``PASSES`` of 3 or less the passes run back to back, so the
  last beat keeps its place on the frame grid, and the rotation run's 1,037
  cycles modulo 256 still hold. At 4 or more a fill that misses a frame in
  the two extra cycles still ends over 2,000 cycles before its lane needs
  it, since the lane's other hypothesis takes at least 4,155 cycles and the
  wait, pass and fill about 1,800.
- Area. Synthesis gives 1,608 cells for the scaling and 429 for the cosine
  table and gain, input registers included, under the table's 1,800 and 700.
  At 56% the top can hold 8,153 um2 of cells, 1,514 um2 above the base's
  6,639 um2, or about 9,500 cells at 0.16 um2.
- ``ID`` and the base revision. ``ID`` tells the two revisions apart, and the
  base's ``PEAK_*`` addresses read 0 and ignore writes like any unlisted
  address, so firmware that writes the taps reads 0 back on the base.

Release 1.3
-----------

Release 1.3 makes two structural changes to the RTL after release 1.2's
layout: a clock gate in front of each single-port memory (commit
``65d84a2``), and registers at both ends of the register read path between
the register block and the scoring unit (commit ``d859e96``). Each change was
read against the requirements, the plan, the specification and
``doc/interface.rst``, and was worked through cycle by cycle in the RTL of
both revisions, the final revision's taken from the peaking patches applied
to a copy.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A register read crosses the die in one cycle. In release 1.2's routed
       base top the worst setup at SS is ``u_regs.u_file.result_req`` to
       ``u_score.result_address[1]``, +2.4 ps. The request leaves the
       register block at (61.7, 209.5) um and reaches the address register's
       enable select at (335.1, 120.7) um, 362 um apart along the axes,
       through 21 buffers. The read word returns the same way
       (``u_score.word[1]`` to ``u_regs.u_file.access_rdata[1]``, 292 um,
       +60.8 ps), and so do ``BEST_COST`` (``u_score.best_cost[29]`` to
       ``access_rdata[29]``, 294 um, +21.1 ps) and the start
       (``u_regs.u_file.scan_start`` to ``u_score.candidate_valid``, 283 um,
       +28.8 ps). A few picoseconds of layout change make any of them
       fail.
     - moderate
     - Each of these crossings goes from a register at one end into a plain
       register at the other. The scoring unit registers ``scan_start``,
       ``result_req`` and the result address on arrival. The register file
       registers ``result_ack``, the read word and the three ``BEST`` values
       before its read-data select. A ``RESULT`` read takes two ``clk``
       cycles more and ``BEST`` is read one cycle old (``doc/interface.rst``,
       Register port, and ``doc/spec.rst``, Register crossing). Left as they
       are: the lanes' ``res_rd_addr`` and ``ctl_*`` inputs, which a
       register already drives into the hardened lane's port budget, the
       capture port, and ``handoff_done`` into ``scan_done`` and
       ``scan_busy`` (+305.8 and +292.0 ps at SS in release 1.2's sign-off).
       The review found no fault in the change (see below). ``DONE``, the
       fall of ``BUSY`` and the copy of ``BEST.VALID`` now change on one
       edge, where release 1.2 set ``BEST.VALID`` one edge earlier.
     - All 12 bench runs of each revision, the unit benches of the register
       block and the scoring unit, ``make check-four-state``, and sign-off's
       coverage and mutants on the base. A review bench of the register
       block and the scoring unit with stub tap stores, which sweeps a
       4-edge ``rst_n`` pulse across a ``RESULT`` read. The release run of
       1.3 (``runs/release_5.rst``): the top's worst register-to-register
       setup at SS is +31.1 ps in the base and +50.8 ps in the final
       revision, against +2.4 ps on the crossing in release 1.2.
   * - L2
     - Each single-port memory's clock passes a ``cde_clock_gate`` opened by
       the memory's own enable, so that the macros' clock pin energy
       (1.345 pJ an edge) is spent only on access cycles. The three wrappers
       tie the gate's ``rst_n`` to 1 (``rtl/cde_sram_256x128.sv``,
       ``cde_sram_256x64.sv`` and ``cde_sram_64x256.sv``, line 21), so these
       19 gates (7 in the top, 3 a lane) stay closed during reset and their
       latches follow the memory enable. The specification still says that
       every ``cde_clock_gate`` opens while its domain's reset is asserted
       ("Clocks, resets and modes") and that each gate's latch follows an
       enable held high during reset ("Registers without reset"). In the
       four-state run of the RTL the 19 latches are unknown for the first 4
       edges of ``clk`` (to 3.3 ns) against 3 edges for every other gate,
       so each memory's clock pin is unknown on one edge more. Each
       memory's ``ce_in`` is unknown on the same edges, so no access is
       taken then, and the contents are undefined after power-up in any
       case. ``doc/power.rst`` still gives the gate as a change not built,
       with release 1.2's figures, and neither it nor the specification's
       Memories section names the gates.
     - minor
     - No RTL change. The specification states that the memory gates have
       no reset term, because no flop lies behind them and the macro acts
       only with ``ce_in``, and that their latches are unknown at power-up
       until the memory enables are known, for the first four edges of
       ``clk``. The Memories section names each memory's gate and enable,
       and ``doc/power.rst`` gives the change with its power from the
       release run.
     - The 12 bench runs of each revision and ``make check-four-state``,
       with the gates in the RTL. The lane's sign-off on the commit (setup
       +26.8 ps, hold +9.5 ps, 8.98 mW against 17.50 mW). A review
       comparison of the gated 256 x 128 wrapper with an ungated macro. The
       release run of 1.3 (``runs/release_5.rst``): in the lane's and both
       tops' sign-offs the slack (with the gates' enable checks), power,
       equivalence and gate-level simulation checks passed (lane 8.97 mW,
       base 61.61 mW, final 62.10 mW).

The other topics were worked through and found sound.

- Gate enables. Every memory enable is decoded in the cycle from registers:
  the capture buffer's from ``ready_n_q`` and ``read_q`` (``cap_valid``
  reaches neither the gate nor the macro), the snapshot and trial stores'
  from the store, read and access-state registers, the sample buffers' from
  ``fill_valid_q`` and ``read_enable``, the tap store's from
  ``write_enable`` and ``pending``. The gate's latch is transparent while
  ``clk`` is low and closes at the rising edge, so an enable needs only to
  settle before that edge at the gate's clock pin, one level above the
  memory pin, and a change while ``clk`` is high never reaches the macro.
  Sign-off times this as the gate's setup check. The capture memory's gate,
  which the clock balance moves up the tree, keeps a leaf buffer behind it
  that is sized on the ``cap_data`` paths alone, and its enable check is
  left to sign-off, with two registers beside it as its only sources.
- Read data after a cycle without access. The gate's enable is the macro's
  ``ce_in``, so the macro is clocked on exactly the edges at which it takes
  an access, and ``rd_out`` holds after a cycle without access as before.
  Every consumer takes ``rd_out`` in the cycle after its read (window word,
  trial reply and merge, operand select, sample buffer output register,
  tap-store word). The trial merge's read then write, and a write then a
  read, keep the gate open on both edges. The review comparison found no
  difference from an ungated macro over 20,256 cycles, 15,058 of them after
  a cycle without access, with the enable unknown for the first three edges
  and ``test_mode`` raised for 5,000 cycles. A copy whose gate opened only
  for reads gave 15,312 differences. With the kit's own behavioural model,
  which drives ``rd_out`` unknown after a clocked cycle without access, the
  gated wrapper holds the word instead.
- Reset and test mode. An access whose enable is set before a reset edge is
  made at that edge, as in release 1.2, and every memory enable is 0 during
  reset. In ``shift`` and in the ``test_mode`` run the test enable holds the
  gates open, so the memories are clocked on every edge as before. The FFT's
  two register files stay behind the FFT's own gate.
- Read classes. ``TRIAL`` accesses are unchanged. A ``RESULT`` request
  reaches the scoring unit one cycle later and its acknowledge and word
  return one cycle later, rows 5 to 7 included. ``BEST``, ``BEST_COST`` and
  ``BEST.VALID`` are read one cycle old. Local registers, ``PEAK_*`` in the
  final revision, and the read data of 0 on every write are unchanged, since
  a ``RESULT`` write is answered locally.
- Resets in a read. ``rst_n`` clears ``result_req``, ``result_req_q``,
  ``result_pending``, ``result_ack`` and ``result_ack_q``, so no
  acknowledge outlives a reset. An acknowledge that is in its register in
  the first reset cycle is counted once. An earlier reset abandons the read,
  which is made again after the reset on unchanged tap stores.
  ``reg_rst_n`` alone leaves the forwarded read to run to its acknowledge,
  which the port does not see, and a new request waits for it. The review
  bench pulsed ``rst_n`` for 4 edges at each of 90 offsets across a
  ``RESULT`` read. Each read gave one acknowledge and its word, and the
  ``RADIUS`` read after it the reset value.
- Status relations. At ``START`` ``DONE`` clears on the edge that performs
  the write, ``BUSY`` rises one edge later and the copy of ``BEST.VALID``
  clears three edges later, so ``BUSY`` and the last scan's ``BEST.VALID``
  are both set for 2 cycles. The next access starts at least two ``reg_clk``
  cycles after the ``START`` is acknowledged, so no read can see it. In the
  review bench the first ``BEST`` read after the ``START`` of a second scan
  had ``VALID`` at 0, and ``DONE`` was never set while the copy of
  ``BEST.VALID`` was 0.
- Final revision. Its register file differs only in ``ID`` and the
  ``PEAK_*`` registers, and its scoring unit is the base's file.

The review read commits ``65d84a2`` and ``d859e96`` with their layout
scripts, the three wrappers and every memory enable, and the register file
and scoring unit of both revisions. It ran on the RTL of ``d859e96``: the
base's 12 bench runs (``make bench``) and the final revision's 12 on its
patched copy, all passing, the unit benches of the register block and the
scoring unit, ``make check-four-state`` (39,951 cycles, no unknown output),
and three review benches that are not kept in the repository: the wrapper
comparison above, the read bench (seen to fail with 83 errors on a copy of
the register file that counts the unregistered acknowledge), and a monitor
of every clock gate's latch in the four-state run. No synthesis, layout,
sign-off, equivalence or gate-level run was made. The layout changes for
the gates (the tree's gate in place of the leaf buffer, the capture gate's
move and size) were read but not run, and the lane's sign-off figures are
those given with the commit.
