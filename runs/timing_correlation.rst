Stage and sign-off timing correlation
=====================================

The ECO stage timed the read path from ``u_score.best_cost[29]`` to
``u_regs.u_file.access_rdata[29]`` 20 ps better than sign-off on the release
1.1 spares build (``top_closure_4.rst``), and the top's ECO stage has since
repaired setup below a floor of 20 ps, to a margin of 30 ps, to cover it. We
traced the difference on the routed base top of release 1.2 (the release run
of ``c73ae1f``), in a copy of that build, with 4 threads. Sign-off's figures
are from that run's ``build/signoff/chub_cde`` (``timing/func/SS/sta.tsv``,
``parasitics/SS.spef``). The stage's are from ``flow/routed_setup.tcl`` on
``6_final.odb``, the layout that sign-off judged. Slack is setup at SS, in
ps.

Cause
-----

On that top the path reads +38.7 ps in the stage and +21.1 ps at sign-off.
Both read the same extraction rules (one model), the same cut resistances
(17.2, 11.8 and 8.2 ohm), the same derates (1.05 late on cells and nets) and
one SPEF for every corner. The stage's timer, given sign-off's SPEF, reads
the path at +21.1 ps, exactly sign-off's figure, so the whole difference is
in the extraction.

Each net has nearly the same resistance and capacitance from both
extractors. The networks differ. The stage's extractor cuts a wire into
resistors of at most 50 ohm and places each coupling capacitance along the
wire. Sign-off's (OpenROAD's own) keeps a straight run as one resistor, splits
its ground capacitance between the two ends, and puts all of its coupling on
the far node. On ``net8152`` one resistor of 1,264 ohm carries 9.8 fF of
coupling at its far end, and the wire delay rises from 12.1 to 16.6 ps. The
Elmore delays of the two SPEFs, worked out from driver to load, follow the
timer's wire delays, so no setting of the timer is involved.

.. list-table:: Path nets, stage against sign-off (R sum of resistors, C ground and coupling)
   :header-rows: 1

   * - Net (driver)
     - Stage R / C / wire
     - Sign-off R / C / wire
     - Wire difference
   * - net8057 (rebuffer8223, BUFx6f)
     - 1,132 ohm / 8.98 fF / 3.86 ps
     - 1,142 / 8.85 / 4.84
     - +0.98
   * - net6564 (load_slew6564, BUFx6f)
     - 946 / 9.74 / 5.45
     - 953 / 10.04 / 7.09
     - +1.64
   * - net2160 (rebuffer2160, BUFx6f)
     - 1,238 / 7.46 / 5.80
     - 1,242 / 7.34 / 7.54
     - +1.74
   * - net2162 (rebuffer2162, BUFx3)
     - 1,193 / 10.36 / 6.89
     - 1,203 / 11.01 / 8.01
     - +1.12
   * - net8484 (load_slew8697, BUFx2)
     - 1,107 / 11.44 / 7.00
     - 1,113 / 12.05 / 9.04
     - +2.04
   * - net4863 (rebuffer4863, BUFx2)
     - 1,072 / 11.78 / 7.30
     - 1,077 / 12.31 / 10.47
     - +3.17
   * - net8492 (load_slew8705, BUFx2)
     - 1,063 / 8.74 / 4.77
     - 1,073 / 8.72 / 5.38
     - +0.61
   * - net8493 (load_slew8706, BUFx2)
     - 1,122 / 10.07 / 7.27
     - 1,128 / 10.25 / 8.95
     - +1.68
   * - net8152 (rebuffer8318, BUFx12f)
     - 1,565 / 15.27 / 12.05
     - 1,571 / 14.78 / 16.63
     - +4.58
   * - 11 other nets
     - under 700 ohm
     -
     - +2.5 in all

The 20 nets of the path add 20.1 ps of wire delay at sign-off. The cells
read 2.1 ps less there, and the capture clock 1.9 ps later, which leaves
17.6 ps. The 100 worst endpoints are short capture-port paths, which the
extraction hardly moves, so at the time the stage read them 1.4 ps better
than sign-off on average. The ports showed a second, smaller cause. Port
budgets count from the register nearest the mean clock arrival, which the
constraints choose as they are read. The stage read them before any wires,
and chose another register than sign-off did, which read its capture inputs
1.6 ps better.

Fix
---

- ``extract_wires`` in ``flow/routed_setup.tcl`` writes the DEF as it stands,
  has OpenROAD extract it (``flow/extract.tcl``, the kit's cut resistances in
  ohms, model 0 of the rules) and reads that SPEF at each corner. It then
  reads the constraints again and the SPEF once more, as sign-off does.
- ``flow/eco.tcl`` times every extraction through it. The database keeps the
  cut resistances for the final stage's own SPEF.
- The lane's ECO stage had extracted without cut resistances. It now gets
  them too.
- ``flow/report_endpoints.tcl`` writes every endpoint's setup slack at SS
  (``reports/5_eco_endpoints.rpt``). ``scripts/timing_correlation.py`` sets it
  against sign-off's ``timing/func/SS/sta.tsv``, on sign-off's worst
  endpoints, and fails on a missing, unreadable or incomplete report. Fed a
  missing file, a changed line, a cut sign-off record and a report without
  one endpoint, it stopped each time with exit 2.

On the same top the stage's SPEF is now the same as sign-off's ``SS.spef``,
byte for byte apart from the date. One extraction takes about 20 s.

Before, stage's own extraction::

   Endpoint                                   Stage  Sign-off     Diff
   u_score.result_address[10]$_DFFE_PP_/D      10.4       2.6     +7.7
   u_score.result_address[1]$_DFFE_PP_/D        9.8       2.4     +7.5
   u_capture.u_buffer.u_macro/wd_in[48]        11.2       9.5     +1.8
   u_capture.u_buffer.u_macro/wd_in[62]        11.7       9.9     +1.7
   u_capture.u_buffer.u_macro/wd_in[84]        12.6      10.9     +1.7
   u_capture.u_buffer.u_macro/wd_in[51]        13.3      11.6     +1.7
   u_capture.u_buffer.u_macro/wd_in[25]        13.3      11.6     +1.7
   u_capture.u_buffer.u_macro/wd_in[19]        13.5      11.9     +1.6
   u_capture.u_buffer.u_macro/wd_in[89]        12.9      11.2     +1.6
   u_capture.u_buffer.u_macro/wd_in[27]        12.9      11.3     +1.6
   u_capture.u_buffer.u_macro/wd_in[87]        11.6      10.0     +1.6
   u_capture.u_buffer.u_macro/wd_in[77]        12.5      10.9     +1.6
   u_capture.u_buffer.u_macro/wd_in[32]        10.7       9.1     +1.6
   u_capture.u_buffer.u_macro/wd_in[20]        12.8      11.2     +1.6
   u_capture.u_buffer.u_macro/wd_in[45]        12.4      10.9     +1.6
   u_capture.u_buffer.u_macro/wd_in[97]        12.6      11.0     +1.6
   u_capture.u_buffer.u_macro/wd_in[3]         11.7      10.1     +1.5
   u_capture.u_buffer.u_macro/wd_in[126]       13.1      11.6     +1.5
   u_capture.u_buffer.u_macro/wd_in[60]        11.3       9.7     +1.5
   u_capture.u_buffer.u_macro/wd_in[36]        10.8       9.2     +1.5
   endpoints 100, sign-off's worst 2.4 ps, stage's worst of them 7.4 ps
   difference (stage - sign-off, ps): largest +7.7, most optimistic +7.7, mean +1.4, mean size 1.4

After, ``extract_wires``::

   Endpoint                                         Stage  Sign-off     Diff
   u_score.result_address[10]$_DFFE_PP_/D             1.9       2.6     -0.7
   u_score.result_address[1]$_DFFE_PP_/D              1.7       2.4     -0.7
   u_spectrum.u_product_y.bin_sum[15]$_DFF_P_/D       7.2       7.5     -0.4
   u_capture.u_buffer.u_macro/wd_in[42]               8.5       8.5     -0.0
   u_capture.u_buffer.u_macro/wd_in[112]              9.3       9.3     -0.0
   u_capture.u_buffer.u_macro/wd_in[123]             11.3      11.4     -0.0
   u_capture.u_buffer.u_macro/wd_in[110]              8.9       9.0     -0.0
   u_capture.u_buffer.u_macro/wd_in[70]               7.5       7.5     -0.0
   u_capture.u_buffer.u_macro/wd_in[50]              10.0      10.0     -0.0
   u_capture.u_buffer.u_macro/wd_in[107]              8.0       8.0     -0.0
   u_capture.u_buffer.u_macro/wd_in[60]               9.7       9.7     -0.0
   u_capture.u_buffer.u_macro/wd_in[97]              11.0      11.0     -0.0
   u_capture.u_buffer.u_macro/wd_in[109]              8.6       8.6     -0.0
   u_capture.u_buffer.u_macro/wd_in[30]               9.1       9.1     -0.0
   u_capture.u_buffer.u_macro/wd_in[69]               9.2       9.3     -0.0
   u_capture.u_buffer.u_macro/wd_in[76]               9.6       9.6     -0.0
   u_capture.u_buffer.u_macro/wd_in[20]              11.2      11.2     -0.0
   u_capture.u_buffer.u_macro/wd_in[51]              11.5      11.6     -0.0
   u_capture.u_buffer.u_macro/wd_in[126]             11.5      11.6     -0.0
   u_capture.u_buffer.u_macro/wd_in[102]              7.8       7.9     -0.0
   endpoints 100, sign-off's worst 2.4 ps, stage's worst of them 1.7 ps
   difference (stage - sign-off, ps): largest -0.7, most optimistic -0.0, mean -0.0, mean size 0.0

Over all 17,132 endpoints the largest difference fell from -58.3 ps to
-48.1 ps, and the stage now reads no endpoint more than 0.5 ps better than
sign-off, against 18.5 ps before. Worst hold at FF reads +10.6 ps in the stage
and +10.7 ps at sign-off.

The largest differences that are left are the output ports (``ho_data``,
``scan_out``), which the stage reads 48 ps worse than sign-off. The stage's
timer takes the reference register's early clock for the output's required
time, and sign-off its late one. It is pessimistic and was left as it is.

ECO margin
----------

The floor of 20 ps and margin of 30 ps covered the extraction gap. With the
fix, the stage reads no endpoint more than 0.5 ps above sign-off, so the top
now repairs setup below 1 ps, to the level's own margin of 10 ps
(``flow/chub_cde/cts.tcl``). The lane had no floor of its own and keeps none.

The whole ECO stage with the fix ran on release 1.2's ``5_route.odb`` in
under 2 minutes with its four extractions. It read -87.0 ps before repair,
where its own extraction had read -60.9 ps, and +6.0 ps setup and +10.6 ps
hold after it.

Not checked
-----------

- That layout was not taken to GDS or sign-off, so no sign-off figure
  shows the new floor and margin at work.
- The lane, the final revision and the metal ECO tops were not run.
- The route stage's report and the final stage's hand-off SPEF still come
  from the stage's own extractor. ``flow/route.tcl`` and ``flow/final.tcl``
  can call ``extract_wires`` in the same way. ``tools/`` should list
  ``flow/extract.tcl`` and ``flow/report_endpoints.tcl`` among the ECO
  stage's inputs.
- Only the SS corner was compared endpoint by endpoint.

On release 1.3
--------------

The release run of ``cd9409f`` (``release_5.rst``) built both tops with
this extraction in every routed stage. ``scripts/timing_correlation.py``
on each top's ``reports/5_eco_endpoints.rpt`` against sign-off's
``timing/func/SS/sta.tsv`` of the same run, 100 worst endpoints (all of
them on the capture port at both tops):

.. list-table::
   :header-rows: 1

   * - Top
     - Sign-off's worst (ps)
     - Stage's worst of them (ps)
     - Difference, largest / mean (ps)
   * - Base
     - +13.4
     - +12.4
     - -1.0 / -1.0
   * - Final
     - +6.3
     - +6.6
     - +0.3 / +0.3

The stage is at most 0.3 ps optimistic there, inside the 1 ps floor.
