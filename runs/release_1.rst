Release run of commit 00a4bdb
=============================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
``00a4bdb`` with an empty home folder and the locked limits beside it. It
built both levels from RTL to GDS with 4 layout threads, wrote their
hand-off views one corner a session, ran the lane's whole sign-off, then the
top's, then ``make checks`` and the equivalence proofs of both synthesized
netlists, and ended with exit 0 after 142 minutes. The layouts it built are
byte for byte those of layout C in ``top_closure_2.rst`` (both levels'
``6_final.def`` and ``6_final.v``, and the top's synthesized netlist). The
figures went into ``runs/signoff.csv``.

Lane
----

::

   SIGNOFF PASS cde_lane: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

Setup +4.6 ps at SS, hold +10.0 ps at FF; cell area 4,262.5 um2; power
17.5 mW; IR drop 0.45%; no router violation; the deck ran on 36 of the lane's
121 windows and found no marker outside the 7 rules that stock blocks break
too, with the memories taken as their LEF pins. Mutants 29 of 30 and 18 of
20.

Top
---

::

   SIGNOFF OPEN chub_cde (not signed off): 26 passed; open: power, ir, drc;
   not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Result
   * - lock, design, size, structure, placement, grid, corners, parasitics
     - pass
     -
   * - bench, coverage, mutants, gatesim, equiv, rtl
     - pass
     - mutants 28 of 30 and 17 of 20; survivors 8, 23, 90, 95 and 107 as
       before
   * - slack, constrained, exceptions, sdc, crossings
     - pass
     - setup +20.0 ps, hold +10.9 ps over both modes and every corner
   * - electrical
     - pass
     - no slew, load or port buffer fault (63 slew faults before)
   * - clocks
     - pass
     - worst register clock edge 26.1 ps at TT against 60 (74.7 ps before)
   * - routing
     - pass
     - no router violation (2 before)
   * - lvs, macros, levels, goals
     - pass
     - levels reads the lane's run above
   * - drc
     - open (pending, ``tool:``)
     - 508 markers of M4.W.3 in the 154 of 770 windows that the deck ran, all
       at the supply vias onto the lanes' memories; ``make
       check-memory-vias`` passed in the same run
   * - power, ir
     - open (pending)
     - stop on the limits' ``[power.macro_mw]`` entries for the lanes'
       memories, as before

Cell area 6,700.8 um2 (6,937.4 before), wire length 397,721 um.

Project checks in the same run
------------------------------

* Scan shift, placed and final: lane 6 chains of 584; top 36 chains, its own
  longest 729, 7,716 own scan flops.
* Four-state reset: 0 unknown outputs in 39,697 cycles.
* SLVT share: placed lane 7.8%, placed top 10.3%; final lane 4.2%, final top
  27.9%, 10.6% in all (limit 35%).
* Update loop: 12 cycles at 3, 5 and 7 taps.
* Flat timing: func setup +20.4 ps, func hold +10.1 ps, shift setup
  +4,466.5 ps, shift hold +10.1 ps; each lane's registers -5.3 to -1.7 ps from
  the top's at SS and +0.6 to +2.6 ps at FF, the top's at 390.7 ps at SS and
  229.3 ps at FF.
* Memory supply vias: 806 of 806 enclosures on the memories' pins.
* Equivalence of both synthesized netlists with the RTL: equivalent.
