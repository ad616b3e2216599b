Power
=====

Sign-off takes power at TT on the bench's ``workload`` test, which loads
the trial spectra over the register port, captures one snapshot, runs one
scan and reads the results back. The run lasts 516.8 us, of which the scan
takes 60.6 us (64,302 cycles), so the datapath is idle for 88% of it while
the main clock keeps running. Every memory figure rests on the memories'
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
