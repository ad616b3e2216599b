Top synthesis count between releases 1.0 and 1.1
=================================================

The top's synthesized logic cells fell from 33,779 in release 1.0
(``db6a0ee``) to 33,585 in release 1.1 (``f9a24ec``) with the same top RTL.
The cause is the lane's placed slow timing view,
``build/cde_lane/abstract/cde_lane_SS.lib``, which the top's synthesis reads
for its black-boxed lanes. Release 1.1 placed nine islands of spare cells in
the lane, so the placed lane and the view written from it changed. Every
other input of the top's synthesis is the same in both commits.

What was run
------------
We built each release in a clean clone of its commit, with its own
``build/`` folder:

- ``make synth-chub_cde LAYOUT_THREADS=2`` builds the lane's synthesis,
  floorplan, grid and placement, writes the lane's SS view and then
  synthesizes the top. It took about a minute in each clone.
- The synthesis script sets four threads. We ran a copy of it with two
  threads (one in run T1) through the make include's ``SYNTH`` variable, so
  the hashed inputs stayed those of each commit.
- The swaps and repeats ran the top's synthesis by hand in the same clones,
  with the same command line as ``tools/synth.mk`` but a chosen lane view and
  an output folder of their own. We ran them one at a time.

``git diff db6a0ee f9a24ec`` leaves the synthesis script, make include and
count script, the top's SDC, every RTL file in the top's file list (the lane's
modules included) and the tool versions unchanged. The top's
``inputs.sum`` of the two clones differs only on the line of the lane's SS
view. Also changed are the lane's layout inputs, which are the spare islands
in ``flow/cde_lane/config.mk``, ``flow/spares.tcl`` and its call in the
floorplan, the skipping of spares in the scan swap and channel clearing, the
layout checks, and the grid script's top-only M7 branch.
Between ``f9a24ec`` and ``c73ae1f`` neither the synthesis inputs nor the
lane's layout inputs changed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Top sources, SDC, script
     - Lane SS view (SHA-256)
     - Threads
     - Logic cells
     - Netlist (SHA-256)
   * - A, clean clone of ``db6a0ee``
     - ``db6a0ee``
     - 1.0, ``4efaa4ca``
     - 2
     - 33,779
     - ``eb65a7ce``
   * - B, clean clone of ``f9a24ec``
     - ``f9a24ec``
     - 1.1, ``aa75610c``
     - 2
     - 33,585
     - ``4d2e95dd``
   * - S1, 1.0's top with 1.1's view
     - ``db6a0ee``
     - 1.1, ``aa75610c``
     - 2
     - 33,585
     - ``4d2e95dd``
   * - S2, 1.1's top with 1.0's view
     - ``f9a24ec``
     - 1.0, ``4efaa4ca``
     - 2
     - 33,779
     - ``eb65a7ce``
   * - R1, A again
     - ``db6a0ee``
     - 1.0, ``4efaa4ca``
     - 2
     - 33,779
     - ``eb65a7ce``
   * - R2, B again
     - ``f9a24ec``
     - 1.1, ``aa75610c``
     - 2
     - 33,585
     - ``4d2e95dd``
   * - T1, A at one thread
     - ``db6a0ee``
     - 1.0, ``4efaa4ca``
     - 1
     - 33,779
     - ``eb65a7ce``
   * - Release run of ``c73ae1f`` (read only)
     - ``c73ae1f``
     - ``aa75610c``
     - 4
     - 33,585
     - ``4d2e95dd``
   * - Clean build of ``f9a24ec`` from ``release_4.rst``
     - ``f9a24ec``
     - ``aa75610c``
     - 4
     - 33,585
     - ``4d2e95dd``

Each netlist follows the lane view alone. The same view gives the same
netlist byte for byte whatever top commit is used, on repeated runs and at
one, two or four threads. The lane's own synthesized netlist is the same in
A and B (25,755 logic cells, ``84ddd11b``). The two views therefore differ
only through the lane's placement.

To tie the view's change to the spares, a third clean clone of ``f9a24ec``
was built with ``SPARE_ISLANDS`` set empty in ``flow/cde_lane/config.mk``
(0 spares placed) and ``make abstract-cde_lane LAYOUT_THREADS=2``. Its SS
view is 1.0's byte for byte (``4efaa4ca``). The other lane flow changes of
1.1 therefore leave the view alone, and the spare cells account for the
whole difference.

What changed in the view and the netlist
-----------------------------------------
- The lane's area in the view went from 7,033.2 to 7,063.1 um2. The pins
  are the same (196), but the timing tables differ throughout. For example,
  the smallest clock-to-output entry of ``scan_out[5]`` went from 118.8 to
  155.2 ps and that of ``scan_out[4]`` from 139.2 to 145.6 ps.
- The top's worst path in synthesis starts at a lane's ``scan_out`` with
  both views. Synthesis's layout estimate misses the 943 ps clock by 23 ps
  with 1.0's view and by 7 ps with 1.1's, so it builds the top differently.
- The 1.1 netlist has 194 fewer logic cells but 98.8 um2 more area (43,685.3
  against 43,586.4 um2 by synthesis's count). It has fewer SLVT cells
  (2,536 against 3,226) and fewer LVT cells (7,847 against 8,033), and more
  RVT cells (23,216 against 22,534). The register count is 7,716 in both.

For the next comparison
-----------------------
Release 1.2's top netlist is 1.1's byte for byte, so cell and power figures
of 1.2 compare directly with 1.1. Against 1.0 they carry the lane view's
change as well as any other change. The top's count depends on its RTL and
on the lane's placed view. Any change to the lane's placement, spares
included, will move the top's count with the top RTL unchanged. We suggest
that a comparison with 1.2 quote the lane SS view's SHA-256 (``aa75610c``)
or synthesize the top once against 1.2's view, so that the lane's share can
be separated.

Not checked
-----------
- We did not run four synthesis threads ourselves. Four threads rest on the
  two kept builds of ``f9a24ec`` and ``c73ae1f``, which match run B byte for
  byte. No build folder of release 1.0's run is kept, so 1.0 was compared by
  its recorded count (``release_2.rst``) alone.
- Power was not measured. The count and mix change above was not carried
  into a placed or routed top.
- We did not find out which spare islands, or which tables of the view
  (delays, pin capacitance or area), move the count. No partial view was
  tried.
- ``c73ae1f`` was not built again here. Its figures come from its release
  build folder, read only.
- The TT and FF views, the LEF and the routed lane's hand-off views are not
  read by the top's synthesis, so they were not compared.
