Power
=====

Sign-off takes power at TT on the bench's ``workload`` test, which loads
the trial spectra over the register port, captures one snapshot, runs one
scan and reads the results back. The run lasts 516.8 us, of which the scan
takes 60.6 us (64,302 cycles), so the datapath is idle for 88% of it while
the main clock keeps running. Every memory figure rests on the memories'
typical-only abstract models and is an estimate, and each memory carries a
fixed 2 mW from the limits on top of its Liberty power.

Where the power goes
--------------------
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

- The memories dominate: 85% of the lane, and 87% of the top with the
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

Where to save
-------------
The savings below are estimated from the tables, at the sign-off total of
115.1 mW (base), and have not been built.

.. list-table::
   :header-rows: 1

   * - Cause
     - Change
     - Estimated saving (mW)
   * - Memory clocks running while idle
     - A clock gate in front of each single-port memory's clock leaf,
       opened by the memory's own access enable
     - 53.5 (8.5 a lane, 19.6 at the top), 46%
   * - Flops without a clock gate
     - Gates on ``u_score``, ``u_spectrum``, ``u_fill``, ``u_regs``,
       ``u_sequencer`` and the lane's control and store registers
     - about 2.2 (1.2 at the top, 0.24 a lane)
   * - Repair buffers and hold cells
     - None for power
     - under 1.2
   * - Fixed memory share and memory leakage
     - None: the share is the limits' assumption
     - 0 of 44.7

A coarser gate, open for the whole scan, would keep 12% of the clock pin
power of the memories that are used only in the scan and none of the
trial stores' while they are loaded, so the access enable is the better
control. The memory clock gates carry the risk. The capture memory takes the front
end's data within a third of a cycle and the lane's update loop reads its
sample buffers, so each gate must sit at the memory's own leaf buffer with
its delay taken into the clock balance, and the memory must see its clock
in the cycle before an access. The clock pin energy of the abstract models
is charged on every edge whether the memory is enabled or not, so the
saving is a saving of the sign-off figure on these models. A compiled
memory draws less on a deselected cycle, and would gain less.
