# Achillea-LIN

Achillea-LIN is the background linearizer for one channel of a four-channel
RF-sampling ADC. Each core cycle it takes one raw code from each of the
channel's four time-interleaved pipelined sub-ADCs, corrects it with
calibrated first-stage weights, a second-stage gain and a cubic term on the
residue, and sends four 16-bit samples (4 GS/s) to the DDC. In the background
it accumulates residue statistics per code bin in sixteen
`fakeregfile_64x64` macros, and a sequential solver updates each lane's
coefficients from them without dither. It is one flat ASAP7 block,
`achillea_lin`, with a 1.0 GHz core clock and four asynchronous 1.0 GHz lane
clocks.

![Layout](doc/layout.png)

The routed block of run route-2 with its ECO (`make picture` on its GDS):
standard-cell density coloured by unit, and the sixteen register files in two rows at the
north and south edges of the east half, with routing channels between the
pairs. The lane receivers sit along the south edge by the ADC pins, the
correction pipelines fill the west half below the DDC pins on the north
edge, and the statistics engine and packet unit run between the register
file rows. Routing and the M8 and M9 straps are left out.

## Status

The design is **not signed off**, and release 1.0 has not been made.

The last full sign-off is that of route-2 with its ECO stage (flow of
`ff1e0c1`): **SIGNOFF PASS**, 28 checks passed, run in a clone of `67cf11c`
where the lock check did not apply (`runs/route_2.rst`). It is not the
sign-off of record, because it did not come from one `make signoff` on a
clean checkout.

The run meant to be the sign-off of record, route-3 (`runs/route_3.rst`), is
`make signoff` from a fresh clone with an empty `build/`. It built the block
from synthesis through detailed routing with the new crossing clocking:
0 routing violations, setup +14.6 ps at SS and hold +8.9 ps at FF on the
flow's extraction. Its ECO stage, which mends two pins over the slew limit,
stopped four times in the reroute with DRT-1231 (a pin without an access
point) on one scan-enable pin, through three different fixes of the ECO
stage, so route-3 has no sign-off verdict.

The latency band (design review R1) is narrowed from 144 to 157 ps at SS to
2.9 to 18.5 ps (3.7 to 5.6 ps at FF) on route-3 by clocking the Gray pointer
crossings onto the latency count (`runs/latency_band.rst`). It is not gone,
and it stays in `signoff/pending`.

CI (`bash .ci/run`, which runs `make ci`) passed from a clean clone with an
empty HOME at commit `44670c7` in 33 minutes on 4 threads, with the function
checks beside the flow; later commits change the flow after stitching, the
views, the sign-off target, scripts and documents.

**RTL freeze**: the RTL of commit `da9cd2d` is frozen; every routed run is
built from it. An RTL change needs a reason from a report, a review or a
failing test, written in its commit and in `runs/`. Figures that depend on
the register-file macros rest on their typical-only Liberty and are
estimates.

## Targets and results

Each figure names its run; every run is built from the RTL of `da9cd2d`.
route-2 ECO (flow of `ff1e0c1`, final stage, GDS and sign-off in a clone of
`67cf11c`) is the last database that went through the whole sign-off, and
the own checks pass on it with the latency band open. route-3 (flow of
`8bf3af5`; its stages up to detailed routing unchanged since `e389952`)
carries the present flow as far as detailed routing. The runs are recorded
in `runs/route_2.rst` and `runs/route_3.rst`.

| target | specification | result | run |
|---|---|---|---|
| clock | 1.0 GHz core and lane clocks, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup +15.5 ps at SS, sign-off, both modes; route-3 +14.6 ps on the flow's extraction before its ECO | route-2 ECO; route-3 |
| hold | met at every corner | +6.0 ps at FF, sign-off; route-3 +8.9 ps | route-2 ECO; route-3 |
| slew | Liberty's 320 ps | worst 284 ps at SS after the ECO; route-3 has two pins at 327.7 and 327.5 ps before its ECO | route-2 ECO; route-3 |
| throughput | 4 samples per core cycle | 4.0 (`bench_samples_per_cycle`), also on the final netlist | route-2 ECO |
| latency | at most 17 core cycles, the same at every lane phase, reset and SYSREF | 11 cycles in every bench run; a band of 2.9 to 18.5 ps before a core edge at SS (3.7 to 5.6 ps at FF) where a lane comes out one cycle later, open | route-3 |
| outline | about 2:1, long edges north and south, 52%; die at most 25,000 um2 | 219.3 x 112.3 um die (24,631 um2), 215.0 x 108.0 um core, 51.9% at floorplan, 57.0% routed | route-2 ECO |
| size | about 48,000 placed cells, the plan's estimate; corrected to the frozen RTL | 64,172 at synthesis, 67,728 placed and routed; the correction pipelines (about 7,800 cells each against 5,500), the statistics engine (9,400 against 6,000) and the solver (13,500 against 5,000) exceed the estimate | route-2 ECO |
| SLVT | at most 32% of cells | 5.1% (`scripts/design_stats.tcl`) | route-2 ECO |
| layers | signals M1 to M7, M8 and M9 power | signals to M7, grid M1, M2, M5 to M9, supply pins on M9 | route-2 ECO |
| skew, insertion | 80 ps, 350 ps in every domain | `core_clk` 212 to 268 ps at SS (skew 56 ps), 130 to 166 ps at FF; lanes 42 to 97 ps, skew at most 52 ps | route-3 |
| port registers | within 30 ps of their clock's mean | within 12.3 ps in `core_clk`, 5.6 ps in the lanes | route-3 |
| Gray pointers | bit skew 150 ps, launch to first stage 600 ps | launch at most 69 ps at SS and 39 ps at FF, bit skew at most 5.6 ps | route-3 |
| IR drop | 3% per rail, macros at 2 mW each | 2.13% VDD, 2.33% VSS (estimate) | route-2 ECO |
| power | from the sustained workload | 84.3 mW at TT, of which the register files 55.8 mW (66%, estimate) | route-2 ECO |
| scan | twelve chains, no chain across domains | 8 x about 953 in `core_clk`, 4 x 151 in the lanes; shift simulation passes on every chain | route-2 ECO |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 27 of 30 and 20 of 20 | route-2 ECO |
| views | timing models agree with flat timing | every port within 3.3 ps at SS and 2.5 ps at FF, both modes (`scripts/view_compare.sh`) | route-2 ECO |
| calibration | converges without dither | rms error 25 to 2.4 LSB on the synthetic sub-ADC (model) | `model/synthetic_adc.py --width 10` |

## Open items

- No sign-off of record: route-3's ECO reroute stopped four times with
  DRT-1231 on one scan-enable pin, and its cause is not found yet
  (`runs/route_3.rst`). Release 1.0, the views from a signed
  database, its Gray-bus report and phase simulation, and
  `signoff run --release` wait for it.
- Not yet run on a database of record: the worst-path lists (run on route-2
  ECO only), the view read-back, the phase simulation with routed offsets
  and the sign-off of the crossing clocking's route-3 database.
- Known weaknesses of the own checks: the phase simulation gives one offset
  to all three Gray bits of a lane and models no metastability; the
  register-file clock check takes each lane's access edges from the bench's
  own bookkeeping and runs on the RTL only; the Gray-bus report has no
  bad-input case for the offset itself (its self-test delays a Gray bit);
  the timing models are scalar in pin slew and leave 1.7 ps of the 5 ps
  read-back limit at SS; the phase simulation's bad inputs are written at
  run time, not kept in `tests/cases/`.
- The latency band: 2.9 to 18.5 ps at SS (1.9% of phases at most) and 3.7
  to 5.6 ps at FF on route-3, limited by the 16 ps step of the crossing's
  clock chain, the decision point's move between SS and FF, and the core
  skew limit; on-chip variation moves the decision point over about 80 ps.
  Listed in `signoff/pending`.
- The register-file clock check runs in a bench of its own, because the
  sign-off bench may not reach inside the design; the sign-off mutant check
  still counts the clock-gate test-enable survivor (`runs/mutants.rst`).
- CI takes about 33 minutes against an aim of 20; global placement alone
  takes 16 to 18.
- The sign-off DRC deck ran on 53 of the die's 264 windows, as it draws
  them; a full-die run was not made.
- Mutant survivors: a clock-gate test-enable inversion that changes only
  power, the sign of T2 where it cannot matter, and a partial-product bit
  that never reaches the kept bits; `runs/mutants.rst` gives the argument
  for each.
- The hand-off timing models need their `_min` twins at the chip for hold
  on outputs launched from several registers (`runs/views.rst`).
- Comparator offsets of the first stage are not calibrated out (an
  assumption of the solver, stated in the specification).
- Flat timing across a hierarchy does not apply: the block is flat.

## Hand-off

`make signoff` builds everything below from the committed files into
`build/achillea_lin/views`, and `doc/integration.rst` (a draft, with the
figures of route-2 ECO) tells the chip team how to use it. No view has yet
been built from a database of record; the views flow and its read-back were
run on the route-2 ECO database.

| file | content | made by |
|---|---|---|
| `achillea_lin.gds` | layout with fill | the platform's merge (`make gds`) |
| `achillea_lin.lef` | abstract: signal pins on M5 (north, south) and M4 (west), supply straps on M9 | `flow/views.tcl` |
| `achillea_lin.v` | routed netlist | `flow/views.tcl` |
| `achillea_lin_SS.spef`, `achillea_lin_FF.spef` | extracted parasitics | `flow/views.tcl`, one session a corner |
| `achillea_lin_MODE_CORNER.lib`, `..._min.lib` | late and early timing models of modes `func` and `shift` at SS and FF | `flow/views.tcl`, one session a corner and mode |
| `achillea_lin_func.sdc`, `achillea_lin_shift.sdc` | constraints of both modes | `flow/views.tcl` |
| `gray_bus_report.txt` | Gray-bus report: launch, bit skew and latency band per lane at SS and FF | `scripts/clock_report.sh` |
| `phase_simulation.txt` | latency of every lane over randomized lane phases, as RTL and with the measured offsets | `tb/phase/run.sh` |

The timing models are read back as an instance in an empty top and compared
with flat timing of the routed block (`scripts/view_compare.sh`, in the own
checks; `runs/views.rst`).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog RTL, one module per file; top `achillea_lin` |
| `tb/` | self-checking testbench (twelve runs), simulation models of the two kit cells instantiated in the RTL, and in `tb/phase/` the phase simulation and the register-file clock bench |
| `model/` | bit-exact reference model, synthetic sub-ADC, macro simulation model, vector generator |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own SDC, arranged by clock and interface |
| `flow/` | ORFS synthesis settings and the Tcl stages from floorplan to GDS, the ECO stage and the hand-off views |
| `scripts/` | the project's own checks (below) |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, design review, layout pictures |
| `runs/` | run table, the record of each run that decided something, and the recorded sign-off figures |
| `tests/cases/` | generated vectors and the bad inputs of the project's own checks |

## Own checks

The sign-off command does not measure these, so the project has its own short
scripts. `scripts/own_checks.sh` runs them all on the routed block, and a
failure counts unless `signoff/pending` lists it. Each has a bad-input case
that must fail, run by `make selftests` (the reset, floorplan, scan and
statistics ones also in CI).

| script | checks | bad input |
|---|---|---|
| `scripts/four_state_reset.sh` | Icarus, four-state: no control output unknown after reset | the reset never applied |
| `scripts/check_floorplan.tcl` | utilization, keep-outs, pin sides, macro orientation, the twelve chains (one domain each, every first synchronizer stage followed by its second), routing layers | a moved macro, a pin on the wrong edge, a chain whose reset synchronizer feeds another flop |
| `scripts/scan_shift.sh` | Verilator shift of patterns through every chain of a database, length and inversion | a cut hop, two swapped flops |
| `scripts/clock_report.sh` | skew (80 ps) and insertion delay (350 ps) in every domain, port-register spread (30 ps), Gray-bus launch (600 ps) and bit skew (150 ps), and the latency band, at SS and FF in sessions of their own | a flop and a Gray bit behind delay cells |
| `tb/phase/run.sh clocks` | each register file's clock pulses only in its lane's access cycles during the sustained workload (RTL, a probe bound into the register files) | the clock gates' test enable inverted |
| `tb/phase/run.sh phase` | latency over randomized lane phases with a synchronizer model that takes the measured offsets | the RTL synchronizer, unreadable or missing offsets |
| `scripts/view_compare.sh` | timing models against flat timing at every port, both modes, SS and FF (5 ps) | a model of the wrong corner, a moved setup arc |
| `scripts/design_stats.tcl` | utilization (cells and macros over the core) and SLVT share (32%) | every cell swapped to SLVT, an empty block, a file that is no database |
| `scripts/own_checks.sh` | runs the above on the routed block | a missing database |

## Tools

The flow needs the tools of the `chip` machine image: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform), Yosys, Verilator,
Icarus Verilog, KLayout, Python 3, and the installed sign-off command
`signoff`, which is the project's sign-off. Only its SIGNOFF PASS counts as
signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants` beside the flow through scan stitching with its constraint, macro and supply checks, then `signoff run --early` on the stitched database, the floorplan and chain check, and the bad-input tests of the floorplan, scan shift and statistics checks |
| `make gds` | the whole flow into `build/achillea_lin`: synthesis, floorplan, grid, scan, placement, stitching, clock trees, routing, ECO, fill, GDS |
| `make views` | the hand-off views in `build/achillea_lin/views` |
| `make signoff` | the flow, the views, `signoff run signoff/achillea_lin.toml --record` beside the own checks; fails on SIGNOFF FAIL or ERROR and on an own-check miss that `signoff/pending` does not list |
| `make selftests` | every own check on its bad inputs |
| `make phase-sim`, `make register-clocks` | the phase simulation and the register-file clock check on their own |
| `make worst-paths` | the ten worst setup endpoints at SS and hold endpoints at FF of each path group |
| `make picture` | the layout picture `doc/layout.png` from the GDS |
| `python3 model/synthetic_adc.py` | calibration convergence on the synthetic sub-ADC |

Each stage reruns only when the content of its inputs changes. `build/` may be
a link to a cache folder. The whole flow takes about two and a half hours
on 8 threads, an hour of it in detailed routing, and the sign-off run with
the own checks beside it about 25 minutes.
