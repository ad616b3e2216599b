Runs
====

Each row is one run of a layout stage or of a sign-off. Setup slack is
at SS and hold slack at FF, in ps, from the flow's own extracted timing for
layout runs and from sign-off for sign-off runs. Overflow counts gcell edges
over their real capacity after global routing. Area is the cell area before
fill, from the stage's report. Every slack rests on the memories'
typical-only timing views and is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - Lane placement
     - ``placement.rst``
     - 3_place
     - +45.3
     - 0
     -
     - 0
     -
     - 4,166
   * - Top placement, first grid
     - ``placement.rst``
     - 3_place
     - +50.0
     - 0
     -
     - 0
     -
     - 7,058
   * - Top placement, final grid
     - ``placement.rst``
     - 3_place
     - +12.4
     - 0
     -
     - 0
     -
     - 7,058
   * - Clock tree, all delay cells, memories on shared leaves
     - ``lane_clock_tree.rst``
     - 4_cts
     - +27.5
     - 0
     - +10.0
     -
     -
     - 7,192
   * - Clock tree, two delay cells, memories on shared leaves
     - ``lane_clock_tree.rst``
     - 4_cts
     - +24.0
     - 0
     - -31.0
     -
     -
     - 7,215
   * - Clock tree, own memory leaves
     - ``lane_clock_tree.rst``
     - 4_cts
     - +30.1
     - 0
     - +10.0
     -
     -
     - 7,209
   * - Route on the committed floorplan
     - ``lane_route_committed_floorplan.rst``
     - global route; detailed route refused
     - +21.1
     - 0
     - +10.3
     - 0
     - not run
     -
   * - Route with the macros on M4 tracks
     - ``lane_route_tracks.rst``
     - 6_final
     - +25.3
     - 0
     - +10.1
     - 0
     - 0
     - 7,235
   * - First whole sign-off
     - ``lane_signoff_1.rst``
     - SIGNOFF FAIL (electrical, record)
     - +29.8
     - 0
     - +9.8
     - 0
     - 0
     - 7,235
   * - ECO with input buffers
     - ``lane_signoff_1.rst``
     - 6_final
     - +10.7
     - 0
     - +10.1
     - 0
     - 0
     - 7,236
   * - Second whole sign-off
     - ``lane_signoff_2.rst``
     - SIGNOFF PASS
     - +13.2
     - 0
     - +9.8
     - 0
     - 0
     - 7,236
   * - Route on the 106.3 x 100.4 um outline
     - ``lane_signoff_3.rst``
     - 6_final
     - +14.0
     - 0
     - +9.3
     - 0
     - 0
     - 7,245
   * - Third whole sign-off, 106.3 x 100.4 um outline
     - ``lane_signoff_3.rst``
     - SIGNOFF PASS
     - +18.2
     - 0
     - +9.3
     - 0
     - 0
     - 7,245
   * - Whole sign-off from a clean clone of the committed scripts
     - ``lane_signoff_4.rst``
     - SIGNOFF PASS
     - +18.2
     - 0
     - +9.3
     - 0
     - 0
     - 7,245
   * - Top clock tree, builder's tree, capture memory at leaf level
     - ``top_clock_tree.rst``
     - 4_cts
     - -20.7
     - -984
     - -27.2
     -
     -
     - 61,597
   * - Top clock tree, capture memory moved up the tree
     - ``top_clock_tree.rst``
     - 4_cts
     - -80.3
     - -5,640
     - +1.0
     -
     -
     - 61,564
   * - Top route, electrical repair on global routes
     - ``top_route.rst``
     - global route; stopped in setup repair
     - -659
     -
     -
     - 0
     - not run
     -
   * - Top route, register files off M4 tracks
     - ``top_route.rst``
     - global route; detailed route refused
     - -38.1
     - -1,017
     - +1.0
     - 0
     - not run
     -
   * - Top route, memories on M4 tracks
     - ``top_route.rst``
     - detailed route; extraction refused on 78 shorts
     - -38.1
     - -1,147
     - +0.8
     - 0
     - 386
     -
   * - Top route, M5 blocked over memory pin columns
     - ``top_route.rst``
     - 5_route
     - -32.5
     - -2,206
     - +0.1
     - 0
     - 2
     - 61,905
   * - Top ECO with input buffers
     - ``top_route.rst``
     - 6_final
     - -64.1
     - -2,315
     - +1.2
     - 0
     - 2
     - 61,942
   * - Top route, capture memory 61 ps ahead at FF
     - ``top_route.rst``
     - 5_route
     - -4.9
     - -55
     - -1.8
     - 0
     - 2
     - 61,724
   * - Top ECO with electrical repair
     - ``top_route.rst``
     - 6_final
     - -18.8
     - -122
     - -1.3
     - 0
     - 2
     - 61,809
   * - Top timing sign-off, capture memory 29 ps ahead
     - ``top_signoff_timing.rst``
     - partial sign-off; slack and electrical fail, clocks stopped
     - -64.0
     - -2,322
     - -26.7
     - 0
     - not run
     - 61,942
   * - Top timing sign-off, capture memory 60 ps ahead
     - ``top_signoff_timing.rst``
     - partial sign-off; slack, clocks and electrical fail
     - -24.0
     - -334
     - -25.8
     - 0
     - not run
     - 61,809
   * - Top timing sign-off, pins level with the memory, tap by capture slack, cut resistances
     - ``top_closure.rst``
     - partial sign-off; shift hold, clocks fail
     - +14.2
     - 0
     - -5.4
     - 0
     - 2
     - 61,732
   * - Top whole sign-off, one delay cell on rst_n, stopped in DRC
     - ``top_closure.rst``
     - whole sign-off; crossings fail, clocks and routing open
     - met
     - 0
     - met
     - 0
     - 2
     - 61,732
   * - Top timing sign-off, register reset's own register, leaf buffers moved
     - ``top_closure.rst``
     - partial sign-off; setup and shift hold fail
     - -16.3
     - -157
     - -2.0
     - 0
     - 2
     -
   * - Top timing sign-off, second ECO round
     - ``top_closure.rst``
     - partial sign-off; setup and crossings fail, clocks, slew, routing open
     - -6.2
     - -28
     - +11.3
     - 0
     - 2
     -
   * - Top ECO, port buffers ahead of the repairs, one round
     - ``top_closure.rst``
     - 6_final; flat timing met
     - +6.7
     - 0
     - +12.9
     - 0
     - 2
     - 62,005
   * - Top whole sign-off on the final layout
     - ``top_signoff.rst``
     - whole sign-off; electrical, drc, levels fail, power and ir stop, clocks and routing open
     - +11.9
     - 0
     - +12.6
     - 0
     - 2
     - 62,005
   * - Lane whole sign-off on the rebuilt lane GDS
     - ``lane_signoff_5.rst``
     - SIGNOFF PASS, 27 passed
     - +18.2
     - 0
     - +9.3
     - 0
     - 0
     - 4,249
   * - Top whole sign-off again, lane run in place, recorded
     - ``top_signoff.rst``
     - whole sign-off; levels fails on its own pending row, the rest pending
     - +11.9
     - 0
     - +12.6
     - 0
     - 2
     - 62,005
   * - Release run of ``ab9eaa6``, lane
     - ``top_closure_2.rst``
     - SIGNOFF PASS, 28 passed; the top synthesized without the lane's view, stopped
     - +18.2
     - 0
     - +9.3
     - 0
     - 0
     - 4,249
   * - Top layout A, scan enable free, fences joined, pin columns blocked
     - ``top_closure_2.rst``
     - partial sign-off; electrical fails on test_mode and bare capture ports
     - +13.9
     - 0
     - +10.5
     - 0
     - 0
     -
   * - Top layout B, test_mode groups, bare inputs found again
     - ``top_closure_2.rst``
     - partial sign-off; electrical fails on 3 pins
     - +13.9
     - 0
     - +12.2
     - 0
     - 0
     -
   * - Top layout C, delay cells barred from electrical repair
     - ``top_closure_2.rst``
     - partial sign-off; slack, electrical, clocks, routing pass
     - +20.0
     - 0
     - +10.9
     - 0
     - 0
     -
   * - Release run of ``00a4bdb``, lane
     - ``release_1.rst``
     - SIGNOFF PASS, 27 passed
     - +4.6
     - 0
     - +10.0
     - 0
     - 0
     - 4,263
   * - Release run of ``00a4bdb``, top
     - ``release_1.rst``
     - SIGNOFF OPEN, 26 passed; power, ir and drc pending
     - +20.0
     - 0
     - +10.9
     - 0
     - 0
     - 6,701
   * - Top, port buffers at placement before electrical repair
     - ``top_closure_3.rst``
     - 5_eco
     - -40.8
     - -432.5
     - +5.5
     - 0
     - 0
     -
   * - Top, port buffers after electrical repair
     - ``top_closure_3.rst``
     - 5_eco, three timing rounds
     - -9.5
     - -9.5
     - +10.7
     - 0
     - 0
     -
   * - Lane, port buffers at placement, commit ``9b9ff4e``
     - ``top_closure_3.rst``
     - partial sign-off; slack, electrical, routing pass
     - +38.7
     - 0
     - +9.5
     - 0
     - 0
     -
   * - Top, lane scan ports rebuilt, commit ``9b9ff4e``
     - ``top_closure_3.rst``
     - partial sign-off; slack, electrical, clocks, routing, power, ir pass
     - +15.0
     - 0
     - +10.4
     - 0
     - 0
     -
   * - Final revision, first ECO build, commit ``74fafad``
     - ``../doc/final_revision.rst``
     - partial sign-off; frozen, slack, electrical, clocks, routing, power, ir pass
     - +12.0
     - 0
     - +11.9
     - 0
     - 0
     -
   * - Release 1.0, run of ``db6a0ee``, lane
     - ``release_2.rst``
     - SIGNOFF PASS, 28 passed
     - +38.7
     - 0
     - +9.5
     - 0
     - 0
     - 4,267
   * - Release 1.0, run of ``db6a0ee``, base top
     - ``release_2.rst``
     - SIGNOFF OPEN, 27 passed; ir and drc tool rows
     - +15.0
     - 0
     - +10.4
     - 0
     - 534 (tool row)
     - 7,011
   * - Release 1.0, run of ``db6a0ee``, final top
     - ``release_2.rst``
     - SIGNOFF OPEN, 28 passed; ir and drc tool rows
     - +12.0
     - 0
     - +11.9
     - 0
     - 504 (tool row)
     - 7,320
   * - Release 1.1, run of ``f9a24ec``, lane
     - ``release_3.rst``
     - SIGNOFF PASS, 28 passed
     - +27.9
     - 0
     - +10.1
     - 0
     - 0
     - 4,274
   * - Release 1.1, run of ``f9a24ec``, base top
     - ``release_3.rst``
     - SIGNOFF OPEN, 27 passed; ir and drc tool rows
     - +2.4
     - 0
     - +10.7
     - 0
     - 504 (tool row)
     - 6,896
   * - Release 1.1, run of ``f9a24ec``, final top
     - ``release_3.rst``
     - SIGNOFF OPEN, 28 passed; ir and drc tool rows
     - +5.1
     - 0
     - +9.6
     - 0
     - 456 (tool row)
     - 7,349
   * - Release 1.2, run of ``c73ae1f``, lane
     - ``release_4.rst``
     - SIGNOFF PASS, 28 passed
     - +27.9
     - 0
     - +10.1
     - 0
     - 0
     - 4,274
   * - Release 1.2, run of ``c73ae1f``, base top
     - ``release_4.rst``
     - SIGNOFF OPEN, 27 passed; ir and drc tool rows
     - +2.4
     - 0
     - +10.7
     - 0
     - 504 (tool row)
     - 6,896
   * - Release 1.2, run of ``c73ae1f``, final top
     - ``release_4.rst``
     - SIGNOFF OPEN, 28 passed; ir and drc tool rows
     - +5.1
     - 0
     - +9.6
     - 0
     - 456 (tool row)
     - 7,349
   * - Release 1.2, run of ``c73ae1f``, base metal ECO
     - ``release_4.rst``
     - SIGNOFF OPEN, 28 passed; ir and drc tool rows
     - +2.4
     - 0
     - +10.7
     - 0
     - 504 (tool row)
     - 6,896
   * - Release 1.2, run of ``c73ae1f``, final metal ECO
     - ``release_4.rst``
     - SIGNOFF OPEN, 28 passed; ir and drc tool rows
     - +5.5
     - 0
     - +9.0
     - 0
     - 456 (tool row)
     - 7,349
   * - Release 1.2's base top, ECO stage on OpenROAD's extraction
     - ``timing_correlation.rst``
     - 5_eco (copy of the release build of ``c73ae1f``)
     - +6.0
     - 0
     - +10.6
     -
     -
     -
   * - Lane with memory clock gates, sign-off
     - ``power_1_3.rst``
     - SIGNOFF FAIL, record only (power 8.98 mW against 17.505)
     - +26.8
     - 0
     - +9.5
     - 0
     - 0
     - 4,355
   * - Top with memory clock gates, sign-off
     - ``power_1_3.rst``
     - SIGNOFF FAIL, levels and record only; drc tool row; ir passed
     - +13.5
     - 0
     - +10.1
     - 0
     - 478 (tool row)
     - 6,784
   * - Release 1.3, run of ``cd9409f``, lane
     - ``release_5.rst``
     - SIGNOFF PASS, 28 passed
     - +36.5
     - 0
     - +9.2
     - 0
     - 0
     - 4,299
   * - Release 1.3, run of ``cd9409f``, base top
     - ``release_5.rst``
     - SIGNOFF OPEN, 28 passed; drc tool row
     - +13.4
     - 0
     - +11.7
     - 0
     - 478 (tool row)
     - 7,055
   * - Release 1.3, run of ``cd9409f``, final top
     - ``release_5.rst``
     - SIGNOFF OPEN, 29 passed; drc tool row
     - +6.3
     - 0
     - +10.0
     - 0
     - 430 (tool row)
     - 7,455
   * - Release 1.3's layouts over the scan window, three levels
     - ``power_scan_1_3.rst``
     - lane whole sign-off, tops ``power`` and ``ir``: tops' drop 3.03% / 3.20% over 2%
     -
     -
     -
     -
     -
     -
   * - Top grid with M6 pairs every 5.4 um, base top, trial sign-off
     - ``grid_scan.rst``, ``power_recovery_1_4.rst``
     - drop 1.56% / 1.32%; power 144.228 mW over its 144.204 mW goal
     - +16.9
     - 0
     - +10.6
     -
     -
     -
   * - Base top, power recovery by sizing above 12 ps
     - ``power_recovery_1_4.rst``
     - sign-off ``power`` and ``slack``: 144.100 mW
     - +12.4
     - 0
     - +10.1
     -
     -
     -
   * - Release 1.4, run of ``5ddd6af``, lane
     - ``release_6.rst``
     - SIGNOFF PASS, 28 passed
     - +36.5
     - 0
     - +9.2
     - 0
     - 0
     - 4,299
   * - Release 1.4, run of ``5ddd6af``, base top
     - ``release_6.rst``
     - SIGNOFF OPEN, 28 passed; drc tool row
     - +12.6
     - 0
     - +9.4
     - 0
     - 478 (tool row)
     - 6,997
   * - Release 1.4, run of ``5ddd6af``, final top
     - ``release_6.rst``
     - SIGNOFF OPEN, 29 passed; drc tool row
     - +3.1
     - 0
     - +10.9
     - 0
     - 400 (tool row)
     - 7,243
   * - North VSS strap, trial, base top (recovery margin 12 and 14 ps alike)
     - ``frozen_pins_1_4.rst``
     - SIGNOFF FAIL, record only (against the release run's figures); drc tool row
     - +13.9
     - 0
     - +11.6
     - 0
     - 478 (tool row)
     - 6,823
   * - North VSS strap, trial, final top, recovery margin 12 ps
     - ``frozen_pins_1_4.rst``
     - SIGNOFF FAIL, record only; drc tool row; register-to-register +9.9 ps under +10
     - +9.9
     - 0
     - +10.7
     - 0
     - 430 (tool row)
     - 7,372
   * - North VSS strap, trial, final top, recovery margin 14 ps
     - ``frozen_pins_1_4.rst``
     - sign-off ``power``, ``slack`` and ``ir`` only
     - +14.9
     - 0
     - +10.6
     -
     -
     -
   * - Scan port clocks, placed top, shift constraints before and after chain 0's fix
     - ``scan_ports.rst``
     - check only: 4 faults before, 0 after
     -
     -
     -
     -
     -
     -
   * - Chain 0 on reg_clk in shift, run of ``5f55eb6``, lane
     - ``shift_chain0_signoff.rst``
     - SIGNOFF PASS, 28 passed
     - +36.5
     - 0
     - +9.2
     - 0
     - 0
     - 4,299
   * - Chain 0 on reg_clk in shift, run of ``5f55eb6``, base top
     - ``shift_chain0_signoff.rst``
     - SIGNOFF OPEN, 28 passed; drc tool row
     - +13.9
     - 0
     - +11.6
     - 0
     - 478 (tool row)
     - 6,823
   * - Chain 0 on reg_clk in shift, run of ``5f55eb6``, final top
     - ``shift_chain0_signoff.rst``
     - SIGNOFF OPEN, 29 passed; drc tool row
     - +14.9
     - 0
     - +10.6
     - 0
     - 456 (tool row)
     - 7,462
