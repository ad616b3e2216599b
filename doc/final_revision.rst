Final revision
==============

The final revision adds the peaking filter of ``spec.rst`` (Final revision)
to the trial multiply and keeps everything else of the base: the outline,
the pins and their order, the memories and lanes in their places, the power
grid and the four lanes, whose views and GDS are the base's own. The RTL and
bench changes are patches in ``eco/`` that ``make final-source`` applies to a
copy of the base's sources, so the base still builds byte for byte.

Build
-----

The top is synthesized again from the patched copy. Its layout is an ECO on
the base's database:

- ``flow/final_place.tcl`` reads the base's placed top (``3_place.odb``),
  which holds the outline, pins, macros, lanes, grid, taps and fences, and
  fits it to the new netlist. Cells that still serve keep their places and
  new cells start beside their neighbours. The step that matches the two
  netlists is the router's own and comes in through a hook in ``tools/``.
- The flops are rebuilt as scan flops where they stood, with their fences,
  the chains are stitched again by location, and an incremental global
  placement spreads the new cells among the placed ones. The base's
  placement repair, legalization and checks follow (``place_repair.tcl``).
- The clock tree, routing, ECO and final stages are the base's scripts, run
  in ``build/chub_cde_final``. The drop touches the engine's input, the
  sequencer and the register file, so the tree and every route are built
  again rather than patched.

``signoff/chub_cde_final.toml`` judges it with the same limits. Its
``[frozen]`` table keeps the pins, the pin order and the outline against the
base's final DEF, with no exception, and ``make check-frozen-floorplan`` holds
the outline, every pin and the places of the memories and lanes to the base's
final layout (it fails on a lane moved one site east). It also holds the
base's final layout to release 1.3's frame, ``flow/chub_cde/frame_1_3.def``:
the header, pins and placed blocks and spare cells of that release's grid
stage, which ``scripts/frozen_frame.py`` writes from a DEF, so that a later
release keeps the frozen outline and pins without keeping release 1.3's
layout (``runs/frozen_pins_1_4.rst``).

The base's spare cells (``floorplan.rst``) stay in the final revision where
they stood. They are in neither netlist, so the new netlist leaves them as
they are, the scan swap and the flop restore pass them by, and the placement
stage stops unless all 532 spare and tie cells are still fixed and kept.
``make check-frozen-floorplan`` compares each one's master, place and
orientation with the base apart from the blocks, and counts them apart from
the drop's cells (it also fails on one spare moved one site east). The
drop's cells are the netlist's own and none of them is a spare.

.. image:: img/chub_cde_final_route.png
   :width: 100%

Where the cells went
--------------------

Cells by unit come from a report synthesis of each revision that keeps the
top's units in place (run with the settings of ``make unit-cells``, counted by
``scripts/unit_cells.py``, at commit ``a1e2f8f``). Buffers and ties are left
out, as in the size check, and the area is standard-cell area alone.

.. list-table::
   :header-rows: 1

   * - Unit
     - Base cells
     - Final cells
     - Added
     - Added area (um2)
   * - ``cde_spectrum``
     - 7,053
     - 8,991
     - +1,938
     - +267.2
   * - ``cde_sequencer``
     - 446
     - 517
     - +71
     - +11.2
   * - ``cde_regs``
     - 726
     - 780
     - +54
     - +8.6
   * - ``cde_score``
     - 1,332
     - 1,345
     - +13
     - +0.7
   * - ``cde_fill``, ``cde_capture``, top glue
     - 1,251
     - 1,253
     - +2
     - +0.2
   * - ``cde_fft``
     - 23,214
     - 22,905
     - -309
     - -35.2
   * - All
     - 34,022
     - 35,791
     - +1,769
     - +252.7

The drop itself is the cosine table, gain and scaled response in
``cde_spectrum`` (``u_product_scale``), the longer issue lead and capture
request delay in ``cde_sequencer``, and the two tap registers in
``cde_regs``. The engine is not changed, and its 309 fewer cells are
synthesis finding another form for the same logic. The flat synthesis that
the layout takes has 35,796 logic cells and 7,978 registers, against 33,779
and 7,716 in the base, both against the same placed lane view: 2,017 logic
cells and 262 registers more, under the 3,500 cells reserved, and within the
goal of 36,839.

The 273 registers that the base lacks, 177 of them in the scaled response,
were placed in the west region between x = 16 and 82 um, with their median
at (40, 200) um, near the register block whose tap registers feed the gain.

What moved
----------

Sign-off's frozen check compares the final layout with the base's
(``frozen`` in the final revision's sign-off): pins, pin order and outline
show no change. Its figures count every other difference:

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
   * - Cells added
     - 7,943
   * - Cells removed
     - 6,369
   * - Cells resized
     - 9,474
   * - Cells moved
     - 38,452
   * - Nets rerouted
     - 58,584

Nearly every cell moved, since the incremental placement spreads the new
cells through the whole west region, but not far: of the 7,714 registers of
both revisions, half moved 4.0 um or less at placement and 95% at most
13.8 um. The added and removed cells are mostly the repair and clock tree
buffers, which are built again, and the gates that synthesis named anew.
Every net was routed again.

Timing and power
----------------

The base as built at commit ``9b9ff4e`` and the final revision's first ECO
build, at commit ``74fafad`` on that base, each in a clean clone and judged
by ``signoff run --only`` with the timing, electrical, clock, routing, power
and drop checks. The release run of commit ``db6a0ee`` built both layouts
byte for byte again and read the same slacks (``runs/release_2.rst``). The
power below leaves out the lanes, which a whole run counts at 17.51 mW each
(115.19 and 115.56 mW in all).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - Setup, SS, both modes
     - +15.0 ps
     - +12.0 ps
   * - Hold, FF, both modes
     - +10.4 ps
     - +11.9 ps
   * - Register clock edge, TT
     - 28.9 ps
     - 28.6 ps
   * - Power, workload at TT
     - 45.15 mW
     - 45.52 mW
   * - Static drop, worst rail
     - 1.02%
     - 1.03%
   * - Wire length
     - 444,818 um
     - 462,338 um

In both revisions the worst setup paths are the capture port's, into the
capture memory. The drop's paths, of which the longest runs about 190 um
from the tap registers in the register block to the gain, are not among the
paths that sign-off lists. Power rises by 0.37 mW, spread over internal
(+0.21 mW), switching (+0.16 mW) and clock power (+0.09 mW).

Utilization
-----------

The top's own utilization, as ``scripts/check_floorplan.tcl`` reads it
(standard-cell area over the free core beside the macros and the lane
array):

.. list-table::
   :header-rows: 1

   * - Layout
     - Base
     - Final
   * - Placed
     - 46.9%
     - 49.3%
   * - Final, with the tree, hold padding and fill excluded
     - 49.5%
     - 51.6%

The final revision stays under the 56% allowed after the drop. The floorplan
had reserved 3,500 cells at the placed top's mean cell size, which would
have given 50.8% placed. The drop came to 2,017 logic cells and 2.4 points,
because the registered response and the shorter paths that F6 of the design
review asked for are counted in, while the 3,500 cells of the estimate
included repair and hold cells that the base's layout had already paid for.
