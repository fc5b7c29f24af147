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

![Routed layout](doc/layout.png)

Routed layout of run route-2 before its ECO (`make picture` on its GDS), signal layers M2
to M7 and the M8 and M9 straps. The sixteen register files sit in two rows
at the north and south edges of the east half, crossed by the M5 to M7 mesh
that feeds them; the sample path fills the west half. A placement map by
unit is in `doc/placement_map.png`.

## Status

The design is **not signed off**. The first full pass is done: RTL,
testbench, model, constraints and the whole flow from synthesis to GDS run
at full size, and the complete sign-off has run in both modes on the routed
block. The RTL is frozen. Figures name the run and commit that made them;
runs are recorded in `runs/`. Figures that depend on the register-file
macros rest on their typical-only Liberty and are estimates.

**RTL freeze**: the RTL of commit `da9cd2d` is frozen, and every routed run
so far is built from it. From here on, an RTL change needs a reason from a
report, a review or a failing test, written in its commit and in `runs/`.

The last full sign-off (route-2 with its ECO stage, flow of `ff1e0c1`) gives
**SIGNOFF PASS**: 28 checks pass and the rest do not apply. It was run in a
clone of commit `67cf11c` beside the main build, where the lock check had no
locked copy to compare with and did not apply; lock passed in route-1 in the
main tree, and the limits file has not changed since. Among the checks are
slack in both modes at SS, TT and FF, clocks, electrical, crossings, equiv
and rtl, gatesim, power, IR, routing, DRC and LVS. The record check compared
the run with `runs/signoff.csv` and passed. The design is still not called
signed off here, because the clean-checkout `make signoff` that would make
this the sign-off of record has not been run end to end (see `runs/route_2.rst`).
The project's own checks pass on the route-2 database before its ECO, which
changed 8 cells and no clock; their one open item,
the latency band, is in `signoff/pending`.

CI (`bash .ci/run`, which runs `make ci`) passed from a clean clone with an
empty HOME at commit `ff1e0c1`, in about 40 minutes on 4 threads.

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| clock | 1.0 GHz core and lane clocks, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup +15.5 ps at SS, extracted, both modes | route-2 ECO |
| hold | met at every corner | +6.0 ps at FF | route-2 ECO |
| slew | Liberty's 320 ps | worst 284 ps at SS after the ECO (two pins at 324.5 and 321.9 ps before it) | route-2 ECO |
| throughput | 4 samples per core cycle | 4.0 (`bench_samples_per_cycle`), also on the final netlist | route-2 |
| latency | at most 17 core cycles, equal after every reset and SYSREF | 11 in every run (spread 0); the band near a core edge stays open (below) | route-2 |
| outline | about 2:1, long edges north and south, 52% | 215.0 x 108.0 um core, 51.9% at floorplan, 57.0% routed (cells and macros, sign-off's count) | route-2 |
| size | about 48,000 placed cells (estimate) | 64,172 at synthesis, 67,728 placed and routed | route-2 ECO |
| SLVT | at most 32% of cells | 5.1% (`scripts/design_stats.tcl`) | route-2 |
| layers | signals M1 to M7, M8 and M9 power | signals to M7 (3.2 mm of 497 mm on M7), grid M1, M2, M5 to M9, pins on M9 | route-2 |
| skew, insertion | 80 ps, 350 ps in every domain | `core_clk` 214 to 253 ps at SS (skew 39 ps), 131 to 161 ps at FF (30 ps); lanes at most 98 ps, skew at most 9.5 ps (`scripts/clock_report.sh`, sign-off SPEF) | route-2 |
| port registers | within 30 ps of their clock's mean | within 14 ps in `core_clk`, 5.5 ps in the lanes; sign-off port skew 15.5 ps | route-2 |
| Gray pointers | bit skew 150 ps, launch to first stage 600 ps | launch at most 139 ps at SS and 75 ps at FF, bit skew at most 59 ps at SS | route-2 |
| IR drop | 3% per rail, macros at 2 mW each | 2.13% VDD, 2.33% VSS (estimate) | route-2 ECO |
| power | from the sustained workload | 84.3 mW at TT, of which the register files 55.8 mW (66%, estimate) | route-2 ECO |
| scan | twelve chains, no chain across domains | 8 x about 953 in `core_clk`, 4 x 151 in the lanes; shift simulation passes on every chain | route-2 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 27 of 30 and 20 of 20 | route-2 |
| calibration | converges without dither | rms error 25 to 2.4 LSB on the synthetic sub-ADC (model) | `model/synthetic_adc.py --width 10` |

## Open items

- The clean-checkout `make signoff` has not been run end to end. The route-2
  figures come from `make final` through the ECO stage, with the final stage,
  GDS and sign-off run on the ECO database in a clone of the same commit.
- The latency band (design review R1): a lane whose edge falls within
  119 ps of a core edge at SS (11.9% of phases; 63 ps, 6.3%, at FF) can come out one
  core cycle later. The RTL simulation over random phases has no delays and
  cannot show it; `scripts/clock_report.sh` measures its width. It is listed
  in `signoff/pending`.
- The sign-off DRC deck ran on 53 of the die's 264 windows, as it draws
  them; a full-die run was not made.
- Mutant survivors: a clock-gate test-enable inversion that changes only
  power, the sign of T2 where it cannot matter, and a partial-product bit
  that never reaches the kept bits; `runs/mutants.rst` gives the argument
  for each.
- The cell count is about 40% above the plan's estimate of 48,000; the
  specification says which units exceed it.
- Comparator offsets of the first stage are not calibrated out (an
  assumption of the solver, stated in the specification).
- Flat timing across a hierarchy does not apply: the block is flat.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog RTL, one module per file; top `achillea_lin` |
| `tb/` | self-checking testbench (twelve runs) and simulation models of the two kit cells instantiated in the RTL |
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
scripts. Each has a bad-input case that must fail, run by `make selftests`
(the scan, statistics, reset and floorplan ones also in CI).

| script | checks | bad input |
|---|---|---|
| `scripts/four_state_reset.sh` | Icarus, four-state: no control output unknown after reset | the reset never applied |
| `scripts/check_floorplan.tcl` | utilization, keep-outs, pin sides, macro orientation, the twelve chains (one domain each, every first synchronizer stage followed by its second), routing layers | a moved macro, a pin on the wrong edge, a chain whose reset synchronizer feeds another flop |
| `scripts/scan_shift.sh` | Verilator shift of patterns through every chain of a database, length and inversion | a cut hop, two swapped flops |
| `scripts/clock_report.sh` | skew (80 ps) and insertion delay (350 ps) in every domain, port-register spread (30 ps), Gray-bus launch (600 ps), bit skew (150 ps) and latency band, at SS and FF in sessions of their own | a flop and a Gray bit behind delay cells |
| `scripts/design_stats.tcl` | utilization (cells and macros over the core) and SLVT share (32%) | every cell swapped to SLVT, an empty block, a file that is no database |

Flat timing across a hierarchy does not apply: the block is flat, and the
sign-off times it whole.

## Tools

The flow needs the tools of the `chip` machine image: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform), Yosys, Verilator,
Icarus Verilog, KLayout, Python 3, and the installed sign-off command
`signoff`, which is the project's sign-off. Only its SIGNOFF PASS counts as
signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants`, the flow through scan stitching with its constraint, macro and supply checks, `signoff run --early` on the stitched database, the floorplan and chain check, and the bad-input tests of the floorplan, scan shift and statistics checks |
| `make gds` | the whole flow into `build/achillea_lin`: synthesis, floorplan, grid, scan, placement, stitching, clock trees, routing, ECO, fill, GDS |
| `make views` | the hand-off views in `build/achillea_lin/views`: LEF abstract, Liberty and SPEF at SS and FF, netlist, SDC |
| `make signoff` | the flow, the views, `signoff run signoff/achillea_lin.toml` and the project's own checks on the routed block |
| `make selftests` | every own check on its bad inputs |
| `make picture` | the routed layout picture `doc/layout.png` |
| `python3 model/synthetic_adc.py` | calibration convergence on the synthetic sub-ADC |

Each stage reruns only when the content of its inputs changes. `build/` may be
a link to a cache folder. The whole flow takes about two hours on 8 threads,
an hour of it in detailed routing, and the sign-off run about 15 minutes.
