# Chub-CDE

Chub-CDE is the blind chromatic-dispersion estimator of a metro coherent
receiver DSP for one 60 GBd DP-16QAM channel. At link bring-up it captures a
snapshot of raw samples, compensates it with each of 32 trial dispersion
values through a 256-point FFT with overlap-save, lets a short 2x2 CMA
equalizer converge on each in one of four lanes, and hands the best value and
its taps to the main adaptive equalizer. It is built in ASAP7 at 1.06 GHz as
one top level, `chub_cde`, with four copies of the hardened partition
`cde_lane` and 21 SRAM macros.

<img src="doc/img/chub_cde_route.png" width="480" alt="Routed top: memory columns in the west region, the 2 x 2 lane array under the supply mesh, the scoring strip on the east edge">

## Status

Figures below come from commit `9a8942b` (layout scripts and RTL as frozen,
sign-off configuration) and the runs recorded in `runs/`.

- Closed: specification, reference model, RTL of every unit (frozen, with
  the outline in `doc/spec.rst`), the top-level testbench (11 runs, 100%
  line and branch coverage, mutants over the bars), constraints for both
  modes, synthesis, both levels' layouts to GDS, hand-off views of both
  levels (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC), and the lane,
  which passed a whole sign-off from a clean clone of commit `5786ecd`
  (`SIGNOFF PASS cde_lane: 28 passed`, `runs/lane_signoff_4.rst`), and
  again on the lane GDS of the top's build at commit `cded0c3`
  (`SIGNOFF PASS cde_lane: 27 passed`, `runs/lane_signoff_5.rst`). The
  shared stage scripts have changed since only where a level asks for it,
  and the lane's final DEF came out byte for byte the same from its routed
  database with them; its earlier stages were not built again.
- The top passes setup and hold in both modes at every corner, the
  crossings, equivalence, LVS, coverage and the bench on RTL and netlists in
  its whole sign-off (`runs/top_signoff.rst`, `runs/top_closure.rst`), and
  flat timing across both levels meets setup and hold in both modes.
- Open: the top is not signed off. Its second whole sign-off (22 checks
  passed, `runs/top_signoff.rst`) failed only on a pending row that no longer
  matched a failure, now removed, and leaves open: 63 slew faults at SS on the
  scan enable tree in the scoring unit's strip, which the layout's timer does
  not see while the enable is held by case analysis; 556 DRC markers at the
  M4 enclosures of the supply grid's M4-M5 vias; 54 slow register clock pins
  in the scoring unit; two router violations at a register file's clock
  pin; and the power and IR drop checks, which stop on the limits' macro
  list because it names the lane's memories. `signoff/pending` lists each
  item. The final revision (peaking filter) is not built.

## Targets

| Target | Limit | Measured | Where |
| --- | --- | --- | --- |
| Scan length, 32 hypotheses at 7 passes | under 70,000 cycles | 64,302 | bench `workload` |
| Lane setup at SS, func | 0.943 ns, 28 ps uncertainty, 5% OCV | +18.2 ps | lane sign-off |
| Lane hold at FF | 8 ps uncertainty | +9.3 ps | lane sign-off |
| Top setup and hold, both modes, every corner | met | setup +11.9 ps, hold +12.6 ps | top whole sign-off |
| Flat timing, both levels | met | func setup +8.7 ps, hold +9.3 ps; shift hold +9.3 ps | `make check-flat-timing` |
| Lane clock against the top's registers | within 30 ps | -2.6 to -11.4 ps | `make check-flat-timing` |
| Capture port, 615 ps in and out | met | met, no delay cells on the data inputs | top whole sign-off |
| Hand-off port, 380 ps in and out | met | met | top whole sign-off |
| Slew at SS | 320 ps | 63 pins over on the scan enable tree, worst 816 ps | top whole sign-off |
| Register clock edges at TT | 60 ps | 54 pins over, worst 74.7 ps | top whole sign-off |
| Outline | about 1.6:1 | 344.7 x 214.9 um, 1.60:1 | `doc/spec.rst` |
| Lane utilization | 54% | 54.0% | placed lane |
| Top's own utilization | 46%, 56% with the drop | 45.6%, 49.5% with the drop reserved | placed top |
| Channels between lanes | under 12 um | 5.13 and 5.4 um | placed top |
| Routing layers | lane M1-M5, top M1-M7 | lane M5, top M7 | sign-off |
| Static IR drop | 3% per rail (lane 1%, top 2%) | lane 0.47%; top not measured, the check stops on the limits' macro list (1.31% estimated at placement on an earlier grid) | sign-off |
| SLVT cells | at most 35% | lane 5.8%, top 18.8% (final), 9.5% in all | `scripts/slvt_share.py` |
| Update loop | at most 12 cycles | 12 | `scripts/update_loop.py` |
| Scan chains | about 800 flops | lane 6 x 584, top's own longest 729 | `scripts/scan_shift.py` |
| Cells, lane | estimate 26,000, ceiling 78,000 | 25,755 logic cells | synthesis |
| Cells, top's own | estimate 16,000, ceiling 32,000 in the limits | 33,447 logic cells | synthesis |

The top is twice its cell estimate, mostly in the FFT engine's six twiddle
multipliers and 4,032 delay flops. Every SRAM has only a typical timing view,
so each slack through one and every power figure is an estimate.

## Using it

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs the lock, design and bench checks of both levels and the
mutants of the top, which are drawn over every module, the lane's included,
the model's tests, the lane through placement with the layout's checks, the
proof of the placed lane against the RTL, the floorplan check of both placed
levels and the early sign-off of both levels.

`make signoff` rebuilds every level from RTL to GDS with its hand-off
views and runs the whole sign-off and the project's own checks. Other
targets run single stages (`make synth-cde_lane`, `make place-chub_cde`,
`make views`, `make bench`, `make checks`).

The project needs the installed `signoff` command (the project's sign-off:
only `SIGNOFF PASS` is signed off), the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`, OpenROAD and KLayout for
pictures and the GDS merge, Verilator, and Python 3 with NumPy and pytest.

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | Specification, interface, design review, floorplan, constraints, verification, checks, model and integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Bit-exact reference model, case generator and algorithm checks |
| `tb/`, `tests/` | Top-level testbench, unit benches and model-written cases |
| `sim/` | Simulation models of the SRAM macros and the clock gate cell |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout stages from floorplan to GDS |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `tools/` | Tool scripts, make includes, versions and log excerpts |
| `runs/` | Run table and records |
