Lane sign-off, first whole run
==============================

The first whole sign-off of the lane ran on the layout with the macros on M4
tracks (``lane_route_tracks.rst``), with the ECO stage still finding nothing
to change. It took 26 minutes, most of them in the IR drop, mutant and gate
simulation checks, and failed on two checks::

   FAIL  electrical   12 of 13 items passed, 235 s
         fail port_buffers: 14 ports meet logic with no buffer or pad between:
         ctl_radius[3], ctl_radius[4], ctl_radius[6], ctl_slot[1], ctl_start and 9 more
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for cde_lane: run once with --record, and commit it

Timing, clocks, routing, DRC, LVS, IR drop and power passed.

Cause and fix
-------------

The 14 inputs each fed one or two gates directly: the control and result
address inputs into AO32 cells of their capture registers, ``ctl_start`` into
an AND3 and ``fill_valid`` into an AND2. Placement had buffered the ports,
but setup repair at the later stages took out buffers where timing gained,
these among them. The ECO stage now puts a BUFx2 beside each input port whose
net reaches anything other than a buffer, after the last repair, and keeps it
from later repair. On the routed lane that placed 16 buffers (two inputs that
sign-off does not count, because case analysis holds them, were buffered as
well) and routed 32 nets again without a violation. Setup at SS fell from
+25.3 to +10.7 ps in the flow's own timing, on the reset input, whose path
gained the buffer.

The record check asks for a row of figures in ``runs/signoff.csv``, which a
run with ``--record`` writes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
   * - Setup slack, func, SS
     - +29.8 ps
   * - Hold slack, func, FF
     - +9.8 ps
   * - Hold slack, shift, FF
     - +9.8 ps
   * - Clock latency, SS
     - 214 ps
   * - Clock skew
     - 25.0 ps
   * - Port register skew, SS (limit 47.2 ps)
     - 20.6 ps
   * - Clock slew at TT (limit 60 ps)
     - 31.9 ps
   * - Router violations, DRC markers judged
     - 0, 0
   * - Wire length
     - 179,366 um
   * - Cell area, fill excluded
     - 4,238 um2
   * - Utilization, macros included
     - 64.3%
   * - IR drop (limit 1%)
     - 0.71% (VSS)
   * - Power at TT, workload
     - 17.5 mW, 14.9 mW of it in the memories

The memories' timing views are typical only and their power is the 2 mW a
macro that the limits assume, so the slacks on their paths and the power are
estimates.
