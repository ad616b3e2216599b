Closure of release 1.1: spares and the M7 grid
==============================================

Runs made while spare cells went into both levels and the top's grid was cut
back to M7. Layouts were built with 8 threads in scratch clones of the
commits named, and judged by ``signoff run --only`` or whole runs with output
folders of their own. Setup is at SS and hold at FF, in ps, from sign-off
unless a stage is named.

Spare cells
-----------

The first build with spares (commit ``7de96b0``, lane islands on a plain
3 x 3 grid) reached GDS at both levels. The lane's whole sign-off passed with
every spare in place::

   SIGNOFF PASS cde_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

No check of the sign-off or of the project rejected a spare cell. The stage
checks read no unconstrained endpoint at a spare flop, since a flop with its
clock tied low has no timed pin. Two lane islands fell under the store
memory and were packed into the same rows below it, so the lane's east
column was moved under the memory (``90,10 90,28 90,46``), and the maps of
both levels were drawn again (``doc/img/*_spares.png``).

Three faults showed on the way, none of them in a spare:

- The floorplan check read lane chain 4 as ending at nothing. A repair had
  put a clock inverter (CKINVDCx16) on the chain, which the check did not
  take as a repeater, and its search through repeaters also reached a
  functional buffer tree of the same flop. The check now searches one level
  of repeaters at a time and takes the kit's clock inverters too. The chain
  itself was whole.
- The top's routing stage stopped at ``u_lane0/scan_out[3]``: hold repair had
  put a delay cell on the lane scan net, and the step that rebuilds those nets
  walked buffers only. It now takes delay cells with the buffers.
- In the final revision, the flop restore after the scan swap put the spare
  flops back as PLACED, and incremental placement moved 56 of them. Spares
  are now left out of that list, and the stage stops if any spare is not
  fixed and kept after the new netlist is read. The frozen floorplan check
  then found all 532 spare and tie cells in place.

Lane fed at the top's landings
------------------------------

The lane's configuration now feeds its drop at the top's 90 V5 landings on
each rail (``make lane-sources`` from the top's ``2_pdn.def``). All four
copies have 90 landings, and the mirrored copies land at other rows of the
lane's frame, so the block takes ``u_lane0``'s. A run with ``u_lane1``'s
landings read 0.494% and 0.508%, also under 1%.

.. list-table::
   :header-rows: 1

   * - Lane run
     - Fed at
     - VDD drop
     - Setup
     - Hold
     - Verdict
   * - Release 1.0
     - pins whole
     - 0.45%
     - +38.7
     - +9.5
     - PASS, 28 passed
   * - Spares, first islands
     - pins whole
     - 0.45%
     - +30.7
     - +9.9
     - PASS, 29 passed
   * - Spares, moved islands
     - 90 landings a rail
     - 0.52% (3.66 mV)
     - +27.9
     - +10.1
     - PASS, 29 passed

Top timing
----------

The first top with spares and the M7 grid failed setup at sign-off while the
ECO stage read it met::

   fail setup/func/SS: -0.002884 ns (at least 0), u_score.best_cost[29]$_DFFE_PP_/QN to
     u_regs.u_file.access_rdata[29]$_DFFE_PP_/D; 7 of 17021 endpoints miss, by 0.007638 ns in all

The path runs 300 um from the scoring unit in the east strip to the register
file in the north band, through 17 repair buffers. The ECO stage timed it at
+17.3 ps with its own extraction, 20 ps better than sign-off, nearly all of it
in the wire delays of the BUFx2 stages. The ECO stage now repairs setup below
20 ps, to a margin of 30 ps, at the top (``flow/chub_cde/cts.tcl``). The path
then read +60.5 ps in the stage.

The next build failed on the capture port by 0.5 ps (``cap_data[120]``). The
capture memory's clock buffer had been chosen as BUFx4_R, 24.4 ps of setup
with 4.4 ps of hold short of the repair's margin, on a model that counted
2.5 ps of setup for each picosecond of padding. The padding put a whole
delay cell on the path and left 0.5 ps in the stage. A size that needs
padding now counts 24 ps less, and BUFx4_L (7.8 ps of setup, 11.6 ps of
hold) was taken.

.. list-table::
   :header-rows: 1

   * - Top build
     - Capture buffer
     - Stage setup / hold
     - Sign-off setup
     - Sign-off hold
   * - Release 1.0
     - BUFx4_R
     - 
     - +15.0
     - +10.4
   * - Spares, M7 grid
     - BUFx4_R
     - +0.5 / +6.1
     - -2.9 (best_cost to access_rdata)
     - met
   * - ECO floor 20 ps
     - BUFx4_R
     - +0.5 / +6.1
     - -0.5 (cap_data[120])
     -
   * - Padding counted as a cell (commit ``fcd6646``)
     - BUFx4_L
     - +7.4 / +10.7
     - +2.4
     - +10.7
   * - Final revision, same commit
     - BUFx4_L
     -
     - +5.1
     - +9.6

The base's worst path is now ``u_regs.u_file.result_req`` to
``u_score.result_address[1]``, another path across the die, at +2.4 ps. The
stage's extraction and sign-off's still differ on long wires by about 20 ps,
and the cause of that difference was not found.

Drop on the M7 grid
-------------------

With the lane's whole run out of date (it was made on the first islands),
sign-off counted the lanes at no power and the top's ``ir`` check passed,
with a note that nothing failed under its pending row. With the lane's run of
the moved islands in place it counted 17.5 mW a lane and read::

   fail drop/VDD: 2.2009 % (at most 2), 15.4 mV at u_lane2 (277.764, 161.46)
   fail drop/VSS: 2.324 % (at most 2), 16.3 mV at u_lane2 (277.452, 161.459)

against 2.23% and 2.56% on the 1.0 mesh. Both readings sit on the row where
the analysis puts each lane's whole current. The checks that spread the
current as the layout does read, on the same run:

.. list-table::
   :header-rows: 1

   * - Part
     - Check
     - VDD
     - VSS
     - Limit
   * - Lane, fed at the landings
     - lane sign-off ``ir``
     - 0.52%
     - 0.47%
     - 1%
   * - Top's own instances
     - ``make check-top-cell-drop``
     - 0.82%
     - 0.88%
     - 2%
   * - Top's grid at the landings
     - ``make check-landing-drop``
     - 0.17%
     - 0.17%
     - 2%

The worst top cells are still at the 64 x 64 register file of the engine's
stage 6. The top's M5, M6 and M7 widths and pitches were kept. The ``ir``
rows of both tops stay tool rows, since their only readings over 2% are at the
lumped row, and their reasons now give these figures.

Not checked here
----------------

The whole sign-offs of both tops on commit ``fcd6646`` were left to the
release run (``release_3.rst``): the runs above were ``--only`` timing, power
and ir, and the first top's layout, logic and deck groups.
