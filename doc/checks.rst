Project checks
==============

Sign-off measures timing, electrical rules, crossings, the layout and the
testbench, but not every target of the specification. Our own checks cover
the rest: a scan shift through every chain, the clock of every scan port, a four-state simulation of the
reset, the SLVT share, the update loop, flat timing across the hierarchy and
the capture window. Two more hold the top's ``drc`` tool row to what it
claims (memory supply vias and DRC markers), the top cell drop holds the top's
own cells to the drop limit (it stood in for the ``ir`` tool row until
release 1.3, when sign-off's ``ir`` passed), and two share the drop at the lanes' landings between the
levels (lane sources and landing drop). Each has a script in ``scripts/``, a
small testbench in ``tests/checks/`` where it simulates, and a make target in
``tools/checks.mk`` or ``tools/grid.mk``. A script fails when its input is
missing, when a log ends without the verdict it looks for, or when a line it
expects cannot be read.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
   * - ``make checks``
     - All of them, on the placed levels and again on the final ones
   * - ``make check-scan-shift``
     - Scan shift of the placed lane and top
   * - ``make check-scan-ports``
     - Clock of every scan port's setup and hold check, both modes, on both
       levels' ``6_final.v`` (``make check-scan-ports-placed`` on the placed
       levels)
   * - ``make check-four-state``
     - Four-state reset run of the RTL top
   * - ``make check-slvt``
     - SLVT share of both levels, synthesized and placed
   * - ``make check-update-loop``
     - Update loop of the lane at 3, 5 and 7 taps
   * - ``make check-scan-shift-final``
     - Scan shift of both levels' ``6_final.v``
   * - ``make check-slvt-final``
     - SLVT share of both levels' ``6_final.v``
   * - ``make check-flat-timing``
     - Flat timing on ``6_final.v`` and ``6_final.spef`` of both levels
   * - ``make check-flat-timing-dry-run``
     - Flat timing on the placed levels with estimated parasitics
   * - ``make check-memory-vias``
     - The supply vias onto the lane's memories, on the lane's ``6_final.def``
   * - ``make check-drc-markers``
     - The top's judged DRC markers against the lane memories' supply pins,
       from the top's last whole sign-off
   * - ``make check-capture-window``
     - Setup at SS, hold at FF and the clock lead of the capture memory, on
       the top's ``6_final.v`` with its sign-off parasitics
   * - ``make check-top-cell-drop``
     - The top's own instances against 2% on both rails, from the top's last
       whole sign-off
   * - ``make check-lane-sources``
     - The lane's drop sources in ``signoff/parts/cde_lane.toml`` against the
       landings in the top's ``2_pdn.def``
   * - ``make check-landing-drop``
     - The drop at the lanes' landings against 2% on both rails, on the
       top's ``6_final.def`` with the power of its last whole sign-off
   * - ``make checks-final``
     - The checks that the final revision's top changes, on its own files
       and sign-off (``make checks-revision REVISION=chub_cde_final``), and
       its utilization
   * - ``make check-floorplan-final``
     - The final revision's own utilization against 56% on its
       ``3_place.def``, with the other floorplan rules of the top (part of
       ``make checks-final``)
   * - ``make check-negative``
     - Every script on a bad input, which it must reject

The checks read the layout but never start one of its stages. Each level's
netlist is written from its ``3_place.odb`` into ``build/checks/netlists``
whenever the database is newer, and a missing database fails the check.

Results
-------

The results of every check on both revisions, from ``make checks`` and
``make checks-final`` in the sign-off run of commit ``5f55eb6``, are in the
tables of ``runs/shift_chain0_signoff.rst``. Every check passed there. The
negative checks (``make check-negative``) are not part of that run; they ran
in the same clone right after it, and each failed on its bad input. The
figures of earlier runs are in ``runs/release_6.rst`` (``5ddd6af``),
``runs/release_5.rst`` (``cd9409f``, release 1.3), ``runs/release_4.rst`` (``c73ae1f``),
``runs/release_3.rst`` (``f9a24ec``), ``runs/release_2.rst`` (``db6a0ee``)
and ``runs/release_1.rst`` (``00a4bdb``).

Scan shift
----------

``scripts/scan_shift.py`` judges a simulation of ``tests/checks/scan_shift_tb.sv``
on a level's placed netlist. The kit's behavioural cell models are read where
they lie in the platform, with our clock gate model from ``sim/cells`` and the
memory models from ``sim/models``. The kit models only the regular-threshold
cells, so ``scripts/cell_variants.py`` writes a wrapper around the regular twin
of each LVT and SLVT cell that the netlist uses. At the top, the four lanes
come in as the lane's own netlist.

With ``scan_en`` and ``test_mode`` high and both clocks at the 10 ns shift
period, the bench shifts 1,256 random bits into every chain at once and
records what comes out. A chain of ``n`` flops must give back the bit sent
``n`` cycles earlier, inverted when ``n`` is odd, because every scan flop
drives the next one from its inverting output. The bench reports the
smallest ``n`` that matches all bits, or a broken chain. The script then
requires every chain to be reported, every chain to be at most 800 flops
long, the level's own chains to hold every scan flop of its netlist, and each
lane's six chains at the top to hold every scan flop of the lane.

It was seen to fail on a copy of the lane netlist with the first scan input
tied low (``make check-scan-shift-negative``), which it reports as a broken
chain 0. The same target gives ``scripts/cell_variants.py`` a netlist with a
made-up LVT cell, and it stops because the kit has no regular twin to wrap.
The lane's clock tree and final netlists also passed, so clock and hold
buffers do not upset the zero-delay simulation.

Scan port clocks
----------------

``scripts/scan_ports.tcl`` reads a level's netlist, the top with the lane's
FF view, and one mode's constraints at FF with ideal clocks. For every
``scan_in`` port it takes the timed paths to the registers it reaches, and for
every ``scan_out`` port those from the registers that drive it, for setup and
for hold. Each port must have both checks, and each path must start and end on
the same clock, so that the port is timed on the clock of its chain's flops.
An unconstrained check, a path without a clock at one end, or a port on
another clock than its register fails. ``make check-scan-ports`` runs it on
both levels in ``func`` and ``shift``, and ``make checks-final`` on the final
revision's top.

It was seen to fail on the shift constraints of commit ``2089fb0``, which
timed ``scan_in[0]`` and ``scan_out[0]`` on ``clk`` while chain 0's flops are
on ``reg_clk``: both lost their hold check to the cut between the clocks, and
their setup was only the crossing's bound (``runs/scan_ports.rst``). ``make
check-scan-ports-negative`` rebuilds that case from the present constraints
and requires both hold faults.

Four-state reset
----------------

``tests/checks/four_state_tb.sv`` runs the top in four states, from its RTL
(``make check-four-state``) and from both levels' final netlists
(``make check-four-state-final``). Every flop and memory starts unknown. Both
resets are low from time zero, and from the fourth edge of ``reg_clk`` in
reset on, ``cap_ready``, ``ho_valid`` and ``reg_ack`` are checked on every
``clk`` cycle. The run reads ``ID``, writes ``CONFIG`` for one pass, captures a
snapshot and runs a full scan. A second scan is cut by ``rst_n`` after 2,000
cycles, and ``reg_rst_n`` is then pulsed in the middle of a read. ``ho_ready``
is held low during the first reset, so that no flop can leave its unknown
state through the hand-off. The bench also reports the edge of its own clock
from which each output stays known in the first reset, and it stops a run
that has not ended after 100 us.

The RTL run loads no trial, so that the lanes are fed from unwritten
memories, and it checks each ``scan_out`` bit as well. The netlist run
differs as follows:

- The trial stores are loaded with a unit response through the memory
  models. Gates cannot pass unknown costs through the winner's choice as the
  RTL does, so unwritten stores would stall the hand-off.
- ``scan_out`` is not checked, since each bit is the last flop of a scan
  chain, which may have no reset.
- ``ho_data`` must be known in every cycle with ``ho_valid`` high, and
  ``reg_rdata`` in every cycle with ``reg_ack`` high after a read.
- A census, which ``scripts/flop_census.py`` writes for the netlists under
  test, lists every flop whose output is unknown at the end of the first reset
  and again at the end of the run. The script stops if it cannot read the
  name of every flop cell. A copy of it whose name pattern misses names that
  hold a ``$`` was seen to stop on the synthesized lane netlist, where two
  flops are named so.

``scripts/four_state.py`` requires the bench's verdict, at least 30,000
checked cycles and one scan that sent all 21 hand-off beats. For the netlist
run it also requires known data in every transfer, and it matches each flop
of the census at the end of the reset against the table in ``doc/spec.rst``
(Registers without reset). A flop that falls in no "unknown" row of the table,
or in a "known" row, fails, and so does an "unknown" row that holds no flop
of the census. The netlist run took about 20 s on the release layouts of
``00a4bdb`` with two threads, and its results are given with the table.

The RTL run was seen to fail on a copy of the scoring unit whose ``ho_valid``
keeps its value under reset (``make check-four-state-negative``). That copy
showed ``ho_valid`` unknown from cycle 41 on. The netlist run was seen to
fail with the trial stores unloaded (``make check-four-state-final-negative``),
which showed ``ho_valid`` unknown from cycle 36,659 on, after the header. The
same target judges the passing netlist run against a copy of the
specification in which ``u_score.ho_data`` is renamed, and the census reports
the 40 flops of that register as not listed.

SLVT share
----------

``scripts/slvt_share.py`` counts the kit's cells of each threshold in the
synthesized and placed netlists of both levels, leaving out taps, fill and
decaps, and in the whole design as the top plus four lanes. Each share must be
at most 35% of cells.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - SLVT
     - Share
   * - Lane, synthesized
     - 25,762
     - 1,610
     - 6.2%
   * - Top, synthesized
     - 34,268
     - 4,233
     - 12.4%
   * - Lane, placed
     - 27,358
     - 1,998
     - 7.3%
   * - Top, placed
     - 40,088
     - 4,976
     - 12.4%
   * - Whole design, placed
     - 149,520
     - 12,968
     - 8.7%
   * - Lane, final
     - 28,620
     - 1,735
     - 6.1%

It was seen to fail at 81% on a copy of the placed lane with every regular
cell turned SLVT (``make check-slvt-negative``).

Update loop
-----------

``tests/checks/update_loop_tb.sv`` runs the lane's RTL with one hypothesis of
one pass. Every symbol of the buffer half is zero except symbol 100. Since
the taps start at the centre alone, symbol 100 is the first whose filter
output is not zero, and its update is the first tap change of the pass. The
bench watches the buffer macro's pins and the tap registers through
hierarchical names. It takes cycle 0 as the read of the last word in the
symbol's window, which the specification's window gives as word 101 at five
taps, and it records the cycles in which the X and Y taps are written.
``scripts/update_loop.py`` reads the buffer read and tap write rows of the
specification's update loop table and requires the measured cycles to match
them, with the loop, one cycle past the Y write, at most 12 cycles long.

.. list-table::
   :header-rows: 1

   * - Taps
     - X tap write
     - Y tap write
     - Loop (cycles)
   * - 3
     - 10
     - 11
     - 12
   * - 5
     - 10
     - 11
     - 12
   * - 7
     - 10
     - 11
     - 12

It was seen to fail on a copy of the lane control that writes the Y taps a
cycle late (``make check-update-loop-negative``).

Flat timing
-----------

The lane is timed alone at sign-off, and the top with the lane's Liberty
view, so neither sees a path that crosses the lane boundary with both sides'
real wires. ``scripts/flat_timing.tcl`` links the top's netlist with the four
lanes as the lane's netlist, reads the top's constraints for the mode, and
reads the top's SPEF and the lane's SPEF once for each lane copy by its
instance path. The lane's memories get the same 10% derate as the top's,
since their views are typical only as well. Each mode and corner runs in a
session of its own: setup at SS and hold at FF, in func and shift. Clocks are
propagated. The script fails when a netlist, SPEF or constraint file is
missing, when a lane copy is left without parasitics, and when the slack it
judges is negative. Reports of the worst paths and of unannotated drivers go
to ``build/checks/flat``.

The func run also measures the clock balance across the boundary. It takes
the mean clock arrival, midway between early and late, of the top's own
registers and of each lane's registers (memories and clock gates left out),
and fails when a lane is more than 30 ps from the top, the share that the
lane's port budgets leave for it. It was seen to fail on the placed lane,
which has no clock tree, beside the final top (``make
check-flat-timing-negative``): +11,660.3 ps for ``u_lane0`` in the clone of
the release run of ``c73ae1f``, after that run (+11,567.8 ps before the spare
cells).

On the routed layouts flat timing first failed at -178.4 ps, on ``rst_n``
through the reset bypass into the lanes. That led to the reset distribution
registers (``runs/top_closure.rst``). The worst hold in flat timing is a
path inside a lane, at +10.1 ps against +10.0 ps in the lane's own sign-off.

Before the top was routed, the script was tried as a dry run on the placed
netlists (``make check-flat-timing-dry-run``), with parasitics estimated by
``scripts/estimate_spef.tcl`` and ideal clocks. Its slack says nothing about
sign-off and was last taken before the clock tree existed.

It was seen to fail on a lane SPEF cut off after its first net
(``make check-flat-timing-negative``), which left about 31,000 drivers of
``u_lane0`` without parasitics (30,975 in the same clone), and with the final
files missing, as above.
The same target runs ``scripts/estimate_spef.tcl`` on a database that does not
exist, and it stops.

Memory supply vias
------------------

The memories have no drawing. Sign-off takes a memory that stands in the
layout it reads as its LEF pins, and then judges the supply grid's via arrays
onto the memory's M4 supply bars together with the bars. Inside a lane's GDS
at the top it does not: there the arrays' M4 enclosures, 0.216 by 0.096 um,
are read on their own and break the rule that an M4 piece's height is not an
even multiple of the minimum width (M4.W.3). The top's ``drc`` item is pending
on this, with a reason that starts with ``tool:``.

``scripts/memory_pin_vias.tcl`` stands in for that part of the deck. It reads
the lane's final DEF and each memory's LEF, and requires every M4 enclosure
of a supply via over a memory to lie wholly on one of that memory's M4 supply
pins, so that it merges into the pin once the memory's drawing is there. It
fails when no memory pin or no such via is found, and on any enclosure off
the pins. It was seen to fail on a copy of the lane's DEF with the store
memory moved up by one M4 pitch (``make check-memory-vias-negative``): 366 of
806 enclosures off the pins. It does not judge any other rule, nor the
top's own memories, which sign-off takes as their LEF pins.

DRC markers
-----------

The top's ``drc`` row stays a ``tool:`` row only while every marker of a
rule that sign-off judges lies on a supply pin of a lane memory.
``scripts/drc_markers.py`` reads the rules that failed in the top's
``report.json``, their markers in the deck's marker list, and every
placement of the lane memories in the top's GDS, through the lanes, with
the memories' M4 supply pins from their LEF. A marker passes when its box
lies inside one pin rectangle, within a nanometre. The check fails when the
report has no ``drc`` check, when a rule's count differs from the markers
listed, on a line it cannot read, when no memory is placed, and on any
marker off the pins. It runs after the top's whole sign-off, since it reads
that run. It was seen to fail on a copy of the release run's marker list
with the first M4.W.3 marker moved 0.4 um up, between two supply bars
(``make check-drc-markers-negative``): 1 of 508 markers off the pins.

Capture window
--------------

``scripts/capture_window.tcl`` times the capture port on the top's final
netlist with the parasitics of its last whole sign-off and the lane's views,
one corner a session. At SS it reports the worst setup slack from
``cap_valid`` and ``cap_data`` to the capture memory's inputs, at FF the worst
hold slack, and at each corner how far the memory's clock pin leads the
register that the constraints take as the mean arrival's reference (late
arrivals at SS, early at FF). It fails on a negative slack, on missing
inputs and when no path is timed. It was seen to fail with the capture
inputs given 100 ps more outside (``make check-capture-window-negative``):
-80.9 ps at SS on the release layout of commit ``00a4bdb``, where the window
read +19.1 ps of setup at SS and +11.1 ps of hold at FF, with the memory
clocked 144.8 ps ahead at SS and 74.0 ps at FF.

Top cell drop
-------------

Sign-off's drop analysis at the top counts each lane with its own run's
power, and puts the lane's whole current at one row of the lane's own M5
supply pins, through its centre. The drop it reads there lies mostly in the
lane's own straps, which the lane's own run counts, so the top's ``ir`` row
was a tool row until release 1.3, when the lanes' lower current brought it
under 2%. ``scripts/top_cell_drop.py`` holds the top's part:
it reads the voltages that the top's whole sign-off wrote for each rail and
requires every instance of the top's own, the lanes left out, to stay within
2% of the supply. It prints the lanes' rows without judging them. It fails
when a rail's file is missing or holds no voltage, and on any top instance
over the limit. It was seen to fail on a copy of the voltages with the first
instance of the VDD list at 0.6 V (``make check-top-cell-drop-negative``).

Lane sources
------------

The top joins each lane's vertical M5 supply pins from its M6 straps with
V5 arrays, the landings. The lane's own drop run fed those pins whole, and
the top's run feeds each lane on one row of them, so the drop along the
lane's straps between landings was counted at neither level. The lane's run
is now fed at the landings instead, as ``sources.VDD`` and ``sources.VSS`` in
the ``[power]`` table of ``signoff/parts/cde_lane.toml``.

``scripts/supply_grid.tcl`` reads the top's DEF with the kit's technology and
cell LEFs, the top's memories and the lane's hand-off LEF, as the layout
stages do. It lists every M5 to M6 via of VDD and VSS whose cuts all lie on
one of a lane copy's M5 supply pins, at the centre of its cuts, in the top's
frame and in the lane's own, with its cut count. A bar cut counts as the
cuts that its class in the technology LEF names, so each landing's four
0.024 by 0.288 um bars count as 32 cuts. A via on a pin of the other net
stops the script. ``scripts/lane_sources.py`` takes, for each net, the copy
with the fewest landings, the first by name on a tie, and writes its
landings between two marker lines. It notes in the block and in its output
where the copies differ.

- ``make lane-sources`` writes the block from ``build/chub_cde/2_pdn.def`` and
  validates the configuration.
- ``make check-lane-sources`` fails when the block is missing or differs from
  what would be written.
- Both fail when the DEF or the lane's LEF is missing.

The block is kept in the configuration, where the lane's sign-off reads it
like any other setting. ``make signoff`` builds the base's top before the
lane's sign-off and runs this check between the two.

On the release 1.0 top every copy has 90 landings a net. The mirrored copies
(``u_lane1``, ``u_lane3``) land at other places in the lane's frame, since
the M6 straps are not symmetric about the lane's centre (the first VDD row
is 5.784 um above the lane's lower edge in ``u_lane0`` and 10.416 um in
``u_lane1``), so the block holds the landings of ``u_lane0``. A first
``2_pdn.def`` of the grid with its supply pins on M7, which keeps the M5 and
M6 straps, gives the same block.

With the top's M6 pairs every 5.4 um (release 1.4) every copy has 190
landings a net. All four land alike on VSS; on VDD ``u_lane0`` and
``u_lane2`` land elsewhere than ``u_lane1`` and ``u_lane3``, and each rail
takes the copy that reads the worst lane drop over the scan
(``runs/lane_drop_copies.rst``). The block is in
``signoff/parts/cde_lane.toml``, the part that the lane's scan and bring-up
configurations share.

The lane's ``ir`` check was run on the release 1.0 lane layout with those
landings as sources (``signoff run signoff/cde_lane.toml --only ir``), and
with the mirrored copy's landings in a copy of the configuration.

.. list-table::
   :header-rows: 1

   * - Fed at
     - VDD
     - VSS
   * - Pins whole (release 1.0 sign-off)
     - 0.452% (3.16 mV)
     - 0.446% (3.12 mV)
   * - Landings of ``u_lane0``
     - 0.492% (3.44 mV)
     - 0.485% (3.39 mV)
   * - Landings of ``u_lane1``
     - 0.494% (3.46 mV)
     - 0.508% (3.55 mV)

Both stay within the lane's 1%. The fewest-landings rule does not pick the
worse copy on a tie, which here costs 0.16 mV on VSS.

The check was seen to fail on a copy of the configuration with its block
written and one landing moved 0.1 um (``make check-lane-sources-negative``).

Landing drop
------------

``scripts/landing_drop.py`` stands in for the top's share of the drop at the
landings. It solves the top's supply grid as a resistive network from M5 up
to the layer of the supply pins, which it takes as the highest layer that
the pins use (M9 in release 1.0, M7 from now on). The grid comes from
``scripts/supply_grid.tcl`` on the top's final DEF:

- Nodes stand at the vias and at the ends of each wire, and each wire joins
  the nodes on it in order, with the sheet resistance times length over
  width.
- A via has the cut resistance over its cut count, bars counted by class.
- The technology LEF carries no resistance, so each sheet resistance is the
  platform's resistance per um times the layer's minimum width in that LEF.
  The kit gives none above M7, and M8 and M9 take M7's.
- The supply pin shapes on that layer are ideal, at 0.7 V (the typical
  corner, at which sign-off takes power and drop) for VDD and 0 V for VSS.

The currents come from ``power/instances.tsv`` of the top's last whole
sign-off, with the 2 mW that the limits add to each memory. Each lane draws
the power of the lane's own run, spread equally over its landings of the
net. Each cell of the top's own is put on the nearest node of the top's M5
straps, since the drop in its rails is held by ``make check-top-cell-drop``.
A memory's own grid ties its supply bars together, so each memory is one
node, joined through the V4 arrays onto its bars. The network is solved by
conjugate gradients with Jacobi scaling, to a residual of 1e-12 of the
current.

Every landing must stay within 2% on both rails, the top's share. The worst
node on the top's M5 straps is printed but not judged. The script fails on a
missing or unreadable input, on an instance of the power table that the DEF
lacks, on a lane without a landing, when current is drawn where no path
leads to a pin, and when the solver does not converge.

On the release 1.0 top (``make check-landing-drop``):

.. list-table::
   :header-rows: 1

   * - Rail
     - ``u_lane0``, ``u_lane1``
     - ``u_lane2``, ``u_lane3``
     - Top's M5, not judged
   * - VDD
     - 0.10%
     - 0.19% (1.33 mV)
     - 0.72%
   * - VSS
     - 0.16%
     - 0.25% (1.75 mV)
     - 0.84%

The worst M5 node lies over the stage 6 register file. With the lane's
0.49% and 0.51%, each rail stays well under the specification's 3%. The grid
with its supply pins on M7 has no routed layout or power run yet. An estimate
with its ``2_pdn.def`` wires and the release 1.0 instances and power reads
0.17% on both rails at the landings. The final revision's top was not run.

``make landing-drop-comparison`` feeds each lane where sign-off does, on the
row that sign-off's voltage file gives for the lane, with the lane's M5 pins
added as wires and tied together on that row, and prints sign-off's figures
beside the solver's.

.. list-table::
   :header-rows: 1

   * - Node
     - Sign-off VDD
     - Solver VDD
     - Sign-off VSS
     - Solver VSS
   * - ``u_lane0``, ``u_lane1``
     - 12.27 mV
     - 12.78 mV
     - 14.55 mV
     - 14.88 mV
   * - ``u_lane2``, ``u_lane3``
     - 15.62 mV
     - 16.03 mV
     - 17.91 mV
     - 18.18 mV
   * - Memories
     - 1.93 to 5.87 mV
     - 1.59 to 5.02 mV
     - 2.64 to 7.17 mV
     - 2.16 to 5.88 mV

The current through each of the 90 landings of a lane agrees with
sign-off's to 37 uA, of up to 1.77 mA. The lanes read 1.5% to 4.2% above
sign-off. The memories read 10% to 28% below, since the solver takes a
memory as one node and leaves out the M4 bars. With every cut shape counted
once, the landings' currents were up to 238 uA apart and the lanes read 3.0
to 3.6 mV high on VDD, which is how the bar cuts' count was found.

The check was seen to fail with every lane at 50 times its own power
(``make check-landing-drop-negative``): 9.5% on VDD and 12.5% on VSS at
``u_lane2``. A thinner grid was tried first. With the M6 straps over the
lanes cut to one in four, their vias removed, the worst landing read 0.85%
on VDD and 1.08% on VSS, and with one in eight, 1.70% and 2.16%. Those
margins would change with the grid, so the lane's current is the negative
case.
