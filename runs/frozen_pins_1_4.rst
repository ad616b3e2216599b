Frozen supply pins on the new top grid
======================================

The release run of ``5ddd6af`` (``release_6.rst``) built the base top with
the M6 pairs every 5.4 um (``grid_scan.rst``). Held to release 1.3's
frame, its VSS supply pins on M7 end at 212.769 um, where release 1.3's end
at 212.904 um; everything else in the frame matches. This record is the
fix's trial build.

Cause
-----
Each M7 strap of the top's grid runs as far as the outermost M6 strap of
its net that it connects to. Release 1.3's M6 pairs every 10.8 um put the
north pair's VSS strap on the core's north edge (centre 212.76 um) and left
its VDD strap out, beyond the core; the VSS pins therefore reached 212.904
um and the VDD pins 212.769 um, the core's edge. With pairs every 5.4 um the
north pair is at 210.06 um (VSS) and 210.44 um (VDD), and both rails' pins
stop at the core's edge. ``doc/integration.rst`` had given both rails' pins
as ending at 212.769 um, and the frozen floorplan check compared only the
two revisions of one build, so no check saw the change.

The change
----------
- ``flow/pdn.tcl`` draws one VSS strap on M6 at the core's north edge, as
  release 1.3's grid had it (``PDN_M6_NORTH_VSS`` in
  ``flow/chub_cde/config.mk``). The grid tool takes no single strap whose
  offset leaves it no core height above, so the strap is drawn as the
  second of two at a 105.3 um pitch from a 105.3 um offset (centres 107.46
  and 212.76 um); the first falls on a VSS strap of the pairs, and the grid
  stage's DEF holds that strap once, as before.
- ``make check-frozen-floorplan`` also holds the base's final layout to
  release 1.3's frame, ``flow/chub_cde/frame_1_3.def``, which
  ``scripts/frozen_frame.py`` wrote from the grid stage of ``cd9409f``'s
  flow, rebuilt on the same synthesized top and lane views (its floorplan
  stage's DEF came out byte for byte the release run's). Its negative moves
  a lane one site east against the frame too.

What was run
------------
At the grid stage, in a copy of the tree: ``flow/pdn.tcl`` with the change
on the release run's ``1_floorplan.odb``; ``scripts/frozen_floorplan.py``
against the frame, PASS; ``make check-lane-sources``, PASS, 190 landings a
rail, VDD from ``u_lane0`` and VSS from ``u_lane1``, as before. The grid
stage's DEF differs from the release run's only in the VSS pins, the new
strap and its vias.

Trial build: a copy of the release run's clone at ``6f7b1e0``, ``make
final-chub_cde final-final LAYOUT_THREADS=4`` with the lane's layout kept
(``-o build/cde_lane/2_pdn.odb``: the lane's grid is not the top's, and its
layout is the release run's), then each top's whole sign-off (``-j 8`` and
``-j 6``), ``make check-flat-timing`` and ``make check-capture-window`` on
each. The sign-offs ran without ``--record``, so ``record`` compares each
figure with ``runs/signoff.csv``, release 1.4's run, and without the lock,
which the copy does not reach.

Results
-------
Slack in ps, setup at SS and hold at FF, worst over both modes and every
corner; power and drop over the scan at TT.

.. list-table:: Trial with the power recovery margin at 12 ps
   :header-rows: 1

   * - Figure
     - Base, release run of ``5ddd6af``
     - Base, trial
     - Final, release run of ``5ddd6af``
     - Final, trial
   * - Sign-off verdict
     - OPEN: drc tool row
     - FAIL: ``record`` (cell area 6,823.2 against the release run's
       6,996.9 um2, within 140); drc tool row
     - OPEN: drc tool row
     - FAIL: ``record`` (wire 457,480 against 439,285 um, within 8,790);
       drc tool row
   * - Frozen: base against release 1.3's frame / final against base
     - FAIL (VSS pins) / PASS
     - PASS / -
     - - / PASS
     - - / PASS
   * - Setup / hold
     - +12.6 / +9.4
     - +13.9 / +11.6
     - +3.1 / +10.9
     - +9.9 / +10.7
   * - Top's own register-to-register setup (at least +10)
     - +12.6
     - +27.0
     - +15.2
     - +9.9 (FAIL)
   * - Power over the scan (mW); goal
     - 144.095; 144.204
     - 143.79; 144.204
     - 145.036; 145.176
     - 144.95; 145.176
   * - Drop over the scan, VDD / VSS
     - 1.557% / 1.321%
     - 1.557% / 1.321%
     - 1.557% / 1.321%
     - 1.557% / 1.321%
   * - DRC markers (M4.W.3, tool row)
     - 478
     - 478
     - 400
     - 430
   * - Flat timing: setup / hold
     - +12.1 / +4.0
     - +23.5 / +7.7
     - +14.5 / +6.7
     - +9.5 / +9.2
   * - Flat timing: lanes against the top's mean at SS
     - -6.9 to -18.1
     - -14.6 to -17.2
     - -16.1 to -16.4
     - +0.4 to +1.6
   * - Capture port: setup / hold
     - +18.0 / +9.4
     - +13.8 / +14.3
     - +3.3 / +11.4
     - +15.1 / +11.9

The new strap changed the base's placement: the ECO stage read the lanes
19 to 22 ps early and buffered none, and the power recovery changed no
cell. At the final revision the stage read every lane 26 to 27 ps early and
buffered all four, and the recovery took 94.6 um2 off, after which the
routed changed nets left the stage at setup +9.5 ps: the engine's twiddle
multiplier path ``u_fft.u_twiddle3.real_digits[17]`` to
``u_fft.u_twiddle3.u_multiplier_y.real_high[20]`` read +9.9 ps in sign-off,
under the top's +10 ps register-to-register goal. The stage repairs setup
again only when it is negative, so nothing took it back.

Margin of 14 ps
~~~~~~~~~~~~~~~
With the power recovery's margin at 14 ps (``0a4aac3``) both tops were built
again from the clock tree stage. The base's final DEF came out byte for byte
the 12 ps trial's (its recovery had changed no cell), so its figures above
stand. At the final revision the recovery changed no cell, and the stage
read setup +15.2 ps and hold +10.5 ps after routing. Its sign-off ran
``--only power,slack,ir`` (``-j 4``), then ``make check-flat-timing`` and
``make check-capture-window``, and ``scripts/frozen_floorplan.py`` against
the base:

- Setup +14.9 ps (the capture port), the top's own register-to-register
  +41.6 ps (``u_spectrum.g_snapshot[0].u_store.u_macro/rd_out[96]`` to
  ``u_spectrum.u_product_x.bin_sum[15]``), hold +10.6 ps.
- Power over the scan 145.125 mW against the goal of 145.1756 mW, 0.05 mW
  under it, since the recovery changed nothing; drop 1.557% (VDD) and
  1.321% (VSS) at ``u_lane2``. The goal itself was not judged: ``goals``
  runs only in a whole sign-off.
- Flat timing setup +15.3 ps, hold +9.0 ps; lanes +1.4 to +2.5 ps from the
  top's mean at SS.
- Capture port setup +15.0 ps, hold +11.4 ps.
- Frozen against the base: PASS.

Not run on this trial: the whole sign-offs of the final revision at 14 ps
(``lock``, ``drc``, ``lvs``, ``mutants`` and the rest), the project's other
checks of both tops, the equivalence proofs and the lane. The release run
of 1.4 from the fix is to make them.
