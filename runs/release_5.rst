Release 1.3: release run of cd9409f
===================================

What was run
------------
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 LAYOUT_THREADS=4`` in
a clean clone of commit ``cd9409f`` with an empty HOME, 02:59 to 03:59 on
2026-12-23 (60 minutes), exit 0. It built the lane, the base revision's top
and the final revision's top from RTL to GDS with their hand-off views, ran
the three whole sign-offs, the project's checks of both tops (``make checks
checks-final``), the frozen floorplan check, the three equivalence proofs
and ``make handoff``. ``runs/signoff.csv`` holds the rows that this run
wrote. Release 1.2's rows of its metal ECO tops, whose configurations are
no longer at the head, were taken out; they stand in the file at
``c73ae1f``.

The routed pictures in ``doc/img`` (``chub_cde_route.png``,
``cde_lane_route.png``, ``chub_cde_final_route.png``) were drawn from this
run's ``6_final.def`` files right after it. The run's own logs are in the
clone's ``build/`` folder, which is not kept.

Verdicts
--------
- ``SIGNOFF PASS cde_lane: 28 passed``
- ``SIGNOFF OPEN chub_cde (not signed off): 28 passed; open: drc``
- ``SIGNOFF OPEN chub_cde_final (not signed off): 29 passed; open: drc``

The open row is the ``tool:`` row ``drc`` of ``signoff/pending`` at both
tops, whose stand-ins passed in the same run (below). Sign-off was version
1.6d. It read 478 (base) and 430 (final) M4.W.3 markers, every one on a lane
memory's supply pin. ``ir`` now passes at both tops, at 1.1281% (VDD) and
1.1913% (VSS) at ``u_lane2`` against release 1.2's 2.2009% and 2.324%, since
the lanes' current is about half, and its pending rows were taken out
before this run.

Sign-off figures
----------------

Slack in ps, worst over both modes and every corner; setup at SS, hold at
FF. Release 1.2's figures are from ``release_4.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane 1.2
     - Lane 1.3
     - Base 1.2
     - Base 1.3
     - Final 1.2
     - Final 1.3
   * - Setup
     - +27.9
     - +36.5
     - +2.4
     - +13.4
     - +5.1
     - +6.3
   * - Hold
     - +10.1
     - +9.2
     - +10.7
     - +11.7
     - +9.6
     - +10.0
   * - Power at TT, workload (mW)
     - 17.505
     - 8.972
     - 115.14
     - 61.61
     - 115.59
     - 62.10
   * - Static drop, worst rail
     - 0.52%
     - 0.31%
     - tool row (2.32%)
     - 1.19%
     - tool row (2.32%)
     - 1.19%
   * - Cell area (um2)
     - 4,274.3
     - 4,299.4
     - 6,895.6
     - 7,055.0
     - 7,348.5
     - 7,454.6
   * - Wire length (um)
     - 182,010
     - 183,060
     - 434,090
     - 404,700
     - 467,370
     - 458,710
   * - ``synth_cells``
     - 25,762
     - 25,986
     - 33,599
     - 33,891
     - 35,813
     - 35,868
   * - Mutants caught, all / control
     -
     - 30 / 18
     -
     - 28 / 17
     -
     - 28 / 17

The base top's worst setup is the capture port (``cap_data`` into the
capture memory, +13.4 ps). Its worst register-to-register path is +31.1 ps
(a lane's ``res_rd_valid`` into ``u_score.word``), and the final
revision's +50.8 ps, with its capture port at +6.3 ps. Both are read from
sign-off's endpoint slacks (``timing/func/SS/sta.tsv``), ports apart. The
lane's hold is +9.2 ps, under the layout's 10 ps margin, since the lane's
ECO stage repairs only what fails.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Final
   * - Scan shift, routed (top's longest of 36 chains)
     - 736
     - 762
   * - SLVT, routed top / whole design
     - 15.4% / 9.1%
     - 15.5% / 9.3%
   * - Four-state on the routed netlists, cycles, unknown outputs
     - 39,951, 0
     - 39,951, 0
   * - Flat timing: func setup SS / hold FF, shift hold FF (ps)
     - +24.1 / +4.6, +4.6
     - +26.1 / +1.0, +1.0
   * - Capture port: setup SS / hold FF (ps)
     - +12.3 / +12.2
     - +6.2 / +9.8
   * - DRC markers on the lane memories' supply pins
     - 478 of 478
     - 430 of 430
   * - Top cell drop, VDD / VSS
     - 0.816% / 0.874%
     - 0.816% / 0.874%
   * - Drop at the lanes' landings, VDD / VSS
     - 0.086% / 0.086%
     - 0.086% / 0.086%
   * - Own utilization, placed top
     - 46.4%
     - 49.5% (at most 56%)

The base's utilization is from ``make check-floorplan`` on the same
commit's build in the work tree, which CI also runs. Besides: scan shift of
the placed lane and top (6 chains of 584, top's longest 736), the RTL
four-state check (39,951 cycles, 0 unknown, 645 transfer cycles none
unknown), the update loop (12 cycles), the memory supply vias of the lane
(806 of 806), the lane source check (VDD from ``u_lane0``'s landings, VSS
from ``u_lane1``'s, as the base's grid gives them), the lane's unit bench
and the frozen floorplan check of the final revision (outline, 333 pins, 13
placed blocks and 532 spare and tie cells as in the base): all passed.

The flat check's worst hold at both tops is the capture port, where flat
timing counts the port budget from a reference register among the lanes'
as well as the top's: +4.6 ps (base) and +1.0 ps (final), against the
capture check's +12.2 and +9.8 ps on the top alone.

Against release 1.2's base
--------------------------

``python3 scripts/frozen_floorplan.py --base`` with release 1.2's base
``6_final.def`` (the release run of ``c73ae1f``) and ``--final`` with this
run's base ``6_final.def``, blocks as in ``make check-frozen-floorplan``,
exit 0: ``PASS frozen floorplan: outline, 333 pins, 13 placed blocks
(cde_lane, fakeram_256x128, fakeregfile_128x64, fakeregfile_64x64) and 532
spare and tie cells as in the base``. The check compares the outline and
every pin's layer, shape, place and orientation, so the pins' order along
each edge is release 1.2's too, as are the lanes', memories' and spare
cells' masters, places and orientations.

Equivalence proofs
------------------

EQUIVALENT, exit 0, each: the lane's and both tops' synthesized netlists
against their RTL (``equivalence-synth-*``).

Hand-off
--------

``build/handoff/base`` and ``build/handoff/final`` each hold
``chub_cde.gds``, ``chub_cde.lef``, the three Liberty views, ``chub_cde.v``,
``chub_cde.spef`` and both modes' SDC.

Negative checks and what was not run
------------------------------------

The negative checks (``make check-negative``) are not part of ``make
signoff``. They ran in the same clone right after the release run, on its
build, with an empty HOME, in 198 s, exit 0: each check failed on its bad
input, among them the four-state bench on both revisions' sources with the
read-data fix taken back out (``reg_rdata`` unknown from clk cycle 274),
the final revision's utilization with 12,000 more cells reserved, the lane
sources written from the other copies of each rail, and the flat timing
balance beside the placed lane (+11,415.5 ps at ``u_lane0``). No corner
but TT was taken for power.
