Release 1.2: the read-data metal ECO
====================================

Release 1.2 is built from its own commit, ``c73ae1f``. From release 1.3
the read-data fix is part of the RTL of both revisions, and the metal ECO
stages, their configurations and their views are no longer part of ``make
signoff``, so the targets named below exist only at that commit.

Release 1.2 makes one logic change in both revisions and lays it out in
metal and vias alone, on each revision's routed top of release 1.1. The
base layers of both tops, the lanes, the memories and every cell's place and
size stay as they are, so only the masks of M1 to M4 and V1 to V3 change.

The change
----------

The four-state check of release 1.0 found ``reg_rdata`` unknown on the
acknowledge of a ``TRIAL`` write made before any ``TRIAL`` read: the read
data register ``access_rdata`` of ``rtl/cde_regs_file.sv`` takes the
finished access's read data on every access, writes included, and for a
``TRIAL`` access that is the trial store's read register, which holds
nothing before the first read. ``interface.rst`` left ``reg_rdata`` undefined
after a write, but a bridge that registers ``reg_rdata`` on every acknowledge
carries the unknown into the chip's simulation (``spec.rst``).

In release 1.2 a write clears ``access_rdata`` instead:

.. code-block:: systemverilog

   end else if (access_done && access_live && access_we) begin
     access_rdata <= '0;
   end else if (access_done && access_live) begin
     access_rdata <= done_rdata;
   end

``reg_rdata`` then reads 0 while ``reg_ack`` is high after every write
(``interface.rst``, Register port). The RTL and bench change is
``eco/rdata_rtl.patch`` and ``eco/rdata_bench.patch``, which ``make
eco-base-source`` applies to a copy of the base's sources and ``make
eco-final-source`` to a copy of the final revision's (after the peaking
patches), so that ``rtl/`` and the peaking patches still build the 1.1
databases byte for byte. A build of release 1.1's commit and the release run of 1.2
gave the same three ``6_final.def``, netlists and GDS files, byte for byte
(``runs/release_4.rst``). The bench and four-state checks of the fix are in
``verification.rst`` (Read data on writes (release 1.2)).

The gate-level change
---------------------

Synthesis of the patched RTL moves the clear into the select logic in front
of ``access_rdata``: in the 1.1 netlists the register's next value is an
AND-OR of the result data, selected by an AND3 (``_41189_``), and the trial
data, selected by the low output of an OR3 (``_41192_``). Qualifying both
selects by "not a write" makes the next value 0 on the acknowledge of a
write, which is what the patched RTL asks. Each revision's ECO file gives
the change line by line, each with its reason: two spare cells, an AND2 for
the qualified enable and a NAND2 for its inverse, take their inputs from
``access_we``'s inverted output and from the select's existing term, and
drive one input of each select gate.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Revision
     - Base (``eco/rdata_base.eco``)
     - Final (``eco/rdata_final.eco``)
   * - Term qualified
     - not DECODE (``_11854_``, from ``_41185_``), on ``_41189_/C``; DECODE
       (``_11853_``) on ``_41192_/A`` is replaced by its qualified inverse
     - ``rst_clk`` (``_11856_``, from ``_41187_``), on ``_41189_/A``; the
       reset synchronizer's QN (``_07627_``) on ``_41192_/B`` is replaced by
       the qualified inverse
   * - Read term
     - QN of ``u_regs.u_file.access_we`` (``_07633_``)
     - the same
   * - AND2 spare
     - ``spare_1_28`` (AND2x2), island 1, at (58.050, 202.770) um
     - ``spare_2_28`` (AND2x2), island 2, at (14.040, 185.220) um
   * - NAND2 spare
     - ``spare_1_12`` (NAND2x1), island 1, at (62.100, 203.040) um
     - ``spare_2_12`` (NAND2x1), island 2, at (18.090, 184.950) um
   * - Gates edited
     - ``_41189_`` (AND3x4) at (54.378, 204.390), ``_41192_`` (OR3x1) at
       (53.946, 204.930)
     - ``_41189_`` (AND3x1) at (13.176, 202.500), ``_41192_`` (OR3x1) at
       (13.014, 202.230)

The synthesized netlists of the two revisions differ, so the select logic
sits in another place and the term that each select gate gives up differs.
In the base the spares stand 4 to 8 um east of the select gates, in the
island nearest them. In the final revision the register file's logic stands
in the north-west corner and the nearest island with a free AND2 and NAND2
is island 2, 17 um south. The NAND2 of each revision is the island's second
one, 0.4 um further than its first, because it shares its tie nets with the
AND2, so the ECO frees inputs of two tie nets rather than three. Places are
the DEF's lower-left corners; ``doc/img/chub_cde_spares.png`` shows the
islands.

Build
-----

``make eco-chub_cde`` and ``make eco-chub_cde_final`` build each ECO in
``build/chub_cde_eco`` and ``build/chub_cde_final_eco``, from the
revision's ``6_final.def`` and ``6_final.odb`` of release 1.1:

- ``flow/metal_eco_route.tcl`` reads the start's DEF in a scratch session,
  applies the ECO file (``flow/metal_eco_edits.tcl``, which stops at the
  first line that the layout does not match), turns every other net's
  wiring into fixed special wiring, and routes only the edited nets.
- ``flow/metal_eco.tcl`` reads the start's database with its fill, applies
  the same ECO file, lays in the new wires of the edited nets and nothing
  else, extracts and writes the DEF, netlist, SPEF and GDS. It reports the
  worst setup at SS and hold at FF through each edited cell's output before
  and after the edit, on extracted wires.
- ``flow/metal_eco_report.py`` compares both DEF files: every cell's master,
  place and orientation, each net's pins and wiring, the supply wiring, and
  the layers whose shapes changed. It fails on a cell changed or a net
  routed again beyond those that the ECO file edits (``make
  check-metal-eco-negative`` sees it fail on a spare moved by one site, and
  sees the edit step stop on the other revision's ECO file).

``signoff/chub_cde_eco.toml`` and ``signoff/chub_cde_final_eco.toml`` judge
them with the same locked limits. ``files.synth`` is the patched RTL's
netlist (``make synth-eco-chub_cde synth-eco-chub_cde_final``). ``[frozen]``
starts at the revision's 1.1 ``6_final.def`` and keeps the base layers, the
clock tree, the pins, the pin order and the outline, with V4 to M7 held as
well. The goals hold the frozen check's figures: no cell added, removed,
moved or resized, and at most the seven nets that the ECO file edits routed
again.

Nets routed again and layers changed
------------------------------------

From ``build/LEVEL/reports/metal_eco_nets.rpt`` of each ECO build in the
release run of ``c73ae1f``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - Cells at the start and after
     - 323,766 and 323,766
     - 312,319 and 312,319
   * - Cells added, removed, moved or resized
     - 0
     - 0
   * - Nets routed again
     - 7: ``_07633_``, ``_11853_``, ``_11854_``, ``rdata_read_enable`` (new),
       ``rdata_read_enable_n`` (new), ``spare_1_low1``, ``spare_1_low2``
     - 7: ``_07627_``, ``_07633_``, ``_11856_``, ``rdata_read_enable``
       (new), ``rdata_read_enable_n`` (new), ``spare_2_low1``,
       ``spare_2_low2``
   * - Supply wiring
     - unchanged
     - unchanged
   * - Layers whose shapes changed
     - M1, M2, M3, M4, V1, V2, V3
     - M1, M2, M3, M4, V1, V2, V3

The masks that change are therefore M1 to M4 and V1 to V3; the base layers,
V4 to M7 and the supply grid keep release 1.1's masks. The cell count takes
in fill, taps, spares and the four lanes' instances.

Timing of the changed paths
---------------------------

Worst slack through each edited cell's output and each edited net's driver,
from the ECO stage's own extraction (``metal_eco_before_paths.rpt`` and
``metal_eco_after_paths.rpt``, in the release run of ``c73ae1f``), in ps:

.. list-table::
   :header-rows: 1

   * - Base: through
     - Setup SS before
     - after
     - Hold FF before
     - after
   * - ``_41184_/Y``
     - 274.8
     - 223.6
     - 75.2
     - 74.6
   * - ``_41185_/Y``
     - 280.2
     - 223.6
     - 88.2
     - 93.3
   * - ``_41189_/Y``
     - 280.2
     - 223.6
     - 84.8
     - 84.8
   * - ``_41192_/Y``
     - 312.3
     - 233.8
     - 89.9
     - 90.0
   * - ``spare_1_12/Y``
     - (spare)
     - 233.8
     - (spare)
     - 102.8
   * - ``spare_1_28/Y``
     - (spare)
     - 223.6
     - (spare)
     - 100.9
   * - ``access_we`` QN
     - 299.2
     - 276.2
     - 31.1
     - 38.5

.. list-table::
   :header-rows: 1

   * - Final: through
     - Setup SS before
     - after
     - Hold FF before
     - after
   * - ``_41187_/Y``
     - 246.0
     - 161.8
     - 59.9
     - 71.3
   * - ``_41189_/Y``
     - 228.7
     - 161.8
     - 121.1
     - 134.9
   * - ``_41192_/Y``
     - 309.1
     - 247.0
     - 104.2
     - 121.3
   * - ``spare_2_12/Y``
     - (spare)
     - 247.0
     - (spare)
     - 136.9
   * - ``spare_2_28/Y``
     - (spare)
     - 161.8
     - (spare)
     - 137.2
   * - ``access_we`` QN
     - 317.7
     - 222.6
     - 29.8
     - 43.1
   * - ``u_reg_reset_sync.q`` QN
     - 246.0
     - 161.8
     - 36.4
     - 34.4

The changed paths lose up to 84 ps of setup and keep at least 161 ps at SS;
hold changes by at most 17 ps and stays at 34 ps or more at FF.

Sign-off, before and after
--------------------------

From the release run of commit ``c73ae1f`` (``runs/release_4.rst``): each
ECO top's whole sign-off against its revision's 1.1 top, built and signed off
in the same run. Slack is the worst over both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.1
     - Base ECO
     - Final 1.1
     - Final ECO
   * - Verdict
     - OPEN, 27 passed; ir, drc
     - OPEN, 28 passed; ir, drc
     - OPEN, 28 passed; ir, drc
     - OPEN, 28 passed; ir, drc
   * - Setup SS / TT / FF (ps)
     - +2.4 / +74.8 / +108.2
     - +2.4 / +74.8 / +108.2
     - +5.1 / +69.9 / +107.1
     - +5.5 / +69.9 / +106.5
   * - Hold SS / TT / FF (ps)
     - +33.9 / +18.0 / +10.7
     - +33.9 / +17.9 / +10.7
     - +29.8 / +18.1 / +9.6
     - +29.8 / +18.1 / +9.0
   * - Power at TT on the workload (mW)
     - 115.139
     - 115.138
     - 115.586
     - 115.585
   * - Cell area (um2)
     - 6,895.6
     - 6,895.6
     - 7,348.5
     - 7,348.5
   * - Wire length (um), vias
     - 434,086, 455,121
     - 434,113, 455,126
     - 467,369, 484,668
     - 467,451, 484,701
   * - ``frozen``: cells added, removed, moved, resized; nets routed again
     -
     - 0, 0, 0, 0; 7
     -
     - 0, 0, 0, 0; 7
   * - Synthesized logic cells (``synth_cells``)
     - 33,599
     - 33,473
     - 35,813
     - 35,811

The base's ECO counts one check more than the base because its ``frozen``
check has a start to compare with. In both ECO tops the worst setup and hold
paths are those of their 1.1 tops, away from the edit. The final ECO's worst
hold, ``rst_n`` to ``u_clk_reset.u_sync.meta`` in shift mode at FF, fell by
0.6 ps: the port's input delay counts from the earliest register's clock
arrival, and that reference moved to another register 0.6 ps earlier with
the clock nets' loads changed by under 0.01 fF in the ECO's extraction. Every
slack still meets its limit at every corner. ``synth_cells`` counts the
patched RTL's synthesized netlist, which is ``files.synth`` and the
equivalence proof's reference; the layout keeps the 1.1 cells.

Both ECO tops are open only on their ``ir`` and ``drc`` ``tool:`` rows,
which are the base's rows on the same lanes, grid and supply wiring: sign-off
reads 2.32% of drop where it puts each lane's whole current at one row of
its pins, and 504 (base) and 456 (final) M4.W.3 markers on the lanes'
memory supply vias. ``make checks-eco`` runs the stand-ins on each ECO's own
run in the same release run, and every check passed there:

.. list-table::
   :header-rows: 1

   * - Check (``make checks-eco``)
     - Base ECO
     - Final ECO
   * - Scan shift on the routed netlists
     - 36 chains, top's longest 729
     - 36 chains, top's longest 755
   * - SLVT share of the routed top, whole design
     - 7.9%, 7.6%
     - 18.8%, 10.8%
   * - Four-state, patched bench on the routed netlists
     - 0 unknown outputs in 39,951 cycles, 0 of 666 transfer cycles unknown
     - the same
   * - Flat timing, func setup SS / hold FF, shift hold FF (ps)
     - +7.4 / +10.2, +9.7
     - +5.1 / +10.2, +10.2
   * - Capture port setup SS / hold FF (ps)
     - +6.5 / +13.8
     - +4.6 / +11.8
   * - Sign-off ``drc`` markers on the lane memories' supply pins
     - 504 of 504
     - 456 of 456
   * - Top cell drop, VDD / VSS (at most 2%)
     - 0.818% / 0.877%
     - 0.819% / 0.877%
   * - Drop at the lanes' landings, VDD / VSS (at most 2%)
     - 0.167% / 0.167%
     - 0.167% / 0.167%

``make check-four-state-eco`` ran the patched bench on each revision's
patched RTL in the same run: 0 unknown outputs in 39,951 cycles and 0 of 645
transfer cycles with unknown data, in both. The final ECO's flat setup
(+5.1 against the final revision's +4.3 ps) and capture setup (+4.6 against
+5.8 ps) differ from its revision's; those paths were not traced, and both
meet their limits.

Proofs
------

``make equivalence-eco-chub_cde equivalence-eco-chub_cde_final`` proves each
ECO top's routed netlist EQUIVALENT to its patched RTL, with the scan
outputs taken off both (``tools/metal_eco.mk``); both ended EQUIVALENT
in the release run of ``c73ae1f``. ``make
equivalence-eco-negative`` runs the same proofs on the 1.1 routed netlists,
which must end NOT-EQUIVALENT with exit 1; in a work tree of commit
``3d6bdce`` both did.

Pictures
--------

``make eco-pictures`` draws each ECO's window from its ``6_final.def``: the
edited nets, the spares' tie nets, and the spares and edited gates
highlighted, with M5 and above left out. Base, window (48, 197) to (68, 210)
um:

.. image:: img/chub_cde_eco_zoom.png
   :width: 100%

Final revision, window (4, 181) to (24, 207) um, with island 2 at the
bottom:

.. image:: img/chub_cde_final_eco_zoom.png
   :width: 60%

Not done
--------

- The ECO was made only with the spares already in place; no spare buffer
  was needed, since the changed paths keep over 160 ps of setup.
- ``ID`` reads the same in each ECO top as in the revision that it fixes,
  as ``interface.rst`` states; whether release 1.2 should step it is not
  settled here.
