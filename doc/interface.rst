Chub-CDE interface
==================

Chub-CDE (top level ``chub_cde``) sits between the receiver front end and the
main adaptive equalizer. It takes one snapshot of raw samples over the capture
port, scores 32 trial dispersion values when firmware starts a scan, and sends
the winning value and its equalizer taps over the hand-off port. Firmware
configures it, loads trial spectra and reads results over the register port.

Everything in this document is seen at the ports of ``chub_cde`` and is what
the testbench checks. Bit-exact arithmetic is given in the specification
(``doc/spec.rst``) and in the reference model.

Ports
-----

All ports are on ``clk`` unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 1.06 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset of the ``clk`` domain, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - Register clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Reset of the ``reg_clk`` domain, active low
   * - ``cap_valid``
     - in
     - 1
     - clk
     - Capture beat valid
   * - ``cap_ready``
     - out
     - 1
     - clk
     - Capture buffer accepts a beat
   * - ``cap_data``
     - in
     - 128
     - clk
     - Four T/2 samples
   * - ``ho_valid``
     - out
     - 1
     - clk
     - Hand-off beat valid
   * - ``ho_ready``
     - in
     - 1
     - clk
     - Main equalizer accepts a beat
   * - ``ho_data``
     - out
     - 40
     - clk
     - Tag (39:32) and payload (31:0)
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - Register request
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 14
     - reg_clk
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - Register acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode: reset synchronizers bypassed, clock gates open
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable
   * - ``scan_in``
     - in
     - 36
     - clk, chain 0 reg_clk
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 36
     - clk, chain 0 reg_clk
     - Scan chain outputs

Scan chains 0 to 11 belong to the top's own logic. Chains ``12 + 6l`` to
``17 + 6l`` are the six chains of lane ``l``. Chain 0 holds the ``reg_clk``
flops and shifts on ``reg_clk``. In the RTL the scan outputs are
driven low, and the chains are stitched in the layout. ``test_mode`` and
``scan_en`` must be 0 in functional operation.

Sample format
-------------

A sample is one T/2 instant of both polarizations, 32 bits, each part a signed
8-bit two's complement integer.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - XI
   * - 23:16
     - XQ
   * - 15:8
     - YI
   * - 7:0
     - YQ

A capture beat holds samples ``4b`` to ``4b + 3`` of the snapshot, sample
``4b + i`` in bits ``32i + 31`` to ``32i``. The first beat after the capture is
armed is beat 0.

Capture port
------------

The capture port is a valid/ready interface. A beat transfers on a rising edge
of ``clk`` at which both ``cap_valid`` and ``cap_ready`` are high.

- ``cap_ready`` rises before the ``reg_ack`` of the write that arms a capture
  and stays high until the 256th transfer. It falls in the cycle after that
  transfer and is low at all other times.
- A capture is armed by a write of 1 to ``CAPTURE.ARM``. Arming clears
  ``STATUS.SNAPSHOT``, which is set when the 256th beat is taken.
- ``cap_ready`` is low from the fourth edge after ``rst_n`` falls until the
  reset ends (see Resets), and during a scan. A reset discards an armed
  capture, and a new ``CAPTURE.ARM`` is needed.
- ``cap_data`` is written unregistered into the capture buffer. ``cap_ready``
  does not depend on ``cap_valid`` in the same cycle.

Hand-off port
-------------

At the end of every scan the block sends ``1 + 4 * TAPS`` beats (21 beats with
``TAPS = 5``). A beat transfers on a rising edge of ``clk`` at which
``ho_valid`` and ``ho_ready`` are both high. Once ``ho_valid`` is high it stays
high, with ``ho_data`` unchanged, until the beat transfers or ``rst_n`` takes
effect. ``ho_valid`` may
rise whatever the state of ``ho_ready``. The main equalizer may hold
``ho_ready`` low for any number of cycles, and the scan stays busy until the
last beat transfers.

.. list-table::
   :header-rows: 1

   * - Beat
     - Tag (39:32)
     - Payload (31:0)
   * - Header
     - ``100hhhhh``: winning hypothesis ``h``
     - Cost of the winning hypothesis (unsigned)
   * - Tap ``t`` of filter ``f``
     - ``01ff0ttt``
     - Tap: real part in 31:16, imaginary part in 15:0

Tap beats follow the header in the order f = 0 (XX), 1 (XY), 2 (YX), 3 (YY),
and within each filter t = 0 to ``TAPS - 1``. Taps are signed with 14 fraction
bits. The winner is the hypothesis with the lowest cost, and of equal costs the
one with the lower index.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The requester
drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` no later than the cycle in
which it raises ``reg_req``, and holds all four until it sees ``reg_ack``
high. The block performs the
access once and raises ``reg_ack``. After a read, ``reg_rdata`` is valid while
``reg_ack`` is high. The requester then lowers ``reg_req``, and the block
lowers ``reg_ack``. The requester must see ``reg_ack`` low before it raises
``reg_req`` again. Inputs are sampled on the rising edge of ``reg_clk``, and
outputs change after the rising edge.

Release 1.2 brings a metal-fix revision of the base and one of the final
revision. In both, ``reg_rdata`` also reads 0 while ``reg_ack`` is high after
a write, whatever the address: the local registers, ``TRIAL``, ``RESULT`` and
addresses not listed. In releases 1.0 and 1.1 its value after a write is
undefined. ``ID`` reads the same in release 1.2 as in the revision that it
fixes.

An access takes a few ``reg_clk`` cycles, because the request and the
acknowledge each cross two synchronizer stages. Outside resets, the requester
sees ``reg_ack`` high at the latest at the fifth rising edge of ``reg_clk``
after the one that samples ``reg_req`` high, and low at the latest at the
fifth after the one that samples it low. From release 1.3 a
``RESULT`` read outside a scan takes two ``clk`` cycles more than in
release 1.2, and a read of ``BEST`` or ``BEST_COST`` returns the value of
one ``clk`` cycle before the access. Both are far below one ``reg_clk``
cycle, and the crossing already leaves the exact ``clk`` cycle of an access
open.

Register map
------------

Addresses are word addresses on ``reg_addr``. Fields not listed read as 0 and
ignore writes. An address not listed reads as 0, ignores writes and is
acknowledged as usual.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x0000
     - ``ID``
     - R
     - Revision identifier. 0x43444501 in the base revision, 0x43444502 in the
       final revision.
     -
   * - 0x0001
     - ``CTRL``
     - W
     - 0: ``START``. Writing 1 starts a scan (see below). Reads as 0.
     - 0
   * - 0x0002
     - ``STATUS``
     - R
     - 0: ``BUSY``, a scan is running. 1: ``DONE``, the last scan sent its
       last hand-off beat. 2: ``SNAPSHOT``, the capture buffer holds 256 beats.
       3: ``ARMED``, a capture is armed and not complete. It clears when
       the 256th beat is taken.
     - 0
   * - 0x0003
     - ``CAPTURE``
     - W
     - 0: ``ARM``. Writing 1 arms a capture. Reads as 0.
     - 0
   * - 0x0004
     - ``CONFIG``
     - RW
     - 1:0 ``OFFSET``, window start in units of 128 samples. 6:4 ``PASSES``,
       passes per hypothesis, 1 to 7 (0 is taken as 1 and reads back as 0). 11:8 ``SHIFT``,
       requantizer right shift. 15:12 ``STEP``, step size exponent.
     - 0x0000_0770
   * - 0x0005
     - ``RADIUS``
     - RW
     - 15:0 ``R2``, unsigned, CMA modulus target in units of the squared output.
     - 0x0000_3000
   * - 0x0006
     - ``BEST``
     - R
     - 4:0 winning hypothesis of the last scan. 31: ``VALID``.
     - 0
   * - 0x0007
     - ``BEST_COST``
     - R
     - Cost of the winning hypothesis.
     - 0
   * - 0x0008
     - ``PEAK_MAIN``
     - RW (final)
     - 7:0 main tap of the peaking filter, signed two's complement, 5 fraction bits. Reads 0
       and ignores writes in the base revision.
     - 0x20 (final)
   * - 0x0009
     - ``PEAK_OUTER``
     - RW (final)
     - 7:0 outer taps of the peaking filter, signed two's complement, 5 fraction bits. Reads 0
       and ignores writes in the base revision.
     - 0 (final)
   * - 0x1000 + 128h + k
     - ``TRIAL[h][k]``
     - RW
     - Trial response of hypothesis ``h`` (0 to 31) at bin ``k`` (0 to 127):
       real part in 31:16, imaginary part in 15:0, signed with 14 fraction
       bits. Bins 71 to 127 lie outside the signal band and are loaded as
       zero.
     - undefined
   * - 0x2000 + 64h + 8r + w
     - ``RESULT[h][r][w]``
     - R
     - Tap-store word of hypothesis ``h``: rows r = 0 to 3 hold the taps of
       filters XX, XY, YX, YY (word w = tap, zero for w >= ``TAPS``), row 4
       the cost of each pass (word w = pass, zero for w >= ``PASSES``).
       Rows 5 to 7 always read as 0.
     - undefined

The ``CONFIG`` reset value gives ``OFFSET`` 0, ``PASSES`` 7, ``SHIFT`` 7 and
``STEP`` 0. Contents of ``TRIAL`` and ``RESULT`` are undefined after power-up
and are not cleared by a reset. A reset leaves ``RESULT`` unchanged. A scan
cut by ``rst_n`` leaves ``RESULT`` undefined until the next scan completes.

Scan
----

A write of 1 to ``CTRL.START`` starts a scan if ``STATUS.BUSY`` is 0 and
``STATUS.SNAPSHOT`` is 1, and is ignored otherwise. Starting a scan sets
``BUSY``, clears ``DONE`` and ``BEST.VALID``. The scan uses the values of
``CONFIG``, ``RADIUS`` and ``TRIAL`` at its start, and in the final revision
those of ``PEAK_MAIN`` and ``PEAK_OUTER``. During the scan ``BEST``
and ``BEST_COST`` show the running minimum, cleared to 0 at the start. When
the last hand-off beat transfers, ``BUSY`` falls and ``DONE`` and
``BEST.VALID`` are set, with ``BEST`` and ``BEST_COST`` holding the winner.

A full scan of 32 hypotheses at ``PASSES`` = 7 takes under 70,000 cycles of
``clk`` from the cycle after the start takes effect to the last hand-off beat,
when ``ho_ready`` stays high. Register accesses during a scan do not delay
it.

Accesses that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write to ``CONFIG``, ``RADIUS``, ``CAPTURE``, ``TRIAL`` or
       ``PEAK_*`` while ``BUSY``
     - Acknowledged and ignored.
   * - Read of ``TRIAL`` or ``RESULT`` while ``BUSY``
     - Acknowledged, reads 0. The macros belong to the scan.
   * - Read of ``ID``, ``STATUS``, ``CONFIG``, ``RADIUS``, ``BEST``,
       ``BEST_COST`` or ``PEAK_*`` while ``BUSY``
     - Served as usual.
   * - ``CTRL.START`` while ``BUSY``, or with ``SNAPSHOT`` at 0
     - Acknowledged and ignored.
   * - ``CAPTURE.ARM`` while a capture is armed and not complete
     - Restarts the capture at beat 0.
   * - Capture beats offered while no capture is armed, or during a scan
     - Not taken (``cap_ready`` low).
   * - A 32-bit write to ``TRIAL``
     - The macro row holds four bins, so the block reads the row, replaces
       the word and writes the row back. Other bins of the row keep their
       values.
   * - A lane reads its tap store while it writes it
     - Never happens. The hand-off reads the stores only after every lane has
       finished, and ``RESULT`` reads are answered with 0 during a scan.
   * - Hand-off with ``ho_ready`` low
     - The beat waits. Nothing is dropped and the scan remains busy.

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous inputs, each taken through a
two-stage synchronizer into its own domain. A reset must be held low for at
least 4 rising edges of its own clock. Each domain's reset then passes a
distribution register, so its effect starts within 4 edges of the assertion
and ends within 4 edges of the release.

In test mode the synchronizers are bypassed. Each reset then takes effect at
the second rising edge of its own clock after it falls, through the
distribution register.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` asserted
     - The ``clk`` domain returns to its reset state: any scan is abandoned,
       ``BUSY``, ``DONE``, ``SNAPSHOT``, ``ARMED`` and ``BEST.VALID`` clear,
       ``CONFIG`` and ``RADIUS`` take their reset values, and in the final
       revision ``PEAK_MAIN`` and ``PEAK_OUTER`` too, ``cap_ready`` and
       ``ho_valid`` fall. The memories keep their contents. The
       ``reg_clk`` domain keeps running.
   * - Register access in flight when ``rst_n`` asserts
     - An access already performed is acknowledged exactly once and never
       repeated. An access not yet performed waits, with ``reg_ack`` low, and
       is performed once after the reset ends, on the reset state.
   * - Register access requested while ``rst_n`` is asserted
     - Waits, with ``reg_ack`` low, and is performed once after the reset
       ends.
   * - ``reg_rst_n`` asserted
     - ``reg_ack`` falls, and the request and acknowledge synchronizers on
       both sides of the crossing clear. Registers in the ``clk`` domain keep
       their values and a running scan continues.
   * - Register access in flight when ``reg_rst_n`` asserts
     - Performed at most once, and never acknowledged. A ``reg_req`` that is
       still high when the reset ends is taken as a new request and performed
       once.
   * - First access after either reset ends
     - Served as usual.

No port accepts a transfer while the logic behind it is in reset:
``cap_ready`` and ``ho_valid`` are low then. ``reg_ack`` is low during
``reg_rst_n``, and during ``rst_n`` it rises only for an access performed
before the reset took effect.
