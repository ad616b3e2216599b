Placement of both levels
========================

The lane and then the top were placed from the committed netlists and
constraints (`make place-cde_lane`, `make place-chub_cde`), with setup repair
at SS, 5% OCV, 28 ps of uncertainty and ideal clocks. The placement stage
refuses an unconstrained endpoint, a constraint that matches nothing, an
illegal macro and an unconnected supply pin.

Three placements decided something.

- The first top placement with the committed constraints failed its endpoint
  check on two reset synchronizer inputs, which had a bound but no input
  delay. The top's constraints now give both asynchronous resets a zero input
  delay beside their one-period bound, and the check passes.
- Placement legalization pushed single cells into the lane channels, and the
  floorplan check failed on one cell in a clean clone. Channel clearing now
  repeats until no logic is left in the channels.
- The top's first power grid (M5 at 10.8 um, M7 at 21.6 um, mesh at 43.2 um)
  read 26% of static drop in the placement tool's estimate. The grid was made
  denser in two steps, to 1.31% on VDD against the top's 2% share
  (`doc/floorplan.rst`, "Power grid"). The denser grid cost the top's
  placed setup slack, which fell from +50.0 to +12.4 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top, first grid
     - Top, final grid
   * - Setup slack at SS (ps)
     - +45.3
     - +50.0
     - +12.4
   * - TNS (ps)
     - 0
     - 0
     - 0
   * - Global route overflow
     - 0
     - 0
     - 0
   * - Utilization (specification's reading)
     - 53.9%
     - 45.8%
     - 45.8%, 49.7% with the drop reserved
   * - Static drop estimate, VDD
     - 0.56%
     - 26%
     - 1.31%

The slacks rest on the memories' typical-only views and are estimates. Hold
was not judged at placement.
