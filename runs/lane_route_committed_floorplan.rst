Lane route on the committed floorplan
=====================================

Clock tree and global route passed on the placement of the committed
floorplan, with setup at +21.1 ps and hold at +10.3 ps at global route, and
no gcell edge beyond its real capacity. Detailed routing stopped before its
first pass, because 660 pins of ``g_buffer[0]`` and of the tap store had no
access point. Both macros stand with their M4 pins between M4 tracks.

The M4 tracks lie at 0.012 um plus multiples of 0.048 um, and the rows at
1.08 um plus multiples of 0.27 um. The floorplan puts each macro exactly on a
row, which lands the pins on tracks only for rows 4, 12, 20 and so on (every
2.16 um). ``g_buffer[1]`` happened to stand on such a row and routed.

.. list-table::
   :header-rows: 1

   * - Macro
     - Placed at y (um)
     - Pin offset to the nearest track (um)
   * - ``g_buffer[0]``
     - 1.080
     - 0.024
   * - ``g_buffer[1]``
     - 43.200
     - 0
   * - ``u_store``
     - 56.700
     - 0.012

Off-track access in the router did not help. The fix belongs in the macro
placement: each macro moves by the fewest rows that put its M4 pins on M4
tracks, inside the core. That puts ``g_buffer[0]`` at 2.16 um,
``g_buffer[1]`` at 45.36 um and the tap store at 56.16 um. The next run
routed with it.
