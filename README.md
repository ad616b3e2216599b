# Chub-CDE

Chub-CDE is the blind chromatic-dispersion estimator of a metro coherent
receiver DSP for one 60 GBd DP-16QAM channel. At link bring-up it captures a
snapshot of raw samples, compensates it with each of 32 trial dispersion
values through a 256-point FFT with overlap-save, lets a short 2x2 CMA
equalizer converge on each in one of four lanes, and hands the best value and
its taps to the main adaptive equalizer. It is built in ASAP7 at 1.06 GHz as
one top level, `chub_cde`, with four copies of the hardened partition
`cde_lane` and 21 SRAM macros.

<img src="doc/img/chub_cde_place.png" width="480" alt="Placed top: memory columns in the west region, the 2 x 2 lane array, the scoring strip on the east edge">

## Status

Figures below come from commit `aed1bee` and the runs recorded in `runs/`.

- Closed: specification, reference model, RTL of every unit, the top-level
  testbench (11 runs, 100% line and branch coverage, 28 of 30 and 17 of 20
  mutants caught), constraints for both modes, synthesis, placement of both
  levels, and the lane. The lane passed a whole sign-off from a clean clone
  of the committed scripts (`SIGNOFF PASS cde_lane: 28 passed`,
  `runs/lane_signoff_4.rst`).
- Open: the top is routed to GDS but not closed, so the design is not signed
  off. Its timing sign-off (`--only slack,electrical,clocks`) fails on the
  capture inputs (-24.0 ps at SS), on the reset synchronizer's hold in shift
  mode (-25.8 ps), on 114 slew faults over the lanes and on 126 slow clock
  pins in the scoring unit, and flat timing across both levels reads
  -178.4 ps on the reset paths into the lanes (`runs/top_signoff_timing.rst`,
  `runs/top_route.rst`). The top's whole sign-off has not run, and its LEF
  and Liberty views and the final revision (peaking filter) are not built.
  `signoff/pending` lists each miss.

## Targets

| Target | Limit | Measured | Where |
| --- | --- | --- | --- |
| Scan length, 32 hypotheses at 7 passes | under 70,000 cycles | 64,301 | bench `workload` |
| Lane setup at SS, func | 0.943 ns, 28 ps uncertainty, 5% OCV | +18.2 ps | lane sign-off |
| Lane hold at FF | 8 ps uncertainty | +9.3 ps | lane sign-off |
| Top setup at SS, placed, ideal clocks | within 47 ps of the period | +12.4 ps | top placement |
| Top setup at SS, routed | met | -24.0 ps, capture inputs | top timing sign-off |
| Top hold, routed | met | -25.8 ps, shift mode reset synchronizer | top timing sign-off |
| Capture port, 615 ps in and out | met | setup missed by 24.0 ps | top timing sign-off |
| Hand-off port, 380 ps in and out | met | met | top timing sign-off |
| Outline | about 1.6:1 | 344.7 x 214.9 um, 1.60:1 | `doc/floorplan.rst` |
| Lane utilization | 54% | 53.9% | placed lane |
| Top's own utilization | 46%, 56% with the drop | 45.8%, 49.7% with the drop reserved | placed top |
| Channels between lanes | under 12 um | 5.13 and 5.4 um | placed top |
| Routing layers | lane M1-M5, top M1-M7 | lane M5, top M7 | lane sign-off, top route |
| Static IR drop | 3% per rail (lane 1%, top 2%) | lane 0.47%; top 1.31% (estimate at placement) | lane sign-off, top placement |
| SLVT cells | at most 35% | lane 6.1% (routed), top 9.8% (placed) | `scripts/slvt_share.py` |
| Update loop | at most 12 cycles | 12 | `scripts/update_loop.py` |
| Scan chains | about 800 flops | lane 6 x 584, top's own longest 729 | `scripts/scan_shift.py` |
| Cells, lane | estimate 26,000, ceiling 78,000 | 25,755 logic cells | synthesis |
| Cells, top's own | estimate 16,000, ceiling 32,000 in the limits | 33,891 logic cells | synthesis |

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

`make signoff` rebuilds every level from RTL to GDS and runs the whole
sign-off and the project's own checks. Other targets run single stages
(`make synth-cde_lane`, `make place-chub_cde`, `make bench`, `make checks`).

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
