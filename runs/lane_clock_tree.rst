Lane clock tree
===============

The first trees were built on the placed lane of the committed floorplan
(setup +51.6 ps at placement). Three decisions came out of them.

Delay cells
-----------

With every delay cell freed for hold repair, 282 of the 692 hold cells were
HB4xp67 and 123 were HB3xp67. At SS these two drive edges of 410 to 420 ps
into their loads, past the library's 320 ps limit::

   Pin                                    Limit    Slew   Slack
   hold2886/Y                            320.00  420.08 -100.08 (VIOLATED)

Only HB1xp67 and HB2xp67 are freed now. Electrical repair after hold repair
resized 31 to 45 cells on long hold nets and gave back part of the padding,
so hold is repaired a second time after it.

Memory clock pins
-----------------

The memories' clock pins are taken off the clock net before the tree is
built, so that the tree builder makes no separate macro tree. Hung on the
nearest ungated leaf net, two of the three memories shared one leaf with 16
flops, 50 um away. The leaf carried 70 fF, and the memory clock pin saw a
116 ps edge, which raised its hold time and left the write data short::

   116.5   49.8  201.4 ^ g_buffer[1].u_buffer.u_macro/clk (fakeram_256x64)
   ...
                             -31.0   slack (VIOLATED)

Each memory now has a leaf buffer of its own beside its clock pin, the same
cell as the leaf it would have shared, driven from that leaf's parent net.
The memory is then clocked at the level of the flops around it with a 20 ps
edge.

.. list-table::
   :header-rows: 1

   * - Tree
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - Hold TNS FF (ps)
     - Slew faults
   * - All delay cells, memories on shared leaves
     - +27.5
     - +10.0
     - 0
     - 45
   * - Two delay cells, memories on shared leaves
     - +24.0
     - -31.0
     - -959
     - 0
   * - Two delay cells, own memory leaves, hold repaired twice
     - +30.1
     - +10.0
     - 0
     - 0

Result
------

The tree has 132 buffers in eight levels with 110 leaves, 230 to 233 ps of
insertion at SS and 2.7 ps of skew among the registers, with at most 45 ps
of edge at a register. The one clock gate is reached about 177 ps ahead of
its registers, which the clock gate check counts as skew. Clock nets were
estimated at M5's 19 ohm/um in place of the platform's 51 ohm/um.
