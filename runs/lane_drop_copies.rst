Lane drop fed from each copy's landings
=======================================

The lane's sign-off feeds its drop at the top's V5 landings on its M5 pins,
and until now took both rails from ``u_lane0``. The copies do not land alike
in the lane's frame, since ``u_lane1`` and ``u_lane3`` are mirrored (MX). We
ran the lane's drop with each copy's landings to find which copy reads worst
on each rail, and now feed each rail from that copy.

What was run
------------
The top's grid was read from the release run's ``build/chub_cde/2_pdn.def``
of 1.2 (``c73ae1f``, ``release_4.rst``) with the lane's hand-off LEF, as
``make lane-sources`` does. The floorplan is frozen, so the head's grid is
the same. Every copy has 90 landings a rail, each of 4 cut shapes counting
as 32 cuts. ``u_lane2`` lands exactly as ``u_lane0`` in the lane's frame,
and ``u_lane3`` exactly as ``u_lane1``, on both rails, so there are two
landing patterns, and each was run once.

Each run used a copy of ``signoff/cde_lane.toml`` whose block was written by
``scripts/lane_sources.py`` with both rails from one copy, plus
``name = "cde_lane"`` so that the run is the lane's. The runs were made one
at a time in a clone of ``c73ae1f`` whose ``build/`` held copies of the
release run's lane files (``6_final.*``, ``synth/``, ``views/``) and the
top's ``2_pdn.def``::

   signoff run u_lane0.toml -j 4 --only ir --out OUT/u_lane0     (421 s)
   signoff run u_lane1.toml -j 4 --only ir --out OUT/u_lane1     (381 s)
   signoff run chosen.toml -j 4 --only ir --out OUT/chosen       (404 s)

``chosen.toml`` is the new ``signoff/cde_lane.toml`` with the name line.
Each ended in ``SIGNOFF PARTIAL`` with ``ir`` passed, exit 0. The clone and
its output folders are not kept.

Results
-------
Sign-off's ``ir`` items, static drop at the typical corner (0.7 V), limit 1%:

.. list-table::
   :header-rows: 1

   * - Landings of
     - VDD
     - VSS
   * - ``u_lane0`` (and ``u_lane2``)
     - 0.52343% (3.66 mV at ``clkbuf_memory_1``)
     - 0.47386% (3.32 mV at ``clkbuf_memory_0``)
   * - ``u_lane1`` (and ``u_lane3``)
     - 0.50143% (3.51 mV at ``clkbuf_memory_1``)
     - 0.50757% (3.55 mV at ``g_buffer[0].u_buffer.u_macro``)
   * - Chosen, VDD from ``u_lane0``, VSS from ``u_lane1``
     - 0.52343% (3.66 mV)
     - 0.50757% (3.55 mV)

The ``u_lane0`` run gives the release run's lane figures to the last digit.
No copy reads worst on both rails, so ``LANE_SOURCE_COPIES`` in
``tools/grid.mk`` is ``VDD=u_lane0 VSS=u_lane1``. ``make lane-sources``
and ``make check-lane-sources`` both take it, and the block says which copy
feeds each rail. The lane's VSS drop figure moves from 0.47% to 0.51%, still
under the 1% limit.

Checks
------
In a second clone of ``c73ae1f`` with the new script and make include, on
the same grid:

- ``make check-lane-sources`` on the old block failed (``FAIL lane sources:
  the block in signoff/cde_lane.toml differs``), since its VSS landings are
  ``u_lane0``'s.
- ``make lane-sources`` wrote the block and ``signoff validate`` passed.
  The block is the one in ``signoff/cde_lane.toml`` byte for byte.
- ``make check-lane-sources`` passed: ``PASS lane sources: ... VDD from
  u_lane0, VSS from u_lane1``.
- ``make check-lane-sources-negative`` passed. The landing moved by 0.1 um
  failed the check as before, and so did a block written with VDD from
  ``u_lane1`` and VSS from ``u_lane0``, all 180 of whose points differ.

Not checked
-----------
- No whole lane sign-off ran with the new block, and ``runs/signoff.csv``
  is not renewed. ``ir`` is the only check that reads the sources.
- Only release 1.2's build was run. The lane's drop at the head's build is
  not measured.
- The top's drop figures and ``make check-landing-drop`` do not read the
  lane's sources and were not run again.
- The README and earlier records still quote the lane's VSS drop as 0.47%.
- The figures rest on the memories' typical-only power and are estimates.

At the scan's power (release 1.3's layouts)
-------------------------------------------
Sign-off now takes power and drop over the scan window. We ran the lane's
drop again with each copy's landings, on release 1.3's layouts (the release
run of ``cd9409f``, ``release_5.rst``, in its clone), with the lane's
configuration as it is now (``signoff/cde_lane.toml`` with the window,
including ``signoff/parts/cde_lane.toml``), one copy of the shared part
for each landing pattern, and ``name = "cde_lane"``::

   signoff run cde_lane_u_lane0.toml -j 4 --only ir --out OUT/lane_u_lane0   (497 s)
   signoff run cde_lane_u_lane1.toml -j 4 --only ir --out OUT/lane_u_lane1   (497 s)

Both ended ``SIGNOFF PARTIAL`` with ``ir`` passed. The lane draws
24.10 mW over the scan (8.97 mW over the whole run).

.. list-table:: Lane drop over the scan, at TT (0.7 V), limit 1%
   :header-rows: 1

   * - Landings of
     - VDD
     - VSS
   * - ``u_lane0`` (and ``u_lane2``)
     - 0.61143% (4.28 mV at ``clkbuf_leaf_55__03890_``)
     - 0.65057% (4.55 mV at ``_37527_``)
   * - ``u_lane1`` (and ``u_lane3``)
     - 0.67514% (4.73 mV at ``rebuffer1496``)
     - 0.73129% (5.12 mV at ``clkbuf_leaf_62__03890_``)

At the scan's power ``u_lane1`` reads worst on both rails, so
``LANE_SOURCE_COPIES`` is now ``VDD=u_lane1 VSS=u_lane1`` and the block in
``signoff/parts/cde_lane.toml`` was written from the same grid by
``scripts/lane_sources.py``; it equals the ``u_lane1`` run's block byte for
byte. The earlier choice, VDD from ``u_lane0``, would have read 0.611% on
VDD, 0.064 points under the worst copy.

With the top's M6 pairs every 5.4 um
------------------------------------
The top's grid now has an M6 pair every 5.4 um (``grid_scan.rst``), so
every copy has 190 landings a rail. On VSS all four copies land alike; on
VDD ``u_lane0`` and ``u_lane2`` land elsewhere in the lane's frame than
``u_lane1`` and ``u_lane3``. In the work tree of this grid we ran the
lane's sign-off whole with VDD from ``u_lane1`` and its ``ir`` alone with
VDD from ``u_lane0``, over the scan::

   signoff run signoff/cde_lane.toml -j 7                                          (whole)
   signoff run cde_lane_u_lane0.toml -j 3 --only ir --out OUT/u_lane0              (556 s)

.. list-table:: Lane drop over the scan on the new grid, limit 1%
   :header-rows: 1

   * - VDD landings of
     - VDD
     - VSS (all copies alike)
   * - ``u_lane0`` (and ``u_lane2``)
     - 0.44086% (3.09 mV at ``clkbuf_leaf_51__03890_``)
     - 0.44171% (3.09 mV at ``clkbuf_3_0_0_clk``)
   * - ``u_lane1`` (and ``u_lane3``)
     - 0.43143% (3.02 mV at ``clkbuf_leaf_51__03890_``)
     - 0.44171%

``u_lane0`` reads worst on VDD now, so ``LANE_SOURCE_COPIES`` is
``VDD=u_lane0 VSS=u_lane1`` again and ``make lane-sources`` wrote the block
from the new grid. ``make check-lane-sources`` and its negative passed on
it. The lane's drop falls from 0.73% to 0.44% with twice the landings.
