Lane route with the macros on M4 tracks
=======================================

The floorplan was made again with each macro moved by the fewest rows that
put its M4 pins on M4 tracks (``g_buffer[0]`` at 2.16 um, ``g_buffer[1]`` at
45.36 um, the tap store at 56.16 um). Nothing else changed: the netlist, the
constraints and the other layout settings are those of the committed
placement. Placement lost 8 ps of setup slack to the moves.

Every stage ran in under a minute on four threads. The detailed route ended
with no violation after seven passes, from 2,987 violations after the first.
The global route left 70 gcell edges over the capacity that the layer
adjustments leave, by 77 tracks in all, and none over the real capacity.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Setup TNS (ps)
     - Hold WNS FF (ps)
     - Cell area (um2)
   * - Placement
     - +43.1
     - 0
     -
     - 7,116
   * - Clock tree
     - +21.5
     - 0
     - +10.1
     - 7,198
   * - Global route
     - +23.2
     - 0
     - +10.0
     -
   * - Detailed route, extracted
     - +25.3
     - 0
     - +10.1
     - 7,235
   * - ECO
     - +25.3
     - 0
     - +10.1
     - 7,235

The ECO stage read the extracted wires, found no setup, hold, slew or load
fault and changed nothing. The final netlist holds 1,314 hold cells. Of the
pins at the end of their chains, 356 are memory inputs, which need 55 ps of
hold with the derate, 137 are scan inputs of flops on other leaves, and 129
follow input ports, which are timed from 0 ps after the mean clock arrival.

The slacks are the flow's own, at SS for setup and FF for hold, with the
memories' typical-only views and their 10% derate, so they are estimates.
