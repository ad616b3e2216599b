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

Release 1.3, commit `cd9409f` (`runs/release_5.rst`), is the released
block. The figures below come from the sign-off run of commit `5f55eb6`:
`make signoff SIGNOFF_FLAGS=--record` in a clean clone with an empty HOME,
which built the lane and both revisions' tops from RTL to GDS with their
hand-off views, ran the three whole sign-offs in both modes, the bring-up
energy runs, the project's own checks, the frozen floorplan checks and the
three equivalence proofs, exit 0 in 65 minutes
(`runs/shift_chain0_signoff.rst`). That commit is release 1.3 with power
and drop signed off over the scan, the top's M6 supply pairs every 5.4 um,
and the shift constraints timing scan chain 0 on `reg_clk`; it is not
tagged as a release. Release 1.2 is `c73ae1f` (`runs/release_4.rst`),
release 1.1 `f9a24ec` (`runs/release_3.rst`) and release 1.0 `db6a0ee`
(`runs/release_2.rst`), each tagged `release-1.N` and built from its own
commit.

Sign-off takes power and static drop over the scan, when the engine and
all four lanes work, instead of over the whole workload run, which is
mostly trial loading with the datapath's clocks gated (`doc/power.rst`). On
release 1.3's layouts the scan's current took the tops' drop to 3.03% and
3.20%, over the top's 2% (`runs/power_scan_1_3.rst`); the top's M6 supply
pairs are now every 5.4 um, inside the same outline, and the drop is 1.56%
and 1.32% (`runs/grid_scan.rst`). Each level's configuration holds its
power over the scan as a goal at release 1.3's figure. Scan chain 0 holds
the top's 88 `reg_clk` flops, and both modes' constraints time its ports
on `reg_clk`; `make check-scan-ports` holds every scan port of each level
to the clock of its chain's flops in both modes (`runs/scan_ports.rst`).
Function, outline, pins, pin order, lane and memory places are release
1.3's; the base is held to release 1.3's frame by `make
check-frozen-floorplan`.

- The lane: `SIGNOFF PASS cde_lane: 28 passed`.
- The base revision's top: `SIGNOFF OPEN chub_cde (not signed off): 28 passed; open: drc`.
- The final revision's top: `SIGNOFF OPEN chub_cde_final (not signed off): 29 passed; open: drc`.
- Open, a `tool:` row of `signoff/pending` with its own check standing in
  and passing in the same run, so no top is signed off: `drc` at both tops.
  Sign-off reads the supply vias onto the lanes' memories without the
  memories' pins inside the lane's GDS (M4.W.3, 478 markers at the base, 456
  at the final revision, in the run of `5f55eb6`). `make
  check-memory-vias` and `make check-drc-markers` stand in and judge every
  marker. Sign-off 1.6d read them again in that run and still reports
  them.
- Met in the run of `5f55eb6`: scan chain 0's ports timed on `reg_clk` in
  `shift` at both tops, hold +20.2 ps and +70.8 ps at the base, +23.7 ps
  and +82.6 ps at the final revision; every other figure below.
- Closed: specification, model, RTL (frozen), testbench, constraints,
  synthesis, layouts and hand-off views of both revisions, spare cells, the
  top's grid within M1 to M7, and the lane.
- Open: nothing beyond the `tool:` rows above.

## Targets

| Target | Limit | Base | Final | Where |
| --- | --- | --- | --- | --- |
| Scan length, 32 hypotheses at 7 passes | under 70,000 cycles | 64,302 | 64,302 | bench `workload` |
| Lane setup at SS, func | 0.943 ns, 28 ps uncertainty, 5% OCV | +36.5 ps (1.3: +36.5 ps) | same lane | lane sign-off |
| Lane hold at FF | 8 ps uncertainty | +9.2 ps (1.3: +9.2 ps) | same lane | lane sign-off |
| Top setup, both modes, every corner | met | +13.9 ps (1.3: +13.4 ps) | +14.9 ps (1.3: +6.3 ps) | top sign-off |
| Top's own register-to-register setup at SS | at least +10 ps | +27.0 ps (1.3: +31.1 ps) | +41.6 ps (1.3: +50.8 ps) | top sign-off's endpoints, ports apart |
| Top hold, both modes, every corner | met | +11.6 ps (1.3: +11.7 ps) | +10.6 ps (1.3: +10.0 ps) | top sign-off |
| Scan chain 0's ports in shift, on reg_clk | met | setup +4,777.6 ps, hold +20.2 ps | setup +4,757.6 ps, hold +23.7 ps | top sign-off, `make check-scan-ports` |
| Flat timing, both levels | met | setup +23.5 ps, hold +7.7 ps (1.3: +24.1 ps, +4.6 ps) | setup +15.3 ps, hold +9.0 ps (1.3: +26.1 ps, +1.0 ps) | `make check-flat-timing` |
| Lanes' registers against the top's, flat | within 30 ps | -14.6 to -17.2 ps | +1.4 to +2.5 ps | `make check-flat-timing` |
| Capture port, 615 ps in and out | met | setup +13.8 ps, hold +14.3 ps (1.3: +12.3 ps, +12.2 ps) | setup +15.0 ps, hold +11.4 ps (1.3: +6.2 ps, +9.8 ps) | `make check-capture-window` |
| Hand-off port, 380 ps in and out | met | met | met | top sign-off |
| Slew at SS | 320 ps | met | met | sign-off `electrical` |
| Register clock edges at TT | 60 ps | lane 32.8 ps, top 31.6 ps (1.3: 32.1 ps) | 32.6 ps (1.3: 29.4 ps) | sign-off `clocks` |
| Outline | about 1.6:1, frozen | 344.7 x 214.9 um, 1.60:1, pins, lanes and memories as in 1.3 | same, pins and blocks as in the base | `make check-frozen-floorplan`, sign-off `frozen` |
| Lane utilization | 54% | 54.7% with the spares, 54.2% without | same lane | placed lane, `make check-floorplan` |
| Top's own utilization | 46%, 56% after the drop | 46.3% with the spares, 45.9% without (50.2% with 3,500 cells reserved; 1.3: 46.4%) | 49.8% with the spares, 49.4% without (1.3: 49.5%) | placed top, `make check-floorplan`, `make check-floorplan-final` |
| Channels between lanes | under 12 um | 5.13 and 5.4 um | same | placed top |
| Routing layers | lane M1-M5, top M1-M7, supply within each | lane M1-M5, supply pins on M5; top M1-M7, supply pins on M7 | top M1-M7, supply pins on M7 | sign-off `routing` |
| Static IR drop over the scan, lane | 1% | 0.441% VDD, 0.442% VSS (1.3: 0.675%, 0.731%), fed at u_lane0's landings on VDD, u_lane1's on VSS | same lane | lane sign-off |
| Static IR drop over the scan, top | 2% | 1.557% VDD, 1.321% VSS at u_lane2 (1.3: 3.030%, 3.199%) | same | top sign-off `ir` |
| Static IR drop over the scan, top's own cells | 2% | 0.956% VDD, 1.073% VSS | 1.103% VDD, 1.073% VSS | `make check-top-cell-drop` |
| Static IR drop over the scan, top at the lanes' landings | 2% | 0.109% VDD, 0.109% VSS | same | `make check-landing-drop` |
| Power over the scan at TT | goal: release 1.3's figure; lane 24.0972, base 144.2040, final 145.1756 mW | 143.787 mW, lanes included (1.3: 144.204 mW); lane 24.097 mW (1.3: 24.097 mW) | 145.125 mW (1.3: 145.176 mW) | sign-off `power`, `goals` |
| Power over the whole workload at TT, bring-up | lane 15.75 mW, base 103.6 mW, final 104.0 mW | 61.41 mW (1.3: 61.61 mW); lane 8.97 mW | 62.03 mW (1.3: 62.10 mW) | `make bringup-energy` |
| SLVT cells | at most 35% | lane 6.6%, top 17.0%, 9.4% in all (1.3: 15.4%, 9.1%) | top 15.8%, 9.4% in all (1.3: 15.5%, 9.3%) | `scripts/slvt_share.py` |
| Update loop | at most 12 cycles | 12 | same lane | `scripts/update_loop.py` |
| Scan chains | about 800 flops | lane 6 x 584, top's longest 736 | top's longest 762 | `scripts/scan_shift.py` |
| Cells, lane | estimate 26,000 | 25,979 logic cells, and 297 spares | same lane | synthesis |
| Cells, top's own | estimate 16,000 in the plan; 33,339 at the freeze, planned since | 33,877 logic cells, and 462 spares | 35,854 cells in sign-off's count, goal 36,839 | synthesis |
| Drop's cells | about 3,500 | | 2,017 logic cells, 262 registers | synthesis |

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
levels, the scan port clocks of both placed levels with that check's
negative, and the early sign-off of both levels.
`.ci/run` passed on a clean clone of commit `5f55eb6` with an empty HOME
in 536 s on 2026-12-23, beside that commit's sign-off run, and on commit
`9494c8b` in 473 s on 2026-12-24.

`make signoff` rebuilds both revisions from RTL to GDS with their
hand-off views, the final one as an ECO on the base's placed top, runs the
three whole sign-offs over the scan, the bring-up energy runs over the whole
workload (`make bringup-energy`), the project's own checks of both tops, the
frozen floorplan check and the equivalence proofs, and gathers the hand-off
folders (`make handoff`, `doc/integration.rst`); with
`SIGNOFF_FLAGS=--record` it also renews `runs/signoff.csv`. The run of
`5f55eb6` took 65 minutes with `SIGNOFF_JOBS=12` and four layout threads
(an earlier one of `5ddd6af`, 153 minutes). The layout tool's results
depend on its thread count, so the figures hold at four layout threads. `make check-negative` runs each project check on a bad
input and expects it to fail. Other targets run single
stages (`make synth-cde_lane`, `make place-chub_cde`, `make final-source`,
`make final-final`, `make views`, `make bench`, `make checks`, `make
check-scan-ports`). Release
1.2's metal ECO tops are built from its own commit, `c73ae1f`.

The project needs the installed `signoff` command (the project's sign-off:
only `SIGNOFF PASS` is signed off), the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`, OpenROAD and KLayout for
pictures and the GDS merge, Verilator, GNU patch for the final revision's
sources, and Python 3 with NumPy and pytest.

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | Specification, interface, design review, floorplan, constraints, verification, checks, model, power, final revision, release 1.2's metal ECO and integration notes |
| `rtl/` | SystemVerilog of the base revision, one module per file |
| `eco/` | The final revision's RTL and bench changes as patches, and release 1.2's read-data fix, which the RTL now holds, as the record of that change |
| `model/` | Bit-exact reference model, case generator and algorithm checks |
| `tb/`, `tests/` | Top-level testbench, unit benches and model-written cases |
| `sim/` | Simulation models of the SRAM macros and the clock gate cells |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout stages from floorplan to GDS |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `tools/` | Tool scripts, make includes, versions and log excerpts |
| `runs/` | Run table and records |
