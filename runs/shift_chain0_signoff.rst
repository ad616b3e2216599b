Sign-off run of 5f55eb6: scan chain 0 on reg_clk in shift
=========================================================

The shift constraints now time scan chain 0's ports, ``scan_in[0]`` and
``scan_out[0]``, on ``reg_clk``, the clock of the chain's 88 flops
(``6cbbbc6``, ``scan_ports.rst``). This run laid out the lane and both
revisions once more and signed them off in both modes. It is also the
first whole run of the grid's north VSS strap (``6f7b1e0``) and the 14 ps
power recovery margin (``0a4aac3``), which a trial build had met
(``frozen_pins_1_4.rst``). It is not a release and is not tagged; release
1.3 (``cd9409f``) stays the released block.

What was run
------------
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 LAYOUT_THREADS=4`` in
a clean clone of commit ``5f55eb6`` with an empty HOME, 23:06 on 2026-12-23
to 00:11 on 2026-12-24 (65 minutes), exit 0. It built the lane and both
revisions' tops from RTL to GDS with their hand-off views, ran the three
whole sign-offs over the scan, the bring-up runs over the whole workload,
the project's checks of both tops (``make checks checks-final``, the new
scan port clock check among them), the frozen floorplan check, the three
equivalence proofs and ``make handoff``. ``runs/signoff.csv`` holds the
rows that it wrote. A CI run (``.ci/run``) ran beside it for its first
nine minutes at a lower priority; the layout tool's thread count was four
throughout.

Right after it, in the same clone with an empty HOME: ``make
check-negative`` (2 minutes, exit 0, every check failing on its bad input,
the scan port check on chain 0's ports put back on ``clk`` among them),
``make check-floorplan`` (exit 0), the routed top pictures in ``doc/img``
(``flow/picture.tcl`` on this run's ``6_final.def``) and
``scripts/power_breakdown.py`` on the three sign-off folders. The clone's
``build/`` folder is not kept.

Verdicts
--------
- ``SIGNOFF PASS cde_lane: 28 passed``
- ``SIGNOFF OPEN chub_cde (not signed off): 28 passed; open: drc``
- ``SIGNOFF OPEN chub_cde_final (not signed off): 29 passed; open: drc``
- Bring-up: ``SIGNOFF PASS cde_lane_bringup: 28 passed``;
  ``SIGNOFF PARTIAL chub_cde_bringup`` and ``SIGNOFF PARTIAL
  chub_cde_final_bringup`` (not signed off), ``power`` and ``ir`` run and
  passed, the other checks not run by design.

The open row is the ``tool:`` row ``drc`` of ``signoff/pending`` at both
tops, which sign-off 1.6d read again in this run: 478 (base) and 456
(final) M4.W.3 markers, each on a lane memory's supply pin, as its
stand-ins found in the same run (below). The pending reasons now give these
figures and this commit.

Chain 0 in shift
----------------
Sign-off's endpoint slacks (``timing/shift/SS`` and ``timing/shift/FF``,
``sta.tsv``), in ps. Both ports are timed on ``reg_clk`` at both corners,
with 5,000 ps outside for setup and 0 for hold.

.. list-table::
   :header-rows: 1

   * - Path
     - Base, setup SS
     - Base, hold FF
     - Final, setup SS
     - Final, hold FF
   * - ``scan_in[0]`` to chain 0's first flop
     - +4,831.3
     - +20.2
     - +4,824.8
     - +23.7
   * - Chain 0's last flop to ``scan_out[0]``
     - +4,777.6
     - +70.8
     - +4,757.6
     - +82.6

No hold violation appeared, so no ECO was needed. The worst hold in
``shift`` is the functional mode's, at the register port (+11.6 ps base,
+10.6 ps final). ``make check-scan-ports`` passed on both levels' routed
netlists in both modes (lane 12 ports, top 72, setup and hold each), and
again on the final revision's top (``checks-final``).

Sign-off figures
----------------
Slack in ps, worst over both modes and every corner; setup at SS, hold at
FF. Power and drop are over the scan window (412,965 to 473,601 ns of the
workload run). Release 1.3's figures are from ``release_5.rst`` and, over
the scan, ``power_scan_1_3.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane 1.3
     - Lane
     - Base 1.3
     - Base
     - Final 1.3
     - Final
   * - Setup
     - +36.5
     - +36.5
     - +13.4
     - +13.9
     - +6.3
     - +14.9
   * - Register-to-register setup
     -
     -
     - +31.1
     - +27.0
     - +50.8
     - +41.6
   * - Hold
     - +9.2
     - +9.2
     - +11.7
     - +11.6
     - +10.0
     - +10.6
   * - Power at TT over the scan (mW); goal
     - 24.097
     - 24.097; 24.0972
     - 144.204
     - 143.787; 144.2040
     - 145.176
     - 145.125; 145.1756
   * - Static drop over the scan, VDD / VSS
     - 0.675% / 0.731%
     - 0.441% / 0.442%
     - 3.030% / 3.199%
     - 1.557% / 1.321%
     - 3.030% / 3.199%
     - 1.557% / 1.321%
   * - Power at TT over the whole run (mW), bring-up
     - 8.972
     - 8.972
     - 61.615
     - 61.407
     - 62.10
     - 62.029
   * - Static drop over the whole run, VDD / VSS, bring-up
     - 0.31% / 0.31%
     - 0.283% / 0.282%
     - 1.13% / 1.19%
     - 0.662% / 0.651%
     - 1.13% / 1.19%
     - 0.777% / 0.503%
   * - Register clock edges at TT (ps)
     - 32.8
     - 32.8
     - 32.1
     - 31.6
     - 29.4
     - 32.6
   * - Cell area (um2)
     - 4,299.4
     - 4,299.4
     - 7,055.0
     - 6,823.2
     - 7,454.6
     - 7,461.7
   * - Wire length (um)
     - 183,060
     - 183,063
     - 404,700
     - 401,359
     - 458,710
     - 457,836
   * - ``synth_cells``
     - 25,986
     - 25,986
     - 33,891
     - 33,891
     - 35,868
     - 35,868
   * - Mutants caught, all / control
     - 30 / 18
     - 30 / 18
     - 28 / 17
     - 28 / 17
     - 28 / 17
     - 28 / 17

- The lane's figures are those of the run of ``5ddd6af`` (``release_6.rst``):
  nothing in the lane's flow changed.
- Both tops' figures equal the trial build of the grid's fix
  (``frozen_pins_1_4.rst``): base 143.79 mW, setup +13.9 ps, hold +11.6 ps;
  final 145.125 mW, setup +14.9 ps, hold +10.6 ps.
- The worst setup of both tops is the capture port (``cap_data[116]`` and
  ``cap_data[7]`` into the capture memory). The worst register-to-register
  path is in the spectrum product at the base
  (``u_spectrum.u_product_x.imag_low[1]`` to ``product[18]``) and from a
  snapshot memory's read data into it in the final revision
  (``u_spectrum.g_snapshot[0].u_store.u_macro/rd_out[96]`` to
  ``u_spectrum.u_product_x.bin_sum[15]``), read from sign-off's endpoint
  slacks (``timing/func/SS/sta.tsv``), ports apart, lane pins included.
- The worst hold of both tops is the register port's address inputs at FF,
  over the layout's 10 ps margin.
- The final revision's power is 0.051 mW under its goal. The ECO stage's
  power recovery changed nothing at either top, as in the trial.
- The tops' drop over the scan lies at ``u_lane2`` on both rails (10.9 and
  9.25 mV). Over the whole run the worst point is a clock buffer at both
  tops on VDD, and at the final revision on VSS the FFT's 64x64 register
  file.
- The survivors of the top's draw are those of release 1.3 (mutant 22, 24
  in the final revision, which the memory wrapper unit bench catches, mutant
  8, and the control survivors 90, 95 and 108).

The energy of one scan is 1,461 nJ for a lane, 8,719 nJ for the base and
8,800 nJ for the final revision; the whole bring-up run takes 4,666, 31,936
and 32,260 nJ.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Base 1.3
     - Base
     - Final 1.3
     - Final
   * - Scan port clocks, routed, both modes (faults)
     -
     - 0
     -
     - 0
   * - Scan shift, routed (top's longest of 36 chains)
     - 736
     - 736
     - 762
     - 762
   * - SLVT, routed top / whole design
     - 15.4% / 9.1%
     - 17.0% / 9.4%
     - 15.5% / 9.3%
     - 15.8% / 9.4%
   * - Four-state on the routed netlists, cycles, unknown outputs
     - 39,951, 0
     - 39,951, 0
     - 39,951, 0
     - 39,951, 0
   * - Flat timing: func setup SS / hold FF, shift hold FF (ps)
     - +24.1 / +4.6, +4.6
     - +23.5 / +7.7, +7.4
     - +26.1 / +1.0, +1.0
     - +15.3 / +9.0, +9.0
   * - Flat timing: lanes against the top's mean at SS (ps)
     -
     - -14.6 to -17.2
     -
     - +1.4 to +2.5
   * - Capture port: setup SS / hold FF (ps)
     - +12.3 / +12.2
     - +13.8 / +14.3
     - +6.2 / +9.8
     - +15.0 / +11.4
   * - DRC markers on the lane memories' supply pins
     - 478 of 478
     - 478 of 478
     - 430 of 430
     - 456 of 456
   * - Top cell drop over the scan, VDD / VSS
     -
     - 0.956% / 1.073%
     -
     - 1.103% / 1.073%
   * - Drop at the lanes' landings over the scan, VDD / VSS
     -
     - 0.109% / 0.109%
     -
     - 0.109% / 0.109%
   * - Own utilization, placed top
     - 46.4%
     - 46.3%
     - 49.5%
     - 49.8% (at most 56%)

The base's utilization is ``make check-floorplan`` in the release clone
after the run (45.9% without the spares, 50.2% with 3,500 cells reserved,
target 46% within 2); the lane's is 54.7% (54.2% without the spares). The
project's drop checks read sign-off's scan runs.

Besides: scan shift of the placed lane and top (6 chains of 584, top's
longest 736), the RTL four-state check (39,951 cycles, 0 unknown, 645
transfer cycles none unknown), the update loop (12 cycles), the memory
supply vias of the lane (806 of 806), the lane source check (VDD from
``u_lane0``'s landings, VSS from ``u_lane1``'s), the lane's unit bench, the
memory wrapper, read path and gate latch unit benches (28 gate latches
known from clk edge 5), and the frozen floorplan check, of the final
revision against the base and of the base against release 1.3's frame
(outline, 333 pins, 13 placed blocks and 532 spare and tie cells each):
all passed.

Equivalence proofs
------------------
EQUIVALENT, exit 0, each: the lane's and both tops' synthesized netlists
against their RTL (``equivalence-synth-*``).

Hand-off
--------
``build/handoff/base`` and ``build/handoff/final`` each hold
``chub_cde.gds``, ``chub_cde.lef``, the three Liberty views, ``chub_cde.v``,
``chub_cde.spef`` and both modes' SDC, the shift constraints with chain 0 on
``reg_clk``.

What was not run
----------------
- No corner but TT was taken for power, and the window is the scan's mean,
  not its peak cycles.
- The bring-up runs of the tops ran ``power`` and ``ir`` only.
- The scan port check reads paths with ideal clocks and no wires; the
  slack of those paths is sign-off's (above).
