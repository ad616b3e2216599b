Top route
=========

The top was routed on M2 to M7 with the lanes as hardened blocks. Four faults
stopped the first routes, and each led to a change in the layout scripts.

Electrical repair on the global routes
--------------------------------------

Right after global routing, setup read -54 ps. The route stage then ran
electrical repair, which found one net over its slew limit and still buffered
a fifth of the design, 22,360 buffers in 18,645 nets, for sharper edges on
the 10,044 nets that run into or over the lanes and memories::

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 22360 buffers in 18645 nets.

Setup repair then started from -1,277 ps. With the timer set to read as
sign-off does, the same repair still added 11,538 buffers and left -396 ps.
The nets it picks run into the lanes or over the memories, which the lane
never has. The top now leaves electrical repair out at global route and
repairs slew and load after the tree and in the ECO stage. Global route then
reads -38 ps with hold met.

Register file pins off the M4 tracks
------------------------------------

Detailed routing stopped with ``DRT-0073``: 208 pins of ``fakeregfile_64x64``
had no access point. The top had been placed before the floorplan moved
memories onto M4 tracks. Placed again with that change, every memory's M4
pins lie on tracks.

Register file pins beside supply stripes
----------------------------------------

The next route ended with 382 violations after four rounds. 330 lay in the
pin column of ``fakeregfile_128x64``, whose M4 supply stripes start 24 nm
from its pins. The router reached those pins with vias from M5, and the M4
around each via overlapped a stripe::

   Short net:_08494_ net:VSS  bbox = (39.3600, 86.4480) - (39.3850, 86.4720) on Layer M4

A trial route with M5 blocked over that pin column left none there. The level
now blocks M5 over every memory pin column whose stripes start within one M4
pitch of the pins (the register file and the seven 256x128 memories), so the
pins are reached on M4 from outside the memory.

Mesh and memory spacing
-----------------------

The other 52 violations were the M8 and M9 mesh pairs, 0.4 um apart where the
kit asks 1 um for wide wires that run the length of the die. Two more were the
edges of the two middle memory columns, which stood 20 nm apart. The mesh
pairs now stand 1 um apart and the third column one site further east.

.. list-table::
   :header-rows: 1

   * - Route
     - Setup WNS SS (ps)
     - Setup TNS (ps)
     - Hold WNS FF (ps)
     - Router violations
   * - Electrical repair on global routes, killed in setup repair
     - -659 (repair running)
     -
     -
     - not run
   * - No electrical repair, memories off tracks
     - -38.1
     - -1,017
     - +1.0
     - refused, 208 pins without access
   * - Memories on M4 tracks
     - -38.1
     - -1,147
     - +0.8
     - 386
   * - Trial route with M5 blocked over the register file pins
     -
     -
     -
     - 53, of which 52 on the mesh
   * - M5 blocked over all eight pin columns, mesh pairs 1 um apart
     - -32.5
     - -2,206
     - +0.1
     - 2
   * - ECO with input buffers
     - -64.1
     - -2,315
     - +1.2
     - 2

The two violations left are on one net, the leaf of the register file's read
clock, whose wire ends 24 nm under the supply stripe beside ``rclk``::

   Metal Spacing  bbox = (39.3850, 118.2240) - (39.4120, 118.2480) on Layer M4
                  srcs: net:clknet_memory_3 inst:u_fft.u_stage7.g_rf128.u_memory.u_macro

ECO and final stage
-------------------

The first ECO ran without electrical repair. It read the extracted wires at -32.5 ps and 20 slew and load
faults, put a kept buffer on 49 inputs that met logic directly, and repaired
timing alone. The input buffers moved the worst path to ``cap_valid``, whose
buffer and AND gate now stand ahead of the capture memory's hold padding
(-64.1 ps). The final stage filled every row, and the GDS holds the four
lanes from the lane's own GDS, 252 cells under ``chub_cde``. The memories
have no drawing and stand as empty cells.

Flat timing of both levels' final netlists and parasitics
(``make check-flat-timing``) gave:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst slack (ps)
     - Total (ps)
     - Worst path
   * - func, SS setup
     - -150.8
     - -30,079
     - ``rst_n`` to ``u_lane3/res_cost[13]``
   * - func, FF hold
     - -1.0
     - -2.7
     - ``cap_data[18]`` to the capture memory
   * - shift, SS setup
     - +4,243
     - 0
     -
   * - shift, FF hold
     - -24.2
     - -26.9
     - ``rst_n`` to ``u_clk_reset.u_sync.meta``

Capture memory further ahead
----------------------------

Every capture input passes three or four delay cells, which give about 40 ps
of hold at FF and cost up to 180 ps at SS. Each picosecond that the capture
memory is clocked earlier at FF saves one of that padding, and the lead grows
only 1.6 times at SS. The lead was raised from 37 to 61 ps at FF, and the
ECO stage got electrical repair back, since without it 36 scan enable pins
of the scoring unit stayed over the 320 ps slew limit at sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Lead 37 ps: setup WNS SS (ps)
     - Setup TNS (ps)
     - Lead 61 ps: setup WNS SS (ps)
     - Setup TNS (ps)
     - Hold WNS FF (ps)
   * - Clock tree
     - -54.0
     - -4,339
     - -57.5
     - -1,501
     - +1.0
   * - Global route
     - -37.4
     - -2,806
     - -12.8
     - -220
     - +0.5
   * - Detailed route, extracted
     - -32.5
     - -2,206
     - -4.9
     - -55
     - -1.8
   * - ECO
     - -64.1
     - -2,315
     - -18.8
     - -122
     - -1.3

The ECO's electrical repair added buffers on nets into and over the lanes,
and the capture port's new input buffers again stand ahead of the padding,
so the ECO loses 14 ps of setup that its timing repair does not win back.

What is open
------------

Setup still misses on the capture inputs, worst on ``cap_valid``, whose
input buffer and AND gate stand ahead of the padding. The ``rst_n`` paths
have about 500 ps from the pin, because the reset's input delay counts from
the reference register's arrival while ``set_max_delay`` ignores the capture
side's latency, and the reset reaches every register through the bypass gate
that synthesis merged with the synchronizer output. The layout reads only the
functional constraints, so the hold miss of ``rst_n`` at the reset
synchronizer in shift mode is not repaired by the flow.
