Power recovery at the top's ECO stage
=====================================

The power goal of each level is release 1.3's figure over the scan
(``power_scan_1_3.rst``). With the new M6 grid (``grid_scan.rst``) the base
top was placed, repaired and routed anew, and its trial sign-off read
144.228 mW against the goal of 144.204 mW, with setup +16.9 ps and hold
+10.6 ps. The final revision read 145.162 mW against 145.176 mW and passed.

Where the 0.024 mW came from
----------------------------
We compared the base's ``power/instances.tsv`` over the scan with release
1.3's, grouped by unit and by the names that repair gives its cells
(``scripts/power_breakdown.py`` groups alike). The top's own cells and the
memories' Liberty power rose from 29.815 to 29.840 mW. The largest moves:

.. list-table:: (mW)
   :header-rows: 1

   * - Group
     - Release 1.3
     - New grid
   * - Cells rebuilt by the placement repair (``remap*``)
     - 0.006 (71 cells)
     - 0.279 (1,815 cells)
   * - Unnamed logic cells
     - 4.460
     - 4.244
   * - Setup repair buffers (``rebuffer*``)
     - 2.465
     - 2.323
   * - Clock tree leaf buffers
     - 2.413 (389)
     - 2.520 (287)

The placement repair took another course on the new placement (it rebuilt
949 cones of logic where it had rebuilt none), and the tree builder made
fewer, larger leaf buffers. Every unit's own logic moved by under 5 uW. No
group points to a fault; the difference is the spread of two placements.

The change
----------
The top's ECO stage now gives the slack above 13 ps back for power,
``repair_timing -recover_power 100 -setup_margin 13``, after its repairs
and before the changed nets are routed, and repairs hold again if the
recovery changed cells (``flow/eco.tcl``, margin in
``flow/chub_cde/cts.tcl``). 13 ps is the level's 10 ps margin, which is
also the register-to-register goal, and 3 ps for the stage's reading
against sign-off's on the new wires. The lane does not take it.

Runs
----
In a copy of the work tree with the new grid, the base's ECO and final
stages were run again, then the final revision's stages, and sign-off's
``power`` and ``slack`` on the base::

   make final-chub_cde LAYOUT_THREADS=6 && make final-source final-final LAYOUT_THREADS=6
   signoff run signoff/chub_cde.toml -j 6 --only power,slack --out OUT/chub_cde

.. list-table::
   :header-rows: 1

   * - Base top
     - Power over the scan (mW)
     - Setup (ps)
     - Hold (ps)
   * - Without recovery (trial sign-off)
     - 144.228
     - +16.9
     - +10.6
   * - With recovery above 13 ps
     - 143.930
     - +12.5
     - +9.7

The recovery took 49.6 um2 of cell area off the base (0.7% of its own
cells), and the stage read setup +11.8 ps and hold +10.3 ps after its
routed rounds. At the final revision's ECO the worst path, the capture
port, stood under 13 ps, the repair took itself back, and the final
revision's layout is the one without recovery.

A first try with a margin of 25 ps, above the base's worst path of
17.3 ps, was taken back by the repair, and the second hold repair then
added 110 hold buffers; hold is now repaired again only after a recovery
that changed cells.
