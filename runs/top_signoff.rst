Top whole sign-off
==================

``signoff run signoff/chub_cde.toml -j 8`` ran on the top built from commit
``9a8942b``, the last layout of ``top_closure.rst``, with the lane's routed
views and GDS. It ended in::

   SIGNOFF FAIL chub_cde (not signed off): 22 passed; failed: power, ir, drc,
   electrical, levels, record; open: routing, clocks

Setup slack was +11.9 ps and hold slack +12.6 ps over every mode and corner.
The run was made without ``--record``, so it wrote no row to
``runs/signoff.csv``, and the ``record`` check stopped on that.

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
     - mutant survivors 8, 23, 90, 95 and 107 as before
   * - slack, constrained, exceptions, sdc, crossings
     - pass
     - setup +11.9 ps, hold +12.6 ps
   * - lvs, macros
     - pass
     -
   * - electrical
     - fail
     - 63 pins over 320 ps at SS, worst ``load_slew17800/A`` 816 ps, on the
       scan enable tree of the scoring unit
   * - clocks
     - open
     - 54 register clock pins over 60 ps at TT, worst 74.7 ps at
       ``u_score.word[0]``
   * - routing
     - open
     - the two router violations at the register file's ``rclk`` pin
   * - drc
     - fail
     - 556 markers of M4.W.3 in the 154 of 770 windows that the deck ran
   * - power, ir
     - error
     - the limits' ``[power.macro_mw]`` names the lane's memories, which are
       not macros of the top's layout
   * - levels
     - fail
     - the lane GDS in the build was written again by the lane's final stage
       and has not been judged by a lane run of its own

Scan enable slew
----------------

The failing pins are the scan enable inputs of the scoring unit's flops and
the buffers that feed them in the east strip. The layout times the
functional constraints, where ``scan_en`` is held at 0. On the same layout
the ECO stage's own timer read a worst slew of 217 ps, on another net, where
sign-off reads 816 ps, so the constant net is taken to get no edge in the
layout's timer; that was not checked further. One ECO with electrical repair
run once with ``scan_en`` free found 154 slew faults and added 636 buffers
in 596 nets. Its detailed route then left 719 and, on a second call, 634
violations, and the run was stopped. The layout that this sign-off judged
has no such repair.

DRC
---

The markers are ``M4 vertical width may not be an even integer multiple of
its minimum width``, first at (115.34, 195.50) um inside ``u_lane0``. There
the M4 shapes are the enclosures of ``VIA_via4_5_216_96_2_1_250_58``, 0.216 by
0.096 um, which the lane's supply grid and the top's both use. 0.096 um is
four times M4's minimum width. The lane's own sign-off ran the deck on its
own sample of windows and passed. Neither level's grid was changed.

Power and IR drop
-----------------

The locked limits give 2 mW for each of the five memory types under
``[power.macro_mw]``, including ``fakeram_256x64`` and ``fakeram7_64x256``,
which stand only inside the lanes. The top's power check requires each named
macro to be a macro of its layout and stops before measuring, and the IR drop
check with it. The limits are locked, so the item is listed in
``signoff/pending``.

Second run
----------

With the lane's run of ``lane_signoff_5.rst`` under ``build/signoff``, the
same layout was judged again at commit ``4af64df``, with ``--record``::

   SIGNOFF FAIL chub_cde (not signed off): 22 passed; failed: levels; open:
   routing, power, ir, drc, clocks, electrical

``levels`` now passes on the lane's run, and fails only because its pending
row no longer matches a failure. That row is removed, so every failure left
stands on the pending list. The figures, setup +11.9 ps and hold +12.6 ps
among them, are in ``runs/signoff.csv``.
