Release 1.0, run of commit db6a0ee
==================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` ran in a clean clone
of commit ``db6a0ee`` with an empty home folder and the locked limits beside
it, with 4 layout threads. It built the lane, the base revision's top and
the final revision's top (an ECO on the base's placed top) from RTL to GDS
with their hand-off views, ran the three whole sign-offs, the project's own
checks of both revisions, the frozen floorplan check, the three equivalence
proofs and the hand-off folders, and ended with exit 0 after
109 minutes. Its figures went into ``runs/signoff.csv``.

Every layout it built is byte for byte that of the closure builds of
``top_closure_3.rst`` and ``../doc/final_revision.rst``, made in other clean
clones: the lane's and both tops' ``6_final.def`` and ``6_final.gds``, and
the final revision's synthesized netlist. Two builds of one commit now give
the same GDS files.

An earlier attempt, at commit ``31d01a5``, was stopped during the top's
sign-off once its drop check had failed with the lanes' own power counted
(``top_closure_3.rst``). The top's ``ir`` rows and ``make
check-top-cell-drop`` followed, and the run was started again.

Lane
----

::

   SIGNOFF PASS cde_lane: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Setup +38.7 ps at SS, hold +9.5 ps at FF, both modes; cell area 4,266.5 um2;
power 17.51 mW on the workload; IR drop 0.45%; no router violation; mutants
30 of 30 and 18 of 20 in control logic; 100% of lines and branches.

Base revision's top
-------------------

::

   SIGNOFF OPEN chub_cde (not signed off): 27 passed; open: ir, drc;
   not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Result
   * - slack, electrical, clocks, routing
     - pass
     - setup +15.0 ps, hold +10.4 ps over both modes and every corner;
       worst register clock edge 28.9 ps at TT; no router violation
   * - bench, coverage, mutants, gatesim, equiv, rtl, lvs, levels, goals
     - pass
     - scan 64,302 cycles; mutants 29 of 30 and 17 of 20; 100% of lines
       and branches; the lane's run reads PASS
   * - power
     - pass
     - 115.19 mW on the workload at TT, each lane at 17.51 mW
   * - ir
     - open (pending, ``tool:``)
     - 2.23% on VDD and 2.56% on VSS at the row through each lane's centre
       where the analysis puts the lane's current; the top's own cells
       0.84% and 1.03% (``make check-top-cell-drop``, below)
   * - drc
     - open (pending, ``tool:``)
     - 534 markers of M4.W.3, all on the lanes' memory supply pins (``make
       check-drc-markers``, below)

Cell area 7,010.9 um2, 33,779 logic cells, wire length 444,818 um.

Final revision's top
--------------------

::

   SIGNOFF OPEN chub_cde_final (not signed off): 28 passed; open: ir, drc;
   not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Result
   * - frozen
     - pass
     - pins, pin order and outline unchanged against the base's final DEF;
       7,943 cells added, 6,369 removed, 9,474 resized, 38,452 moved,
       58,584 nets routed again (``../doc/final_revision.rst``)
   * - slack, electrical, clocks, routing
     - pass
     - setup +12.0 ps, hold +11.9 ps over both modes and every corner;
       worst register clock edge 28.6 ps at TT; no router violation
   * - bench, coverage, mutants, gatesim, equiv, rtl, lvs, levels, goals
     - pass
     - the final revision's twelve runs, scan 64,302 cycles; mutants 29 of
       30 and 17 of 20; 100% of lines and branches; logic cells 35,796
       against the goal of 36,839
   * - power
     - pass
     - 115.56 mW on the workload at TT, each lane at 17.51 mW
   * - ir
     - open (pending, ``tool:``)
     - 2.23% and 2.56% at the lanes' centre rows, as at the base; the top's
       own cells 0.84% and 1.03%
   * - drc
     - open (pending, ``tool:``)
     - 504 markers of M4.W.3, all on the lanes' memory supply pins

Cell area 7,319.8 um2, wire length 462,338 um.

Project checks and proofs
-------------------------

``make checks`` and ``make checks-final`` on the layouts of the run, and
the proofs of the three synthesized netlists:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Final
   * - Scan shift, final netlists
     - lane 6 chains of 584; top 36 chains, own longest 729, 7,716 flops
     - top own longest 755, 7,978 flops
   * - Four-state, RTL and final netlists
     - 0 unknown outputs in 39,697 cycles; 244 transfers, 0 unknown data
     - the same
   * - SLVT share, final
     - lane 4.2%, top 14.0%, 7.0% in all
     - top 13.6%, 6.9% in all
   * - Update loop
     - 12 cycles at 3, 5 and 7 taps
     - same lane
   * - Flat timing
     - func setup +10.8 ps, hold +6.5 ps; shift hold +6.5 ps; lanes -9.1
       to -5.7 ps against the top
     - func setup +7.8 ps, hold +9.3 ps; lanes -0.3 to +8.3 ps
   * - Capture window
     - setup +17.2 ps at SS, hold +10.6 ps at FF; memory clock 114.9 ps
       and 61.8 ps ahead
     - setup +12.9 ps, hold +12.8 ps; 119.2 and 64.6 ps ahead
   * - DRC markers on the lane memory pins
     - 534 of 534
     - 504 of 504
   * - Memory supply vias, lane
     - 806 of 806
     - same lane
   * - Top cell drop
     - VDD 0.839%, VSS 1.025%
     - VDD 0.839%, VSS 1.028%
   * - Lane unit bench (full-flag wait, idle clock)
     - 951 checks passed
     - same lane
   * - Frozen floorplan
     -
     - outline, 333 pins and 13 placed blocks as in the base
   * - Equivalence of the synthesized netlists
     - lane and top EQUIVALENT
     - EQUIVALENT

``make handoff`` wrote both hand-off folders (GDS, LEF, Liberty at SS, TT
and FF, netlist, SPEF, both modes' SDC).

Not run in this release
-----------------------

The negative cases of the project's checks (``make check-negative``) are not
part of ``make signoff``; each was run when its check was written.
