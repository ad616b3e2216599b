Top clock tree
==============

The first trees were built on the top placed at +12.4 ps with the placed
lane's views, and finished against the routed lane's views, which have the
same LEF. Three decisions came out of them.

Memory clock pins
-----------------

The stage script took each memory's clock pin by the name ``clk``. The FFT's
register files have a read and a write clock pin (``rclk``, ``wclk``), and
both sit behind the FFT's clock gate, so hanging them on the nearest ungated
leaf, as in the lane, would have clocked them while the gate is closed. Every
memory clock pin is now hung on a leaf that grows from the net it came from.
The register files take leaves under the gate, and the seven capture and
spectrum memories take ungated leaves. The lane's three memories hang on the
same leaves as before.

Lane clock pins
---------------

The lanes stay on the clock net, so the tree builder balances them with the
insertion delay of their views. It reached their clock pins through a short
trunk, 126 to 146 ps at SS, and their registers then came about 25 ps ahead of
the top's mean register arrival at both corners:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top mean arrival (ps)
     - Lane clock pin (ps)
     - Lane insertion, midway (ps)
     - Lane registers against the mean (ps)
   * - SS
     - 388
     - 136
     - 225
     - -27
   * - FF
     - 249
     - 92
     - 134
     - -23

The level's balance script adds a BUFx4 beside each lane's clock pin until
the gap is under half a buffer. On the first placement one buffer a lane
brought the lanes' registers within 8 ps of the mean at SS. On the final
placement the builder's own trunk left them 3.5 to 4.6 ps early, and no
buffer was added.

Capture memory clock
--------------------

Hung at the level of the flops around it, the capture memory was clocked
39 ps after the reference register at FF. Its data comes from the port with a
zero minimum input delay, so hold needed about 100 ps of padding on each of
the 129 inputs, and hold repair stopped short::

   hold14279/Y (BUFx2_ASAP7_75t_R)                      306.9
   u_capture.u_buffer.u_macro/clk (fakeram_256x128)      271.9
   library hold time                                      55.0
                                                         -27.2   slack (VIOLATED)

The balance script now moves the memory's own leaf buffer up the tree, one
net at a time, and keeps the net nearest a set lead ahead of the mean arrival
at FF. It was first set to 37 ps, the middle of the plan's 30 to 45 ps, and
on the final placement gave ``clknet_leaf_4_clk``, 29 ps ahead at FF. The
route then missed setup on the capture inputs by up to 34 ps (``top_route.rst``),
and the lead is now 61 ps, ``clknet_6_0__f_clk`` at 60.4 ps. The capture
memory is listed under ``[[timing.offset]]``, whose reason still gives the
plan's 30 to 45 ps. The
lead is about 1.6 times larger at SS, because the reference registers sit
behind the FFT's clock gate and a deeper branch of cells, which slow down
more at SS than the wires of the memory's branch.

.. list-table::
   :header-rows: 1

   * - Tree
     - Setup WNS SS (ps)
     - Setup TNS (ps)
     - Hold WNS FF (ps)
     - Hold TNS FF (ps)
   * - Builder's tree, capture memory at leaf level
     - -20.7
     - -984
     - -27.2
     - -2,449
   * - Lanes buffered, capture memory moved up
     - -80.3
     - -5,640
     - +1.0
     - 0
   * - Same, on the placement with register files on M4 tracks
     - -61.5
     - -6,771
     - +1.1
     - 0
   * - Final placement, mesh pairs and memory columns apart
     - -54.0
     - -4,339
     - +1.0
     - 0
   * - Same, capture memory 61 ps ahead at FF
     - -57.5
     - -1,501
     - +1.0
     - 0

What is left
------------

The worst setup paths after the tree start at ``rst_n``. Its input delay is
counted from the reference register's arrival (about 410 ps at SS), and
``set_max_delay 943 -ignore_clock_latency`` then leaves about 500 ps for a
path that reaches the scoring unit at the east edge through the reset
bypass::

   435.6 v input external delay
     0.0 435.6 v rst_n (in)
   ...
   998.6 ^ u_score.lane_slot[6]$_DFFE_PP_/D
   -80.3   slack (VIOLATED)

The capture inputs are the other group. With the memory clocked 50 ps ahead
at SS, hold padding of about 40 ps at FF costs up to 180 ps at SS, because
the last delay cell drives the memory pin with a 135 ps edge. Both groups are
left to the repair after routing. On the final placement the tree's
latencies run from 162 to 419 ps at SS on ``clk`` and 89 to 91 ps on
``reg_clk``, and the timer puts the registers of ``clk`` 94 ps apart over all
paths and derates, most of it between the FFT's gated branch and the rest.
