Constraints
===========

Each level has one constraint file for each mode, in ``constraints/``. The
files are written in the units of the ASAP7 libraries (ps and fF) and take
their port budgets from the mean clock arrival at the registers through
``at_mean_arrival`` of the sign-off helper, which gives the plain clock
before the tree is built and a reference pin after it.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Mode
     - Clocks
   * - ``cde_lane_func.sdc``
     - ``cde_lane``
     - ``func``
     - ``clk`` 943 ps
   * - ``cde_lane_shift.sdc``
     - ``cde_lane``
     - ``shift``
     - ``clk`` 10 ns
   * - ``chub_cde_func.sdc``
     - ``chub_cde``
     - ``func``
     - ``clk`` 943 ps, ``reg_clk`` 10 ns
   * - ``chub_cde_shift.sdc``
     - ``chub_cde``
     - ``shift``
     - ``clk`` and ``reg_clk`` 10 ns

Common settings
---------------

Every clock carries 28 ps of setup and 8 ps of hold uncertainty. Cells and
nets are derated by 5% early and late for on-chip variation. The SRAM and
register file macros have only a typical timing view, so their arcs are
derated by 10% and their setup and hold checks are raised by 10%. Every input
is driven by ``BUFx4_ASAP7_75t_R`` and every output carries 10 fF.

In ``func`` the test controls ``test_mode`` and ``scan_en`` are held at 0 by
case analysis. In ``shift`` both are held at 1, which opens every clock gate
through its test enable and, at the top, bypasses both reset synchronizers.

Top-level port budgets
----------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - ``cap_valid``, ``cap_data``, ``cap_ready``
     - ``clk``
     - 615
     - 615
   * - ``ho_ready``, ``ho_valid``, ``ho_data``
     - ``clk``
     - 380
     - 380
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 5000
     - 5000
   * - ``test_mode``, ``scan_en``, ``scan_in[1]`` to ``[35]``, ``scan_out[1]`` to ``[35]``
     - ``clk``
     - 472
     - 472
   * - ``scan_in[0]``, ``scan_out[0]`` (chain 0)
     - ``reg_clk``
     - 5000
     - 5000
   * - ``rst_n``, ``reg_rst_n``
     - none
     - bounded to 943
     -

Every minimum delay is 0. In ``shift`` every port has 5000 ps in both
directions, on ``reg_clk`` for the register port, ``reg_rst_n``,
``scan_in[0]`` and ``scan_out[0]`` and on ``clk`` for the rest.

Capture port
~~~~~~~~~~~~

The front end drives ``cap_data`` unregistered, and the capture buffer takes
it through one port buffer straight into the macro's write data. Of the
943 ps period, 615 ps are spent outside, 28 ps on uncertainty and 55 ps on
the macro's setup time, which leaves 245 ps from the pin to the macro. Hold
at FF needs 55 + 8 ps after a minimum input delay of 0. Both are counted from
the register that the constraints take as the mean arrival's reference, late
at SS (about 420 ps) and early at FF (about 225 ps), so the 5% OCV alone
takes about 30 ps of the window. The macro's enable, write and address come
from registers, so only the data pins see the port.

We clock the capture macro ahead of the mean arrival. The clock tree stage
hangs the macro's own clock buffer on the tree net and gives it the size
that score best on the capture paths, and the ECO stage sizes it again on
the extracted wires. The score is the worst setup slack at SS, less 2.5 ps
for each ps that hold at FF falls short of the repair margin, since that is
what delay cells cost. In the routed top the buffer hangs on the second
level of the tree, a BUFx4 of the regular threshold, and no capture input
needs delay cells (``runs/top_closure.rst``). Each data pin stands level with its write-data pin, so its wire
only crosses the macro. The early clock is listed as a ``[[timing.offset]]``
in ``signoff/chub_cde.toml`` with this reason.

Lane port budgets
-----------------

The lane's budgets follow from the top's floorplan. A lane is about 106 by
100 um. The fill unit and the sequencer sit in the west region, and the
scoring unit in the east strip. The far lane column is reached through the
horizontal channel, so the longest top-side route to a lane pin is about
150 um. At SS a ``DFFHQNx2`` takes about 110 ps from clock to output with its
derate, a ``BUFx4`` driving 150 um (26 fF of wire and two lane pins) about
75 ps, and the wire itself about 60 ps. With 30 ps for the difference between
the top's leaves and the lane's insertion delay, a registered top output
reaches the farthest lane pin after about 280 ps.

- Fill bus. It is registered in the fill unit and again at the lane port. We
  give the outside 472 ps (half the period), which leaves the top 190 ps for
  detours, so the optional channel register is not needed. Inside the lane
  443 ps remain for an input buffer, a short wire and the port flop's setup,
  about 80 ps.
- Control. ``ctl_*`` comes from sequencer registers over the same distance,
  and the lane takes the static values into its own registers at the start
  of a hypothesis. It has the same 472 ps.
- Tap-store read request and reset. ``res_rd_req`` and ``res_rd_addr`` come
  from scoring-unit registers on the east side, and ``rst_n`` from the top's
  reset synchronizer. Both have 472 ps, which leaves the lane 443 ps for its
  own reset tree (about 250 ps for 3,500 flops).
- Scan chains. The top's north-edge scan pins already hold 472 ps outside in
  ``func``, and a chain runs over up to 200 um of the top's wire (about
  150 ps with one repeater) between those pins and a lane. The lane's
  ``scan_in`` and ``scan_out`` therefore have 660 ps outside, and 255 ps
  inside for the last flop's clock to output and its buffer.
- Results. ``res_*`` outputs leave lane registers, which need about 180 ps to
  the pin (clock to output, an output buffer and 20 um of wire). The scoring
  unit compares the 32-bit cost before its register, about 260 ps with the
  wire, so the outside gets the larger share, 566 ps (60% of the period),
  and the lane keeps 349 ps.

.. list-table::
   :header-rows: 1

   * - Lane ports
     - Input (ps)
     - Output (ps)
   * - ``fill_*``, ``ctl_*``, ``res_rd_req``, ``res_rd_addr``, ``rst_n``
     - 472
     -
   * - ``res_busy``, ``res_done``, ``res_cost``, ``res_rd_valid``, ``res_rd_data``
     -
     - 566
   * - ``test_mode``, ``scan_en``
     - 472
     -
   * - ``scan_in``, ``scan_out``
     - 660
     - 660

The same figures stand as ``[[timing.port]]`` entries in
``signoff/cde_lane.toml``. The routed lane met them at sign-off with 13 ps
of setup slack at SS and 9.8 ps of hold slack at FF in ``func``, and 21 ps of
skew between the port registers.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_max_delay 943 -ignore_clock_latency`` between ``reg_clk`` and
       ``clk``, both ways, with ``set_false_path -hold``
     - ``func``
     - Request, acknowledge, reset copies and held fields cross through
       two-flop synchronizers. One clk period keeps the held fields settled
       before the synchronized request is seen.
   * - The same pair at 10000 ps
     - ``shift``
     - The tester drives the clocks apart. With the reset synchronizers
       bypassed, each reset also reaches the other domain, and one shift
       period is enough.
   * - ``set_max_delay 943 -ignore_clock_latency`` from ``rst_n`` and
       ``reg_rst_n``
     - ``func``
     - Both resets are asynchronous and reach only the first stage of their
       reset synchronizer, and ``rst_n`` also the bypass select ahead of the
       ``clk`` domain's distribution register. Hold from both pins is
       cut in ``func``, where both are asynchronous, and checked in
       ``shift``, where the tester drives them.
   * - Case analysis of ``test_mode`` and ``scan_en``
     - both
     - 0 in ``func``, 1 in ``shift``.

No multicycle path is used.

Layout copy
-----------

The layout stages from placement on read a copy of the functional
constraints that the stage writes itself (``write_layout_sdc`` in
``flow/config.tcl``, as ``3_place.sdc`` and ``4_cts.sdc``). It differs from
``func`` in two lines:

* the case analysis of ``scan_en`` is left out, so that the shift paths into
  the scan inputs are timed for hold repair and the ``scan_en`` nets are
  seen, and buffered, for slew and load;
* ``set_false_path -from [get_ports scan_en]`` is added, so that no repair
  pads or speeds up a path from ``scan_en``.

The false path removes nothing that sign-off times: both sign-off modes hold
``scan_en`` by case analysis (0 in ``func``, 1 in ``shift``), so no path from
it is timed in either. The stages' endpoint check accepts as unconstrained
only the pins that ``scan_en`` reaches through its buffers and inverters, and
fails on any other. The copy is written by matching the case-analysis line
whole, and a source without that line stops the stage. An earlier filter
matched the line by a pattern that never matched, so that ``scan_en`` stayed
constant in every layout stage; the scan enable tree then had no electrical
repair, and sign-off read slews of up to 816 ps on it (``runs/top_signoff.rst``).

``test_mode`` stays held by case analysis in the layout copy, since freeing it
would time the reset bypass paths that ``func`` holds off. Its net is
therefore buffered by construction: before routing, the top's route stage
gathers its 12 loads into groups that lie within 60 um of each group's first
load, gives each group a BUFx4 at its centre and the port a BUFx6f
(``buffer_static_fanout`` in ``flow/chub_cde/route.tcl``). The lane's own
``test_mode`` net gets no such tree; the lane's sign-off reads no slew fault on it.

Port buffers
~~~~~~~~~~~~

Every input that switches gets a buffer at its pin during placement, after
the first electrical repair and ahead of every timing repair, and no later
repair may remove or resize it. Each repair therefore times the port's paths
through its buffer. The buffers used to go in at the ECO stage, after its
last repair, which left the lane's ``rst_n`` path 33.8 ps slower than any
repair had seen: the lane's setup margin at sign-off fell to +4.6 ps against
+22.7 ps at the ECO. With the buffers in at placement the lane read +38.7 ps
at sign-off, with the lane's ``rst_n`` budget unchanged at 472 ps. Only the
lane's ``test_mode``, held by case analysis, still gets its buffer at the
ECO stage, ahead of that stage's repair, where no timing sees it.

The top's capture inputs keep their buffers through the ECO stage's own
steps: the capture padding is taken out, the capture memory's clock buffer is
sized again, and the hold repair pads the paths afresh behind the port
buffers.
