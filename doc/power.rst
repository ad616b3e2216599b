Power
=====

Sign-off takes power at TT on the bench's ``workload`` test, which loads
the trial spectra over the register port, captures one snapshot, runs one
scan and reads the results back. The run lasts 520.1 us, of which the scan
takes 60.6 us (64,302 cycles), so the datapath is idle for 88% of it while
the main clock keeps running. Until release 1.3 sign-off averaged the whole
run; from release 1.4 it takes power, and the static drop that it feeds,
over the scan alone (``[power] from_ns = "scan_start_ns"`` and ``to_ns =
"scan_end_ns"`` in each level's ``signoff/LEVEL.toml``), and the whole
run's average is the bring-up's energy, from runs of their own on the same
layouts (``make bringup-energy``, configurations ``signoff/*_bringup.toml``). Every memory figure rests on the memories'
typical-only abstract models and is an estimate, and each memory carries a
fixed 2 mW from the limits on top of its Liberty power.

Release 1.2
-----------
Figures are from the release run of 1.2 (``runs/power_1_2.rst``, made by
``scripts/power_breakdown.py``).

.. list-table:: Power at TT on the workload (mW)
   :header-rows: 1

   * - Share
     - Lane
     - Base top
     - Final top
   * - Sign-off total
     - 17.5
     - 115.1
     - 115.6
   * - Lanes (4 x 17.5)
     -
     - 70.0
     - 70.0
   * - Memories, fixed share
     - 6.0
     - 18.0
     - 18.0
   * - Memory clock pins
     - 8.6
     - 20.7
     - 20.7
   * - Memory leakage and other pins
     - 0.4
     - 1.2
     - 1.2
   * - Clock tree and gates
     - 0.45
     - 1.49
     - 1.54
   * - Flops without a clock gate
     - 0.29
     - 1.39
     - 1.51
   * - Other logic, gated flops, repair and hold cells
     - 1.8
     - 2.4
     - 2.6

- The memories dominated: 85% of the lane, and 87% of the top with the
  lanes' memories included. Each single-port memory draws 2.85 mW at its
  clock pin because its clock comes straight from the tree and runs on
  every cycle, while it is accessed on 0.02% (the lane's tap store) to 3%
  (the snapshot stores) of them. The FFT's two register files are already
  behind the FFT's clock gate and draw 0.38 mW each.
- 94% of the lane's flops and 85% of the top's are behind a clock gate. The
  ungated ones cost about 1.3 uW each against 0.15 to 0.22 uW behind a
  gate, so the top's 1,148 ungated flops draw more than its 6,568 gated
  ones.
- Hold cells (0.07 mW over the chip) and repair buffers (1.1 mW) are small.

Memory clock gates
------------------
Each single-port memory's clock now passes a clock gate in its wrapper,
opened by the memory's own enable, so the memory is clocked on exactly its
access cycles (``spec.rst``, Memories). The tree hangs the gate in place of
the memory's leaf buffer at four times the RTL's drive, and the capture
memory keeps its sized leaf buffer behind the gate, which moves up the tree
to trim the ``cap_data`` window. We judged the other causes too small for
the goals: the ungated flops draw 1.4 mW at the top, repair buffers 0.6 mW
and hold cells 0.06 mW, while the fixed 2 mW a memory is the limits' figure.
The figures are from the release run of 1.3 (``runs/power_1_3.rst``).

.. list-table:: Power at TT on the workload (mW)
   :header-rows: 1

   * - Level
     - Release 1.2
     - Release 1.3
     - Goal
   * - Lane
     - 17.50
     - 8.97
     - at most 15.75
   * - Base top, lanes included
     - 115.14
     - 61.61
     - at most 103.6
   * - Final top, lanes included
     - 115.59
     - 62.10
     - at most 104.0

- Each memory's Liberty power falls to its leakage and the energy of its
  accesses, so the memories' share beyond the fixed 2 mW drops from
  8.95 to 0.47 mW in the lane and from 21.9 to 2.3 mW at the top.
- The engine's two register files keep 0.37 mW each of clock pin power,
  since they are clocked on every cycle of a transform behind the engine's
  own gate.
- The register block's 71 new flops (``design_review.rst``, L1) add
  0.09 mW, and the cells' own groups move by under 0.2 mW.

The clock pin energy of the abstract models is charged on every edge
whether the memory is enabled or not, so the saving is a saving of the
sign-off figure on these models. A compiled memory draws less on a
deselected cycle, and would gain less from its gate.

Release 1.4: over the scan
--------------------------
Over the scan the engine and all four lanes work, and each lane's equalizer
draws 13.3 mW against 1.6 mW averaged over the whole run. Measured first on
release 1.3's layouts (``runs/power_scan_1_3.rst``), the scan's current took
the tops' static drop to 3.03% (VDD) and 3.20% (VSS) at the east lanes,
over the top's 2%; the lane read 0.73% against its 1%. The cause was each
lane pin's run along its own M5 and the top's M6 to the nearest M7 strap,
and the top's M6 pairs are now every 5.4 um (``runs/grid_scan.rst``). The
project's drop checks (top cell drop, drop at the lanes' landings, the
lane's sources from the worst copy of each rail) read sign-off's scan runs.

Each level's configuration holds its power over the scan as a ``power_mw``
goal at release 1.3's figure, rounded up in the fourth decimal. The new
grid's top came out 0.024 mW over its goal, and the top's ECO stage now
gives setup slack above 14 ps back for power by sizing
(``runs/power_recovery_1_4.rst``); on the present layouts it finds nothing
to give back at either top.

Figures are from the sign-off run of ``5f55eb6``
(``runs/shift_chain0_signoff.rst``); release 1.3's over the scan from
``runs/power_scan_1_3.rst``.

.. list-table:: Power at TT (mW) and static drop at 0.7 V
   :header-rows: 1

   * - Level
     - Over the scan, 1.3
     - Over the scan, now
     - Goal
     - Whole run (bring-up), now
     - Drop over the scan, now, VDD / VSS
     - Limit
   * - Lane
     - 24.097
     - 24.097
     - 24.0972
     - 8.972
     - 0.441% / 0.442%
     - 1%
   * - Base top, lanes included
     - 144.204
     - 143.787
     - 144.2040
     - 61.407
     - 1.557% / 1.321%
     - 2%
   * - Final top, lanes included
     - 145.176
     - 145.125
     - 145.1756
     - 62.029
     - 1.557% / 1.321%
     - 2%

The energy of one scan is 1,461 nJ for a lane, 8,719 nJ for the base and
8,800 nJ for the final revision; the whole bring-up run takes 4,666, 31,936
and 32,260 nJ.

.. list-table:: Largest shares over the scan, run of ``5f55eb6`` (mW)
   :header-rows: 1

   * - Share
     - mW
   * - Lane: equalizer
     - 13.33
   * - Lane: each block buffer, with its fixed 2 mW
     - 2.50
   * - Lane: clock tree
     - 1.71
   * - Lane: repair buffers
     - 1.38
   * - Base: four lanes
     - 96.39
   * - Base: each FFT register file, with its fixed 2 mW
     - 5.33
   * - Base: clock tree
     - 2.96
   * - Base: FFT stage 5
     - 2.57
   * - Base: repair buffers
     - 1.85

The breakdown is ``scripts/power_breakdown.py`` on that run's sign-off
folders. Over the scan the lanes take two thirds of the top, and
each lane's equalizer more than half of the lane. The FFT's two register
files are clocked on every cycle of a transform and draw 3.19 mW each at
their clock pins. The window is the scan's mean, not its peak cycles.
