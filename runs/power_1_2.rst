Power of release 1.2 on the workload
====================================

We measured where the workload's power goes in release 1.2, before any
change, at every level: the lane, the base revision's top and the final
revision's top. Nothing in the design was changed for it.

What was run
------------
The figures come from the release run of 1.2: ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of commit ``c73ae1f`` on
2026-12-22 (``release_4.rst``). We read its sign-off folders
``build/signoff/{cde_lane,chub_cde,chub_cde_final}`` (``report.json``,
``power/instances.tsv``, ``power/macro*.lib``, ``power/power.tcl``,
``activity/activity.tcl`` and ``activity/run.log``), the routed netlists and
DEF files ``build/{cde_lane,chub_cde,chub_cde_final}/6_final.v`` and
``6_final.def``, and the limits files. Nothing was simulated or analysed
again. The tables below are the output of ``scripts/power_breakdown.py``,
run in that build (about 8 s a level)::

   python3 scripts/power_breakdown.py build/signoff/cde_lane \
     --netlist build/cde_lane/6_final.v --def build/cde_lane/6_final.def \
     --limits signoff/cde_lane.limits.toml
   python3 scripts/power_breakdown.py build/signoff/chub_cde \
     --netlist build/chub_cde/6_final.v --def build/chub_cde/6_final.def \
     --limits signoff/chub_cde.limits.toml --lane-run build/signoff/cde_lane
   python3 scripts/power_breakdown.py build/signoff/chub_cde_final \
     --netlist build/chub_cde_final/6_final.v --def build/chub_cde_final/6_final.def \
     --limits signoff/chub_cde.limits.toml --lane-run build/signoff/cde_lane

Each exited 0. The script first holds its inputs to each other and fails
when they disagree: every row of ``instances.tsv`` is a component of the
DEF and the other way round, every logic instance is in the netlist, the
rows add up to sign-off's internal, switching and leakage figures within
0.5%, and sign-off's macro figure is the memories' Liberty power plus the
fixed share plus the lanes within 0.01 mW. It was seen to fail on bad
inputs in a copy of the lane's folder, exit 1 each time:

- ``instances.tsv`` cut in the middle of a line:
  ``FAIL: .../power/instances.tsv:99061: 3 fields, 6 expected``
- ``instances.tsv`` cut after 60,000 lines:
  ``FAIL: instances.tsv and the DEF differ: 79195 components without power, 0 rows not placed``
- ``run.log`` without its ``FIGURE`` lines:
  ``FAIL: .../activity/run.log: the workload run printed no scan``

Sign-off's own export of each database (``layout/final.v``) holds the same
lines as ``6_final.v`` in another order, apart from the pin order of the
memory instances.

How the figures are made
------------------------
- Sign-off counts each memory at its Liberty power plus a fixed 2 mW from
  the limits (``[power.macro_mw]``), and each lane at the top at the
  lane's own run, 17.505 mW. The ``Total`` column of the unit tables adds
  these shares, so it adds up to sign-off's total.
- Units are taken from the instance names. Synthesis leaves most
  combinational cells without a hierarchical name (``_12345_``). Each of
  these takes the unit of most of its neighbours on signal nets of fanout
  32 or less, repeated until nothing changes; the column ``By
  connectivity`` gives the power placed that way (0.94 mW in the lane, 0.86
  and 0.95 mW at the tops). One lane cell, with no power, found no unit.
- The clock tree is traced in the netlist, with pin directions from the
  Liberty files that sign-off read: from each flop's, clock gate's,
  memory's and lane's clock pin back through buffers and inverters to a
  clock gate output or a clock port. The cells met on the way are the
  clock tree. Every traced net is marked ``USE CLOCK`` in the DEF, and the
  tree with its gates adds up to sign-off's clock figure (0.447, 1.486 and
  1.539 mW).
- Repair cells are found by the names the layout flow gives them:
  ``rebuffer``, ``load_slew``, ``max_length``, ``wire`` and
  ``input_buffer`` for buffers, ``hold`` for hold padding, ``remap`` for
  cells that timing repair mapped again. The final revision's top also has
  501 ``eco`` inverters.
- A memory's clock pin power is its clock toggle rate times the Liberty
  energy of the pin (1.345 pJ an edge on every memory). The rest of its
  internal power and its switching power are its other pins. Accesses are
  the cycles with ``ce_in`` high (static probability times the workload's
  548,005 cycles) for the single-port memories, and for the FFT's register
  files, whose enables are tied high, the cycles of their gated clock. Both
  are divided by the workload's one scan.

What we found
-------------
The workload lasts 516.8 us (548,005 cycles of ``clk``) and holds one scan
of 64,302 cycles (60.6 us). For the other 456.1 us (88.3%) the main clock
runs while the trial spectra are loaded and checked over the register port,
the snapshot is captured and the results are read back.

.. list-table:: Power at TT on the workload (mW), release run of 1.2
   :header-rows: 1

   * - Share
     - Lane
     - Base top
     - Final top
   * - Sign-off total
     - 17.505
     - 115.139
     - 115.586
   * - Lanes at the top (4 x 17.505)
     -
     - 70.019
     - 70.019
   * - Memories, fixed 2 mW each
     - 6.000 (3)
     - 18.000 (9)
     - 18.000 (9)
   * - Memories, Liberty clock pins
     - 8.559
     - 20.721
     - 20.721
   * - Memories, Liberty other pins and leakage
     - 0.389
     - 1.172
     - 1.172
   * - Clock tree and gates
     - 0.447
     - 1.486
     - 1.539
   * - Flops without a clock gate
     - 0.285 (219)
     - 1.387 (1,148)
     - 1.511 (1,233)
   * - Flops behind a clock gate
     - 0.720 (3,285)
     - 0.954 (6,568)
     - 0.981 (6,745)
   * - Repair buffers
     - 0.157
     - 0.479
     - 0.585
   * - Hold delay cells
     - 0.004
     - 0.055
     - 0.039

- Memories take 85.4% of the lane and, lanes included, 87% of the base top
  and 86% of the final one: 19 single-port memories at 4.98 mW and the two
  register files at 2.51 mW, 99.7 mW in all. Of a
  single-port memory's 2.98 mW of Liberty power, 2.853 mW is its clock pin:
  its clock comes straight from the clock tree and runs on all 548,005
  cycles, while it is accessed on 109 (the lane's tap store) to 16,640 (each
  snapshot store) of them, 0.02% to 3.0%. Only the FFT's two register files
  have a gated clock (36,055 cycles) and draw 0.375 mW at their clock pins.
- 93.8% of the lane's flops and 85.1% (base) and 84.5% (final) of the top's
  are behind a clock gate. The rest draw more than the gated ones: the
  top's 1,060 ungated ``clk`` flops use 1.38 mW, 1.30 uW each, against
  0.15 uW for a flop behind the FFT's gate. ``u_score`` (345 flops, 0.44 mW,
  no switching), ``u_spectrum``, ``u_fill``, ``u_regs`` and
  ``u_sequencer`` hold most of them.
- Hold cells (0.07 mW over the chip) and repair buffers (1.1 mW over the
  chip, lanes included) are small.

What was not measured
---------------------
- Power at other corners, with other workloads or other case files: only
  sign-off's TT run on the bench's ``workload`` test.
- The memories' clock and access energy rests on the typical-only
  ``fakeram`` abstract models, which charge 1.345 pJ on every clock edge
  whether ``ce_in`` is high or not; every memory figure is an estimate, and
  the fixed 2 mW is an assumption of the limits, not a measurement.
- Accesses come from static probabilities over the whole run, not from a
  cycle count inside the scan, so they are accesses per workload. For the
  register files they assume the tied-high enables.
- The unit shares of the unnamed cells rest on connectivity and are
  estimates. Flops of the lane are not split between the four lanes at the
  top; each lane counts at its own run's figure.
- No change was built, so the savings in ``doc/power.rst`` are estimates
  from these tables and have not been run.


Power of cde_lane on the workload at TT
---------------------------------------

Workload
~~~~~~~~

======================  =============
Figure                  Value
======================  =============
Duration (us)           516.8
Main clock cycles       548,005
Scans                   1
Scan cycles each        64,302
Time scanning (us)      60.6 (11.7%)
Time not scanning (us)  456.1 (88.3%)
======================  =============

Sign-off figures
~~~~~~~~~~~~~~~~

============================  ======  ==========
Figure                        mW      % of total
============================  ======  ==========
power                         17.505  100.0
internal power                10.029  57.3
switching power               1.054   6.0
leakage power                 0.421   2.4
clock power                   0.447   2.6
sequential power              1.005   5.7
combinational power           1.106   6.3
macro power                   14.947  85.4
macro: memories, Liberty      8.947   51.1
macro: memories, fixed (3 x)  6.000   34.3
============================  ======  ==========

Power by unit and cell kind (mW; total adds the fixed memory and lane shares)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================================  ======  ========  =========  =======  ===============  ======  =====
Group                                Cells   Internal  Switching  Leakage  By connectivity  Total   %
===================================  ======  ========  =========  =======  ===============  ======  =====
memory g_buffer[0].u_buffer.u_macro  1       2.853     0.001      0.129    0.000            4.983   28.5
memory g_buffer[1].u_buffer.u_macro  1       2.853     0.001      0.129    0.000            4.982   28.5
memory u_store.u_store.u_macro       1       2.853     0.000      0.129    0.000            4.982   28.5
u_equalizer                          24,491  1.007     0.609      0.028    0.924            1.644   9.4
clock tree buffers and inverters     96      0.151     0.295      0.001    0.000            0.446   2.5
repair buffers                       1,536   0.019     0.134      0.004    0.000            0.157   0.9
own logic (outside units)            305     0.140     0.004      0.000    0.005            0.144   0.8
u_control                            391     0.086     0.006      0.001    0.009            0.093   0.5
u_store                              280     0.062     0.000      0.000    0.000            0.063   0.4
hold delay cells (hold*)             1,230   0.002     0.002      0.000    0.000            0.004   0.0
cells remapped by repair (remap*)    88      0.002     0.001      0.001    0.000            0.004   0.0
g_buffer                             128     0.001     0.002      0.000    0.003            0.003   0.0
clock gates                          1       0.001     0.000      0.000    0.000            0.001   0.0
spare cells                          342     0.000     0.000      0.000    0.000            0.000   0.0
not attributed                       1       0.000     0.000      0.000    0.000            0.000   0.0
all                                  28,892  10.029    1.054      0.421    0.941            17.505  100.0
===================================  ======  ========  =========  =======  ===============  ======  =====

Memories (mW; accesses and clock cycles per scan)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================  ===============  ==========  =========  ==========  =======  =====  =====  ========  ============  ======
Instance                      Cell             Clock from  Clock pin  Other pins  Leakage  Fixed  Total  Accesses  Clock cycles  % used
============================  ===============  ==========  =========  ==========  =======  =====  =====  ========  ============  ======
g_buffer[0].u_buffer.u_macro  fakeram_256x64   port clk    2.853      0.001       0.129    2.000  4.983  8,192     548,005       1.5
g_buffer[1].u_buffer.u_macro  fakeram_256x64   port clk    2.853      0.001       0.129    2.000  4.982  8,192     548,005       1.5
u_store.u_store.u_macro       fakeram7_64x256  port clk    2.853      0.000       0.129    2.000  4.982  109       548,005       0.0
============================  ===============  ==========  =========  ==========  =======  =====  =====  ========  ============  ======

Flops by clock source (power of the flops alone, mW)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================  =====  =================  =====
Clock                         Flops  % of design flops  mW
============================  =====  =================  =====
through u_clock_gate.u_icg    3,285  93.8               0.720
straight from port clk        219    6.2                0.285
spare flops (clock tied)      36                        0.000
all design flops              3,504  100.0              1.005
of which behind a clock gate  3,285  93.8               0.720
============================  =====  =================  =====

Flops without a clock gate, by unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  =====  =====
Unit                       Flops  mW
=========================  =====  =====
own logic (outside units)  108    0.138
u_control                  64     0.084
u_store                    47     0.062
=========================  =====  =====

Clock gates
~~~~~~~~~~~

==================  ==========  ===============  =====
Instance            Clock from  Flops behind it  mW
==================  ==========  ===============  =====
u_clock_gate.u_icg  port clk    3,285            0.001
==================  ==========  ===============  =====

Clock network
~~~~~~~~~~~~~

=======================================================  =====
Figure                                                   Value
=======================================================  =====
Clock nets traced from flops, gates, memories and lanes  97
Nets marked USE CLOCK in the DEF                         98
Traced nets not marked in the DEF                        0
Buffers and inverters on them                            96
Sign-off's clock figure (mW)                             0.447
Clock tree and gates, from instances.tsv (mW)            0.447
=======================================================  =====


Power of chub_cde on the workload at TT
---------------------------------------

Workload
~~~~~~~~

======================  =============
Figure                  Value
======================  =============
Duration (us)           516.8
Main clock cycles       548,005
Scans                   1
Scan cycles each        64,302
Time scanning (us)      60.6 (11.7%)
Time not scanning (us)  456.1 (88.3%)
======================  =============

Sign-off figures
~~~~~~~~~~~~~~~~

============================  =======  ==========
Figure                        mW       % of total
============================  =======  ==========
power                         115.139  100.0
internal power                24.079   20.9
switching power               1.806    1.6
leakage power                 1.236    1.1
clock power                   1.486    1.3
sequential power              2.341    2.0
combinational power           1.401    1.2
macro power                   109.910  95.5
macro: memories, Liberty      21.891   19.0
macro: memories, fixed (9 x)  18.000   15.6
macro: lanes (4 x 17.505)     70.019   60.8
============================  =======  ==========

Power by unit and cell kind (mW; total adds the fixed memory and lane shares)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============================================  ======  ========  =========  =======  ===============  =======  =====
Group                                            Cells   Internal  Switching  Leakage  By connectivity  Total    %
===============================================  ======  ========  =========  =======  ===============  =======  =====
lanes                                            4       0.000     0.000      0.000    0.000            70.019   60.8
memory u_spectrum.g_trial[2].u_store.u_macro     1       2.853     0.003      0.129    0.000            4.985    4.3
memory u_spectrum.g_trial[0].u_store.u_macro     1       2.853     0.003      0.129    0.000            4.985    4.3
memory u_spectrum.g_snapshot[1].u_store.u_macro  1       2.853     0.001      0.129    0.000            4.983    4.3
memory u_spectrum.g_snapshot[0].u_store.u_macro  1       2.853     0.001      0.129    0.000            4.983    4.3
memory u_spectrum.g_trial[3].u_store.u_macro     1       2.853     0.000      0.129    0.000            4.982    4.3
memory u_spectrum.g_trial[1].u_store.u_macro     1       2.853     0.000      0.129    0.000            4.982    4.3
memory u_capture.u_buffer.u_macro                1       2.853     0.000      0.129    0.000            4.982    4.3
memory u_fft.u_stage7.g_rf128.u_memory.u_macro   1       0.375     0.001      0.129    0.000            2.505    2.2
memory u_fft.u_stage6.g_rf64.u_memory.u_macro    1       0.375     0.001      0.129    0.000            2.505    2.2
clock tree buffers and inverters                 367     0.643     0.840      0.002    0.000            1.484    1.3
u_spectrum                                       6,857   0.465     0.117      0.011    0.175            0.593    0.5
repair buffers                                   6,660   0.109     0.345      0.025    0.000            0.479    0.4
u_score                                          1,249   0.436     0.000      0.001    0.001            0.438    0.4
u_fft.u_stage5                                   3,327   0.289     0.036      0.003    0.028            0.327    0.3
u_fill                                           1,015   0.187     0.008      0.000    0.011            0.195    0.2
u_fft (other)                                    914     0.099     0.077      0.001    0.121            0.177    0.2
u_fft.u_stage4                                   1,739   0.150     0.022      0.002    0.018            0.173    0.2
u_regs                                           718     0.162     0.001      0.000    0.001            0.163    0.1
u_fft.u_twiddle2                                 3,505   0.091     0.057      0.006    0.099            0.154    0.1
u_sequencer                                      460     0.142     0.012      0.000    0.013            0.154    0.1
u_fft.u_twiddle3                                 3,554   0.090     0.055      0.005    0.095            0.149    0.1
u_fft.u_twiddle1                                 3,172   0.085     0.049      0.006    0.084            0.141    0.1
u_fft.u_stage3                                   1,744   0.087     0.021      0.002    0.028            0.110    0.1
u_capture                                        222     0.101     0.002      0.000    0.002            0.103    0.1
u_fft.u_stage0                                   873     0.048     0.047      0.004    0.080            0.099    0.1
u_fft.u_stage2                                   966     0.055     0.022      0.003    0.031            0.079    0.1
u_fft.u_stage1                                   1,389   0.037     0.020      0.001    0.031            0.058    0.1
hold delay cells (hold*)                         3,093   0.024     0.031      0.000    0.000            0.055    0.0
u_fft.u_stage6                                   1,014   0.027     0.017      0.002    0.025            0.046    0.0
u_fft.u_stage7                                   767     0.023     0.012      0.001    0.015            0.035    0.0
cells remapped by repair (remap*)                239     0.002     0.004      0.001    0.000            0.008    0.0
u_clk_reset                                      7       0.004     0.000      0.000    0.000            0.004    0.0
clock gates                                      5       0.002     0.000      0.000    0.000            0.002    0.0
u_reg_reset                                      6       0.000     0.000      0.000    0.000            0.000    0.0
own logic (outside units)                        140     0.000     0.000      0.000    0.000            0.000    0.0
spare cells                                      532     0.000     0.000      0.000    0.000            0.000    0.0
all                                              44,547  24.079    1.806      1.236    0.860            115.139  100.0
===============================================  ======  ========  =========  =======  ===============  =======  =====

Memories (mW; accesses and clock cycles per scan)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================================  ==================  =============================  =========  ==========  =======  =====  =====  ========  ============  ======
Instance                                  Cell                Clock from                     Clock pin  Other pins  Leakage  Fixed  Total  Accesses  Clock cycles  % used
========================================  ==================  =============================  =========  ==========  =======  =====  =====  ========  ============  ======
u_capture.u_buffer.u_macro                fakeram_256x128     port clk                       2.853      0.000       0.129    2.000  4.982  1,367     548,005       0.2
u_fft.u_stage6.g_rf64.u_memory.u_macro    fakeregfile_64x64   gate u_fft.u_clock_gate.u_icg  0.375      0.001       0.129    2.000  2.505  36,055    36,055        100.0
u_fft.u_stage7.g_rf128.u_memory.u_macro   fakeregfile_128x64  gate u_fft.u_clock_gate.u_icg  0.375      0.001       0.129    2.000  2.505  36,055    36,055        100.0
u_spectrum.g_snapshot[0].u_store.u_macro  fakeram_256x128     port clk                       2.853      0.001       0.129    2.000  4.983  16,640    548,005       3.0
u_spectrum.g_snapshot[1].u_store.u_macro  fakeram_256x128     port clk                       2.853      0.001       0.129    2.000  4.983  16,640    548,005       3.0
u_spectrum.g_trial[0].u_store.u_macro     fakeram_256x128     port clk                       2.853      0.003       0.129    2.000  4.985  10,248    548,005       1.9
u_spectrum.g_trial[1].u_store.u_macro     fakeram_256x128     port clk                       2.853      0.000       0.129    2.000  4.982  10,244    548,005       1.9
u_spectrum.g_trial[2].u_store.u_macro     fakeram_256x128     port clk                       2.853      0.003       0.129    2.000  4.985  10,240    548,005       1.9
u_spectrum.g_trial[3].u_store.u_macro     fakeram_256x128     port clk                       2.853      0.001       0.129    2.000  4.982  10,244    548,005       1.9
========================================  ==================  =============================  =========  ==========  =======  =====  =====  ========  ============  ======

Flops by clock source (power of the flops alone, mW)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================================  =====  =================  =====
Clock                                    Flops  % of design flops  mW
=======================================  =====  =================  =====
through u_fft.u_clock_gate.u_icg         5,808  75.3               0.854
straight from port clk                   1,060  13.7               1.376
through u_spectrum.u_product_gate.u_icg  562    7.3                0.081
through u_fill.u_data_gate.u_icg         116    1.5                0.017
straight from port reg_clk               88     1.1                0.011
through u_spectrum.u_store_gate.u_icg    72     0.9                0.002
spare flops (clock tied)                 56                        0.000
through u_capture.u_count_gate.u_icg     10     0.1                0.000
all design flops                         7,716  100.0              2.341
of which behind a clock gate             6,568  85.1               0.954
=======================================  =====  =================  =====

Flops without a clock gate, by unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  =====  =====
Unit           Flops  mW
=============  =====  =====
u_score        345    0.437
u_spectrum     254    0.336
u_fill         133    0.168
u_regs         206    0.162
u_sequencer    103    0.141
u_capture      78     0.102
u_fft (other)  23     0.038
u_clk_reset    3      0.004
u_reg_reset    3      0.000
=============  =====  =====

Clock gates
~~~~~~~~~~~

===============================  ==========  ===============  =====
Instance                         Clock from  Flops behind it  mW
===============================  ==========  ===============  =====
u_capture.u_count_gate.u_icg     port clk    10               0.000
u_fft.u_clock_gate.u_icg         port clk    5,808            0.001
u_fill.u_data_gate.u_icg         port clk    116              0.001
u_spectrum.u_product_gate.u_icg  port clk    562              0.001
u_spectrum.u_store_gate.u_icg    port clk    72               0.000
===============================  ==========  ===============  =====

Clock network
~~~~~~~~~~~~~

=======================================================  =====
Figure                                                   Value
=======================================================  =====
Clock nets traced from flops, gates, memories and lanes  372
Nets marked USE CLOCK in the DEF                         374
Traced nets not marked in the DEF                        0
Buffers and inverters on them                            367
Sign-off's clock figure (mW)                             1.486
Clock tree and gates, from instances.tsv (mW)            1.486
=======================================================  =====


Power of chub_cde_final on the workload at TT
---------------------------------------------

Workload
~~~~~~~~

======================  =============
Figure                  Value
======================  =============
Duration (us)           516.8
Main clock cycles       548,005
Scans                   1
Scan cycles each        64,302
Time scanning (us)      60.6 (11.7%)
Time not scanning (us)  456.1 (88.3%)
======================  =============

Sign-off figures
~~~~~~~~~~~~~~~~

============================  =======  ==========
Figure                        mW       % of total
============================  =======  ==========
power                         115.586  100.0
internal power                24.262   21.0
switching power               1.983    1.7
leakage power                 1.322    1.1
clock power                   1.539    1.3
sequential power              2.492    2.2
combinational power           1.645    1.4
macro power                   109.910  95.1
macro: memories, Liberty      21.891   18.9
macro: memories, fixed (9 x)  18.000   15.6
macro: lanes (4 x 17.505)     70.019   60.6
============================  =======  ==========

Power by unit and cell kind (mW; total adds the fixed memory and lane shares)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============================================  ======  ========  =========  =======  ===============  =======  =====
Group                                            Cells   Internal  Switching  Leakage  By connectivity  Total    %
===============================================  ======  ========  =========  =======  ===============  =======  =====
lanes                                            4       0.000     0.000      0.000    0.000            70.019   60.6
memory u_spectrum.g_trial[2].u_store.u_macro     1       2.853     0.003      0.129    0.000            4.985    4.3
memory u_spectrum.g_trial[0].u_store.u_macro     1       2.853     0.003      0.129    0.000            4.985    4.3
memory u_spectrum.g_snapshot[0].u_store.u_macro  1       2.853     0.002      0.129    0.000            4.983    4.3
memory u_spectrum.g_snapshot[1].u_store.u_macro  1       2.853     0.001      0.129    0.000            4.983    4.3
memory u_spectrum.g_trial[3].u_store.u_macro     1       2.853     0.000      0.129    0.000            4.982    4.3
memory u_spectrum.g_trial[1].u_store.u_macro     1       2.853     0.000      0.129    0.000            4.982    4.3
memory u_capture.u_buffer.u_macro                1       2.853     0.000      0.129    0.000            4.982    4.3
memory u_fft.u_stage7.g_rf128.u_memory.u_macro   1       0.375     0.001      0.129    0.000            2.505    2.2
memory u_fft.u_stage6.g_rf64.u_memory.u_macro    1       0.375     0.001      0.129    0.000            2.505    2.2
clock tree buffers and inverters                 436     0.629     0.906      0.002    0.000            1.536    1.3
u_spectrum                                       7,427   0.553     0.132      0.021    0.211            0.706    0.6
repair buffers                                   7,282   0.127     0.403      0.055    0.000            0.585    0.5
u_score                                          1,169   0.436     0.000      0.001    0.001            0.437    0.4
u_fft.u_stage5                                   3,628   0.292     0.040      0.005    0.037            0.337    0.3
u_sequencer                                      494     0.191     0.015      0.000    0.015            0.207    0.2
u_fill                                           984     0.187     0.010      0.000    0.012            0.197    0.2
u_regs                                           796     0.182     0.001      0.001    0.002            0.184    0.2
u_fft (other)                                    890     0.098     0.077      0.001    0.120            0.177    0.2
u_fft.u_stage4                                   1,863   0.151     0.023      0.003    0.021            0.176    0.2
u_fft.u_twiddle2                                 3,273   0.090     0.056      0.013    0.102            0.159    0.1
u_fft.u_twiddle3                                 3,224   0.087     0.054      0.012    0.098            0.153    0.1
u_fft.u_twiddle1                                 2,856   0.083     0.050      0.013    0.091            0.146    0.1
u_fft.u_stage3                                   1,772   0.089     0.023      0.004    0.033            0.116    0.1
u_fft.u_stage0                                   979     0.052     0.050      0.004    0.086            0.106    0.1
u_capture                                        240     0.101     0.002      0.000    0.002            0.103    0.1
u_fft.u_stage2                                   975     0.055     0.023      0.003    0.033            0.081    0.1
u_fft.u_stage1                                   1,542   0.040     0.022      0.004    0.039            0.066    0.1
u_fft.u_stage6                                   1,018   0.030     0.021      0.002    0.032            0.053    0.0
cells remapped by repair (remap*)                2,456   0.020     0.021      0.011    0.000            0.052    0.0
hold delay cells (hold*)                         2,572   0.018     0.018      0.003    0.000            0.039    0.0
u_fft.u_stage7                                   784     0.024     0.013      0.001    0.017            0.038    0.0
final revision's inverters (eco*)                501     0.003     0.010      0.001    0.000            0.014    0.0
u_clk_reset                                      6       0.004     0.000      0.000    0.000            0.004    0.0
own logic (outside units)                        135     0.000     0.000      0.003    0.000            0.003    0.0
clock gates                                      6       0.003     0.000      0.000    0.000            0.003    0.0
u_reg_reset                                      5       0.000     0.000      0.000    0.000            0.000    0.0
spare cells                                      532     0.000     0.000      0.000    0.000            0.000    0.0
all                                              47,858  24.262    1.983      1.322    0.953            115.586  100.0
===============================================  ======  ========  =========  =======  ===============  =======  =====

Memories (mW; accesses and clock cycles per scan)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================================  ==================  =============================  =========  ==========  =======  =====  =====  ========  ============  ======
Instance                                  Cell                Clock from                     Clock pin  Other pins  Leakage  Fixed  Total  Accesses  Clock cycles  % used
========================================  ==================  =============================  =========  ==========  =======  =====  =====  ========  ============  ======
u_capture.u_buffer.u_macro                fakeram_256x128     port clk                       2.853      0.000       0.129    2.000  4.982  1,367     548,005       0.2
u_fft.u_stage6.g_rf64.u_memory.u_macro    fakeregfile_64x64   gate u_fft.u_clock_gate.u_icg  0.375      0.001       0.129    2.000  2.505  36,055    36,055        100.0
u_fft.u_stage7.g_rf128.u_memory.u_macro   fakeregfile_128x64  gate u_fft.u_clock_gate.u_icg  0.375      0.001       0.129    2.000  2.505  36,055    36,055        100.0
u_spectrum.g_snapshot[0].u_store.u_macro  fakeram_256x128     port clk                       2.853      0.002       0.129    2.000  4.983  16,640    548,005       3.0
u_spectrum.g_snapshot[1].u_store.u_macro  fakeram_256x128     port clk                       2.853      0.001       0.129    2.000  4.983  16,640    548,005       3.0
u_spectrum.g_trial[0].u_store.u_macro     fakeram_256x128     port clk                       2.853      0.003       0.129    2.000  4.985  10,248    548,005       1.9
u_spectrum.g_trial[1].u_store.u_macro     fakeram_256x128     port clk                       2.853      0.000       0.129    2.000  4.982  10,244    548,005       1.9
u_spectrum.g_trial[2].u_store.u_macro     fakeram_256x128     port clk                       2.853      0.003       0.129    2.000  4.985  10,240    548,005       1.9
u_spectrum.g_trial[3].u_store.u_macro     fakeram_256x128     port clk                       2.853      0.000       0.129    2.000  4.982  10,244    548,005       1.9
========================================  ==================  =============================  =========  ==========  =======  =====  =====  ========  ============  ======

Flops by clock source (power of the flops alone, mW)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================================  =====  =================  =====
Clock                                    Flops  % of design flops  mW
=======================================  =====  =================  =====
through u_fft.u_clock_gate.u_icg         5,808  72.8               0.858
straight from port clk                   1,145  14.4               1.500
through u_spectrum.u_product_gate.u_icg  562    7.0                0.079
through u_spectrum.u_scale_gate.u_icg    177    2.2                0.025
through u_fill.u_data_gate.u_icg         116    1.5                0.017
straight from port reg_clk               88     1.1                0.011
through u_spectrum.u_store_gate.u_icg    72     0.9                0.002
spare flops (clock tied)                 56                        0.000
through u_capture.u_count_gate.u_icg     10     0.1                0.000
all design flops                         7,978  100.0              2.492
of which behind a clock gate             6,745  84.5               0.981
=======================================  =====  =================  =====

Flops without a clock gate, by unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  =====  =====
Unit           Flops  mW
=============  =====  =====
u_score        345    0.436
u_spectrum     290    0.390
u_sequencer    136    0.192
u_regs         222    0.182
u_fill         133    0.168
u_capture      78     0.101
u_fft (other)  23     0.038
u_clk_reset    3      0.004
u_reg_reset    3      0.000
=============  =====  =====

Clock gates
~~~~~~~~~~~

===============================  ==========  ===============  =====
Instance                         Clock from  Flops behind it  mW
===============================  ==========  ===============  =====
u_capture.u_count_gate.u_icg     port clk    10               0.000
u_fft.u_clock_gate.u_icg         port clk    5,808            0.001
u_fill.u_data_gate.u_icg         port clk    116              0.001
u_spectrum.u_product_gate.u_icg  port clk    562              0.001
u_spectrum.u_scale_gate.u_icg    port clk    177              0.001
u_spectrum.u_store_gate.u_icg    port clk    72               0.000
===============================  ==========  ===============  =====

Clock network
~~~~~~~~~~~~~

=======================================================  =====
Figure                                                   Value
=======================================================  =====
Clock nets traced from flops, gates, memories and lanes  442
Nets marked USE CLOCK in the DEF                         444
Traced nets not marked in the DEF                        0
Buffers and inverters on them                            436
Sign-off's clock figure (mW)                             1.539
Clock tree and gates, from instances.tsv (mW)            1.539
=======================================================  =====
