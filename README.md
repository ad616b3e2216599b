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

Figures below come from the release run of commit `00a4bdb`: `make signoff
SIGNOFF_FLAGS=--record` in a clean clone, which built both levels from RTL
to GDS with their hand-off views and ran both whole sign-offs, the project's
own checks and the equivalence proofs (`runs/release_1.rst`).

- Closed: specification, reference model, RTL of every unit (frozen, with
  the outline in `doc/spec.rst`), the top-level testbench (11 runs, 100%
  line and branch coverage, mutants over the bars), constraints for both
  modes, synthesis, both levels' layouts to GDS, hand-off views of both
  levels (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC), and the lane:
  `SIGNOFF PASS cde_lane: 27 passed` in the release run.
- The top: `SIGNOFF OPEN chub_cde: 26 passed; open: power, ir, drc` in the
  release run, every open item on the pending list: setup +20.0 ps and hold
  +10.9 ps over both modes and every corner, no slew, load or clock edge
  fault, no router violation, and LVS, crossings, equivalence, coverage,
  mutants and the bench on RTL and netlists passed. Flat timing across both
  levels meets setup and hold in both modes. The top is not signed off.
- Open, each a row of `signoff/pending`: the top's DRC markers at the supply
  vias onto the lanes' memories, which sign-off reads without the memories'
  pins inside a hardened block (a `tool:` row; `make check-memory-vias`
  stands in and passes); the top's power and IR drop checks, which stop on
  the limits' macro list because it names the lanes' memories; and the
  top's 33,339 logic cells against the 32,000 that the limits' comment names
  as its ceiling. The final revision (peaking filter) is not built.

## Targets

| Target | Limit | Measured | Where |
| --- | --- | --- | --- |
| Scan length, 32 hypotheses at 7 passes | under 70,000 cycles | 64,302 | bench `workload` |
| Lane setup at SS, func | 0.943 ns, 28 ps uncertainty, 5% OCV | +4.6 ps (thin: `rst_n` at its half-period port budget) | lane sign-off |
| Lane hold at FF | 8 ps uncertainty | +10.0 ps | lane sign-off |
| Top setup and hold, both modes, every corner | met | setup +20.0 ps, hold +10.9 ps | top sign-off |
| Flat timing, both levels | met | func setup +20.4 ps, hold +10.1 ps; shift hold +10.1 ps | `make check-flat-timing` |
| Lane clock against the top's registers | within 30 ps | -5.3 to +2.6 ps | `make check-flat-timing` |
| Capture port, 615 ps in and out | met | met | top sign-off |
| Hand-off port, 380 ps in and out | met | met | top sign-off |
| Slew at SS | 320 ps | met at both levels | sign-off `electrical` |
| Register clock edges at TT | 60 ps | met at both levels | sign-off `clocks` |
| Outline | about 1.6:1 | 344.7 x 214.9 um, 1.60:1 | `doc/spec.rst` |
| Lane utilization | 54% | 54.0% | placed lane |
| Top's own utilization | 46%, 56% with the drop | 45.3%, 49.3% with the drop reserved | placed top |
| Channels between lanes | under 12 um | 5.13 and 5.4 um | placed top |
| Routing layers | lane M1-M5, top M1-M7 | lane M5, top M7 | sign-off |
| Static IR drop | 3% per rail (lane 1%, top 2%) | lane 0.45%; top not measured, the check stops on the limits' macro list (1.31% estimated at placement on an earlier grid) | sign-off |
| SLVT cells | at most 35% | lane 4.2%, top 27.9% (final), 10.6% in all | `scripts/slvt_share.py` |
| Update loop | at most 12 cycles | 12 | `scripts/update_loop.py` |
| Scan chains | about 800 flops | lane 6 x 584, top's own longest 729 | `scripts/scan_shift.py` |
| Cells, lane | estimate 26,000, ceiling 78,000 | 25,755 logic cells | synthesis |
| Cells, top's own | estimate 16,000, ceiling 32,000 in the limits | 33,339 logic cells | synthesis |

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
views and runs the whole sign-off and the project's own checks; with
`SIGNOFF_FLAGS=--record` it also renews `runs/signoff.csv`. The release run
took 142 minutes. Other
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
