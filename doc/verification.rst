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
the acknowledge is seen. The scan ports are held at 0.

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
     - From the third edge of a reset, ``cap_ready``, ``ho_valid`` and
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
used in one run only and the register reset runs load no trials. The nine
runs take 21 s in sign-off on the RTL, and one slot of the twelve is kept for
the final revision's test set.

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
   * - ``p3``
     - ``p3``
     - Scan at ``PASSES`` = 3, where the inverse passes set the pace and the
       lanes wait on the full flags.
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
     - ``rst_n`` falls during a ``CONFIG`` write in mid-capture and again in
       mid-scan, each followed by an access in the first ``reg_clk`` cycle.
       The next scan must be exact. Then ``rst_n`` is pulsed for 4 edges
       between scans, and the scan after it must be exact too.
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
   * - ``collisions`` (``PASSES`` = 1)
     - 35,824

Running
-------

``make bench`` runs every entry of the bench's plusargs in design.json on the
RTL, in four states, and ``BENCH_EXTRA`` adds plusargs to each run (a seed,
or another case). Sign-off runs the same list in two states with
``signoff run signoff/chub_cde.toml --only design,bench``. A case is written
by ``model/make_cases.py`` with the arguments given in its ``README.txt``.

Limits
------

- A ``CONFIG`` write performed twice cannot be told from one performed once,
  so under ``reg_rst_n`` the bench checks only the value that is left and the
  acknowledges.
- ``STATUS.ARMED`` is not checked after a capture completes, because the
  interface does not say whether it falls then.
- Register traffic during a scan may move its end. The ``collisions`` run
  allows 1,000 cycles, far less than the half scan that a restart would add.
  On the RTL the two scans differ by 121 cycles.
- The bench was seen to fail on a case with one hand-off bit flipped, and on
  interface stand-ins that reset the crossing's ``clk`` side with ``rst_n``,
  hid a high ``reg_ack`` during ``rst_n``, acknowledged twice, let
  ``reg_rdata`` change under ``reg_ack``, wrote a trial word after the
  acknowledge, kept ``cap_ready`` high after the 256th beat, restarted a scan
  on ``START``, answered ``RESULT`` reads during a scan or dropped a hand-off
  beat.
