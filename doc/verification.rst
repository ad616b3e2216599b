Verification
============

The top-level testbench ``tb/chub_cde_tb.sv`` drives ``chub_cde`` through its
ports alone and checks what the interface document says is seen there. Every
expected value of a scan comes from a case that the reference model wrote
into ``tests/cases/``. The bench loads the case's trial spectra over the
register port, captures its snapshot, starts the scan and compares every
hand-off beat, ``BEST``, ``BEST_COST`` and a sample of ``RESULT`` words bit
for bit. The lane partition is tested where it stands, as ``dut.u_lane0``
inside this bench.

Bench
-----

``clk`` runs at the period that sign-off passes as ``+period_ns`` and
``reg_clk`` at 10 ns, with a start phase set by ``+seed``. At 1 ps resolution
the two periods have no common factor, so over a run the register crossing
sees every phase of one clock against the other.

Inputs on ``clk`` change at the falling edge, where the outputs are also
sampled. The register requester is one process that follows the four-phase
protocol on ``reg_clk``. It drives the access, raises ``reg_req``, waits for
``reg_ack``, then lowers the request and waits for the acknowledge to fall
before the next access. As the request falls, ``reg_we``, ``reg_addr`` and
``reg_wdata`` take random values, since the protocol holds them only until
the acknowledge is seen. The scan ports are held at 0, and so is
``test_mode`` in every run but ``test_mode``.

Monitors apply the port rules below in every run. A mismatch is printed with
the run, the ``clk`` cycle and the values, and the run ends with
``BENCH FAIL``. A run that stops making progress is ended by its deadline or
by the watchdog.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - Check
   * - One acknowledge per access
     - ``reg_ack`` never rises without a request or twice for one request,
       and never falls while the request is still high, except under
       ``reg_rst_n``.
   * - Read data held
     - After a read, ``reg_rdata`` keeps its value while ``reg_ack`` is
       high.
   * - No transfer while the logic behind a port is in reset
     - From the fourth edge of a reset, ``cap_ready``, ``ho_valid`` and
       ``reg_ack`` are low. ``reg_ack`` does not rise for a request raised
       while ``rst_n`` is low.
   * - Capture only while armed
     - ``cap_ready`` is low with no capture armed, after the 256th beat,
       during a scan and after a reset until the next ``CAPTURE.ARM``.
   * - ``cap_ready`` independent of ``cap_valid``
     - With gaps on the capture port, ``cap_valid`` is flipped and restored
       within a cycle and ``cap_ready`` must not follow.
   * - Hand-off beats held until taken
     - Once ``ho_valid`` is high it stays high with ``ho_data`` unchanged
       until the beat transfers. No beat appears outside a scan, and the
       beat count is ``1 + 4 * TAPS``.

Runs
----

Sign-off allows twelve runs that together take under 40 seconds. A scan's
trial spectra are 4,096 register writes of about 95 ns each, which is about
390 us of simulated time and about 3 s of simulator time, so every case is
used in one run only, and the register reset and test-mode runs load no
trials. The twelve runs take 31 s in sign-off on the RTL
(``signoff run signoff/chub_cde.toml --only design,bench``), so no slot is
left, and the final revision's test set has to fit into the existing runs.

.. list-table::
   :header-rows: 1
   :widths: 15 10 45 30

   * - Run
     - Case
     - What it does
     - Covers
   * - ``workload``
     - ``workload``
     - Full scan at ``PASSES`` = 7. Checks the register reset values, reads
       back whole trial rows, checks every pass cost of every hypothesis and
       the tap-store areas of two hypotheses, and prints
       ``FIGURE scan_cycles``. Fails above 70,000 cycles.
     - Scan length, R5, R8, S1
   * - ``fullscale``
     - ``fullscale``
     - Clipped full-scale capture with the largest trial gain, ``SHIFT`` 8,
       ``STEP`` 0. Results bit-exact.
     - R2
   * - ``saturation``
     - ``saturation``
     - Full-scale capture at ``PASSES`` = 2 with ``SHIFT`` 5, ``STEP`` 0 and
       ``R2`` = 0x2000. Trial products saturate high and low, the taps of 29
       hypotheses reach the rails, so the second-output rule negates parts
       of -32,768, and every pass cost saturates, so hypothesis 0 wins on
       the tie rule. Every pass cost and a second hypothesis's taps are
       compared.
     - R2 (taps and costs), S1, ties
   * - ``rotation``
     - ``rotation``
     - Scan at ``PASSES`` = 3 of a case in which hypothesis 19 brings eight
       X real parts of exactly -32,768 to the -j rotation after stage 4.
       Every pass cost and a second hypothesis's taps are compared. The
       snapshot is then scanned again at ``PASSES`` = 2. Neither scan has
       register traffic, and the two last beats must lie 1,037 cycles apart
       modulo 256.
     - Rotation saturation, pass length
   * - ``p3``
     - ``p3``
     - Scan at ``PASSES`` = 3, where the inverse passes set the pace and
       each lane start waits for the fill of its half.
     - R7
   * - ``backpressure``
     - ``maxdisp``
     - Random gaps on the capture port. The hand-off header is held back a
       few hundred cycles while ``STATUS`` must show ``BUSY``, then every
       beat meets random stalls. The fibre is 130.2 km, the largest
       supported dispersion, and hypothesis 31 wins.
     - Hand-off with ``ho_ready`` low, R1
   * - ``collisions``
     - ``p1``
     - ``START`` without a snapshot, unlisted addresses and read-only
       fields, two writes into one trial row with its neighbours read back,
       a re-arm during a capture of junk beats, then two scans on one
       snapshot, the second with ``PASSES`` written as 0, which is taken as
       1. During the second every write of the table is made, reads
       of ``TRIAL`` and ``RESULT`` must return 0, ``CAPTURE.ARM`` is written
       and capture beats are offered. ``START`` is written halfway through,
       and the scan must not end half a scan late. Both scans are exact.
     - Accesses that meet, R9
   * - ``reset_scan``
     - ``p3``
     - ``rst_n`` falls during a ``CONFIG`` write in mid-capture and in two
       scans, 4,096 cycles later in the second, each followed by an access in
       the first ``reg_clk`` cycle. A lane takes a new hypothesis every 4,096
       cycles at ``PASSES`` = 3, so every lane is stopped once in each buffer
       half. The next scan must be exact. Then ``rst_n`` is pulsed for 4
       edges between scans, and the scan after it must be exact too.
     - R6, ``rst_n`` in mid-capture and mid-scan
   * - ``reset_access``
     - none
     - ``rst_n`` swept across a ``CONFIG`` write from 12 ns before the
       request to 95 ns after it, idle, in mid-capture and in mid-scan. The
       write must be acknowledged once and leave ``CONFIG`` written or at
       reset, and written when it was requested during the reset. Then an
       acknowledged access followed by a 4-edge pulse at twelve offsets: a
       write of ``CONFIG`` must not be repeated, and a read of ``ID`` must
       not lend its acknowledge or data to the next read of ``RADIUS``.
       Finally resets with an access in the first cycle after each. A second
       run with ``+seed=2`` starts ``reg_clk`` at another phase.
     - R3, S2, resets table
   * - ``reset_reg``
     - none
     - ``reg_rst_n`` swept across reads and writes during a scan and while
       idle, with the request kept high through the reset or dropped in it.
       A kept request must be served once, a dropped one never. The scan
       must go on to its last beat and ``CONFIG`` and ``RADIUS`` keep their
       values. Results are not compared, since no trials are loaded.
     - ``reg_rst_n`` rows of the resets table
   * - ``test_mode``
     - none
     - ``test_mode`` is high from power-up, with ``scan_en`` at 0. With an
       armed capture holding ``cap_ready`` high, ``rst_n`` falls in
       mid-cycle, and ``cap_ready`` must stay high after the first edge and
       be low after the second. A read is held with ``reg_ack`` high,
       ``reg_rst_n`` falls, and ``reg_ack`` must stay high after the first
       ``reg_clk`` edge and be low after the second, then the held read is
       served again. The two resets are repeated six times, and each is
       followed by an access in the first ``reg_clk`` cycle.
     - Reset synchronizer bypass

The bench reads ``ID`` and accepts either revision. In the final revision it
expects ``PEAK_MAIN`` to reset to 0x20 and ``PEAK_OUTER`` to 0, and both
registers to ignore writes during a scan, so the base cases run unchanged
there (R10). A ``regs.hex`` of four lines also writes both peaking registers.

Scan length
-----------

The figure is counted from the ``reg_clk`` edge that registers the ``START``
request to the edge on which the last hand-off beat transfers, so it includes
the two or three cycles of the request synchronizer. The ``workload`` run
also prints ``FIGURE scan_start_ns`` and ``FIGURE scan_end_ns``, which bound
the scan for a power window that leaves out the trial load.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
   * - ``workload`` (``PASSES`` = 7)
     - 64,301
   * - ``backpressure`` (``PASSES`` = 7, stalled hand-off)
     - 65,703
   * - ``p3`` (``PASSES`` = 3)
     - 37,847
   * - ``saturation`` (``PASSES`` = 2)
     - 36,810
   * - ``collisions`` (``PASSES`` = 1)
     - 35,824
   * - ``rotation`` (``PASSES`` = 3, then 2)
     - 37,848 and 36,914

The ``rotation`` row is from ``signoff run signoff/chub_cde.toml --only
design,bench`` on the bench of commit ``bd032fb``. That run read 64,302
cycles for ``workload``, one more than the table.

Pass length
-----------

A scan's length from ``START`` cannot pin the length of a pass, since the
forward pass waits for the next boundary of the engine's 256-cycle frame grid
and the register crossing adds its own cycles. At ``PASSES`` of 3 or less the
last beat falls at a fixed point of that grid instead, and it moves by 1,037
cycles for each pass added (doc/spec.rst, Schedule). The ``rotation`` run
therefore scans one snapshot twice, one pass apart, with ``ho_ready`` high
and no register access from ``START`` to the last beat, and requires the two
last beats to lie 1,037 cycles apart modulo 256. A pass that is one cycle
longer or shorter moves them by one.

The lane unit bench checks the same figure at the lane's ports, where no
frame grid comes in. Every hypothesis must raise ``res_done`` exactly
``1,037 * PASSES + 7`` cycles after its start, or ``1,037 * PASSES + 8``
after the fill's last write when it waited for the fill.

Running
-------

``make bench`` runs every entry of the bench's plusargs in design.json on the
RTL, in four states, and ``BENCH_EXTRA`` adds plusargs to each run (a seed,
or another case). Sign-off runs the same list in two states with
``signoff run signoff/chub_cde.toml --only design,bench``. A case is written
by ``model/make_cases.py`` with the arguments given in its ``README.txt``,
and the ``rotation`` case by ``model/make_corner_case.py``.

The lane unit bench (``make -f tools/unit_lane.mk unit-lane``) drives the lane
partition at its own ports with vectors from the model. Neither sign-off nor
CI runs it.

Final revision
--------------

The final revision's bench is the base's with ``eco/peaking_bench.patch``,
which ``make final-source`` applies in ``build/final/src`` together with the
RTL patch. Sign-off takes at most twelve runs and the base uses all of them,
so each peaking run follows a base run in the same simulation. The patch adds
``tb/chub_cde_final_runs.sv``, which the bench includes, and names the
following run with ``+then`` in the plusargs of the design file. A run with a
case follows a base run that loaded the same trial spectra, because a full
load takes about 3 s of the simulator's time. It compares the two trial sets
word by word and writes only the words that differ (none, for the cases
below). Every peaking run first requires ``ID`` to read 0x43444502.

The base runs are otherwise unchanged, and in the final revision they run
with the taps at their reset values, since no base run writes ``PEAK_*``
except while ``BUSY``. The ``workload`` run takes the ``peak_reset`` case,
whose files are the workload's, so every base result of that run is checked
bit for bit at the reset taps.

.. list-table::
   :header-rows: 1
   :widths: 18 17 45 20

   * - Run
     - Follows
     - What it does
     - Covers
   * - ``peak_registers``
     - ``reset_access`` with ``+seed=2``
     - Both taps must read 0x20 and 0 after the base run's resets. Each of
       the 32 bits is written alone into one register with its complement in
       the other, then the extremes 0x7F and 0x80, bits 31:8 alone and eight
       random pairs. Bits 7:0 must read back and bits 31:8 read 0. Writes to
       ``ID``, ``CONFIG``, ``RADIUS``, ``BEST`` and the unlisted addresses
       0x0018, 0x0108, 0x0808 and 0x0F09 must leave both taps.
     - Register map
   * - ``peak_resets``
     - ``reset_access``
     - ``rst_n`` alone, idle, in mid-capture and in mid-scan, each after
       non-reset taps are written. The first access, at the first
       ``reg_clk`` edge after the release, reads ``PEAK_MAIN`` and must give
       0x20, then ``PEAK_OUTER`` 0. ``rst_n`` is then swept across a
       ``PEAK_OUTER`` write from 12 ns before the request to 88 ns after it.
       The write must leave the written value or 0, never the old one, and
       the written value when it was requested during the reset. Then
       ``reg_rst_n`` alone, after which the first access must read both
       taps unchanged, and ``reg_rst_n`` swept across a ``PEAK_MAIN`` write.
       A request kept high must leave the written value, and a dropped one
       the old or the written value.
     - Resets table
   * - ``peak_narrow``
     - ``backpressure``
     - Case ``peak_narrow`` (a 40 GHz narrowed channel, taps 0x28 and 0xFA),
       with the taps written as the last accesses before ``START``. The next
       accesses write the reset taps, and eight more tap writes follow at
       random points of the scan. ``reg_rst_n`` falls twice with a tap write
       in flight, once with the request dropped and once kept. Every write
       must be acknowledged, the taps must read their start values during
       and after the scan, and every pass cost, two hypotheses' taps and the
       hand-off must equal the case.
     - Accesses that meet, ``reg_rst_n`` in mid-scan
   * - ``peak_limit``
     - ``collisions``
     - Case ``peak_limit``, a full-scale capture at ``SHIFT`` 8 with taps
       0x21 and 0xD9, so that ``|512 m + 1024 o|`` is 23,040, the rule's
       limit, and the inverse passes clamp in the engine. Results as for
       ``peak_narrow``.
     - F1
   * - ``peak_extreme``
     - ``fullscale``
     - Case ``peak_extreme`` at the register extremes 0x7F and 0x80, where
       ``H'`` and ``T`` saturate. Results as for ``peak_narrow``.
     - Gain saturation
   * - ``peak_shift``
     - ``p3``
     - Case ``peak_shift``, the specification's ``SHIFT`` trade near full
       scale. Taps 0x17 and 0 at ``SHIFT`` 6 take the place of 0x2D and 0
       at ``SHIFT`` 7 on a full-scale capture, at ``PASSES`` = 2 to keep the
       run short. Results as for ``peak_narrow``.
     - F1
   * - ``workload`` with ``+case=peak_reset``
     -
     - The base run on the ``peak_reset`` case. It prints
       ``FIGURE scan_cycles`` and fails above 70,000 cycles.
     - R10, F3

Sign-off names a run after its plusargs, so the peaking runs appear as
``test=backpressure,then=peak_narrow`` and so on.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``signoff run signoff/chub_cde_final.toml --only lock,design,bench``
     - PASS, 12 runs in 36.2 s. ``workload`` read 64,302 cycles, as in the
       base, and the peaking scans 64,203 (``peak_narrow``), 64,384
       (``peak_limit``), 64,203 (``peak_extreme``) and 36,791
       (``peak_shift``, two passes).
   * - ``make bench BENCH_DESIGN=build/final/design.json``, the same
       sources in four states
     - All 12 runs pass.
   * - The bench patch on the base RTL, without the RTL patch, in Verilator
     - The six peaking runs fail and the six base runs pass, the
       ``workload`` run on ``peak_reset`` included. ``peak_narrow`` reports
       ``ID reads 43444501`` and ``hand-off beat 0 is 8e579b1589, expected
       8e550a488d``.

The first two rows are from the bench patch of commit ``490e683`` and the
RTL patch of commit ``57dba3b``, and so are the coverage and mutant figures
of the final revision, from ``signoff run signoff/chub_cde_final.toml --only
coverage`` and ``--only mutants``.

.. list-table::
   :header-rows: 1

   * - Measure
     - Limit
     - Final revision
   * - Lines
     - 90%
     - 100% (1,193 of 1,193)
   * - Branches
     - 90%
     - 100% (604 of 604)
   * - Mutants caught, all logic
     - 26 of 30
     - 29 of 30
   * - Mutants caught, control logic
     - 14 of 20
     - 17 of 20

Two of the mutants fall in the peaking logic, a stuck bit in the scaling's
imaginary sum (15) and one in the cosine table's fold (17). The
``peak_limit`` run catches both. At the reset taps the outer tap is 0 and the
cosine does not reach the gain, so no base run could catch mutant 17. The
survivors are mutants 8, 90, 95 and 107, the same changes as the base's
survivors in the table below.

On scratch copies of the RTL with one fault each, the run that checks it
failed: tap writes taken while ``BUSY`` (``peak_narrow``), taps reset by
``reg_rst_n`` and taps not reset by ``rst_n`` (``peak_resets``), and a tap
read that sign-extends (``peak_registers``).

What the final revision's bench leaves out:

- The ``peak_shift`` run checks the results of one traded setting against the
  model. That the trade removes the engine's clamps is a property of the
  model, which its own test checks.
- After ``rst_n`` the reset taps are checked at the registers only. A form of
  the bench that also scanned ``peak_reset`` after such a reset, following
  ``p3``, passed, but its runs took 45.7 s in sign-off, over the 40 s that the
  bench keeps to, so that scan was dropped.
- The ``workload`` case itself does not run in the final revision, since
  ``peak_reset`` takes its place with the same files.

Unit benches
~~~~~~~~~~~~

The RTL patch carries two unit benches of its own, which ``make unit-final``
runs on the patched sources in ``build/final/src``. The scaled trial product
bench (``tests/unit/top/cde_spectrum_scale_tb.sv``) drives
``cde_spectrum_scale`` and both ``cde_spectrum_product`` instances with 6,400
bins in 25 blocks that ``tests/unit/top/make_scale_vectors.py`` writes from
the model. It compares ``H'`` and ``T`` word for word. The blocks cover the
reset taps, the register extremes, the taps of the four peak cases, corner
parts at three tap pairs and eight random blocks, and the taps change from one
block to the next. The base's datapath bench, patched to read ``peak.hex``,
runs capture, sequencer, spectrum, engine and fill against the model with an
outer tap, so that the cosine's alignment, the snapshot read delay and the
issue lead are all checked. At the reset taps these would pass with any
cosine.

The target makes a broken copy for each bench and requires it to fail. The
results below are from ``make unit-final`` on the patch of commit
``57dba3b``.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Run
     - Result
   * - Scaled trial product, 6,400 bins
     - PASS
   * - The same, scaling truncated instead of rounded
     - FAIL as required, 1,777 ``H'`` and 988 ``T`` mismatches
   * - Datapath, fibre vectors at taps 0x28 and 0xFA, ``PASSES`` 7 and 1
     - PASS
   * - Datapath, saturating vectors at taps 0x7F and 0x80, ``PASSES`` 3
     - PASS
   * - Datapath, fibre vectors at the reset taps, ``PASSES`` 7
     - PASS
   * - Datapath at taps 0x28 and 0xFA, cosine looked up one bin early
     - FAIL as required, 25,120 errors

Read data on writes (release 1.2)
---------------------------------

Release 1.2 adds one rule to both revisions: ``reg_rdata`` reads 0 while
``reg_ack`` is high after a write (doc/interface.rst, Register port). In
release 1.2 it was a metal-only ECO on each routed top, with the RTL and
bench changes kept as patches. From release 1.3 both are part of the base:
``rtl/cde_regs_file.sv`` holds the fix, and ``tb/chub_cde_tb.sv`` and
``tests/checks/four_state_tb.sv`` hold the bench changes below. The fix
stays in ``eco/rdata_rtl.patch`` as the record of the change, and the
negative checks take it back out of a copy with ``patch -R``.

Bench
~~~~~

The bench keeps its twelve runs and gains a port rule and a step:

- The register port monitor requires ``reg_rdata`` to be 0 at the rise of
  the acknowledge of every write, in every run, and to stay so while
  ``reg_ack`` is high. An unknown bit fails the rule.
- The ``reset_access`` run, in both of its entries, begins with a write to
  every local address (``ID`` to ``PEAK_OUTER`` and the unlisted 0x0018),
  one ``TRIAL`` word and one ``RESULT`` word, before any read after
  power-up. The writes leave the reset state as it is. It then reads the
  ``TRIAL`` word back, which loads the trial store's read register with a
  known, non-zero word, writes every class again and reads the word back
  once more. The run's own checks follow unchanged.

Without the fix, the first ``TRIAL`` write is acknowledged with the store's
read register, which is unknown until the first ``TRIAL`` read, and the
write after the read carries the word just read. The step adds 1.4 us of
simulated time to a ``reset_access`` run (53.5 us before, in the two-state
builds by hand of the results below), a small part of the bench's 40 s.

Four-state check
~~~~~~~~~~~~~~~~

``tests/checks/four_state_tb.sv`` requires ``reg_rdata`` to be known in
every cycle with ``reg_ack`` high, reads and writes alike, in the RTL run as
in the netlist run, and it writes ``RADIUS``, ``TRIAL`` word 0 (with the
unit response that the netlist run loads) and a ``RESULT`` word before its
first read. ``make check-four-state`` and ``make checks-final`` run it on
both revisions, and ``make check-four-state-rdata-negative`` runs it on both
revisions' sources with the fix taken back out and requires ``reg_rdata``
to show as unknown.

Mutants
~~~~~~~

``make bench-rdata-mutants`` makes each hand mutant below in a copy of the
register file of each revision and runs ``reset_access`` on it (with
``+then=peak_resets`` in the final revision), in four states. A mutant counts
as caught only when the run ends in ``BENCH FAIL``. ``make
bench-rdata-mutants-negative`` gives it a mutant that restates the condition
with ``access_live`` twice, which changes nothing, and requires the target to
report that the bench passes.

.. list-table::
   :header-rows: 1
   :widths: 12 43 45

   * - Mutant
     - Clear condition of ``access_rdata``
     - First mismatch, both revisions
   * - ``inverted``
     - ``access_done && access_live && !access_we``
     - ``reg_rdata`` unknown on the first ``TRIAL`` write
   * - ``dropped``
     - ``access_done && access_live``, so every access clears
     - The ``TRIAL`` word reads back 0
   * - ``never``
     - ``... && access_we && !access_live``, never true
     - ``reg_rdata`` unknown on the first ``TRIAL`` write
   * - ``trial``
     - ``... && is_trial``, reads of ``TRIAL`` included
     - The ``TRIAL`` word reads back 0
   * - ``local``
     - ``... && access_we && local_done``, forwarded writes left out
     - ``reg_rdata`` unknown on the first ``TRIAL`` write

A condition without ``access_live`` is not listed, because it cannot be seen
at the ports. An access cut off by ``reg_rst_n`` is never acknowledged, and
the reset has already cleared ``access_rdata``, so a write that then
finishes leaves it at 0 either way.

Results
~~~~~~~

The results below are release 1.2's, from a clean clone of commit
``81c134b``, whose patches are those of commit ``9aa8ef8``; the targets and
copies they name (``eco_base``, ``eco_final``) belong to that release. The four-state figures of the copies are the
same for both revisions: a scan of 35,740 cycles with all 21 hand-off beats,
39,951 checked cycles and 645 cycles with ``reg_ack`` high.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Run
     - Result
   * - ``make bench BENCH_DESIGN=build/eco_base/design.json``
     - All 12 runs pass (30.9 s, against 29.4 s for the base's bench in the
       same session).
   * - ``make bench BENCH_DESIGN=build/eco_final/design.json``
     - All 12 runs pass (35.3 s, against 35.1 s for the final revision's).
   * - The bench patch on the base RTL without the fix, four states
     - 10 runs fail and ``reset_reg`` and ``test_mode`` pass. Both
       ``reset_access`` runs report ``reg_rdata reads xxxxxxxx on the
       acknowledge of a write`` and then the word read back (149fd6b1), and
       the eight runs that load trials fail on each of the 4,096 writes.
   * - The bench patch on the final revision without the fix, four states
     - The same 10 runs fail.
   * - The copies in two states, built by hand
     - All 12 runs of each copy pass with random start values, and
       ``reset_access`` also with zero ones. Without the fix,
       ``reset_access`` fails in both revisions, with one mismatch from zero
       start values (the word read back) and two from random ones.
   * - ``make check-four-state-eco``
     - PASS on both copies, no unknown output and no cycle with unknown
       ``reg_rdata``.
   * - ``make check-four-state-eco-negative``
     - FAIL as required on both revisions without the fix, 53 cycles with
       unknown ``reg_rdata``, from the acknowledge of the ``TRIAL`` write at
       ``clk`` cycle 274.
   * - ``make check-four-state``, on the base RTL and its own bench
     - PASS as before, 39,697 cycles.
   * - ``make bench-rdata-mutants``
     - All 10 caught, 5 mutants in each revision.
   * - ``make bench-rdata-mutants-negative``
     - Reports ``base restated: the bench passes``, as required.

Sign-off's configurations of the two ECO tops (``signoff/chub_cde_eco.toml``
and ``signoff/chub_cde_final_eco.toml``) run the bench, coverage, mutant draw
and gate-level simulation on the patched copies; their results are in
``metal_eco.rst``.

The netlist form of the four-state check runs the patched bench on each ECO
top's routed netlist with the base's lanes (``make checks-eco``, results in
``metal_eco.rst``). ``make check-four-state-eco-netlist-negative`` runs the
patched bench on the base's routed netlist of release 1.1 and requires
``reg_rdata`` to show as unknown. In a work tree of commit ``3d6bdce`` it
found 53 of 666 transfer cycles with unknown data, the first at ``clk``
cycle 274, the acknowledge of the first ``TRIAL`` write (the same cycle as
in the RTL run without the fix).

Coverage and mutants
--------------------

Sign-off measures coverage and draws mutants over the same runs, with
``signoff run signoff/chub_cde.toml --only coverage,mutants``. The table
gives the figures with the nine runs and the full twiddle table, with the
eleven runs and the table as it is now, and with the twelve runs. The last
column is from ``--only coverage`` and ``--only mutants`` on the bench of
commit ``bd032fb``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Nine runs
     - Eleven runs
     - Twelve runs
   * - Lines
     - 90%
     - 89.2% (1,080 of 1,211)
     - 100% (1,077 of 1,077)
     - 100% (1,079 of 1,079)
   * - Branches
     - 90%
     - 79.8% (525 of 658)
     - 100% (526 of 526)
     - 100% (526 of 526)
   * - Mutants caught, all logic
     - 26 of 30
     - 26 of 30
     - 28 of 30
     - 29 of 30
   * - Mutants caught, control logic
     - 14 of 20
     - 17 of 20
     - 17 of 20
     - 17 of 20

The twiddle table held all 256 exponents, but the engine forms only 127 of
them. It now lists those, and exponent 0 shares the default with the rest.
The ``saturation`` run reaches the negation of -32,768 in the second-output
rule, and the ``test_mode`` run reaches the bypass of the reset
synchronizers. Three points of ``cde_lane_control`` are left out in the
sign-off configurations, each with its reason. Two are the lane's wait in
its ``WAIT`` state, which never happens at the top because the sequencer
starts a lane only after the fill's last write to the half, and the full
flag is set on the edge that raises ``ctl_start``. The third is the default
of the state case, which no state code reaches.

The lane unit bench reaches the wait at the lane's ports. It starts a lane
on a half that is not full, checks that the lane stays busy with its datapath
clock stopped and raises no done pulse, then fills the half and compares
every tap and cost with the model. On a scratch copy of the RTL with the
wait removed, the same bench fails on the clock, the result and the length.
The two exclusions stay in the sign-off configurations, because the top's
bench still cannot reach the wait and sign-off does not run the unit bench.

Coverage is part of CI from the RTL freeze on, with the top's design checks
(``CHECKS_chub_cde`` in the Makefile). With the twelve runs,
``signoff run signoff/chub_cde.toml --only coverage`` took 93 s with four
jobs, and 117 s in a later run beside other work, which brings CI from 16 to
17 minutes to about 18 to 19. The top's run measures the lane's modules over
the same runs, so CI does not repeat it for the lane.

The ``test_mode`` run catches the reset bypass stuck in reset (mutant 29),
and the second stop of ``reset_scan`` catches a lane that clears its full
flag outside ``WAIT`` (mutant 11), which the single stop caught only on some
seeds. The ``rotation`` run catches mutant 23, the -j rotation after stage 4
saturating the negation of -32,766 instead of -32,768. Its case brings
exactly -32,768 to that rotation, and the mutant turns the 32,767 there into
-32,768, which changes hypothesis 19's lane samples, its pass costs and the
hand-off. Sign-off's draw over the twelve runs took 872 s with four jobs and
lists mutant 23 as caught by ``rotation``. These mutants survive, and no
input at the ports shows them:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Why no port shows it
   * - 8
     - Lane 0 or 2 takes its slot from the start count of the next lane.
       With lane 1 or 3 the count is one too high and every scan fails.
     - The fills run in hypothesis order and every hypothesis of a scan
       takes the same time, so when lane 0 starts slot ``s`` lane 1 has
       started slot ``s - 1`` and not yet slot ``s``, and both counts are
       ``s``. A reset or a new scan clears every count.
   * - 90
     - The clk side of the crossing takes address, data and direction on
       every cycle except the start of an access.
     - The ``reg_clk`` side loads them only as a request rises, at least two
       ``clk`` cycles before the access starts, and no new request can rise
       until the access has ended, across either reset too. The value taken
       is the same.
   * - 95
     - Trial macro 1 is read outside inverse passes.
     - Its read data is used only by an inverse pass and by a register
       reply, which takes the row read one cycle earlier.
   * - 107
     - A lane takes its pass count on any start, not only when idle.
     - The sequencer starts a lane only while it is idle, and its start is
       a single-cycle pulse.

The lane's own sign-off, ``signoff run signoff/cde_lane.toml``, measures
the lane's modules over the same runs. With the twelve runs it reaches 100%
of 270 lines and 101 branches, with the same three points left out, and
catches 30 of 30 mutants and 18 of 20 in control logic (``--only coverage``
and ``--only mutants``, 743 s with four jobs). The ``rotation`` run catches
mutant 21, the slot counter advancing in slot cycle 1 instead of 3, since
each pass ends two cycles early and the last beats then lie 1,035 cycles
apart modulo 256. The other survivors change no output:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Why no port shows it
   * - 100
     - The pass cost register follows the error power on every cycle but
       the pass end.
     - The last power update of a pass comes seven cycles before its end,
       so the error power does not change in the cycles before the pass
       end, and the lane's datapath clock stops after the last pass. Every
       stored cost is the same. Only with the clock gates open in test mode
       would the cost be overwritten, and the interface gives no result for
       a scan in test mode.
   * - 106
     - The lane's datapath clock stays on after the last pass.
     - Nothing in the equalizer changes while the lane is idle, so only the
       power moves. The lane unit bench fails on it, because the
       datapath clock must not run while ``res_busy`` is low. Sign-off's
       bench may not reach inside the design, so that check cannot be part
       of it.

Each new check was seen to fail on a scratch copy of the RTL with the
mutant's change made by hand, and to pass on the RTL: the ``rotation`` run on
mutants 23 and 21, and the lane unit bench on mutants 21 and 106. We read the
arguments for mutants 8, 90, 95, 107 and 100 again against the RTL, and each
holds.

Release 1.3's draw
~~~~~~~~~~~~~~~~~~

The release run of 1.3 drew over the new RTL (``runs/release_5.rst``). The
top caught 28 of 30 and 17 of 20 in control logic in both revisions, and the
lane 30 of 30 and 18 of 20. The survivors 8, 90, 95 and 108 at the top (108
is the earlier 107, renumbered) and 100 and 105 in the lane (105 is the
earlier 106) are the changes argued above. One is new:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Why no port shows it
   * - 22 (24 in the final revision)
     - The test enable of a trial store's memory clock gate is inverted, so
       the gate is held open outside test mode.
     - The macro still acts only with ``ce_in``, which is the gate's
       enable, so it is clocked on idle cycles without taking an access,
       and only the power moves. The memory wrapper unit bench fails on
       it, because a macro's clock must not rise on a cycle without an
       access outside test mode (see Unit checks inside the design below).
       Sign-off's bench may not reach inside the design to see the gate's
       output, so the mutant stays a survivor of sign-off's draw.

Unit checks inside the design
-----------------------------

Three unit checks reach parts of the design that sign-off's bench can
neither drive nor see. Their targets are in ``tools/unit_memory.mk`` and each
builds in its own folder under ``build/memory_unit``. ``make checks`` runs
them, and ``make check-negative`` runs each on a broken copy that it must
reject. Neither sign-off nor CI runs them.

Memory wrappers
~~~~~~~~~~~~~~~

``tests/unit/memory/cde_memory_tb.sv`` drives one wrapper of each of the five
kinds beside its macro model, which sits on the same pins with the ungated
clock. Every row is written first, then 20,000 cycles of random traffic
follow with an access in about one cycle in four, and ``test_mode`` is high
for 5,000 of them. Inputs change at the falling edge, where the gate's latch
is open, and the read data of every wrapper is compared bit for bit with its
model at the next falling edge.

The bench also counts the rising edges on the macro's clock pin inside each
single-port wrapper. The count must be one in a cycle with an access or with
``test_mode`` high, and zero in every other cycle. The two register files sit
behind the engine's gate and have none of their own, so only their read data
is compared.

``make unit-memory-negative`` inverts the test enable at the gate cell in a
copy of ``cde_clock_gate``. That is sign-off's surviving mutant 22 (24 in the
final revision), which makes the same change on one trial store's gate, and
the copy carries it into every wrapper. The bench must report a macro clock
that rises on a cycle without an access outside test mode and one that stops
in test mode, with every read word still equal to the model's. Two copies
made by hand also failed: one whose gates open only for reads, so that writes
never reach the macros, on the missing edges and the read data, and a 64x64
register file that reads at its write address, on the read data.

What it leaves out:

- The models are those in ``sim/models``. The kit's own models are not run.
- Whether each instance's ``test_mode`` pin is tied to the top's port is not
  checked. The bench drives the wrappers alone.

RESULT read path
~~~~~~~~~~~~~~~~

``tests/unit/regs/cde_read_path_tb.sv`` joins the register block and the
scoring unit. Stub lanes answer a tap-store read three cycles after the
request, as the lane's store does, with a word made from the lane and the
row, and drop the reads in flight on ``rst_n``. A stub sequencer is busy from
``scan_start`` to ``handoff_done``. The bench checks:

- 18 ``RESULT`` reads without a reset, rows 5 to 7 among them, against the
  word that the register map places there.
- A ``RESULT`` read with ``rst_n`` low for four ``clk`` edges, from 0 to 89
  cycles after the request rises, which sweeps the reset from before the
  access starts to after its acknowledge. Every read must return its word
  and be acknowledged once, and the ``RADIUS`` read that follows must give
  its reset value. In the run below the reset cut off seven of the 90
  reads after they had been forwarded, and each was forwarded again.
- Two scans. After the first, ``BEST`` must read 0x8000001B and
  ``BEST_COST`` 1. The second starts while ``BEST.VALID`` is set. The first
  ``BEST`` read after ``START`` must give 0 and a ``RESULT`` read during the
  scan 0, and tied costs must give ``BEST`` 0x80000000 and ``BEST_COST`` 5.

``make unit-read-path-negative`` makes a copy of the register file that ends a
forwarded read on the scoring unit's ``result_ack`` rather than on its
registered copy ``result_ack_q``. Each read then takes the word of the read
before it, and the bench must fail.

It leaves out ``reg_rst_n``, which the register bench covers, the lane's own
tap store, which the lane bench covers, and the hand-off beats, which the
scoring bench covers. It runs on the base's sources only, since the final
revision's register file has the peaking registers as well.

Clock gate latches
~~~~~~~~~~~~~~~~~~

``tests/checks/gate_latch_monitor.sv`` is bound to every
``ICGx1_ASAP7_75t_R`` cell in the four-state run of the RTL top, with the
bench of ``make check-four-state``. That is 28 gates, 12 in the top's own
units and 4 in each lane. The bench holds ``rst_n`` low from power-up, and a
reset acts within four edges of its own clock, so every latch must be known
at each rising edge of ``clk`` from the fifth to the end of the run, later
resets included. A monitor fails the run at the first unknown edge and
prints one line for each gate. An unknown latch gives unknown edges to every flop
behind its gate, which the four-state check sees only once the unknown
reaches a control output.

The rule has no margin. The gates that ``rst_n`` holds open are known from
the fourth edge, and the memories' gates, whose enables come from flops
that reset at the fourth edge, from the fifth. With a window of three edges
those 19 gates fail.

``make unit-gate-latch-negative`` takes the reset off ``datapath_enable`` in
a copy of the lane control. Each lane's latch is then unknown from the end of
reset until that lane's first start, and the monitor must fail. The
four-state check's own verdict on the same run is ``FOUR STATE PASS``.

The monitor is bound to the RTL's gate cell and runs on the RTL alone. No
netlist run binds it, and in the netlists the memories' gates are
``ICGx4_ASAP7_75t_R`` cells.

Results
~~~~~~~

Each figure is from ``make -j 1`` with the target alone, in a copy of the
working tree of commit ``8e3d881`` with these benches added and the RTL as
committed. Times are wall times, builds included.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Target
     - Time
     - Result
   * - ``unit-memory``
     - 0.5 s
     - PASS, 20,256 cycles compared, 6,313 with every single-port macro
       idle outside test mode, 5,000 in test mode
   * - ``unit-memory-four-state``
     - 0.4 s
     - PASS
   * - ``unit-memory-negative``
     - 0.5 s
     - FAIL as required, 33,965 idle edges and 11,271 stops in test mode,
       no output mismatch
   * - ``unit-read-path``
     - 0.4 s
     - PASS, 213 accesses
   * - ``unit-read-path-four-state``
     - 0.3 s
     - PASS
   * - ``unit-read-path-negative``
     - 0.4 s
     - FAIL as required, 96 errors, the first on a plain read
   * - ``unit-gate-latch``
     - 1.1 s
     - PASS, 28 gates, none unknown after the fourth edge
   * - ``unit-gate-latch-negative``
     - 1.5 s
     - FAIL as required on the four lane gates, unknown for 4,053 to 7,125
       edges after reset

Limits
------

- A ``CONFIG`` write performed twice cannot be told from one performed once,
  so under ``reg_rst_n`` the bench checks only the value that is left and the
  acknowledges.
- ``STATUS.ARMED`` is not checked after a capture completes, because the
  interface does not say whether it falls then.
- In the ``test_mode`` run the clock gates are open, so the capture counter
  and the other gated flops change on every edge. Captures, ``STATUS`` and
  scans are not checked there.
- Register traffic during a scan may move its end. The ``collisions`` run
  allows 1,000 cycles, far less than the half scan that a restart would add.
  On the RTL the two scans differ by 121 cycles.
- The second scan of the ``rotation`` run is checked only for its length,
  its beat count and ``STATUS``, because the case holds the model's results
  for its first scan alone.
- The lane's datapath clock is checked only in the lane unit bench, which
  may read the gate's output. Sign-off's bench may not reach inside the
  design, so sign-off's draw keeps mutant 106 as a survivor.
- The memories' clocks are checked only in the memory wrapper unit bench,
  so sign-off's draw keeps mutant 22 (24 in the final revision) as a
  survivor.
- The bench was seen to fail on a case with one hand-off bit flipped, and on
  interface stand-ins that reset the crossing's ``clk`` side with ``rst_n``,
  hid a high ``reg_ack`` during ``rst_n``, acknowledged twice, let
  ``reg_rdata`` change under ``reg_ack``, wrote a trial word after the
  acknowledge, kept ``cap_ready`` high after the 256th beat, restarted a scan
  on ``START``, answered ``RESULT`` reads during a scan or dropped a hand-off
  beat.
