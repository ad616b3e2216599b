Top grid for the scan's current
===============================

Over the scan, sign-off read 3.03% (VDD) and 3.20% (VSS) of drop at the
east lanes of release 1.3's base and final tops, against the top's 2%
(``power_scan_1_3.rst``). We found the cause in sign-off's current file,
estimated three grids at the PDN stage, and changed the top's M6 straps.
The lane's grid is unchanged: the lane reads 0.73% over the scan, within
its 1%.

Cause
-----
Sign-off puts each lane's current on the row of the lane's M5 pins through
its middle. The top's M6 pairs, one every 10.8 um, crossed the lanes 2.7 um
below that row and 8.1 um above it, so each VSS pin of ``u_lane3`` carried
2.37 mA along 2.7 um of its 0.216 um M5 to the nearest landing. From there
the current ran along the top's 0.288 um M6 to the M7 strap of its rail,
which lies 5.3 to 5.5 um away for the east lanes, whose pins sit half a
pitch from those straps, and within 0.32 um for the west lanes. About
14 mV lay in the lane's pin, 7 mV in the M6 run and 1 mV in the landing.

Estimate at the PDN stage
-------------------------
``make grid-estimate`` (``scripts/grid_estimate.tcl``, OpenROAD's drop
analysis, with ``scripts/grid_powers.py``) solves the top's grid from its
PDN-stage DEF with only the lanes and memories drawing current: each lane at
its whole run's 24.097 mW over the scan, each memory at its power in the
base's scan run plus its fixed 2 mW, with sign-off's layer resistances, fed
over the top's M7 supply pins. Each variant was built by ``flow/pdn.tcl``
from release 1.3's floorplan (``cd9409f``) with the grid's variables
changed, and estimated in about 35 s.

.. list-table:: Estimated drop over the scan (% of 0.7 V), worst instance
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - FFT 64x64 register file, VDD / VSS
   * - Release 1.3: M6 pairs every 10.8 um, offset 5.4
     - 3.03 (``u_lane2``)
     - 3.20 (``u_lane3``)
     - 1.86 / 1.99
   * - M6 offset 8.1, a pair through each lane's middle row
     - 1.99 (register file; lanes 1.87)
     - 2.19 (register file; lanes 1.58)
     - 1.99 / 2.19
   * - The same with M6 0.576 um wide
     - 1.51 (register file; lanes 1.42)
     - 1.63 (register file; lanes 1.05)
     - 1.51 / 1.63
   * - M6 pairs every 5.4 um, offset 2.7 (chosen)
     - 1.56 (``u_lane2``)
     - 1.32 (``u_lane2``)
     - 1.02 / 1.15

On release 1.3's grid the estimate gives sign-off's figures at the lanes to
0.01 mV (21.21 and 22.40 mV against 21.2 and 22.4 mV). At the register file
it reads 0.8 to 0.9 mV more than sign-off, which also counts the top's own
cells.

We took M6 pairs every 5.4 um. The denser M6 halves the run along every
lane pin and memory strap to the nearest landing anywhere in the die, not
only on the row where sign-off places a lane's current, and it puts a pair
on each lane's middle row. It takes 12.4% of M6 against 6.2% before, the
same as doubling the straps' width, which left the register file at 1.6%.
Moving the pairs alone made the register file worse. The M7 straps, the
top's supply pins, and the lanes' places stay as they are, so the east
lanes keep their 5.4 um M6 run to M7, which is most of what is left.

The lane's landings follow the grid: 190 a rail on each copy, against 90.
On VSS all four copies now land alike; on VDD ``u_lane0`` and ``u_lane2``
land elsewhere in the lane's frame than ``u_lane1`` and ``u_lane3``.

Results
-------
A trial sign-off ran in the work tree of this grid, after ``make
final-chub_cde`` and ``make final-final`` rebuilt both tops from their
floorplans (about 4 minutes each; the lane is unchanged):

.. list-table:: Sign-off's drop over the scan (% of 0.7 V)
   :header-rows: 1

   * - Level
     - Limit
     - Release 1.3's grid
     - This grid
   * - Base top, VDD / VSS
     - 2
     - 3.030 / 3.199
     - 1.56 / 1.32
   * - Final top, VDD / VSS
     - 2
     - 3.030 / 3.199
     - 1.56 / 1.32
   * - Lane, VDD / VSS
     - 1
     - 0.675 / 0.731
     - 0.441 / 0.442

Sign-off's figures at the tops equal the estimate's. The base's ECO stage
ended at setup +17.2 ps and hold +10.6 ps (release 1.3: +13.5 and
+10.2 ps), and global routing left 22 congestion marks against 50, with no
marker after detailed routing. The release run's figures are in
``release_6.rst``.
