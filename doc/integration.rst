Integration notes
=================

Chub-CDE is delivered as one hard block, ``chub_cde``, with its four lanes
inside it, in two revisions. The base revision ships first. The final
revision adds the peaking filter in the trial multiply and drops into the
same outline and pins. Chip integration sees only the top's pins, views and
supply connections described here. The register map and port protocols are
in ``interface.rst``, and the arithmetic and schedule in ``spec.rst``.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Revision
     - ``ID``
     - ``PEAK_MAIN``, ``PEAK_OUTER``
     - Build folder
   * - Base
     - 0x43444501
     - read 0, writes ignored
     - ``build/chub_cde``
   * - Final
     - 0x43444502
     - read and write, reset to 0x20 and 0
     - ``build/chub_cde_final``

Both revisions have the same ports, outline, pin places, memories and lane
placement, and the same four lanes, which ``make check-frozen-floorplan``
holds against the base's final layout. Firmware tells them apart by ``ID``.

Release 1.3 rebuilds both revisions from RTL in the same outline, pins,
lane and memory places. Against release 1.2 it changes these at the
register port (``interface.rst``, Register port):

- ``reg_rdata`` reads 0 while ``reg_ack`` is high after a write, as in
  release 1.2, whose metal-only ECO (``metal_eco.rst``) is now part of the
  RTL. Releases 1.0 and 1.1 leave it undefined.
- A ``RESULT`` read takes two ``clk`` cycles more, and ``BEST`` and
  ``BEST_COST`` are read one cycle old, since the register block and the
  scoring unit now register each other's signals on arrival. The port
  protocol waits for ``reg_ack``, so firmware sees only a longer access.

``ID`` is unchanged. Release 1.2 is built from its own commit.

Release 1.4 rebuilds both revisions in the same outline, pins, pin order,
lane and memory places, with the same function and ports. Against release
1.3 it changes the top's supply grid inside the outline: the M6 strap pairs
are every 5.4 um instead of 10.8 um, so each lane's M5 supply pins land on
the top's grid at 190 points a rail. The M7 supply pins are unchanged.

Power
~~~~~

Sign-off's power at TT on the bench's workload (``power.rst``), with each
memory's fixed 2 mW from the limits included. From release 1.4 sign-off
takes power and static drop over the scan, from ``scan_start_ns`` to
``scan_end_ns`` of the workload run (60.6 us of 520.1 us), when the engine
and all four lanes work. The whole run's average, mostly trial loading over
the register port with the datapath's clocks gated, is the bring-up's
energy, from runs of their own on the same layouts.

.. list-table:: Power over the scan (mW)
   :header-rows: 1

   * - Level
     - Release 1.3
     - Now
     - Energy of one scan, now (nJ)
   * - Lane
     - 24.097
     - 24.097
     - 1,461
   * - Base top, lanes included
     - 144.204
     - 143.787
     - 8,719
   * - Final top, lanes included
     - 145.176
     - 145.125
     - 8,800

.. list-table:: Power over the whole bring-up run (mW)
   :header-rows: 1

   * - Level
     - Release 1.3
     - Now
   * - Lane
     - 8.972
     - 8.972
   * - Base top, lanes included
     - 61.615
     - 61.407
   * - Final top, lanes included
     - 62.10
     - 62.029

The present figures are from the sign-off run of ``5f55eb6``
(``runs/shift_chain0_signoff.rst``), release 1.3's over the scan from a run on that release's layouts
(``runs/power_scan_1_3.rst``). Over the scan the static drop is at most
1.56% (VDD) and 1.32% (VSS) at the top, at ``u_lane2``, and 0.44% in the
lane, against the 2% and 1% budgeted below; over the whole run it is at
most 0.78% and 0.28%.

Earlier releases' power over the whole run:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.2 (mW)
     - Release 1.3 (mW)
   * - Lane
     - 17.50
     - 8.97
   * - Base top, lanes included
     - 115.14
     - 61.61
   * - Final top, lanes included
     - 115.59
     - 62.10

Each single-port memory's clock now runs only in cycles that access it, so
the figures fall by the memories' clock pin power. The memories' models are
abstract, so these are estimates of a sign-off figure.

At the reset values of the peaking taps the final revision gives the base's
results bit for bit, so base firmware runs on it unchanged. Firmware that
sets the taps keeps to the gain rule of ``spec.rst`` (Final revision), and
trades ``SHIFT`` for any gain above 1 near full scale, since the block does
not check the rule.

Views
-----

The final stage of each level (``make final-LEVEL``) writes its GDS, DEF,
netlist and SPEF under ``build/LEVEL/6_final.*``, and ``make views`` writes
each level's LEF and one Liberty view per corner (SS, TT, FF) under
``build/LEVEL/views``, each in a session of its own from constraints without
driving cells, beside the SDC it read. The top's Liberty views time the
lanes by the lane's routed views. The constraints of both modes are the
files in ``constraints/``. The final revision's files are made the same way
in ``build/chub_cde_final`` (``make final-final views-final``).

``make handoff`` gathers each revision's hand-off set into
``build/handoff/base`` and ``build/handoff/final``: ``chub_cde.gds`` with the
lanes inside, ``chub_cde.lef``, ``chub_cde_SS.lib``, ``chub_cde_TT.lib`` and
``chub_cde_FF.lib``, the netlist ``chub_cde.v``, the extracted
``chub_cde.spef``, and ``chub_cde_func.sdc`` and ``chub_cde_shift.sdc``.
From release 1.3 the SPEF comes from OpenROAD's extractor with the kit's
rules and cut resistances, as sign-off's does, and gives the same setup
slack as sign-off on the routed top (``runs/timing_correlation.rst``).

.. list-table::
   :header-rows: 1

   * - View
     - Lane
     - Top
   * - GDS, merged with the kit's cells
     - built
     - built, with the lanes' GDS inside
   * - Netlist and SPEF
     - built
     - built
   * - LEF and Liberty
     - built
     - built

The SRAM macros have no drawing in the kit and stand as empty cells in the
GDS. Every timing figure that passes through an SRAM rests on its
typical-only model with a 10% derate, and is an estimate.

Outline and pins
----------------

The outline and pin placement are frozen, and the final revision keeps them.
The die is 344.7 x 214.9 um (1.60:1) in both revisions.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - Capture port ``cap_*``
   * - East
     - Hand-off port ``ho_*``
   * - North
     - Register port ``reg_*``, clocks, resets, ``test_mode``, ``scan_*``

Clocks and resets
-----------------

``clk`` runs at 1.06 GHz and ``reg_clk`` at 100 MHz with no phase relation.
Both resets are asynchronous inputs with a synchronizer inside, and each must
be held low for at least 4 edges of its own clock. Either may be asserted
alone. The outcome of each reset for the ports is in ``interface.rst``.

The capture port's timing is set by the front end: its snapshot memory drives
``cap_data`` unregistered, so 615 ps of the 943 ps period are taken outside
the block. The hand-off port allows 380 ps outside in each direction.

Power
-----

The top uses M1 to M7 and its supply grid ends on M7. Its supply pins are
the M7 straps, and the chip's grid lands on them from M8 with V7 vias. The
top draws nothing above M7.

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Width (um)
     - Pitch (um)
     - Strap centres, x (um)
     - Extent, y (um)
   * - VSS
     - M7, vertical
     - 0.544
     - 10.8
     - 7.56 + 10.8 k, k = 0 to 31
     - 2.151 to 212.904
   * - VDD
     - M7, vertical
     - 0.544
     - 10.8
     - 8.20 + 10.8 k, k = 0 to 30
     - 2.151 to 212.769

Each VDD strap stands 0.096 um east of its VSS strap. The VSS straps run
0.135 um further north than the VDD straps, to an M6 VSS strap on the
core's north edge (``runs/frozen_pins_1_4.rst``). The chip's M8 straps
may cross them at any height. The top's drop figures take the M7 straps as
ideal along their whole length, so the drop along M7 between the chip's
landings belongs to the chip's budget. Static IR drop is
budgeted at 2% inside the top's own grid and 1% inside each lane, against
the 3% allowed per rail, with 2 mW assumed for each SRAM, at the current
drawn over the scan.

Test
----

``test_mode`` bypasses both reset synchronizers and opens every clock gate.
With ``scan_en`` and ``test_mode`` high and both clocks at 10 ns, the 36 scan
chains shift from ``scan_in`` to ``scan_out``. Chains 0 to 11 hold the top's
own flops, and chains ``12 + 6l`` to ``17 + 6l`` those of lane ``l``. Chain 0
holds the ``reg_clk`` flops and shifts on ``reg_clk``. The ASAP7 scan flop has only an inverting output, so a chain may invert the data.
``scripts/`` has the project's scan shift simulation, which gives each chain's
length and polarity.

Firmware
--------

- Arm a capture, wait for ``STATUS.SNAPSHOT``, then write ``CTRL.START``.
- Load trial responses only while no scan runs. Bins 71 to 127 lie outside
  the signal band and are loaded as zero, which keeps overlap-save exact.
- ``BEST`` and ``BEST_COST`` are valid once ``STATUS.DONE`` is set, and the
  winner's taps have then been sent over the hand-off port.
