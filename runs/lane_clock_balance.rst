Lane clock balance on the extracted wires
=========================================

``make check-flat-timing`` holds each lane's registers within 30 ps of the
top's own registers' mean clock arrival, the share that the lanes' port
budgets leave. On the first build with M6 pairs every 5.4 um
(``grid_scan.rst``) it failed at SS:

.. list-table:: Flat timing, func mode, lane registers against the top's mean (ps)
   :header-rows: 1

   * - Build
     - ``u_lane0`` / ``u_lane1``
     - ``u_lane2`` / ``u_lane3``
     - Top's mean at SS
   * - Release 1.3, base (release run)
     - -11.3 / -11.3
     - -23.0 / -23.0
     - 367.7
   * - New grid, base (work tree)
     - -32.4 / -32.4 (FAIL)
     - -19.2 / -19.4
     - 390.9

The lanes' registers arrived where they had (356 to 359 ps); the top's own
tree came out 23 ps later, with 287 leaf buffers where release 1.3 had 389.
The tree step sets the buffers at each lane's clock pin on placement
estimates, where it read the lanes within -4.0 to +7.6 ps of the top.

The change
----------
The top's ECO stage now balances each lane again on the extracted wires
(``level_eco`` in ``flow/chub_cde/route.tcl``). A lane's registers stand at
its clock pin's arrival plus their mean insertion in the routed lane, which
``flow/views.tcl`` now writes beside each of the lane's timing views
(``cde_lane_SS.insertion``: 206.959 ps over 3,504 registers). A lane more
than 25 ps early, 5 ps inside the 30 ps budget for the stage's reading
against flat timing, gets as many more buffers beside its pin as bring it
nearest the top's mean at SS, each counted at the delay of the buffer that
drives the pin. A lane within 25 ps is left alone.

A first version took the lane's insertion as the midway of the view's
shortest and longest clock path (240.8 ps at a 20 ps edge). It read
``u_lane0`` 3.3 ps from the top's mean where flat timing read 32.4 ps; with
the registers' mean it reads 37.1 ps.

Runs
----
The first rule gave a buffer to every lane more than half a buffer early.
In a copy of the work tree (ECO stage log, then ``make
check-flat-timing``):

.. list-table:: First rule, base (ps)
   :header-rows: 1

   * - Lane
     - ECO stage, before
     - Buffers added
     - Flat timing after, SS
     - Flat timing after, FF
   * - ``u_lane0``
     - -37.1
     - 1
     - -8.1
     - -6.8
   * - ``u_lane1``
     - -37.1
     - 1
     - -8.3
     - -6.9
   * - ``u_lane2``
     - -23.8
     - 1
     - +4.8
     - +0.4
   * - ``u_lane3``
     - -24.0
     - 1
     - +4.7
     - +0.4

Flat setup read +16.9 ps and flat hold +8.8 ps (+1.6 ps before). But each
lane made later moves the block's mean arrival, from which flat timing
counts the capture port's budget: on the final revision, where every lane
read about 21 ps early, the first rule buffered all four and took the
capture port's flat setup from +3.0 to -1.1 ps. So the stage leaves a lane
within 25 ps alone, which buffers only ``u_lane0`` and ``u_lane1`` at the
base and no lane at the final revision.

Release run
-----------
The release run of 1.4 (``release_6.rst``) read, at the ECO stage:

.. list-table:: (ps)
   :header-rows: 1

   * - Lane
     - Base, before
     - Base, buffers
     - Final, before
     - Final, buffers
   * - ``u_lane0``
     - -37.1
     - 1
     - -20.8
     - 0
   * - ``u_lane1``
     - -37.1
     - 1
     - -20.8
     - 0
   * - ``u_lane2``
     - -23.8
     - 0
     - -20.9
     - 0
   * - ``u_lane3``
     - -24.0
     - 0
     - -21.0
     - 0

and ``make check-flat-timing`` after it, against the top's own registers:

.. list-table:: Flat timing, func mode, lane registers against the top's mean (ps)
   :header-rows: 1

   * - Lane
     - Base, SS
     - Base, FF
     - Final, SS
     - Final, FF
   * - ``u_lane0``
     - -7.0
     - -6.1
     - -16.1
     - -11.6
   * - ``u_lane1``
     - -6.9
     - -6.0
     - -16.1
     - -11.6
   * - ``u_lane2``
     - -18.0
     - -12.6
     - -16.2
     - -11.8
   * - ``u_lane3``
     - -18.1
     - -12.6
     - -16.4
     - -11.9

Every lane is within the 30 ps budget. Flat setup read +12.1 ps (base) and
+14.5 ps (final), flat hold +4.0 ps and +6.7 ps. Release 1.3 had read
+24.1 / +4.6 ps at the base and +26.1 / +1.0 ps at the final revision.
