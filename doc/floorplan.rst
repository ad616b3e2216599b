Floorplan
=========

Chub-CDE is laid out in two levels. The lane, ``cde_lane``, is hardened once
and placed four times in the top, ``chub_cde``, as a 2 x 2 array. Data flows
from west to east: the capture port on the west edge, the engine and its
memories in the west region, the lanes in the middle, and the scoring unit
with the hand-off port on the east edge.

.. image:: img/chub_cde_place.png
   :width: 100%

The layout scripts are in ``flow/``. Every stage reads its level's settings
from ``flow/LEVEL/config.mk`` and finds ports, macros and instances by name
pattern or master, so no instance has coordinates of its own.
``scripts/check_floorplan.tcl`` holds each placed level to the targets below.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make floorplan-LEVEL``
     - outline, macros, pins, fences, taps and scan flops in
       ``build/LEVEL/1_floorplan.odb`` and ``.def``
   * - ``make pdn-LEVEL``
     - power grid in ``build/LEVEL/2_pdn.odb`` and ``.def``
   * - ``make place-LEVEL``
     - placement, scan chains, repair and the stage's checks in
       ``build/LEVEL/3_place.odb`` and ``.def``, reports in
       ``build/LEVEL/reports/``
   * - ``make abstract-cde_lane``
     - the lane's LEF and its timing views at SS, TT and FF, which the top
       reads
   * - ``make check-floorplan``
     - the floorplan and scan check on both placed levels
   * - ``make layout-pictures``
     - the pictures in ``doc/img/``

The placement stage fails on an endpoint without a constraint, a constraint
that matches nothing, an illegal or overlapping macro, or a supply pin
without a net, and then writes no database.

Areas and outline
-----------------

Utilization is read as the specification states it: standard-cell area with
taps and without fill, over the core left after the macros. At the top the
lane array's bounding box, channels included, is also taken out of the core,
while every top cell stays in the numerator. Cell areas are the cells'
footprints in the placed layout, with scan flops, taps, spare cells and
placement repair in.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Cell area, placed (um2)
     - 4,207, spares 38.8
     - 6,799, spares 60.4
   * - Macro area (um2)
     - 2,960
     - 10,346
   * - Lane array with channels (um2)
     -
     - 46,775
   * - Core (um)
     - 106.326 x 100.44
     - 340.362 x 210.6
   * - Die (um)
     - 108.486 x 102.6
     - 344.682 x 214.92
   * - Free area (um2)
     - 7,719
     - 14,559
   * - Utilization
     - 54.7% (54.2% without spares)
     - 46.4% (45.9% without spares)
   * - Target
     - 54%
     - 46%, 56% with the final drop

The lane's core is the cell area at 54% plus the macros. Its height is then
chosen so that the top comes out near 1.6:1. The top's core is exactly two
lanes and one channel tall, and its width gives the top's own cells 46% of
the free area. The die is 1.60:1. Both outlines were sized from placed runs
of the synthesis then current, with scan flops, taps and placement repair
in. The figures above are from the placed runs of the frozen RTL with the
current flow and the spare cells, on which ``make check-floorplan`` reads
54.7% for the lane and 46.3% for the top, and 50.2% with the reserve below,
at commit ``5f55eb6`` (``runs/shift_chain0_signoff.rst``). Release 1.3 read
54.7% and 46.4%, release 1.2 54.5% and 46.7%, and release 1.0, without
spares, 54.1% and 46.9%.
Hold padding and the clock tree come later and add a few points.

The top's 6,799 um2 of cells, taps and spares included, over 14,559 um2 of
free area give 46.7%. The final revision adds about 3,500 cells to the top.
At the mean size of the placed top's cells they add about 570 um2, which
gives 50.6%, under 56%, so the base outline holds the drop with room to
spare. The final revision's placed top reads 49.8% (49.4% without the
spares) in the sign-off run of ``5f55eb6``, where ``make
check-floorplan-final`` holds it to 56% (``runs/shift_chain0_signoff.rst``;
49.5% in release 1.3). The drop came to about 2,000 logic cells in synthesis
(``final_revision.rst``).

The lane's core is 372 rows tall. Its die height is then an odd multiple of
half the M4 pitch, so the east pins of the mirrored copies land on the top's
M4 tracks as well as those of the plain copies. Lanes are placed on a grid of
0.432 um by 2.16 um, which is a multiple of the site, the row and the M4 and
M5 pitches.

Lane
----

.. image:: img/cde_lane_place.png
   :width: 60%

The double buffer stands in one column on the west edge, from the channel
edge up, with its pins turned east to the equalizer. The fill bus comes in
on the south edge right in front of it. The tap store takes the north-east
corner with its pins turned west, and the result pins sit on the east edge
below it, so the store's read port is close to them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - South, facing the horizontal channel
     - M5
     - ``fill_*``, ``clk``, ``rst_n``, ``test_mode``, ``scan_*``, ``ctl_*``
   * - East
     - M4
     - ``res_*``

Every memory has a halo of 1.62 um, which keeps rows and cells clear of its
pins. The lane routes on M2 to M5.

Top
---

West region
~~~~~~~~~~~

The seven 256x128 memories and the two register files stand in four
columns of two, with the register block above them along the north edge.

.. list-table::
   :header-rows: 1

   * - Column
     - Pins face
     - South tier
     - North tier
   * - 1, on the west edge
     - east
     - capture buffer
     - snapshot store 0
   * - 2
     - west
     - snapshot store 1
     - both register files
   * - 3
     - east
     - trial store 0
     - trial store 1
   * - 4
     - west
     - trial store 2
     - trial store 3

Columns 1 and 2 face the engine channel between them, so the capture buffer,
both long delays and both snapshot stores are one channel width (about
20 um) from the engine logic. The register files stand in the north tier,
where the engine's last stages lie close to the horizontal lane channel that
the fill bus takes. Columns 3 and 4 face the channel of the trial
multiply. The capture pins land on the west edge behind the capture
buffer, each data pin level with its write-data pin, so each bit need only
cross the macro's width (16.7 um) on M6 to its pin. ``cap_valid`` and
``cap_ready`` sit just above the data pins.

The register block is fenced into a band 13.5 um deep along the north edge,
under the register pins. The fence is marked inclusive, but placement and
legalization keep other cells out of it, so each fence is sized for its own
unit. Synthesis keeps unit names on flops only, so each fence also takes
the logic that feeds nothing but the unit's own cells, found backwards from
its flops.

Lane array and channels
~~~~~~~~~~~~~~~~~~~~~~~

The north lanes stand plain and the south lanes are mirrored, so every lane
turns its fill and control pins to the horizontal channel, and its result
pins face east. Lane ``l`` takes column ``l / 2`` and row ``l % 2``, counted
from the west and the north. The vertical channel is 5.13 um wide and the
horizontal one 5.4 um, the smallest widths on the lane grid of at least
5 um. The top routes on M2 to M7 and crosses the lanes on M6 and M7.

The channels carry repeaters only. Soft blockages keep the placer's logic out
of them while repair may still put buffers there. Legalization can push a
few cells in, so after each legalization such cells are moved to the nearest
row outside the channels and legalized again, until none is left. A cell
that lands in a fence joins it, since legalization would otherwise push it
back into the channel.

East strip
~~~~~~~~~~

The scoring unit is fenced into the 9 um strip between the lane array and
the east edge, behind the hand-off pins, which sit level with the
horizontal channel.

Legalization keeps a cell that belongs to no fence out of every fence. The
clock tree's leaf buffers and the repairs' buffers belong to none, so those
put in the strip beside the scoring unit's registers were pushed out into the
horizontal channel, up to 100 um from the registers they drive. Sign-off then
read scoring-unit clock edges of up to 74.7 ps at TT, and in that layout
about 630 repair buffers without a fence stood in the channel east of
x = 300 um. Before each
legalization the layout now adds any cell that stands inside a fence to that
fence (``join_fences`` in ``flow/config.tcl``).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - West
     - M4
     - ``cap_*``, each data pin level with its write-data pin
   * - East
     - M4
     - ``ho_*``
   * - North, over the west region
     - M5
     - ``reg_*``, ``reg_clk``, ``reg_rst_n``, ``scan_en``, ``test_mode``,
       scan chains 0 to 10, ``rst_n``
   * - North, over the vertical channel
     - M5
     - ``clk``, scan chains 12 to 35
   * - North, over the east strip
     - M5
     - scan chain 11

The lanes' scan pins face the horizontal channel, and their chains are timed
in the functional mode with half a period outside the lane. Their ports sit
over the vertical channel, whose rows reach the north edge, so the repeaters
of these nets can follow the channels. Ports over a lane would leave 100 um
of wire with nowhere to put a repeater, and the repair then scattered
buffers across the west region and the east strip. The clock enters over
the same channel, where the trunk runs down to the four lane clock pins at
the array's centre.

Power grid
----------

Both levels have rails on M1 and M2 and straps on M5. The lane's M5 straps
are its supply pins. The top adds M6 and M7 straps over everything,
including the lanes, which it joins from M6 to their M5 pins. The top's M7
straps are its supply pins, and each level's grid stays within its own
routing layers (M5 in a lane, M7 at the top). M8 and above belong to the
chip, whose grid lands on the top's M7 straps (``integration.rst``).

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Levels
   * - M1, M2
     - 0.018
     - 0.54 (rails)
     - both
   * - M5
     - 0.216
     - 10.8 in the lane, 5.4 at the top
     - both
   * - M6
     - 0.288
     - 5.4 (10.8 up to release 1.3)
     - top
   * - M7 (top's pins)
     - 0.544
     - 10.8
     - top

From release 1.4 the top's M6 pairs stand every 5.4 um, with one on each
lane's middle row. Over the scan each lane draws 24.1 mW, and with pairs
every 10.8 um its current ran up to 5.4 um along the lane's 0.216 um pins to
a landing and, for the east lanes, whose pins lie half a pitch from the M7
straps of their rail, 5.4 um along M6 to M7; sign-off read 3.2% there
(``runs/grid_scan.rst``). The M7 straps, the top's supply pins, are as
before.

The memories' M4 supply bars are joined by the M5 straps that cross them.
The vias from M6 to M7 are laid with a cut pitch of 0.078 um, since the
default arrays break the cut spacing rule.

The static drop is judged at sign-off, on the routed design with the
workload's power, against 1% in a lane and 2% at the top. The pitches were
first set from estimates on the placed designs (below). Up to release 1.0
the top's M7 straps were fed by an M8 and M9 mesh at 10.8 um, whose straps
were the supply pins. With the mesh gone, sign-off feeds the M7 straps along
their whole length, which is at least as stiff as the mesh was, and the
release 1.0 drop map had its worst top cells at 0.84% (VDD) and 1.03% (VSS)
in the register file of the engine's last stage, where the M5 straps at 5.4
um carry the current to M6. We therefore kept the M5, M6 and M7 widths and
pitches, and judged them again on the routed M7 grid (figures below).

.. list-table::
   :header-rows: 1

   * - Grid
     - Power (mW)
     - VDD drop
     - VSS rise
     - Budget
   * - Lane, M5 at 10.8 um
     - 14.6
     - 0.56%
     -
     - 1%
   * - Top, M5 10.8, M7 21.6, mesh 43.2 um
     - 162, earlier netlist and constraints
     - 26%
     -
     - 2%
   * - Top, M5 10.8, M7 and mesh 10.8 um
     - 38.5
     - 3.05%
     - 1.84%
     - 2%
   * - Top, M5 5.4, M7 and mesh 10.8 um
     - 37.7
     - 1.31%
     - 1.03%
     - 2%

These are estimates at default switching activity, with each grid fed along
its top layer and the platform's layer resistances. The top's power leaves
out the lanes, and the VSS side of the first top grid was not run.

The drop is counted in three parts, each by one check:

- The lane's own run feeds its grid only at the top's V5 landings on its M5
  pins, not over the whole pins (``[power] sources`` in
  ``signoff/parts/cde_lane.toml``, written by ``make lane-sources`` from the top's
  grid and held to it by ``make check-lane-sources``). The drop along the
  lane's straps between landings is therefore the lane's own.
- The top's own cells are held to 2% on both rails by
  ``make check-top-cell-drop``, from sign-off's drop analysis of the top.
- The top's grid at the landings is held to 2% by ``make check-landing-drop``,
  a resistive solve of the top's M5, M6 and M7 with each lane's current
  spread over its landings (``checks.rst``).

From release 1.4 every drop figure is taken at the current drawn over the
scan (``power.rst``). On the present routed grid, with the top's M6
pairs every 5.4 um, the lane reads 0.441% (VDD) and 0.442% (VSS) fed at its
190 landings a rail (VDD at ``u_lane0``'s, VSS at ``u_lane1``'s, the copies
that read worst on each rail, ``runs/lane_drop_copies.rst``), sign-off's
drop at the top 1.557% and 1.321% at ``u_lane2``, the top's own cells
0.956% and 1.073% at the FFT's 64x64 register file, and the top's grid at
the landings 0.109% on both rails (``runs/shift_chain0_signoff.rst``). Over the scan
release 1.3's grid read 3.03% and 3.20% at the top
(``runs/power_scan_1_3.rst``, ``runs/grid_scan.rst``). The figures below
are over the whole workload run, as sign-off took them until release 1.3:
on release 1.3's grid the lane read 0.31% on both rails, the top's own
cells 0.82% and 0.87%, and the top's grid at the landings 0.09%
(``runs/release_5.rst``). Sign-off's own drop check at the top puts
each lane's whole current at one row of the lane's M5 pins. With the
ungated memories of release 1.2 it read over 2% there (2.20% and 2.32%),
and the top's ``ir`` rows were tool rows. With the lanes' current about
halved by the memory clock gates it reads 1.13% and 1.19%, and passes.

Taps are placed every 25 um in each row, with a tap at both ends of every row
piece.

Scan
----

Flops are swapped for the scan flop of the same edge, drive and threshold
right after the outline is made. After a first placement for wire length,
each clock domain's flops are parted at any gap of more than 40 um that runs
from north to south, which at the top separates the east strip from the west
region. Each group's flops are cut into vertical strips of equal count, one
a chain, and each chain runs away from the scan pins in the west half of its
strip and back in the east half. Chains are matched to the scan ports in the
order of the ports along their edge. No chain ends on the first stage of a
synchronizer, and falling-edge flops go last.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Scan flops
     - Longest
   * - Lane
     - 6
     - 3,504
     - 584
   * - Top, own
     - 12 (chain 0 on ``reg_clk``, 10 in the west region and 1 in the east
       strip on ``clk``)
     - 7,716
     - 729
   * - Top, lanes
     - 24, ports 12 to 35 to the lanes' chains
     -
     -

Spare cells
-----------

Both levels carry islands of spare cells, so that a later logic fix can be
made in metal and vias alone on base layers that are already frozen. Each
island holds 33 spares and the five tie cells that hold their inputs. The
mix follows the cell usage of the synthesized netlists, in RVT, the
threshold of most of their logic. The kit has no MUX2, so an AO22 with a
spare inverter stands in for one, and its only flop with reset has an
asynchronous set and reset.

.. list-table::
   :header-rows: 1

   * - Cells in each island
     - Count
   * - INVx2, INVx4
     - 4, 2
   * - BUFx2, BUFx4
     - 3, 2
   * - NAND2x1, NOR2x1
     - 3, 3
   * - AOI21x1, AOI22x1, OAI21x1, OAI22x1
     - 2 each
   * - AO22x1, AND2x2
     - 2 each
   * - DFFHQNx1 (no reset), DFFASRHQNx1 (set and reset)
     - 3, 1
   * - TIELOx1, TIEHIx1
     - 4, 1

Every input is tied low through the island's own TIELO cells, and the
flops' active-low set and reset are tied high. Outputs are left open. A
spare flop's clock pin is tied low, so it is in no clock tree, and it is a
plain flop, so no chain takes it.

.. list-table::
   :header-rows: 1

   * - Level
     - Islands
     - Spares
     - Tie cells
     - Of the logic cells
     - Area (um2)
   * - Lane
     - 9
     - 297
     - 45
     - 1.15%
     - 38.8
   * - Top, own
     - 14
     - 462
     - 70
     - 1.37%
     - 60.4

The lane's islands stand on a 3 x 3 grid, in two columns west of the store
memory and one column under it, so that no register of the lane is more
than about 20 um from one. At the top, two stand beside the register block
in the north band, five in the engine, four among the spectrum store
columns and three in the east strip beside the scoring unit. An island
that falls inside a fence joins it.

``flow/spares.tcl`` places them in the floorplan stage, after the macros and
taps and before any standard cell, from the centres in each level's
``config.mk``. Each island fills a window 12 um wide from the row nearest its
centre outwards, with one free site between cells. Spares and tie cells are
fixed and kept from every repair. The final revision starts from the base's
placed top, checks that every spare comes through the new netlist fixed and
kept, and its scan swap and flop restore pass them by.
``make check-frozen-floorplan`` compares every spare and tie cell's master,
place and orientation between the two revisions. ``make spare-maps`` draws
them (``img/cde_lane_spares.png``, ``img/chub_cde_spares.png``).

Floorplan study
---------------

The seven 84 um memories could stand in columns in the west region or in
rows along the north and south edges of the lane array. We keep the
columns. In rows, a memory must be turned on its side to fit, which puts its
M4 pins on a horizontal edge, and the array's 222 um width holds only two
turned memories in a row. Four rows would add about 80 um to the height,
and the stores would sit 100 to 220 um from the engine instead of one
channel width. The columns keep every memory within about 20 um of the logic
that reads it and hold the outline at 1.60:1.

Within the columns, the register files stand in the north tier of column 2.
With them in the south tier and the snapshot store above, the same netlist
placed with 16 ps less slack (42.7 against 59.1 ps, both with an earlier
reading of the reset constraints), since the engine's last stages
then sit far from its middle stages and from the fill bus.

Placed results
--------------

Timing is at the slow corner with 5% variation and 28 ps of uncertainty,
with ideal clocks, after setup repair at placement. It rests on the memories'
typical-only views and is an estimate. Overflow is from a global route of
the placed design. Cell counts leave out taps, and the SLVT share is of
those cells. An earlier top netlist missed by 40 ps, all inside the twiddle
multipliers, whose paths are logic with little wire.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - SLVT
     - Overflow
   * - Lane
     - 27,358
     - 53.9%
     - +45.3
     - 0
     - 7.3%
     - none
   * - Top
     - 39,705
     - 45.8%
     - +12.4
     - 0
     - 9.8%
     - none

The lane's views used by the top are written from
the placed lane, before its clock tree, so its clock latency is not in them
yet.
