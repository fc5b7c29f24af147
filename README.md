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

The routed block of run route-4, the sign-off of record (`make picture` on
its GDS): standard-cell density coloured by unit, and the sixteen register
files in two rows at the north and south edges of the east half, with
routing channels between the pairs. The lane receivers sit along the south
edge by the ADC pins, the correction pipelines fill the west half below the
DDC pins on the north edge, and the statistics engine and packet unit run
between the register file rows. Routing and the M8 and M9 straps are left out.

## Status

Release 1.0 is made, and it is **not signed off as a whole**: the sign-off
command passes, and one target of the specification that the command does
not measure, the same latency at every lane phase, stays open.

- **Sign-off of record**: run route-4 (`runs/route_4.rst`), one
  `make signoff` from a fresh clone with an empty `build/`, continued by
  later commits as fixes landed. Its stages up to detailed routing ran at
  `4c6e2f2`, the ECO stage at `472f380`, and the final stage, GDS, views,
  sign-off and own checks at `8889001`. The sign-off command, with the
  locked limits applying and `--record`, ended with
  `SIGNOFF PASS achillea_lin: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`.
  Every own check passed except `latency_band`, which `signoff/pending`
  lists.
- **Release 1.0**: commit `b7072fd`; `signoff run --release` on it passed
  (29 checks, section below).
- **Open**: the latency band. A lane whose clock edge falls up to 18.5 ps
  before a core edge at SS (at most 1.9% of phases, 5.6 ps and 0.6% at FF)
  comes out one core cycle later; on release 1.1 it reads 18.5 ps at SS
  (1.9% of phases) and 5.5 ps at FF (0.5%) (run eco-6). Three attempts
  narrowed it from 144 to
  157 ps to this (`runs/latency_band.rst`).
- **CI** (`bash .ci/run`, which runs `make ci`) passed on the release
  commit `b7072fd` from a clean clone with an empty HOME in 38 minutes on
  4 threads, beside the release run of the sign-off command. It now also
  runs the function checks of release 1.1 on the patched sources, and
  passed again on `95f47ec` from a clean clone with an empty HOME (8
  threads, about 70 minutes beside another build), on `d6b81d1` (14
  threads, 44 minutes, exit code 0), and on `d58835d`, with the repaired
  release 1.1 patch and bench (3 threads beside the ECO's detailed route,
  about 30 minutes, exit code 0), and on `152b2ff`, the eco-6 record (14
  threads beside a sign-off run, 38 minutes, exit code 0).
- **Release 1.1** (overrange counters, `ID` version 2, register-file input
  transitions, and the repair of the `STICKY` commit-cancelled bit) is
  **signed off by the command**: run eco-6 built release 1.0 from an empty
  `build/` and the ECO with the repaired patch, and `make signoff-eco` at
  `97df46c`, which found every stage's inputs unchanged, ended with
  `SIGNOFF PASS achillea_lin_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`,
  `frozen` 7 of 7, 1,487 rerouted nets against the goal of 1,626. The sign-off
  mode `shift` now times `scan_en` to every scan flop's SE pin. Its own
  checks pass but the latency band, so, as 1.0, it is not signed off as a
  whole (section Release 1.1 below, `runs/eco_6.rst`). Run eco-5, which
  signed off 1.1 without the repair at `8f100d7`, is kept in
  `runs/eco_5.rst`.

**RTL freeze**: the RTL of commit `da9cd2d` is frozen; every routed run is
built from it. An RTL change needs a reason from a report, a review or a
failing test, written in its commit and in `runs/`. Figures that depend on
the register-file macros rest on their typical-only Liberty and are
estimates.

## Targets and results

Every figure below is from route-4 at commit `8889001` (`runs/route_4.rst`,
`runs/signoff.csv`) unless the row names another run. The sign-off figures are the command's,
with its own extraction; the others are from the own checks on the final
database with the views' SPEF.

| target | specification | result | run |
|---|---|---|---|
| clock | 1.0 GHz core and lane clocks, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup +14.6 ps at SS in func (the statistics engine's cube product, 26 cells), +510.7 ps in shift | route-4 |
| hold | met at every corner | +5.1 ps at FF (`pkt_in_data[13]` into the packet unit) | route-4 |
| slew, capacitance | Liberty's 320 ps and pin limits | worst 303.2 ps at FF after eight flavour swaps in the ECO; 9.8 fF of 23.0 | route-4 |
| throughput | 4 samples per core cycle | 4.0 (`bench_samples_per_cycle`), also on the final netlist | route-4 |
| latency | at most 17 core cycles, the same at every lane phase, reset and SYSREF | 11 cycles in every bench run; a band of 2.9 to 18.5 ps before a core edge at SS (3.7 to 5.6 ps at FF) where a lane comes out one cycle later, **open** | route-4 |
| outline | about 2:1, long edges north and south, 52%; die at most 25,000 um2 | 219.3 x 112.3 um die (24,631 um2), 215.0 x 108.0 um core, 51.9% at floorplan, 57.0% routed | route-4 |
| size | about 48,000 placed cells, the plan's estimate; corrected to the frozen RTL | 64,172 at synthesis, 67,727 placed and routed; the correction pipelines (about 7,800 cells each against 5,500), the statistics engine (9,400 against 6,000) and the solver (13,500 against 5,000) exceed the estimate | route-4 |
| SLVT | at most 32% of cells | 5.2% (`scripts/design_stats.tcl`) | route-4 |
| layers | signals M1 to M7, M8 and M9 power | signals to M7, grid M1, M2, M5 to M9, supply pins on M9 | route-4 |
| skew, insertion | 80 ps, 350 ps in every domain | `core_clk` 212 to 268 ps at SS (skew 56 ps), 130 to 166 ps at FF; lanes 42 to 97 ps, skew at most 52 ps | route-4 |
| port registers | within 30 ps of their clock's mean | within 12.3 ps in `core_clk`, 5.6 ps in the lanes | route-4 |
| Gray pointers | bit skew 150 ps, launch to first stage 600 ps | launch at most 69 ps at SS and 39 ps at FF, bit skew at most 5.6 ps | route-4 |
| IR drop | 3% per rail, macros at 2 mW each | 2.13% VDD, 2.33% VSS (estimate) | route-4 |
| power | from the sustained workload | 84.3 mW at TT, of which the register files 55.8 mW (66%, estimate) | route-4 |
| DRC, LVS | no class of error beyond a stock block's | clean; LVS traces the GDS's metal to the cells' pins, since the kit has no LVS deck | route-4 |
| scan | twelve chains, no chain across domains | 8 x about 953 in `core_clk`, 4 x 151 in the lanes; shift simulation passes on every chain | route-4 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 90% (27 of 30) and 100% (20 of 20) | route-4 |
| views | timing models agree with flat timing | every port within 3.7 ps at SS and 2.3 ps at FF, both modes (`scripts/view_compare.sh`) | route-4 |
| calibration | converges without dither | rms error 25 to 2.4 LSB on the synthetic sub-ADC (model) | `model/synthetic_adc.py --width 10` |

## Release 1.0

Release 1.0 is commit `b7072fd` (tag `v1.0` where it was made). Its design
and flow inputs are those of `8889001`, on which route-4's clean-checkout
`make signoff` ran; it adds route-4's record (`runs/signoff.csv`,
`runs/route_4.rst`), the pending list with route-4's figures, the layout
picture and the documents. `signoff run signoff/achillea_lin.toml --release`
on it, with route-4's build, ended with

    SIGNOFF PASS achillea_lin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and exit code 0; its record check compared the 19 recorded figures and
passed. The commits after `b7072fd` change documents only.

1.0 is not signed off as a whole. Open at release:

| item | best figure | cause |
|---|---|---|
| latency at every lane phase (`latency_band`, own check) | band of 18.5 ps at SS (1.9% of phases) and 5.6 ps at FF, route-4 | the 16 ps step of the crossing's clock chain, the decision point's move between SS and FF, and the core skew limit (`runs/latency_band.rst`) |

## Release 1.1

Release 1.1 is a functional ECO on release 1.0, as the specification's
section Release 1.1 and the interface document give it: a saturating 16-bit
counter of overrange cycles per lane at `0x0014+L` (`OVR_COUNT`), cleared
with the lane's overrange bit in `STICKY`; `ID` reads 4C494E02; every
register-file input within the macro's own `default_max_transition` of
227 ps; and a host write that cancels a sweep's commit sets its `STICKY`
commit-cancelled bit even when a CLEAR or a freeze follows it, which 1.0
loses. Release 1.0's RTL, bench and flow scripts are unchanged, so
`make signoff` still rebuilds 1.0 as before; `make signoff-eco` builds 1.0
when `build/` is empty, then the ECO, and signs off 1.1.

Release 1.1 is an all-layer ECO: release 1.0 has no spare cells, so the
618 new cells (507 patch gates, 65 scan flops, 24 write-mask ties, 15 load
buffers, 7 hold cells) are placed into free sites with every 1.0 cell
locked, and 114 1.0 gates are removed.

**Sign-off of record: run eco-6** (`runs/eco_6.rst`). Release 1.0 was
built from an empty `build/` (`make global-route` at 14 threads, `make
final` at 8, as route-4; setup +14.6 ps after its timing repair, as
route-4) and the ECO with `make signoff-eco NUM_CORES=12`. Its first
sign-off failed one check, `crossings`: with the SE pins free in mode
`shift`, the reset synchronizers' D pins are timed in `shift` too, and the
reset crossing was listed for `func` only. The entry now applies in both
modes (`97df46c`), and `make signoff-eco NUM_CORES=12` at `97df46c` found
every stage unchanged and ran the sign-off and the own checks again:

    SIGNOFF PASS achillea_lin_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the locked limits applying and `frozen` 7 of 7. Every own check passed
on the ECO database but `latency_band`, which `signoff/pending` lists
(18.5 ps at SS, 1.9% of phases, and 5.5 ps at FF, 0.5%). Its 17 figures are in `runs/signoff.csv`. `antenna` (the kit has
no antenna rules), `rebuilt` (no rebuilt view is listed), `levels` (no
hardened block inside) and `faults` (no fault is listed) had nothing to
judge, as in 1.0; `record` was N/A in the run that wrote the figures. A
`--release` run on eco-6's build at `152b2ff` passed 26 checks, with none
failed, and was stopped unfinished for time (mutants, drc, goals and
`record` had not reported); release 1.1 has no finished release run with
the repair.

![Release 1.1 layout with the ECO's cells marked](doc/layout_1_1.png)

The routed block of run eco-6 (`make eco-picture` on its GDS); the red
squares are the 618 cells that the ECO added: most lie in one cluster by
the packet unit (the counters and the register read path), a group lies in
the correction pipelines where new gates take copies of their signals, and
the write-mask ties sit by the top-row register files.

| part | where | state |
|---|---|---|
| RTL and bench patches | `eco/rtl.patch`, `eco/bench.patch`, applied to a copy by `make eco-source` | done; sign-off bench 19 of 19 runs pass on the patched RTL, coverage 100% lines and branches, mutants 27 of 30 and 20 of 20; the `freeze` run checks the commit-cancelled bit through a CLEAR and a freeze, and failed on the patch without the repair |
| review | `doc/design_review.rst`, Review of release 1.1 | done, 12 findings, each answered in the documents or the plan |
| functional patch | `eco/cones.py`, `make eco-cones` | 507 gates and 65 flops added, 114 gates removed, 11 read-register bits by OR patch, matched on 16,384 patterns; the patch's synthesized count is 763 cells; `equiv` proves it against the new netlist |
| placement, scan, clock taps, repair | `eco/eco.tcl`, `eco/regfile_ties.tcl`, `eco/eco_repair.tcl` | no 1.0 cell moved, 65 flops in chain 4, 24 write-mask ties, 15 load buffers, 7 hold cells |
| routing | `eco/eco_route.tcl`, `eco/route_nets.txt` | 1,045 nets routed in the ECO's own database, where every other net keeps its 1.0 wires; zero violations in six passes |
| sign-off | `make signoff-eco` | run eco-6: SIGNOFF PASS, `frozen` 7 of 7 |
| own checks | `make own-checks-eco` | all pass on the 1.1 database, `regfile_slew` and `max_delay` included, but `latency_band`, listed in `signoff/pending` as in 1.0 |
| own checks' bad inputs | `make eco-selftests` | not run as a whole on eco-6; its cone case, run on eco-6's build, failed as it must (the dropped gate's register) |

The ECO's targets, stated in the sign-off configuration before eco-6's
detailed route, against the command's `frozen` figures:

| target | bound | eco-6 |
|---|---|---|
| 1.0 cells moved | 0 | 0 |
| cells added | at most 1,526 (twice the patch's synthesized count of 763) | 618 |
| nets rerouted | at most 1,626 (the 1,084 nets whose pins change and half as many neighbours) | 1,487 |

Before and after (1.0 is route-4's sign-off of record; power, IR drop and
paths through the register files are estimates, since their model is
typical only):

| figure | 1.0 | 1.1 (eco-6) |
|---|---|---|
| cells added / removed / resized | - | 618 / 114 / 0 |
| setup at SS (func) | +14.6 ps | +14.5 ps, the same 1.0 path |
| hold at FF | +5.1 ps | +4.5 ps, the same port path (`pkt_in_data[13]`) |
| `scan_en` to the SE pins (shift) | not timed | timed: setup +4,895.8 ps at SS (sign-off report), hold +46.6 ps at FF (own query, views' SPEF) |
| worst slew (limit 320 ps) | 303.2 ps at FF | 296.5 ps at SS, 303.2 ps at FF (route-4's pin) |
| power | 84.3 mW | 84.46 mW |
| IR drop | 2.13% VDD, 2.33% VSS | 2.13% VDD, 2.33% VSS |
| register-file inputs over 227 ps | 320 of 2,304 (up to 369 ps) | none; worst 155.8 ps at both corners (`wmask_in[0]` of `u_ram_l2_f0`) |

The register-file input transitions are measured with
`scripts/regfile_slew.sh` (own check `regfile_slew` for 1.1): on 1.0, 320
of 2,304 pins at each corner are over 227 ps, all of them write masks of
five top-row register files held by one tie cell over 20 to 41 um of wire.
1.1 gives the eight macros whose tie lay more than 15 um away three more
tie cells.

The sign-off's `max_delays_ns` figure reads 1.6 while the longest
`set_max_delay` in both sign-off modes is 1.0 ns. The command's own parsed
constraints hold 0.6 ns and 1.0 ns only, so the figure is their sum, not the
longest; no constraint carries 1.6. `signoff/pending` lists it with a reason
that starts with `tool:`, and `scripts/max_delay.py` stands in (longest
1.0 ns in both modes). With signoff 1.6d, eco-6 still prints 1.6.

## Open items

- Release 1.1's sign-off of record (run eco-6) ran its stages as commits
  landed in one working tree: release 1.0 and the ECO's synthesis at
  `2368ca5` and `65d323e`, the cones and placement onward at `4699a25`;
  the closing `make signoff-eco` at `97df46c` found every stage's inputs
  unchanged (stage stamps are content hashes). It was not one make from an
  empty `build/` at one commit, and its `--release` run was stopped
  unfinished (26 checks passed, none failed).
- Release 1.0's sign-off (route-4, `b7072fd`) ran with the earlier `shift`
  constraints, which held the SE pins at 1 and so timed no path from
  `scan_en` to them; 1.0 was not signed off again with the present ones
  (only its `crossings` check passed on the rebuilt database).
- The ECO's load-buffer rule and repair judge slew with the placement
  estimate. On eco-6 the worst routed slew is 296.5 ps at SS and 303.2 ps
  at FF (route-4's pin). No repair on the routed ECO database with the
  views' parasitics is written.
- The bench does not test a host write in the same cycle as a CLEAR or a
  freeze of the swept lane; the RTL counts such a write as cancelling.
- The sign-off's `max_delays_ns` figure (tool row in `signoff/pending`).
- Net reuse in the ECO does not exclude synchronizer outputs or clock-gate
  enables (review finding E3); a query on eco-1's placed database, run
  once and not part of the flow, found no new pin on a clock-gate enable
  or a synchronizer's own output, and only two buffered copies of the core
  reset synchronizer's inverted output (the reset tree) taken for the
  counters' reset. On eco-5's final database (release 1.1 without the
  repair) a narrower query, also run once, found none of the 1,365 new
  input pins on a net driven directly by a synchronizer flop or on a net
  that reaches a clock-gate enable directly; it did not trace buffered
  copies, and it was not run on eco-6. The
  route removes the wires of three 1.0 nets that the router could not
  reach in a try (DRT-1231); a rebuild that meets another such pin retries
  on its own up to three times.

- The latency band, open and listed in `signoff/pending`: 2.9 to 18.5 ps
  at SS (1.9% of phases at most) and 3.7 to 5.6 ps at FF on route-4, and
  3.0 to 18.5 ps at SS and 3.6 to 5.5 ps at FF on release 1.1 (run eco-6),
  limited by the 16 ps step of the crossing's clock chain, the decision
  point's move between SS and FF, and the core skew limit; on-chip
  variation moves the decision point over about 80 ps. The phase
  simulation with route-4's offsets shows it (`runs/phase_simulation.rst`).
- Known weaknesses of the own checks: the phase simulation gives one offset
  to all three Gray bits of a lane and models no metastability; the
  register-file clock check takes each lane's access edges from the bench's
  own bookkeeping and runs on the RTL only; the Gray-bus report has no
  bad-input case for the offset itself (its self-test delays a Gray bit);
  the timing models are scalar in pin slew and leave 1.3 ps of the 5 ps
  read-back limit at SS; the phase simulation's bad inputs are written at
  run time, not kept in `tests/cases/`.
- The register-file clock check runs in a bench of its own, because the
  sign-off bench may not reach inside the design; the sign-off mutant check
  still counts the clock-gate test-enable survivor (`runs/mutants.rst`).
- CI takes about 33 to 39 minutes against an aim of 20; global placement
  alone takes 15 to 18.
- The sign-off DRC deck ran on 53 of the die's 264 windows, as it draws
  them; a full-die run was not made. Gate-level simulation and equivalence
  compare with `scan_en` low only.
- Sign-off checks that had nothing to judge (N/A, with the command's
  reason): `frozen` (the configuration freezes nothing, since no ECO
  configuration exists), `antenna` (the kit has no antenna rules),
  `rebuilt` (no rebuilt view is listed), `levels` (no hardened block
  inside), `faults` (no fault is listed); `record` was N/A in route-4's run
  (it writes the figures) and passed in the release run. The kit has no LVS
  deck, so LVS traces the metal to the cells' pins without extracting
  devices.
- Mutant survivors: a clock-gate test-enable inversion that changes only
  power, the sign of T2 where it cannot matter, and a partial-product bit
  that never reaches the kept bits; `runs/mutants.rst` gives the argument
  for each.
- The hand-off timing models need their `_min` twins at the chip for hold
  on outputs launched from several registers (`runs/views.rst`).
- The tree stage names 16 crossing-clocking cells like their nets, and the
  final stage renames them (suffix `_cell`); the names are fixed at the
  final stage, not at their source, so that route-4's earlier stages stand.
- Comparator offsets of the first stage are not calibrated out (an
  assumption of the solver, stated in the specification).
- Flat timing across a hierarchy does not apply: the block is flat.

## Hand-off

`make signoff` builds everything below from the committed files into
`build/achillea_lin/views`, and `doc/integration.rst` tells the chip team
how to use it, with route-4's figures.

| file | content | made by |
|---|---|---|
| `achillea_lin.gds` | layout with fill | the platform's merge (`make gds`) |
| `achillea_lin.lef` | abstract: signal pins on M5 (north, south) and M4 (west), supply straps on M9 | `flow/views.tcl` |
| `achillea_lin.v` | routed netlist | `flow/views.tcl` |
| `achillea_lin_SS.spef`, `achillea_lin_FF.spef` | extracted parasitics | `flow/views.tcl`, one session a corner |
| `achillea_lin_MODE_CORNER.lib`, `..._min.lib` | late and early timing models of modes `func` and `shift` at SS and FF | `flow/views.tcl`, one session a corner and mode |
| `achillea_lin_func.sdc`, `achillea_lin_shift.sdc` | constraints of both modes | `flow/views.tcl` |
| `gray_bus_report.txt` | Gray-bus report: launch, bit skew and latency band per lane at SS and FF | `scripts/clock_report.sh` (own checks) |
| `phase_simulation.txt` | latency of every lane over randomized lane phases, as RTL and with the measured offsets | `tb/phase/run.sh` (own checks) |

The timing models are read back as an instance in an empty top and compared
with flat timing of the routed block (`scripts/view_compare.sh`, in the own
checks; `runs/views.rst`). Excerpts of route-4's Gray-bus report and phase
simulation are in `runs/route_4.rst`, and its worst paths by group in
`runs/route_4_worst_paths.rst`.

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
| `eco/` | release 1.1: RTL and bench patches, the patched design description, and the ECO scripts from the functional patch to the routed database |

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
| `scripts/regfile_slew.sh` | every register-file input's transition at SS and FF against the macro Liberty's own limit (release 1.1) | a limit of 10 ps, a missing SPEF |
| `scripts/max_delay.py` | the longest `set_max_delay` of each mode's written constraints against the limit (release 1.1) | a copy with one bound doubled |
| `eco/cones.py` | the patched netlist equals the new one on patterns that the matching never saw | a patch with one gate dropped |
| `scripts/own_checks.sh` | runs the above on the routed block (`RELEASE=1.1` adds the two release 1.1 checks) | a missing database |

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
| `make eco-source`, `make eco-synth`, `make eco-cones` | release 1.1: the patched copy of the sources, its synthesis with 1.0's settings, the functional patch |
| `make eco-place`, `make eco-repair`, `make eco-route`, `make eco-views` | release 1.1: the ECO on 1.0's final database, which make rebuilds first when `build/` is empty, to the views |
| `make signoff-eco`, `make eco-selftests`, `make eco-picture` | release 1.1: its sign-off with the own checks, the ECO checks' bad inputs, the layout picture with the new cells marked |

Each stage reruns only when the content of its inputs changes. `build/` may be
a link to a cache folder. The whole flow takes about two and a half hours
on 8 threads, an hour of it in detailed routing, and the sign-off run with
the own checks beside it about 25 minutes.
