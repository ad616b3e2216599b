Closure of the base revision, third pass
========================================

Runs made on the items that the release run of commit ``00a4bdb``
(``release_1.rst``) left: the lane's thin setup margin, the top's power and
IR drop checks, which the limits' memory list had stopped, and the DRC tool
row. Each layout was built with 4 threads in a clean clone of the commit
named and judged by ``signoff run --only`` with an output folder of its own.
Setup is at SS and hold at FF, in ps, from sign-off unless a stage is named.

Power and IR drop on the release layout
---------------------------------------

With the limits' memory list naming only the top's own memories, the top's
power and IR drop checks ran on the release layout (``--only power,ir``,
6 jobs). Both passed and failed only on their stale pending rows, which we
took out::

   total   45.34 mW on the run test=workload, mode func, corner TT
   drop/VDD  0.83957 % (at most 2), 5.88 mV at u_fft.u_stage6.g_rf64.u_memory.u_macro (43.492, 134.88)
   drop/VSS  1.0254 % (at most 2), 7.18 mV at u_fft.u_stage6.g_rf64.u_memory.u_macro (43.492, 134.88)

The largest drop on either rail is at the 64 x 64 register file of the
engine's stage 6, in the second memory column, where the engine's cells
draw most of the top's current. This run had no whole run of the lane in
its build folder, so the lanes counted with no power of their own. That is
not the sign-off's reading: a whole run counts each lane with its own run's
power (below).

Lane power in the top's drop
----------------------------

In the first release attempt of commit ``31d01a5`` the lanes counted with
the 17.51 mW of the lane's whole run, and the top's drop check failed::

   drop/VDD: 2.2316 % (at most 2), 15.6 mV at u_lane2 (277.764, 161.46)
   drop/VSS: 2.559 % (at most 2), 17.9 mV at u_lane2 (277.452, 161.459)

The largest currents of the analysis sit on the lanes' own M5 supply pins,
in the 2.3 um between the row through each lane's centre and the top's
nearest via5 array, about 1.88 mA on each of the lane's straps::

   M5,212.7480,159.1440,M5,212.7480,161.4600,1.889e-03

The analysis puts each lane's whole current (25 mA a rail) on that one
row. The same analysis run again by hand with the M5 layer's resistance near
zero read 1.2 mV (0.18%) at ``u_lane2`` on VDD, so 14.4 of the 15.6 mV lie in
the lane's own straps, which the lane's own run counts (0.45%). The top's own
instances read at most 0.84% on VDD and 1.03% on VSS in the failing run, at
the same register file as before. The grid was left as it is, and the top's
``ir`` rows are tool rows, with ``make check-top-cell-drop`` holding every
instance of the top's own to 2% in the same run. The drop map of that run:

.. image:: ../doc/img/chub_cde_drop.png
   :width: 100%

The DRC row on the release layout
---------------------------------

The deck ran again on the release layout with ``signoff`` 1.6d (``--only
drc``, 6 jobs, 33 minutes) and gave the same 508 M4.W.3 markers in the same
154 of 770 windows. ``make check-drc-markers``, new in this pass, found all
508 on the lane memories' M4 supply pins, through the lanes' placements in
the top's GDS. The row stays a tool row.

Lane setup margin
-----------------

The release lane's worst path ran from ``rst_n`` at its 472 ps budget
through the port buffer that the ECO stage put in after its repairs
(33.8 ps), which no repair had timed. The stages now put every port buffer in
at placement, ahead of every timing repair, and keep it.

A first build put them in before the placement's electrical repair. The lane
came out at +32.2 at the ECO stage, but at the top a BUFx2 then drove each
of the top's scan inputs alone, and the ECO stage ended at -40.8 on paths
from ``scan_in`` into the far lanes. The second build puts them in after the
electrical repair, so that each drives the first repair buffer of a long net.

Lane scan ports at the top
--------------------------

In the second build the top's ECO stage went from -7.4 on the routed wires
to -24.7. Its worst path ran from ``scan_in[31]``, on the north edge above
the vertical lane channel, to ``u_lane3/scan_in[1]`` on the horizontal
channel, through nine repair buffers strung along the north edge, down the
west region and back east along the horizontal channel, about 390 um for a
path of 170::

   scan_in[31] (in)                  (224.6, 214.8)
   rebuffer7996  BUFx12f             (223.7, 212.2)
   load_slew5583 BUFx12f             (109.3, 212.5)
   load_slew5584 BUFx12f             ( 82.8, 212.5)
   ...
   load_slew5972 BUFx12f             (223.7, 103.1)
   u_lane3/scan_in[1]                -24.7 slack (VIOLATED)

The release layout had two buffers on the same net, one at the pin and one
in the vertical channel. Three more ECO rounds on the routed wires took the
second build only to -9.5. The top's route stage now rebuilds each of the
48 lane scan nets before routing: it takes out their repair buffers and puts
a BUFx12f at the top's pin and one where the vertical and horizontal
channels cross (``buffer_lane_scan_ports`` in ``flow/chub_cde/route.tcl``).
The ECO stage also repairs timing again on the extracted wires while setup
or hold is short, for up to three rounds.

.. list-table::
   :header-rows: 1

   * - Build (top)
     - Placed
     - Global route
     - Routed
     - ECO stage
   * - Release layout, ``00a4bdb``
     - -68.3
     -
     -
     - +22.7
   * - Port buffers before electrical repair
     - -53.6
     - -93.9
     -
     - -40.8
   * - Port buffers after electrical repair
     -
     - -45.4
     - -7.4
     - -24.7, then -9.5 after three rounds
   * - Same, lane scan ports rebuilt, commit ``9b9ff4e``
     -
     - +1.3
     - +15.0
     - +10.8, no round needed

Sign-off on the build of commit ``9b9ff4e``
-------------------------------------------

``--only slack,electrical,clocks,routing`` on both levels, and power and IR
drop at the top (with the lanes at no power of their own, as above):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup
     - Hold
     - Electrical, slack
   * - Lane, release run of ``00a4bdb``
     - +4.6
     - +10.0
     - pass
   * - Lane, ``9b9ff4e``
     - +38.7
     - +9.5
     - pass
   * - Top, release run of ``00a4bdb``
     - +20.0
     - +10.9
     - pass
   * - Top, ``9b9ff4e``
     - +15.0
     - +10.4
     - pass

The whole sign-off of this layout is the release run (``release_2.rst``).
