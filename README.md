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

Release 1.2 is commit `c73ae1f`. Its figures come from the release run of
that commit: `make signoff SIGNOFF_FLAGS=--record` in a clean clone with an
empty HOME, which built the lane, both revisions' tops and both release 1.2
metal ECO tops from RTL to GDS with their hand-off views, and ran the five
whole sign-offs, the project's own checks of every top, the frozen floorplan
check and the five equivalence proofs, exit 0 (`runs/release_4.rst`); it is
tagged `release-1.2`, and later commits change only records and documents.
Release 1.1 is commit `f9a24ec` (`runs/release_3.rst`), release 1.0 commit
`db6a0ee` (`runs/release_2.rst`).

Release 1.2 makes `reg_rdata` read 0 on the acknowledge of every write, in
both revisions, as a metal-only ECO on each revision's routed top of 1.1: two
spare cells of a placed island take the new logic, no cell is added,
removed, moved or resized, seven nets are routed again, and only the masks
of M1 to M4 and V1 to V3 change (`doc/metal_eco.rst`). The change at the
register port is in `doc/integration.rst` and `doc/interface.rst`.

- The lane: `SIGNOFF PASS cde_lane: 28 passed`.
- The base revision's top: `SIGNOFF OPEN chub_cde (not signed off): 27 passed; open: ir, drc`.
- The final revision's top: `SIGNOFF OPEN chub_cde_final (not signed off): 28 passed; open: ir, drc`.
- Release 1.2 of the base: `SIGNOFF OPEN chub_cde_eco (not signed off): 28 passed; open: ir, drc`.
- Release 1.2 of the final revision: `SIGNOFF OPEN chub_cde_final_eco (not signed off): 28 passed; open: ir, drc`.
- Open, each a `tool:` row of `signoff/pending` with its own check standing
  in and passing in the same run, so no top is signed off:
  - `drc` at every top: sign-off reads the supply vias onto the lanes'
    memories without the memories' pins inside the lane's GDS (M4.W.3, 504
    markers at the base and its ECO, 456 at the final revision and its
    ECO). `make check-memory-vias` and `make check-drc-markers` stand in and
    judge every marker.
  - `ir` at every top: sign-off puts each lane's whole current at one row of
    the lane's own M5 pins and reads 2.20% (VDD) and 2.32% (VSS) there, at
    u_lane2. Each part of the drop is held elsewhere: the lane's own run,
    fed at the top's 90 V5 landings a net, reads 0.52% and 0.47%;
    `make check-top-cell-drop` holds the top's own cells (0.82% and 0.88%);
    `make check-landing-drop` holds the top's grid at the lanes' landings
    with each lane's current spread over them (0.17% on both rails).
- Closed: specification, model, RTL (frozen), testbench, constraints,
  synthesis, layouts and hand-off views of both revisions and of both
  release 1.2 ECO tops, spare cells, the top's grid within M1 to M7, and the
  lane.
- Open: nothing beyond the `tool:` rows above.

## Targets

| Target | Limit | Base | Final | Where |
| --- | --- | --- | --- | --- |
| Scan length, 32 hypotheses at 7 passes | under 70,000 cycles | 64,302 | 64,302 | bench `workload` |
| Lane setup at SS, func | 0.943 ns, 28 ps uncertainty, 5% OCV | +27.9 ps | same lane | lane sign-off |
| Lane hold at FF | 8 ps uncertainty | +10.1 ps | same lane | lane sign-off |
| Top setup, both modes, every corner | met | +2.4 ps (1.2 ECO +2.4 ps) | +5.1 ps (1.2 ECO +5.5 ps) | top sign-off |
| Top hold, both modes, every corner | met | +10.7 ps (1.2 ECO +10.7 ps) | +9.6 ps (1.2 ECO +9.0 ps) | top sign-off |
| Flat timing, both levels | met | setup +7.4 ps, hold +10.2 ps (1.2 ECO the same) | setup +4.3 ps, hold +10.2 ps (1.2 ECO +5.1 ps, +10.2 ps) | `make check-flat-timing` |
| Capture port, 615 ps in and out | met | setup +6.5 ps, hold +13.8 ps (1.2 ECO the same) | setup +5.8 ps, hold +11.6 ps (1.2 ECO +4.6 ps, +11.8 ps) | `make check-capture-window` |
| Hand-off port, 380 ps in and out | met | met | met | top sign-off |
| Slew at SS | 320 ps | met | met | sign-off `electrical` |
| Register clock edges at TT | 60 ps | 28.9 ps | 28.6 ps | sign-off `clocks` |
| Outline | about 1.6:1, frozen | 344.7 x 214.9 um, 1.60:1 | same, pins and blocks unchanged | `make check-frozen-floorplan`, sign-off `frozen` |
| Lane utilization | 54% | 54.5% with the spares, 54.0% without | same lane | placed lane, `doc/floorplan.rst` |
| Top's own utilization | 46%, 56% after the drop | 46.7% with the spares, 46.2% without (50.6% with 3,500 cells reserved) | 50.2% with the spares, 49.7% without, placed (`scripts/check_floorplan.tcl` with `DEF` at the final revision's `3_place.def` of the release run of 1.2, run by hand; its own verdict judges the base's 46%) | placed top, `doc/floorplan.rst` |
| Channels between lanes | under 12 um | 5.13 and 5.4 um | same | placed top |
| Routing layers | lane M1-M5, top M1-M7, supply within each | lane M1-M5, supply pins on M5; top M1-M7, supply pins on M7 | top M1-M7, supply pins on M7 | sign-off `routing` |
| Static IR drop, lane | 1% | 0.52% VDD, 0.47% VSS, fed at the top's landings | same lane | lane sign-off |
| Static IR drop, top's own cells | 2% | 0.82% VDD, 0.88% VSS | 0.82% VDD, 0.88% VSS | `make check-top-cell-drop` (sign-off's `ir` is a tool row) |
| Static IR drop, top at the lanes' landings | 2% | 0.17% VDD, 0.17% VSS | 0.17% VDD, 0.17% VSS | `make check-landing-drop` |
| Power, workload at TT | none | 115.1 mW, lanes included (1.2 ECO the same) | 115.6 mW, lanes included (1.2 ECO the same) | sign-off `power` |
| SLVT cells | at most 35% | lane 7.5%, top 7.9% routed (8.0% placed), 7.6% in all | top 18.8%, 10.8% in all | `scripts/slvt_share.py` |
| Update loop | at most 12 cycles | 12 | same lane | `scripts/update_loop.py` |
| Scan chains | about 800 flops | lane 6 x 584, top's longest 729 | top's longest 755 | `scripts/scan_shift.py` |
| Cells, lane | estimate 26,000 | 25,755 logic cells, and 297 spares | same lane | synthesis |
| Cells, top's own | estimate 16,000 in the plan; 33,339 at the freeze, planned since | 33,585 logic cells, and 462 spares | 35,813 cells in sign-off's count, goal 36,839 | synthesis |
| Drop's cells | about 3,500 | | 2,017 logic cells, 262 registers | synthesis |

Each release 1.2 ECO top keeps its revision's cells, places, grid and
outline, so the area, utilization, drop and cell figures above hold for it
too; its own timing and power are in `doc/metal_eco.rst`.

The top is twice the plan's estimate, mostly in the engine's six twiddle
multipliers and its 4,032 delay flops (design review case S3), and
`doc/spec.rst` takes the synthesized size as the planned one. Every SRAM
has only a typical timing view, so each slack through one and every power
and drop figure is an estimate.

## Using it

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs the lock, design and bench checks of both levels, and the
coverage and mutants of the top, which take in every module, the lane's included,
the model's tests, the lane through placement with the layout's checks, the
proof of the placed lane against the RTL, the floorplan check of both placed
levels and the early sign-off of both levels.
`.ci/run` passed on a clean clone of commit `c73ae1f` with an empty HOME
in 10 minutes (607 s) on 2026-12-22, with the release run sharing the
machine, and again on commit `5e508ae` in 583 s.

`make signoff` rebuilds both revisions from RTL to GDS with their
hand-off views, the final one as an ECO on the base's placed top, and
release 1.2's metal ECO of each on its routed top, runs the five whole
sign-offs, the project's own checks of every top, the frozen floorplan check
and the equivalence proofs, and gathers the hand-off folders (`make
handoff`, `doc/integration.rst`); with `SIGNOFF_FLAGS=--record` it also
renews `runs/signoff.csv`. The release run of 1.2 took 94
minutes with `SIGNOFF_JOBS=12` and four layout threads. Other targets run single stages (`make synth-cde_lane`, `make
place-chub_cde`, `make final-source`, `make final-final`, `make eco-chub_cde`, `make views`,
`make bench`, `make checks`).

The project needs the installed `signoff` command (the project's sign-off:
only `SIGNOFF PASS` is signed off), the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`, OpenROAD and KLayout for
pictures and the GDS merge, Verilator, GNU patch for the final revision's
sources, and Python 3 with NumPy and pytest.

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | Specification, interface, design review, floorplan, constraints, verification, checks, model, final revision, metal ECO and integration notes |
| `rtl/` | SystemVerilog of the base revision, one module per file |
| `eco/` | The final revision's RTL and bench changes, and the read-data fix of release 1.2, as patches |
| `model/` | Bit-exact reference model, case generator and algorithm checks |
| `tb/`, `tests/` | Top-level testbench, unit benches and model-written cases |
| `sim/` | Simulation models of the SRAM macros and the clock gate cell |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout stages from floorplan to GDS |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `tools/` | Tool scripts, make includes, versions and log excerpts |
| `runs/` | Run table and records |
