Release 1.4: release run of 5ddd6af
===================================

This run is not the release: its base top's VSS supply pins end 0.135 um
short of release 1.3's at the north edge (Against release 1.3's base,
below), so it is not tagged. The grid's fix is ``6f7b1e0``, with ``0a4aac3``
(``frozen_pins_1_4.rst``).

What was run
------------
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 LAYOUT_THREADS=4`` in
a clean clone of commit ``5ddd6af`` with an empty HOME, 08:59 to 11:32 on
2026-12-23 (153 minutes), exit 0. Its design, flow and configurations are
those of ``0bf8465``; ``5ddd6af`` adds documents only. It built the lane,
the base revision's top and the final revision's top from RTL to GDS with
their hand-off views, ran the three whole sign-offs, which now take power
and drop over the scan window, the bring-up runs over the whole workload on
the same layouts (``make bringup-energy``: the lane's whole sign-off, then
each top's ``power`` and ``ir``), the project's checks of both tops (``make
checks checks-final``), the frozen floorplan check, the three equivalence
proofs and ``make handoff``. ``runs/signoff.csv`` holds the rows that this
run wrote, the lane's bring-up run (``cde_lane_bringup``) among them.

Right after it, in the same clone with an empty HOME: ``make
check-negative`` (about 4 minutes, exit 0, each check failing on its bad
input, the memory wrapper bench on the inverted test enable among them),
``make check-floorplan`` (exit 0), the routed pictures in ``doc/img``
(``flow/picture.tcl`` on this run's ``6_final.def`` files; the lane's is
unchanged) and
``scripts/power_breakdown.py`` on the three sign-off folders. The clone's
``build/`` folder, with the run's logs, is not kept.

An earlier release run of ``0bf8465`` was cut off during the final
revision's sign-off when its machine was shut down. Its lane and base
sign-offs had given the same verdicts and figures as this run.

Verdicts
--------
- ``SIGNOFF PASS cde_lane: 28 passed``
- ``SIGNOFF OPEN chub_cde (not signed off): 28 passed; open: drc``
- ``SIGNOFF OPEN chub_cde_final (not signed off): 29 passed; open: drc``
- Bring-up: ``SIGNOFF PASS cde_lane_bringup: 28 passed``;
  ``SIGNOFF PARTIAL chub_cde_bringup`` and ``SIGNOFF PARTIAL
  chub_cde_final_bringup`` (not signed off), ``power`` and ``ir`` run and
  passed, the other checks not run by design: these runs only give the
  whole-run energy.

The open row is the ``tool:`` row ``drc`` of ``signoff/pending`` at both
tops, which sign-off 1.6d read again in this run: 478 (base) and 400
(final) M4.W.3 markers, every one on a lane memory's supply pin, as its
stand-ins found in the same run (below). The pending reasons now give these
figures and this commit.

Sign-off figures
----------------

Slack in ps, worst over both modes and every corner; setup at SS, hold at
FF. Power and drop are over the scan window (412,965 to 473,601 ns of the
workload run) at both releases; release 1.3's are from its layouts
(``power_scan_1_3.rst``), its other figures from ``release_5.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane 1.3
     - Lane 1.4
     - Base 1.3
     - Base 1.4
     - Final 1.3
     - Final 1.4
   * - Setup
     - +36.5
     - +36.5
     - +13.4
     - +12.6
     - +6.3
     - +3.1
   * - Hold
     - +9.2
     - +9.2
     - +11.7
     - +9.4
     - +10.0
     - +10.9
   * - Power at TT over the scan (mW); goal
     - 24.097
     - 24.097; 24.0972
     - 144.204
     - 144.095; 144.2040
     - 145.176
     - 145.036; 145.1756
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
     - 61.471
     - 62.10
     - 61.913
   * - Static drop over the whole run, VDD / VSS, bring-up
     - 0.31% / 0.31%
     - 0.283% / 0.282%
     - 1.13% / 1.19%
     - 0.580% / 0.504%
     - 1.13% / 1.19%
     - 0.580% / 0.504%
   * - Cell area (um2)
     - 4,299.4
     - 4,299.4
     - 7,055.0
     - 6,996.9
     - 7,454.6
     - 7,242.6
   * - Wire length (um)
     - 183,060
     - 183,060
     - 404,700
     - 396,290
     - 458,710
     - 439,290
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

- The lane's routed picture came out pixel for pixel release 1.3's, and
  its sign-off figures are equal to release 1.3's: nothing in the lane's
  flow changed but the timing views' insertion files.
- The tops' drop over the scan lies at ``u_lane2`` on both rails (10.9 and
  9.25 mV), against release 1.3's 21.2 and 22.4 mV at the east lanes: the
  top's M6 pairs are every 5.4 um (``grid_scan.rst``). Over the whole run
  the worst VSS point is the FFT's 64x64 register file.
- The base's worst setup is now a register-to-register path of the engine's
  twiddle multiplier (``u_fft.u_twiddle2.real_digits[6]`` to
  ``u_fft.u_twiddle2.u_multiplier_x.real_middle[15]``, +12.6 ps): the ECO
  stage gives the setup slack above 12 ps back for power
  (``power_recovery_1_4.rst``). The final revision's worst setup is the
  capture port (+3.1 ps in sign-off); its worst register-to-register path
  is +15.2 ps (``u_fft.u_twiddle2.real_digits[3]`` to
  ``u_fft.u_twiddle2.u_multiplier_y.real_low[16]``). Both are read from
  sign-off's endpoint slacks (``timing/func/SS/sta.tsv``), ports apart,
  lane pins included. Release 1.3 read +31.1 and +50.8 ps.
- The base's hold, +9.4 ps at FF, is under the layout's 10 ps margin and
  met; the lane's +9.2 ps is release 1.3's.
- The survivors of the top's draw are those of release 1.3: mutant 22 (24
  in the final revision), the trial store's memory gate with its test
  enable inverted, which the memory wrapper unit bench now catches
  (``doc/verification.rst``), mutant 8, and the control survivors 90, 95
  and 108.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Base 1.3
     - Base 1.4
     - Final 1.3
     - Final 1.4
   * - Scan shift, routed (top's longest of 36 chains)
     - 736
     - 736
     - 762
     - 762
   * - SLVT, routed top / whole design
     - 15.4% / 9.1%
     - 13.3% / 8.5%
     - 15.5% / 9.3%
     - 19.5% / 10.3%
   * - Four-state on the routed netlists, cycles, unknown outputs
     - 39,951, 0
     - 39,951, 0
     - 39,951, 0
     - 39,951, 0
   * - Flat timing: func setup SS / hold FF, shift hold FF (ps)
     - +24.1 / +4.6, +4.6
     - +12.1 / +4.0, +4.0
     - +26.1 / +1.0, +1.0
     - +14.5 / +6.7, +6.7
   * - Flat timing: lanes against the top's mean at SS (ps)
     -
     - -7.0 to -18.1
     -
     - -16.1 to -16.4
   * - Capture port: setup SS / hold FF (ps)
     - +12.3 / +12.2
     - +18.0 / +9.4
     - +6.2 / +9.8
     - +3.3 / +11.4
   * - DRC markers on the lane memories' supply pins
     - 478 of 478
     - 478 of 478
     - 430 of 430
     - 400 of 400
   * - Top cell drop, VDD / VSS
     - 0.816% / 0.874% (whole run)
     - 0.957% / 1.073% (scan)
     - 0.816% / 0.874% (whole run)
     - 0.957% / 1.073% (scan)
   * - Drop at the lanes' landings, VDD / VSS
     - 0.086% / 0.086% (whole run)
     - 0.109% / 0.109% (scan)
     - 0.086% / 0.086% (whole run)
     - 0.109% / 0.109% (scan)
   * - Own utilization, placed top
     - 46.4%
     - 47.6%
     - 49.5%
     - 49.3% (at most 56%)

The project's drop checks read sign-off's scan runs, so they now take the
scan's current: the top's own worst cell is the FFT's 64x64 register file
(``u_fft.u_stage6.g_rf64.u_memory.u_macro``) on both rails, and the worst
landings are ``u_lane2``'s and ``u_lane3``'s. The base's utilization
(target 46% within 2) is ``make check-floorplan`` in the release clone after
the run; the placement repair rebuilt more logic on the new grid's
placement (``power_recovery_1_4.rst``). The final revision's SLVT share
rose with the ECO stage's sizing for power and stays under 35%.

Besides: scan shift of the placed lane and top (6 chains of 584, top's
longest 736), the RTL four-state check (39,951 cycles, 0 unknown, 645
transfer cycles none unknown), the update loop (12 cycles), the memory
supply vias of the lane (806 of 806), the lane source check (VDD from
``u_lane0``'s landings, VSS from ``u_lane1``'s, 190 a rail, as the base's
grid gives them), the lane's unit bench, the memory wrapper, read path and
gate latch unit benches (28 gate latches known from clk edge 5), and the
frozen floorplan check of the final revision (outline, 333 pins, 13 placed
blocks and 532 spare and tie cells as in the base): all passed.

Against release 1.3's base
--------------------------
Release 1.3's base layout is gone with its clone, so its frame was built
again: ``flow/floorplan.tcl`` and ``flow/pdn.tcl`` of ``cd9409f`` on this
run's synthesized top (the RTL, synthesis script and constraints are
unchanged since then) and lane views. The floorplan stage's DEF came out
byte for byte this run's. ``python3 scripts/frozen_floorplan.py --base``
with that grid stage's DEF and ``--final`` with this run's base
``6_final.def``, blocks as in ``make check-frozen-floorplan``, exit 1::

   differs: pin VSS differs: ... ('M7', '( -272 -105309 ) ( 272 105309 )') ...
     (('( 342360 107460 )', 'N'),)) against ... ('M7', '( -272 -105376 ) ( 272 105377 )') ...
     (('( 342360 107527 )', 'N'),))
   FAIL frozen floorplan: 1 differences in outline, pins, placed blocks and spare cells

Every VSS pin strap on M7 runs from 2.151 to 212.769 um in this run and to
212.904 um in release 1.3; the outline, the other 332 pins, the 13 blocks
and the 532 spare and tie cells match. Each M7 strap runs as far as the
outermost M6 strap of its net. Release 1.3's north M6 pair put its VSS
strap on the core's north edge (212.76 um), with its VDD strap beyond it
left out; the pairs every 5.4 um end at 210.06 um (VSS) and 210.44 um
(VDD), so the VSS pins ended with the VDD pins. ``doc/integration.rst``
gave both rails' pins as ending at 212.769 um since release 1.0, which held
for VDD only.

The fix (``6f7b1e0``) draws that VSS strap again, and ``make
check-frozen-floorplan`` now also holds the base to release 1.3's frame,
which ``scripts/frozen_frame.py`` wrote from the grid stage above
(``flow/chub_cde/frame_1_3.def``). On this run's base the new comparison
fails as above; at the grid stage of the fix it passes, and the lanes'
landings are unchanged (190 a rail, ``make check-lane-sources``). Its
trial build is in ``frozen_pins_1_4.rst``.

Equivalence proofs
------------------
EQUIVALENT, exit 0, each: the lane's and both tops' synthesized netlists
against their RTL (``equivalence-synth-*``).

Hand-off
--------
``build/handoff/base`` and ``build/handoff/final`` each hold
``chub_cde.gds``, ``chub_cde.lef``, the three Liberty views, ``chub_cde.v``,
``chub_cde.spef`` and both modes' SDC.

What was not run
----------------
- No corner but TT was taken for power, and the window is the scan's mean,
  not its peak cycles.
- The bring-up runs of the tops ran ``power`` and ``ir`` only.
- The base was compared with release 1.3's frame rebuilt from that
  release's commit, not with its own layout, which is gone (above).
