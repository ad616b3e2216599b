Power and drop over the scan, on release 1.3's layouts
=======================================================

Until release 1.3, sign-off's power, and the static drop that it feeds, were
averaged over the whole ``workload`` run: 520.1 us of simulated time, of
which the scan is 60.6 us, from ``scan_start_ns`` 412,965 to
``scan_end_ns`` 473,601 (64,302 cycles). The rest is trial loading over the
register port while the datapath's clock gates are closed. We measured
sign-off's power and drop over the scan window alone, on the layouts of
release 1.3, before changing anything.

What was run
------------
The layouts are those of the release run of ``cd9409f``
(``release_5.rst``), in its clone. The configurations are this commit's:
each level's ``signoff/LEVEL.toml`` sets ``[power] from_ns =
"scan_start_ns"`` and ``to_ns = "scan_end_ns"``, the figures that the
locked bench prints, and includes the level's shared part
(``signoff/parts/``). The lane's sources are fed at ``u_lane1``'s landings
on both rails (``lane_drop_copies.rst``)::

   signoff run signoff/cde_lane.toml -j 10 --out OUT/cde_lane_full                      (whole run)
   signoff run signoff/chub_cde.toml -j 6 --only power,ir -D lane_report=OUT/cde_lane_full/report.json
   signoff run signoff/chub_cde_final.toml -j 6 --only power,ir -D lane_report=OUT/cde_lane_full/report.json

The lane's whole run passed every check but ``record``, which compares its
power with the release's whole-run row (24.097 against 8.9725 mW). A first
pair of top runs took the lane's power from a run of ``power`` and ``ir``
alone: sign-off then counted each lane at nothing (note: "the power of ...
cde_lane is only what Liberty and power.macro_mw state") and read
47.82 mW. A top counts its lanes only with a whole lane run, so the make
target of the whole-run figures (``make bringup-energy``) runs the lane's
bring-up sign-off whole.

The unit tables are ``scripts/power_breakdown.py`` on each run's folder,
which now reads the window from the power check's note.

Power
-----

.. list-table:: Sign-off's power at TT (mW)
   :header-rows: 1

   * - Level
     - Over the scan
     - Over the whole run
     - Ratio
   * - Lane
     - 24.097
     - 8.972
     - 2.69
   * - Base top, lanes included
     - 144.204
     - 61.615
     - 2.34
   * - Final top, lanes included
     - 145.176
     - 62.10
     - 2.34

Over the scan the workload's energy is 1,461 nJ for a lane, 8,744 nJ for
the base and 8,803 nJ for the final revision.

.. list-table:: Largest shares over the scan, against the whole run (mW)
   :header-rows: 1

   * - Share
     - Scan
     - Whole run
   * - Lane: equalizer
     - 13.33
     - 1.63
   * - Lane: two block buffers (with their fixed 2 mW each)
     - 5.00
     - 4.34
   * - Lane: clock tree
     - 1.71
     - 0.39
   * - Lane: repair buffers
     - 1.38
     - 0.16
   * - Base: four lanes
     - 96.39
     - 35.89
   * - Base: FFT register files (each, with the fixed 2 mW)
     - 5.33
     - 2.50
   * - Base: clock tree
     - 3.13
     - 1.41
   * - Base: FFT stage 5
     - 2.55
     - 0.32
   * - Base: repair buffers
     - 2.50
     - 0.61

- The equalizer spends nearly all of its energy in the scan: 13.3 mW over
  the scan against 1.6 mW averaged over the run, a factor of 8.2.
- In the lane, both block buffers are accessed on every scan cycle, one
  written and one read, so their clock pins draw 0.36 mW each.
- At the top, the FFT's two register files are clocked on every cycle of a
  transform and draw 3.19 mW each at their clock pins over the scan.

Drop
----

.. list-table:: Sign-off's static drop at TT (0.7 V) over the scan
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
   * - Lane
     - 1%
     - 0.675% (4.73 mV at ``rebuffer1496``, 50.5, 4.1 um)
     - 0.731% (5.12 mV at ``clkbuf_leaf_62__03890_``, 85.6, 3.2 um)
   * - Base top
     - 2%
     - 3.030% (21.2 mV at ``u_lane2``)
     - 3.199% (22.4 mV at ``u_lane3``)
   * - Final top
     - 2%
     - 3.030% (21.2 mV at ``u_lane2``)
     - 3.199% (22.4 mV at ``u_lane3``)

Over the whole run the lane read 0.31% and the tops 1.13% (VDD) and 1.19%
(VSS). Over the scan both tops exceed their 2% share on both rails, so the
top's grid had to change (``grid_scan.rst``). The lane stays within its
1%. The map of the base's drop is ``doc/img/chub_cde_drop_scan_1_3.png``
(``scripts/drop_map.py`` on this run's voltages).

Where the top's drop lies
~~~~~~~~~~~~~~~~~~~~~~~~~
Sign-off puts each lane's current on one row of the lane's M5 pins through
its middle (y = 53.46 um for ``u_lane1`` and ``u_lane3``). Its current file
shows each of ``u_lane3``'s VSS pins carrying 2.37 mA down 2.7 um of the
lane's 0.216 um M5 pin to the top's nearest M6 landing, and 1.07 mA up
8.1 um to the next. From the landing the current runs about 5.3 um along
the top's 0.288 um M6 to the M7 strap of its rail, since the east lanes'
pins lie half a pitch (5.3 to 5.5 um) from those straps, while the west
lanes' pins lie within 0.32 um of them. With sign-off's sheet resistances
(M5 0.463, M6 0.38 ohm a square; V5 11.8 ohm a cut), about 14 mV lies in
the lane's pin, 7 mV in the M6 run and 1 mV in the landing. The west lanes
read 2.36% and 2.45%, the M6 run being short there.

The top's own worst is the FFT's 64x64 register file: 1.74% (VDD) and
1.86% (VSS) at its middle, where its 5.3 mW enter the one M5 strap of
each rail that crosses its 8.36 um width.

Not measured
------------
- Drop and power at the scan's peak cycles: the window is the scan's mean.
- The memories' figures rest on their typical-only models and the fixed
  2 mW a memory, as before.
- The project's own drop checks (top cell drop, landing drop) were not run
  on these layouts at the scan's power; they run in the release run of the
  new grid.
