Power recovery of release 1.3
=============================

Release 1.2's breakdown (``power_1_2.rst``) put 8.6 mW of the lane's
17.5 mW and 20.7 mW of the top's own power at the clock pins of the
single-port memories. Their clocks ran on every cycle, while each memory is
accessed on at most 3% of the workload's cycles, and the macros' Liberty
charges 1.345 pJ at the clock pin on every edge, enabled or not. We gated
each of those clocks with the memory's own enable (commit ``65d84a2``,
design review L2) and left the rest of the breakdown alone: the ungated
flops (1.4 mW at the top), repair buffers (0.5 mW) and hold cells
(0.06 mW) are each smaller than the margin the goals need, and the fixed
2 mW a memory is the limits' figure.

The figures below are sign-off's, at TT on the ``workload`` run, from the
release run of ``cd9409f`` (``release_5.rst``) against the release run of
``c73ae1f``. The unit tables are ``scripts/power_breakdown.py`` on each
run's sign-off folder, routed netlist and DEF.

Runs that decided the change
----------------------------

- The lane with the RTL's ``ICGx1`` in front of each macro: the gate drove
  the macro's 25 fF clock pin with a 380 ps edge and 189 ps of delay, and
  the ECO stage reported a slew fault at the gate's output. The tree now
  hangs each gate in place of the memory's leaf buffer, at four times the
  drive. Lane sign-off on that layout: 8.98 mW, setup +26.8 ps, hold
  +9.5 ps, failing only its record row against 17.505 mW.
- The capture memory's gate sized among ``ICGx2`` to ``ICGx5``: the drives
  step its clock by about 20 ps, and the ECO stage read the ``cap_data``
  window at -2.7 / +15.1 ps or +18.8 / +6.2 ps. The gate now keeps a leaf
  buffer behind it, which is sized as before, and the gate moves up the
  tree.
- Hold padding on the capture paths: with the floor of the ECO stage at
  1 ps, the stage skipped its repair after taking the capture padding out
  and ended at +3.3 ps of hold; once made, the padding for 16.4 ps of hold
  cost 55 ps of setup. The stage now always repairs after a level's own
  steps, and charges a delay cell for each 9 ps of shortfall.
- The lane at placement: under ideal clocks the ``ICGx1`` added about
  190 ps to each memory's clock, the placement repair resized 3,099 cells,
  and the lane's placed utilization rose to 55.4% against its 54% within 1
  (CI's floorplan check failed on commit ``24e2f6f``). The gates take their
  drive at the floorplan now, and the lane is at 54.7%.
- The top on the same RTL and flow as the release (the work tree of
  ``24e2f6f``): 61.58 mW, setup +13.5 ps, hold +10.1 ps, and sign-off's
  ``ir`` passed at 1.19%, where it had read 2.32% with the ungated
  memories.

By power group
--------------

.. list-table:: Sign-off's groups (mW)
   :header-rows: 1

   * - Group
     - Lane 1.2
     - Lane 1.3
     - Base 1.2
     - Base 1.3
     - Final 1.2
     - Final 1.3
   * - Total, lanes included
     - 17.505
     - 8.972
     - 115.139
     - 61.615
     - 115.586
     - 62.103
   * - Internal
     - 10.029
     - 1.540
     - 24.079
     - 4.650
     - 24.262
     - 4.961
   * - Switching
     - 1.054
     - 1.013
     - 1.806
     - 1.793
     - 1.983
     - 1.962
   * - Leakage
     - 0.421
     - 0.419
     - 1.236
     - 1.282
     - 1.322
     - 1.291
   * - Clock
     - 0.447
     - 0.394
     - 1.486
     - 1.413
     - 1.539
     - 1.628
   * - Sequential
     - 1.005
     - 1.003
     - 2.341
     - 2.426
     - 2.492
     - 2.586
   * - Combinational
     - 1.106
     - 1.101
     - 1.401
     - 1.574
     - 1.645
     - 1.688
   * - Macro
     - 14.947
     - 6.474
     - 109.910
     - 56.201
     - 109.910
     - 56.201

At the top the macro group holds the four lanes at their own run's total
(70.02 mW in 1.2, 35.89 mW in 1.3) and the fixed 18 mW of the top's nine
memories. The goals were at most 15.75 mW for the lane, 103.6 mW for the
base and 104.0 mW for the final revision.

By unit
-------

.. list-table:: Lane (mW)
   :header-rows: 1

   * - Unit
     - 1.2
     - 1.3
   * - Sample buffers, both, with their fixed share
     - 9.965
     - 4.344
   * - Tap store, with its fixed share
     - 4.982
     - 2.129
   * - Equalizer
     - 1.644
     - 1.625
   * - Clock tree
     - 0.446
     - 0.392
   * - Repair buffers
     - 0.157
     - 0.164
   * - Control, store logic and the lane's own logic
     - 0.300
     - 0.304
   * - Hold delay cells
     - 0.004
     - 0.006

.. list-table:: Base top, its own cells and memories (mW)
   :header-rows: 1

   * - Unit
     - 1.2
     - 1.3
   * - Capture memory
     - 4.982
     - 2.136
   * - Snapshot stores, both
     - 9.966
     - 4.434
   * - Trial stores, all four
     - 19.934
     - 8.734
   * - Engine register files, both
     - 5.010
     - 5.007
   * - Clock tree
     - 1.484
     - 1.406
   * - Repair buffers
     - 0.479
     - 0.614
   * - Spectrum logic
     - 0.593
     - 0.608
   * - Scoring unit
     - 0.438
     - 0.452
   * - Register block
     - 0.163
     - 0.252
   * - Engine stages and twiddles
     - 1.548
     - 1.554
   * - Fill, sequencer and capture logic
     - 0.452
     - 0.453
   * - Hold delay cells
     - 0.055
     - 0.062

The register block rose by 0.09 mW with the 71 flops that register the
scoring unit's signals, which run ungated, and the scoring unit by
0.01 mW with its 13. Each gated memory is now clocked only on its
accesses: in the lane 8,192 cycles of each sample buffer and 109 of the tap
store per scan, at the top those of ``power_1_2.rst``. Flops behind a gate
stay at 94% in the lane and 84% at the top (6,568 of 7,800).

Not measured
------------

No corner but TT and no run but ``workload`` was taken, and the figures
rest on the memories' abstract models, whose clock pin energy is charged
whether the memory is enabled or not. A compiled memory draws less on a
deselected cycle and would gain less from its gate. The router's power
recovery (``repair_timing -recover_power``), Vt swaps on paths with slack
and clock gates on the remaining ungated flops were not tried, since the
memory gates alone took every level well under its goal.
