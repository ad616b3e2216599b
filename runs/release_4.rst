Release 1.2: release run of c73ae1f
===================================

What was run
------------
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 LAYOUT_THREADS=4`` in
a clean clone of commit ``c73ae1f`` with an empty HOME, 22:00 to 23:35 on
2026-12-22 (94 minutes), exit 0. It built the lane, the base revision's top
and the final revision's top from RTL to GDS with their hand-off views; the
read-data fix's patched sources of both revisions and their synthesis; the
metal-only ECO of each revision's routed top (``chub_cde_eco``,
``chub_cde_final_eco``) with their hand-off views. It then ran the five whole
sign-offs, the project's checks of every top (``make checks checks-final
checks-eco check-four-state-eco``), the frozen floorplan check, the five
equivalence proofs and ``make handoff``. ``runs/signoff.csv`` is the file
that this run wrote; its rows of the lane and both 1.1 tops carry the same
figures as the release run of ``f9a24ec``.

An earlier release run of ``063c280``, whose build and sign-off files are
those of ``c73ae1f``, gave the same five verdicts and sign-off figures, but
its machine stopped during the project's checks, so it has no exit code and
nothing of it is recorded here.

The run's own logs are in the clone's ``build/`` folder, which is not kept.
The negative checks (``make check-negative``) are not part of ``make
signoff``. They ran in the same clone right after the release run, on its
build, in 289 s, exit 0: each check failed on its bad input, among them the
flat timing balance (+11,660.3 ps at ``u_lane0`` beside the placed lane) and
its cut lane SPEF (30,975 drivers without parasitics), the patched
four-state bench on the base's 1.1 routed netlist (``reg_rdata`` unknown
first at clk cycle 274), both ECO proofs on the 1.1 netlists
(NOT-EQUIVALENT, exit 1), the ECO report on a spare moved by 54 nm, and the
ECO edit step on the other revision's ECO file.

The 1.1 layouts are unchanged by release 1.2's patches: a clean clone of
release 1.1's commit ``f9a24ec`` with an empty HOME, ``make final-cde_lane
final-chub_cde final-source final-final LAYOUT_THREADS=4`` (528 s, exit 0),
gave ``6_final.def``, ``6_final.v`` and ``6_final.gds`` of the lane, the base
top and the final top, and the base top's ``6_final.odb``, with the same
SHA-256 as this run's: ``4a4e5ea7``, ``bcbbc82d`` and ``3d279aee`` for the
three DEF files.

Verdicts
--------
- ``SIGNOFF PASS cde_lane: 28 passed``
- ``SIGNOFF OPEN chub_cde (not signed off): 27 passed; open: ir, drc``
- ``SIGNOFF OPEN chub_cde_final (not signed off): 28 passed; open: ir, drc``
- ``SIGNOFF OPEN chub_cde_eco (not signed off): 28 passed; open: ir, drc``
- ``SIGNOFF OPEN chub_cde_final_eco (not signed off): 28 passed; open: ir, drc``

Every open row is a ``tool:`` row of ``signoff/pending``; their stand-ins
passed in the same run (below). Sign-off was version 1.6d, the same as for
release 1.1, and read the ``ir`` and ``drc`` rows as before: 2.2009% (VDD)
and 2.324% (VSS) at ``u_lane2`` on every top, and 504 (base, base ECO) and
456 (final, final ECO) M4.W.3 markers.

Sign-off figures
----------------

Slack in ps, worst over both modes; setup at SS, hold at FF unless named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Base
     - Base ECO
     - Final
     - Final ECO
   * - Setup
     - +27.9
     - +2.4
     - +2.4
     - +5.1
     - +5.5
   * - Hold
     - +10.1
     - +10.7
     - +10.7
     - +9.6 (shift)
     - +9.0 (shift)
   * - Power at TT, workload (mW)
     - 17.505
     - 115.14
     - 115.14
     - 115.59
     - 115.59
   * - Cell area (um2)
     - 4,274.3
     - 6,895.6
     - 6,895.6
     - 7,348.5
     - 7,348.5
   * - Wire length (um)
     - 182,010
     - 434,090
     - 434,110
     - 467,370
     - 467,450
   * - ``synth_cells``
     - 25,762
     - 33,599
     - 33,473
     - 35,813
     - 35,811
   * - ``frozen``
     - n/a
     - n/a
     - 11 of 11
     - 3 of 3
     - 11 of 11
   * - ``goals``
     - 1 of 1
     - 2 of 2
     - 7 of 7
     - 3 of 3
     - 8 of 8

Wire lengths are the ``figures:`` line's, to five digits. ``synth_cells`` of
the ECO tops counts the patched RTL's synthesized netlist (``files.synth``);
their layouts keep the 1.1 cells (0 added, removed, moved or resized, 7 nets
routed again in each, from the ECO builds' ``metal_eco_nets.rpt``).
``doc/metal_eco.rst`` gives each ECO top's per-corner slack against its
revision's and the changed paths' own slack.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Final
     - Base ECO
     - Final ECO
   * - Scan shift, routed (top's longest of 36 chains)
     - 729
     - 755
     - 729
     - 755
   * - SLVT, routed top / whole design
     - 7.9% / 7.6%
     - 18.8% / 10.8%
     - 7.9% / 7.6%
     - 18.8% / 10.8%
   * - Four-state on the routed netlists, cycles, unknown outputs
     - 39,697, 0
     - 39,697, 0
     - 39,951, 0 (patched bench)
     - 39,951, 0 (patched bench)
   * - Flat timing: func setup SS / hold FF, shift hold FF (ps)
     - +7.4 / +10.2, +9.7
     - +4.3 / +10.2, +10.2
     - +7.4 / +10.2, +9.7
     - +5.1 / +10.2, +10.2
   * - Capture port: setup SS / hold FF (ps)
     - +6.5 / +13.8
     - +5.8 / +11.6
     - +6.5 / +13.8
     - +4.6 / +11.8
   * - DRC markers on the lane memories' supply pins
     - 504 of 504
     - 456 of 456
     - 504 of 504
     - 456 of 456
   * - Top cell drop, VDD / VSS
     - 0.818% / 0.877%
     - 0.819% / 0.877%
     - 0.818% / 0.877%
     - 0.819% / 0.877%
   * - Drop at the lanes' landings, VDD / VSS
     - 0.167% / 0.167%
     - 0.167% / 0.167%
     - 0.167% / 0.167%
     - 0.167% / 0.167%

Besides: scan shift of the placed lane and top (6 chains of 584, top's
longest 729), the RTL four-state check (39,697 cycles, 0 unknown), the
update loop (12 cycles), the memory supply vias of the lane (806 of 806),
the lane source check (the lane's configuration holds the landings of the
base's grid), the lane's unit bench, ``make check-four-state-eco`` on both
patched RTL copies (39,951 cycles and 645 transfer cycles, none unknown) and
the frozen floorplan check of the final revision (outline, 333 pins, 13
placed blocks and 532 spare and tie cells as in the base): all passed.

Equivalence proofs
------------------

EQUIVALENT, exit 0, each: the lane's and both tops' synthesized netlists
against their RTL (``equivalence-synth-*``), and both ECO tops' routed
netlists against the patched RTL (``equivalence-eco-*``).

Against release 1.1
-------------------

The lane and both 1.1 tops give release 1.1's figures (``release_3.rst``).
The ECO tops keep their revisions' slack but for the final ECO's setup
(+5.1 to +5.5 ps) and shift hold (+9.6 to +9.0 ps, ``doc/metal_eco.rst``),
and power within 0.01 mW.
