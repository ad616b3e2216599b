Top closure, second pass
========================

Runs made after the top's whole sign-off of ``top_signoff.rst``, on the
open items that it left: slew on the scan enable tree, slow clock edges in
the scoring unit, the router's violations at a register file's clock pin,
and the DRC markers at the lanes' memory supply vias. Each layout below was
built with 4 threads from the committed scripts of the commit named, and
judged by ``signoff run signoff/chub_cde.toml --only
slack,electrical,clocks,routing`` with an output folder of its own. Setup is
at SS and hold at FF, in ps.

Release run of the earlier layout
---------------------------------

``make signoff`` ran in a clean clone of commit ``ab9eaa6``, with an empty
home folder. The lane came out as committed: its ``6_final.def`` and
``6_final.v`` were byte for byte those of the build recorded in
``lane_signoff_5.rst``, and its whole sign-off ended in ``SIGNOFF PASS
cde_lane: 28 passed`` (setup +18.2, hold +9.3). The top's synthesis did not:
``make signoff`` builds the lane's final layout in one call and the top in
the next, and the top's synthesis named the lane's slow view only if it
existed when make read its rules. The placed lane's view is made by the
top's floorplan rule, so it was missing then, and the top was synthesized
without it, into another netlist than the committed build's. The run was
stopped as the top's whole sign-off began. Since then the top's synthesis
always reads the view and waits for it (``tools/synth.mk``).

Causes read off the earlier layout
----------------------------------

Scan enable slew
   The stage scripts meant to leave ``scan_en`` free in the layout's copy of
   the functional constraints. The filter matched the line with ``string
   match``, in which ``[get_ports scan_en]`` is a set of characters, so it
   never matched, and ``4_cts.sdc`` still held ``scan_en`` at 0. The layout's
   timer gives a constant net no edge (0 ps at every driver of the tree) and
   its repair passed the tree by. OpenROAD's timer, on the flow's own
   extracted wires of the final layout, read 797 ps at ``load_slew17800/A``
   where sign-off read 816 ps; the layout's timer read 796 ps there once the
   line was taken out. The tree's buffers stood in the horizontal channel
   and drove up to 110 um of wire each.

Scoring unit clock edges
   The clock tree stage had moved 25 leaf buffers to their registers in the
   east strip, and its legalization moved them back: 101 um at most. The
   strip is the scoring unit's fence, which the legalizer keeps cells of no
   fence out of, though the strip was only 16% full (290 of 1,837 um2 of
   cells). In the final layout about 630 repair buffers without a fence
   stood in the channel east of x = 300 um.

Register file clock pin
   The M5 blockage over the register file's pin column spanned the pins'
   own height. ``rclk`` is the column's top pin, 24 nm below a supply bar,
   and the router landed a via on it from M5 just above the blockage.

Supply vias over the lanes' memories
   All 556 M4.W.3 markers stood inside the lanes, in pairs 0.216 um apart, at
   the M4 enclosures of the via arrays onto the memories' 0.096 um supply
   bars. The lane's own sign-off takes its memories as their LEF pins, in
   which the enclosures merge; the top's takes only its own memories so, and
   reads the lanes' memories as empty cells.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Changes
     - Result
   * - A, from ``ab9eaa6`` with the first changes
     - ``scan_en`` free and out of timing in the layout's constraints; any
       cell inside a fence joins it before each legalization; M5 blocked
       0.3 um beyond the register file pin columns; the lane rebuilt with
       the same scripts
     - slack pass, setup +13.9, hold +10.5; clocks pass (54 pins over 60 ps
       before); routing pass, no router violation; electrical fails: 13 pins
       over at SS, worst ``u_lane2/test_mode`` 845 ps, and 128 capture ports
       without a buffer
   * - B, commit ``d1258e5``
     - ``test_mode`` buffered in five groups before routing; the ECO finds
       bare inputs again after it takes the capture port's delay cells out
       (132 such cells, some next to the ports, had counted as their
       buffers); one electrical repair on the ECO's routed nets
     - slack pass, setup +13.9, hold +12.2; clocks and routing pass;
       electrical: 3 pins over at SS, worst ``load_slew14299/A`` 354.6 ps,
       on an HB1xp67 delay cell that the electrical repair had used as a
       buffer on 92 um of the ``test_mode`` trunk
   * - C, commit ``c53f2e5``
     - the two delay cells barred from the electrical repair at every stage
       (they stay free for hold repair)
     - slack pass, setup +20.0, hold +10.9; electrical, clocks and routing
       pass

The flow's own figures at the ECO stage were setup +9.8 and hold +10.1 for
B, and +20.3 and +9.6 for C, with no slew fault and no router violation.

The lane was rebuilt with the same scripts for C. Its own sign-off's slack
check (``--only slack``) passed at setup +4.6 and hold +10.0, against +18.2
and +9.3 before: its worst path runs from ``rst_n`` at the port budget of
half the period through the port buffer that the ECO stage adds after its
repairs (33.8 ps) and a delay cell of the shift-mode hold repair. The flow
read +0.5 there. The ECO repairs only what fails before it, so the port
buffer's cost is not won back; this was not changed.

With C, ``make checks`` passed: flat timing func setup +20.4, hold +10.1,
shift hold +10.1, lane clocks -5.3 to +2.6 ps from the top's registers, the
SLVT shares, the update loop, both scan shifts and the memory supply vias.
