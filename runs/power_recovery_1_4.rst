Power recovery at the top's ECO stage
=====================================

The power goal of each level is release 1.3's figure over the scan
(``power_scan_1_3.rst``). With the new M6 grid (``grid_scan.rst``) the base
top was placed, repaired and routed anew, and its trial sign-off read
144.228 mW against the goal of 144.204 mW, with setup +16.9 ps and hold
+10.6 ps. The final revision read 145.162 mW against 145.176 mW.

Where the 0.024 mW came from
----------------------------
We compared the base's ``power/instances.tsv`` over the scan with release
1.3's, grouped by unit and by the names that repair gives its cells. The
top's own cells and the memories' Liberty power rose from 29.815 to
29.840 mW. The largest moves:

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
The lane clock buffers that the ECO stage now adds where a lane is early
(``lane_clock_balance.rst``) cost about 3 uW each.

The change
----------
The top's ECO stage gives the setup slack above 12 ps back for power after
its repairs and before the changed nets are routed, by sizing alone:
``repair_timing -recover_power 100 -setup_margin 12 -sequence size``. Hold
is repaired again if the recovery changed cells (``flow/eco.tcl``, margin
in ``flow/chub_cde/cts.tcl``). 12 ps is the level's 10 ps margin, which is
also the register-to-register goal, and 2 ps for the stage's reading
against sign-off's on the new wires. The lane does not take it.

What was run
------------
In a copy of the work tree, each variant ran the top's ECO and final stages
(``make final-chub_cde``), and the ones that changed cells sign-off's
``power`` and ``slack`` (``--only power,slack``).

.. list-table:: Base top
   :header-rows: 1

   * - Variant
     - Outcome at the ECO stage
     - Sign-off over the scan
   * - No recovery (trial sign-off of the grid)
     - setup +17.2, hold +10.6 ps
     - 144.228 mW, setup +16.9, hold +10.6 ps
   * - Every move, margin 25 ps
     - taken back: the worst path, 17.3 ps, was already under the margin;
       the second hold repair added 110 hold buffers
     -
   * - Every move, margin 13 ps
     - 49.6 um2 of cells off, setup +11.8, hold +10.3 ps
     - 143.930 mW, setup +12.5, hold +9.7 ps
   * - The same with the lane clock balance
     - taken back: the last step, which sizes every cell at once, ended at
       7.6 ps
     -
   * - Without the last step (``-skip_last_gasp``)
     - taken back at 6.3 ps
     -
   * - Threshold swaps alone (``-sequence vt_swap``), or ``-few_cells``
     - no cell changed
     -
   * - Sizing alone, margin 13 ps
     - taken back at 12.86 ps
     -
   * - Sizing alone, margin 12 ps (taken)
     - 66 um2 of cells off, setup +11.9, hold +9.9 ps
     - 144.100 mW, setup +12.4, hold +10.1 ps

The lane was tried too, with a margin of 20 ps against its +36.2 ps. Every
move was taken back at 18.1 ps; sizing alone took 24.5 um2 off and left the
lane at +24.6 ps. But the lane's slower port paths then reached the top,
which read -33.1 ps into its ECO stage and ended at -0.0 ps, so the lane
keeps its layout.

At the final revision's ECO stage the worst path, the capture port, stands
at 4.1 ps, under the margin. Sizing alone then repaired the other paths up
to 12 ps and sized others down, 105 um2 in all, and left the capture port
as it was.

The release run's figures are in ``release_6.rst``.

The margin is 14 ps from ``0a4aac3``. On the trial build of the grid with
release 1.3's north VSS strap (``frozen_pins_1_4.rst``), the final
revision's recovery at 12 ps took 94.6 um2 off and its routed changed nets
left the twiddle multiplier path at +9.5 ps at the stage and +9.9 ps in
sign-off, under the +10 ps goal; at 14 ps the recovery changed nothing at
either top there.
