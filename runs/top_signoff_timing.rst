Top timing sign-off
===================

The routed top was judged twice by ``signoff run signoff/chub_cde.toml --only
slack,electrical,clocks``, each time on the layout of the final stage, with
the lanes timed by their routed views. The first layout clocked the capture
memory 29 ps ahead at FF and had no electrical repair in the ECO stage. The
second clocked it 60 ps ahead and repaired slew and load in the ECO stage
(``top_route.rst``). The first run was stopped during its clock check, once
the second layout was on its way. The second ended in::

   SIGNOFF FAIL chub_cde (not signed off): 0 passed; failed: slack, clocks, electrical

Second run::

   FAIL  electrical   7 of 13 items passed, 243 s
         fail slew/func/SS: 114 pins over; worst load_slew23801/A 0.8424 ns (at most 0.32),
              u_score.res_rd_req[2]$_DFF_P_/SE 0.8408 ns (at most 0.32)
   FAIL  slack        32 of 36 items passed, 243 s
         fail setup/func/SS: -0.023984 ns (at least 0), cap_valid to u_capture.u_buffer.u_macro/we_in;
              48 of 17017 endpoints miss, by 0.3338 ns in all
         fail hold/shift/SS: -0.025823 ns (at least 0), rst_n to u_clk_reset.u_sync.meta$_DFF_P_/D;
              1 of 17012 endpoints miss, by 0.02582 ns in all
   FAIL  clocks       14 of 16 items passed, 754 s
         fail slew/func/TT: 100.62 ps (at most 60), u_score.best_cost[7]$_DFFE_PP_/CLK; 126 of 7714 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup, func, SS
     - -64.0 ps, 130 endpoints, -2,322 ps in all
     - -24.0 ps, 48 endpoints, -334 ps in all
   * - Hold, shift, SS
     - -26.7 ps, one endpoint
     - -25.8 ps, one endpoint
   * - Hold, shift, FF
     - -22.6 ps, one endpoint
     - -22.6 ps, one endpoint
   * - Slew pins over the limit at SS
     - 36
     - 114
   * - Worst slew at SS
     - 463 ps
     - 842 ps
   * - Clock pins over 60 ps at TT
     - not reached
     - 126, worst 100.6 ps

The setup misses are the capture port's inputs. The first run's slew faults
were the scoring unit's scan enable pins, which the ECO stage had found
(20 faults) but not repaired. In the second run the ECO stage's own
extraction left no pin over its limit, while sign-off reads 114 at SS, most
of them on nets that cross the lanes on M6 and M7. The worst, ``net501``, is
driven by a HB1xp67 delay cell in the lanes' vertical channel and runs over
lane 2 to the scoring unit's scan enable pins, about 100 um east. Sign-off
extracts with the kit's own via resistances, which the flow's extraction
does not use, but the difference was not traced further.

Flat timing
-----------

``make check-flat-timing`` on the second layout, with both levels' final
netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst slack (ps)
     - Total (ps)
   * - func, SS setup
     - -178.4
     - -31,593
   * - func, FF hold
     - -2.0
     - -6.8
   * - shift, SS setup
     - +4,211.6
     - 0
   * - shift, FF hold
     - -23.5
     - -30.4

The worst flat setup path runs from ``rst_n`` through the top's reset bypass
into ``u_lane3`` and ends on its cost register, 342 ps after the pin at the
lane's input buffer. The top's own run, which times the lanes by their views,
does not show it as its worst path.

The clock check passed the port skews, with the capture memory as its one
listed offset, and failed the edge at 126 register clock pins of the scoring
unit, whose leaves lie in the east strip behind the lane array. The tree
aimed at 45 ps at SS with the flow's own wire estimates.

What was not run
----------------

The whole sign-off (bench, equivalence, placement, routing, power grid, IR drop,
DRC and LVS) was not run on the top, because the lane's whole run held the
machine and the top's layout is not closed. The router's own count leaves two
violations on one clock net at the register file's ``rclk`` pin.
