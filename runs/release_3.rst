Release 1.1: release run of f9a24ec
===================================

What was run
------------
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 LAYOUT_THREADS=4`` in a
clean clone of commit ``f9a24ec`` with an empty HOME, 14:25 to 15:32 on
2026-12-22 (67 minutes), exit 0. It built the lane, the base revision's top
and the final revision's top from RTL to GDS with their hand-off views, ran
the three whole sign-offs, the project's checks of both revisions, the frozen
floorplan check and the three equivalence proofs. ``runs/signoff.csv`` is the
file that this run wrote.

A run of ``7ae3e8b`` before it ended with exit 2: the three sign-offs gave the
same verdicts, but ``make check-flat-timing`` failed on
``u_lane0 has 418 drivers without parasitics``, since the lane's 297 spare and
tie cells drive open nets by design. ``f9a24ec`` counts them apart from the 1%
bound (121 of 28,892 cells a lane, and 297 spare and tie drivers).

The same layouts were built a second time with eight threads in a work tree:
every ``6_final.def`` of the three levels is byte for byte the same.

Verdicts
--------
- ``SIGNOFF PASS cde_lane: 28 passed``
- ``SIGNOFF OPEN chub_cde (not signed off): 27 passed; open: ir, drc``
- ``SIGNOFF OPEN chub_cde_final (not signed off): 28 passed; open: ir, drc``

Both open rows are ``tool:`` rows of ``signoff/pending``; their stand-ins
passed in the same run.

Figures, against release 1.0 (``release_2.rst``)
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Lane setup / hold (sign-off)
     - +38.7 / +9.5 ps
     - +27.9 / +10.1 ps
   * - Lane drop (sign-off ``ir``)
     - 0.45%, fed over its whole M5 pins
     - 0.52% VDD, 0.47% VSS, fed at the top's 90 V5 landings a net
   * - Lane cell area, power
     - 4,267 um2, 17.51 mW
     - 4,274 um2 (297 spares and 45 ties), 17.50 mW
   * - Base top setup / hold (sign-off)
     - +15.0 / +10.4 ps
     - +2.4 / +10.7 ps
   * - Final top setup / hold (sign-off)
     - +12.0 / +11.9 ps
     - +5.1 / +9.6 ps
   * - Base top, sign-off ``ir`` (tool row)
     - 2.2% / 2.6% at a lane
     - 2.20% VDD / 2.32% VSS at u_lane2, both revisions
   * - Top's own cells drop (``make check-top-cell-drop``)
     - 0.84% / 1.03%
     - base 0.818% / 0.877%, final 0.819% / 0.877%
   * - Drop at the lanes' landings (``make check-landing-drop``)
     - 0.19% / 0.25%
     - 0.167% / 0.167%, both revisions
   * - DRC markers on the lane memories' pins (tool row)
     - 534 / 504
     - base 504, final 456, every one judged by ``make check-drc-markers``
   * - Flat timing, base (setup / hold)
     - +10.8 / +6.5 ps
     - +7.4 / +10.2 ps
   * - Flat timing, final
     - +7.8 / +9.3 ps
     - +4.3 / +10.2 ps
   * - Capture port, base (setup / hold)
     - +17.2 / +10.6 ps
     - +6.5 / +13.8 ps
   * - Capture port, final
     - +12.9 / +12.8 ps
     - +5.8 / +11.6 ps
   * - Power, base / final (lanes included)
     - 115.2 / 115.6 mW
     - 115.14 / 115.59 mW
   * - Top cell area, base / final
     - 7,011 / 7,320 um2
     - 6,896 / 7,349 um2
   * - Top synthesized cells (sign-off ``synth_cells``), base / final
     - 33,793 / 35,810
     - 33,599 / 35,813
   * - Scan chains, longest
     - lane 584, top 729
     - lane 584, top 729
   * - Frozen floorplan
     - outline, pins, blocks
     - outline, 333 pins, 13 blocks and 532 spare and tie cells unchanged

The top's setup margin fell from +15.0 to +2.4 ps: the worst path runs from
``u_regs.u_file.result_req`` to ``u_score.result_address[1]`` across about
300 um, and sign-off reads it about 20 ps slower than the layout's own
extraction (``top_closure_4.rst``). The cause of that gap was not found.
