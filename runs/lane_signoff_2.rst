Lane sign-off, second whole run
===============================

The second whole run took the layout of the first with the ECO stage's input
buffers, and was made with ``--record``, which wrote the lane's figures to
``runs/signoff.csv``. It ended in::

   SIGNOFF PASS cde_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The input buffers moved the worst setup path to the reset input, where the
new buffer stands::

   setup/func/SS  0.013151 ns (at least 0), rst_n to res_cost[13]$_SDFFE_PP0P_/D
   hold/func/FF   0.009759 ns (at least 0), ...imag_carry[5]$_DFF_P_/QN to ...imag_sum[4]$_DFF_P_/SI

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Ports that meet logic without a buffer
     - 14
     - 0
   * - Setup slack, func, SS
     - +29.8 ps
     - +13.2 ps
   * - Hold slack, func and shift, FF
     - +9.8 ps
     - +9.8 ps
   * - Placed cells, fill excluded
     - 28,620
     - 28,636
   * - Cell area, fill excluded
     - 4,238 um2
     - 4,239 um2
   * - Wire length
     - 179,366 um
     - 179,373 um
   * - Router violations, DRC markers judged
     - 0, 0
     - 0, 0
   * - IR drop (limit 1%)
     - 0.71%
     - 0.71%
   * - Power at TT
     - 17.5 mW
     - 17.5 mW

What it rests on
----------------

The run judged the layout made from the committed netlist, constraints and
layout settings, with one change to the macro placement that is not in the
committed floorplan scripts: each macro moved by the fewest rows that put its
M4 pins on M4 tracks (``lane_route_committed_floorplan.rst``). Without that
change the detailed route stops, so a rebuild from the committed scripts does
not reach this layout until the floorplan takes the change.

The memories' views are typical only, so the slacks of their paths and the
power are estimates. DRC ran on 36 of the die's 132 windows, and 7,584 markers
in seven rules that stock blocks also break were not judged. Flat timing of
the lane inside the top was not run.
