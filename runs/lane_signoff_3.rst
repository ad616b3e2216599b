Lane sign-off on the 106.3 x 100.4 um outline
=============================================

The lane's outline shrank to a 106.326 x 100.44 um core while the second run
was being made, so the lane was built again from placement on the new
outline, with the same netlist and constraints, and the same change to the
macro placement (each macro moved by the fewest rows that put its M4 pins on
M4 tracks). On this outline that puts ``g_buffer[0]`` at 2.16 um,
``g_buffer[1]`` at 45.36 um and the tap store at 54.0 um. A first attempt
stopped at the route stage, where the committed constraint check now reads
the kit's own library warnings as constraint faults. The route and ECO
stages now check the names on a read before the tree's reference pin is
taken, as the clock tree stage already did.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - Cell area (um2)
     - Utilization
   * - Placement
     - +60.0
     -
     - 7,127
     - 67%
   * - Clock tree
     - +6.4
     - +10.0
     - 7,208
     - 67%
   * - Global route
     - +28.8
     - +10.1
     -
     -
   * - Detailed route, extracted
     - +35.5
     - +9.3
     - 7,243
     - 68%
   * - ECO, 21 input buffers
     - +14.0
     - +9.3
     - 7,245
     - 68%

The global route left 71 gcell edges over the adjusted capacity and none over
the real one, and the detailed route ended with no violation. The clock tree
figure is read on placement estimates, which the routed and extracted lane
beat by 29 ps.

The whole sign-off, with ``--record``, ended in::

   SIGNOFF PASS cde_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   setup/func/SS  0.018246 ns (at least 0), rst_n to res_cost[13]$_SDFFE_PP0P_/D
   hold/func/FF   0.009286 ns (at least 0), u_equalizer.square[2]$_DFF_P_/QN to u_equalizer.square_previous[3]$_DFF_P_/SI

.. list-table::
   :header-rows: 1

   * - Figure
     - 109.7 x 102.6 um core
     - 106.3 x 100.4 um core
   * - Setup slack, func, SS
     - +13.2 ps
     - +18.2 ps
   * - Hold slack, func and shift, FF
     - +9.8 ps
     - +9.3 ps
   * - Clock skew
     - 25.0 ps
     - 29.6 ps
   * - Port register skew, SS (limit 47.2 ps)
     - 20.6 ps
     - 25.5 ps
   * - Clock slew at TT (limit 60 ps)
     - 31.9 ps
     - 32.5 ps
   * - Placed cells, fill excluded
     - 28,636
     - 28,780
   * - Cell area, fill excluded
     - 4,239 um2
     - 4,249 um2
   * - Utilization, macros included
     - 64.3%
     - 67.8%
   * - Wire length
     - 179,373 um
     - 184,471 um
   * - Router violations, DRC markers judged
     - 0, 0
     - 0, 0
   * - IR drop (limit 1%)
     - 0.71%
     - 0.47%
   * - Power at TT
     - 17.5 mW
     - 17.5 mW

As before, the layout rests on the macro placement change that the committed
floorplan scripts do not make yet, the memory figures are estimates, DRC ran
on 36 of 121 windows with 8,060 markers in the seven stock rules not judged,
and flat timing inside the top was not run.
