# Navelwort-TRC

Release 1.2, built by run 11 (commit 90f1fc2 in a clean checkout with an empty build folder; flow of commit 7129ec1, RTL of commit 24cf2d2), signed off: its sign-off run ended `SIGNOFF PASS navelwort_trc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, with every own check passed. The release run's verdict is quoted in `runs/release_1.2.rst`.

Commit 90f1fc2 builds release 1.2. The commits after it change the ECO stage, the loop registers' hold repair and the hand-off timing models. Run 13, the first whole `make signoff` of them from an empty build folder, failed the sign-off: its ECO stage repaired 0.5 ps of setup at SS by the resizer's threshold-voltage swaps, which removed the wires of six nets. Run 14, the same build from the ECO stage on with the stage's own swaps (commit cb367e6), passed: `SIGNOFF PASS navelwort_trc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, with every own check passed, setup +31.2 ps at SS and hold +8.8 ps at FF (`runs/run13_release.rst`, section 9). Release 1.3 is not declared, since no single build from an empty folder has passed and its release run was not run; `make handoff` and `make handoff-fault` passed on run 14. The table below stays that of release 1.2.

Navelwort-TRC is the PCIe transaction trace compressor for one x16 Gen5 root
port. Each 1.0 GHz core cycle it takes up to four TLP headers from the
controller's receive and transmit taps, timestamps and filters them against
eight rules, replaces requester IDs, upper address bits and attributes with
dictionary indices, tracks every non-posted request in six tag-table macros
until its last completion, and packs header, latency, time sync and loss
records into 256-bit words. The words cross to the 800 MHz trace clock in a
four-macro FIFO and leave by valid/ready. Rules and counters sit behind a
32-bit APB. The block is implemented flat in ASAP7 (`navelwort_trc`).

![Routed block of run 14: signal metals, M8 and M9 supply straps, macro outlines](runs/run14_layout.png)

The picture shows run 14's GDS: the signal metals M2 to M7, the M8 and M9
supply straps and the outlines of the ten register-file macros (six
tag-table macros along the bottom left, four FIFO macros at the right
edge).

Run 11 is the block of this release (`runs/run11_release.rst`). It is
one `make signoff` from an empty build folder of the flow and RTL that
run 10 built, and its sign-off run passed every check, with every own
check beside it. Run 10 differs from run 8 in two places: the scan chains
take core_clk's flops last, so that no chain leaves core_clk, and the loop
registers' clock pins carry 28 ps of hold uncertainty during hold repair.
Release 1.1 was run 10 (`runs/release_1.1.rst`), and release 1.0 was run
7, which missed setup at one scan lockup step (`runs/release_1.0.rst`).

## Targets and results

Every figure below comes from run 11, one `make signoff
SIGNOFF_FLAGS=--record HOLD_RUN="run 11"` of commit 90f1fc2 in a fresh
clone whose build folder started empty, unless its row names another run.
The run record is `runs/run11_release.rst`. `runs/signoff.csv` now holds
the figures of run 14, the last passing sign-off run.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, TT and FF, func | met with extracted parasitics | +28.6, +76.6 and +86.1 ps | run 11 |
| setup, shift | met | +4,631 ps at SS | run 11 |
| hold, func and shift, SS to FF | met | +7.9 ps at FF in both modes | run 11 |
| slew, capacitance, fanout | 0.25 ns, the Liberty limits, 32 | 0.234 ns at SS, none over | run 11 |
| clock slew | 60 ps | 26.8 ps at TT | run 11 |
| core_clk insertion delay at SS | at most 350 ps | 290.4 ps | run 11, `make clock-report` |
| skew outside the groups at SS | at most 80 ps | 75.9 ps core_clk, 24.2 ps trace_clk | run 11, `make clock-report` |
| group offsets | within 120 ps, and 15 ps of plan | within 10.6 ps of plan at SS, TT and FF (`scripts/clock_groups.rst`) | run 11, `make clock-report` |
| port register skew | 50 ps core_clk, 62.5 ps trace_clk | 16.7 and 12.2 ps at SS | run 11 |
| static IR drop | at most 2% per rail | 1.44% VDD (10.1 mV), 1.79% VSS (12.6 mV), from bump points on the M9 straps | run 11 |
| power at TT, workload | | 119.8 mW, 66.1 mW of it in the macros (an estimate) | run 11 |
| trace drain under sustained load | 100% | 100% | run 11, bench |
| placed standard cells | about 48,000 (requirements' estimate, a miss: specification, section 8) | 129,778 on the final database | run 11 |
| synthesized cells | 45,000 planned | 121,805 | run 11 |
| DICT_DEPTH | 8 to 32, nearest 48,000 cells | 8 | set after run 1 |
| starting utilization | 52% | 52.76% | run 11, `make check-cells` |
| final utilization | | 56.04% | run 11 |
| outline | 2:1, long side north, 41,200 to 41,300 um2 | 287.28 x 143.64 um, 41,265 um2 | frozen |
| SLVT share | at most 28% of cells | 7.98% | run 11 |
| hold buffers | under 8% of cell area | 1.91% (4,969 buffers) | run 11, `make hold-budget` |
| scan chains | 16, balanced within 10% | 16 of 1,226 to 1,227 flops; shift simulation and chain trace pass on the final netlist | run 11 |
| global route overflow | none | none | run 11 |
| detailed route | no violation | 0 violations | run 11 |
| DRC, LVS | no class of error beyond a stock block's | pass (DRC deck of 258 rules; LVS against the routed database, macros as black boxes, no device extracted) | run 11 |
| line and branch coverage | 90% | 99.6% lines, 98.5% branches | run 11 |
| mutants | all killed | 100%, control 100% | run 11 |

## Status

Closed by run 11: setup and hold in both modes at every corner, slew,
capacitance and fanout, clock slew, skew and the four clock groups'
offsets, static IR drop, the hold-buffer budget, DRC, LVS and every
function check of the sign-off (lock, design, bench, coverage, mutants,
gate-level simulation, equivalence, structure, crossings). The setup miss
of runs 7 and 8 at the scan lockup step from core_clk to trace_clk is gone
with the step itself, and the hold misses of run 8 on inbound bank 2's
loop registers are repaired before routing by the loop registers' wider
hold uncertainty.

Open, each listed in `signoff/pending` or below with its figure:

- The ECO stage. Run 13's stage found 0.5 ps of setup missing at SS and
  repaired it with the resizer's threshold-voltage swaps, which removed
  the wires of the six nets on the swapped cells, so the sign-off failed
  (run 13). The stage now swaps each master itself: in run 14 it swapped
  one cell (+31.2 ps), kept every wire and the block passed the sign-off.
  Its repair branch with new buffers ran once, on a copy of run 11's
  routed database without its eight longest hold chains (run 12, trial
  12d). It added 47 hold buffers, which took shift hold at FF from -56.2
  to +7.9 ps, legalized only them and routed the 94 open and changed nets
  in 1 h 43 min, and the sign-off's slack, electrical, routing, drc and lvs
  checks passed on the finished copy. Its violation passes also routed 627
  untouched nets again (0.48%), so `make eco-wires` fails on that output,
  and the route took a full detailed route's memory (47.7 GB, with 8 GB in
  swap).
- Detailed routing memory. The detailed route peaks at 48.9 GB resident
  (47.8 GB by the router's own count) with 6 threads (runs 11 and 13),
  against an aim of 40 GB. Three changes aimed at it (the allocator's
  release of freed blocks, fewer allocator arenas, tracks in the preferred
  direction only) left the router within 2 GB of run 11's 29.6 GB at a
  fifth of the first pass, or were stopped (run 12, trial 12c). With the
  jemalloc allocator the router's memory fell back to 8.9 GB between
  groups of workers and rose to 34.0 GB at half of the first pass, against
  37.1 GB in run 11, so its data is live while a group runs (run 13, trial
  13a). The route needs the whole machine, with swap space as a guard.
- Size. The block holds 129,778 placed cells (run 11) against the
  requirements' estimate of about 48,000, at the smallest dictionary depth.
  The size plan gives the measured count by unit with its reasons
  (specification, section 8). This is a miss against the estimate, not
  against a limit: the sign-off's size check passes.
- The tag-table bank queues drop lookups at a sustained two completions per
  cycle to one bank (design review S5); drops are counted and recovered.
- Release 1.3. Run 14 passed the sign-off, but it was built in two
  invocations (run 13 to the detailed route from an empty folder, then
  run 14 from the ECO stage on), and its release run was not run.
  `make handoff` and `make handoff-fault` passed on it. Its routed block holds 3,923 hold buffers
  (1.51% of cell area), 882 of them on scan inputs against run 11's 1,941,
  since the loop registers' hold uncertainty reaches only their
  functional inputs (`make hold-budget`).
- The Liberty models were checked at the SDC's 4 fF port load at every
  corner. At TT they were within 0.4 ps of flat timing from 1 to 20 fF
  (run 11's views), and other loads and corners were not checked. The
  input constraints were taken at zero input slew, and their accuracy
  under a chip driver's slew was not measured.

## RTL freeze

RTL freeze was declared at commit 0c219ba, whose RTL runs 3 to 5 built.
From there on an RTL change needs a reason from a report, a review or a
failing test. Two such changes followed, both merged at commit 24cf2d2,
whose RTL runs 6 and 7 build: the APB register read takes two registered
steps, because run 5's sign-off missed setup by 50 ps on that one-cycle
select of about 1,500 register flops, and the packer, coder and trace FIFO
were fixed for the five findings of the admission change's review (design
review rows A1 to A5). The outline is frozen with it, at a 52% starting
utilization (specification, section 9.1):

| figure | value |
|---|---|
| die width | 287.28 um |
| die height | 143.64 um |
| die_area_um2 | 41,265 |
| core | 278.64 x 139.32 um, at 4.32, 2.16 |
| starting utilization | 52.1% of the core in cells and macros after the scan swap |

## Hand-off views

`make handoff` builds the views from the final database into
`build/handoff/` and checks each one (integration notes, sections 6 and
11). Run 11's views were built and checked as listed below, the Liberty
models by the hand-off scripts after release 1.2.

| view | files | check on run 11 |
|---|---|---|
| GDS | `navelwort_trc.gds` | labels read by the LEF check |
| LEF | `navelwort_trc.lef` | 963 signal pins and 2 supply pins match 965 netlist ports and 967 GDS labels |
| Liberty | `navelwort_trc.{ss,tt,ff}.{early,late}.lib`, read with `read_liberty -min` and `-max` | never optimistic and at most 5 ps pessimistic against flat timing at every port, for setup and hold; within 0.1 ps of flat on run 11's views |
| netlist | `navelwort_trc.v`, `navelwort_trc.pg.v` | read by the SDC and Liberty checks |
| SPEF | `navelwort_trc.{ss,tt,ff}.spef` | one extraction, the kit has one RC model |
| SDC | `navelwort_trc.{func,shift}.sdc` | read into OpenSTA on the final netlist without a warning |

Every path to or from a macro, the macros' power and the IR drop rest on
the register-file models and are estimates (integration notes, section 8).

The integration notes give the pins, clocks, resets, boundary budgets,
the clock offset table (`scripts/clock_groups.rst`, written by the clock
report), the hold budget, the supply feed points and IR drop, the
estimates and what was not checked.

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Verilator, Icarus Verilog, Python 3, and Debian's `rumur` for
the Murphi models, KLayout's Python module (`$PYTHON_EXE`) for the
layout picture, and NumPy and SciPy from the Python package index, which
`make ir-layers` installs into `build/venv`. `build/` should be a link to
a scratch folder; nothing there is committed.

## Rebuilding

`make signoff` builds the block from an empty `build/` to GDS and runs the
sign-off and the own checks. The stage times of run 11, which started
from an empty build folder, were as follows.

| stage | wall time |
|---|---|
| synthesis | 6 min |
| floorplan to placement | 14 min |
| tree stage and shift step | 37 min |
| global route | 11 min |
| detailed route | 3 h 17 min |
| fill and finishing | 8 min |
| sign-off run and own checks | 52 min, beside the release run and `make handoff` |

The ECO stage, which run 11 did not include, adds about 16 min where it finds nothing to repair (run 12, trial 12b). The stages run with 8 threads and the detailed route with 6. The whole `make signoff` takes about 5 h.

Detailed routing peaked at 48.9 GB resident with 6 threads (run 11), so on a 48 GB
machine it must run alone, with swap space as a guard. `make handoff`
then takes about 28 minutes on 2 threads.

## Use

The test command, which `.ci/run` calls, is:

    make ci

It runs the reference model's tests, `signoff run` on lock, design, bench,
coverage and mutants, the flow through global placement with its checks,
the early sign-off run on the placed database, and the floorplan and scan
check. Other targets:

| target | what it does |
|---|---|
| `make sim`, `make sim-one TEST=name` | the testbench's runs in Verilator |
| `make model` | the Murphi models of the tag tracker (about 5 minutes, outside CI) |
| `make model-test` | the reference model's own tests |
| `make synth` ... `make final` | the flow by stage (`floorplan`, `place`, `cts`, `grt`, `route`), a database saved per stage, to `6_final.gds` |
| `make signoff` | the block to GDS, the own checks below, then `signoff run` with every check |
| `make xcheck` | four-state simulation in Icarus: no control output unknown after reset |
| `make scan-sim` | shift simulation through all 16 chains of the latest stitched database |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make clock-report` | insertion delay, skew and the scheduled groups' offsets at SS, TT and FF on the routed block, and the offset table |
| `make clock-measure` | the same on the tree stage, from which the groups' plan is taken |
| `make check-cells` | hold-buffer area, SLVT share and utilization of the final database |
| `make early` | `signoff run --early` on the placed database |
| `make eco` | the repair stage on the routed database (extraction, slew, fanout and hold in both modes, each only where it fails), writing `5_4_eco.odb`, which finishing reads unless `ECO_IN_FLOW=0` |
| `make hold-budget` | hold buffers by mode and path class, their area share and the SLVT share of the final database; `HOLD_RUN="run N"` names the run, and the commit stands in for it |
| `make eco-wires` | every net that the ECO stage did not route again against its wire in the routed database |
| `make eco-trial` | a copy of the routed database without its eight longest hold chains, for a trial of the ECO stage's repair |
| `make scan-trace` | the chain list against the netlist, cell by cell |
| `make ir-layers IR_RUN="run N"` | after `make signoff`, the worst static drop of each rail split by layer against the specification's drop budget |
| `make unit-cells` | the synthesized cell count of each unit, for the size plan |
| `make handoff` | the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF per corner, SDC of both modes) and their checks, in `build/handoff` |
| `make layout-picture` | a PNG of the final GDS: signal metals, the M8 and M9 supply straps and the macro outlines |
| `make xcheck-fault`, `scan-sim-fault`, `scan-trace-fault`, `check-floorplan-fault`, `clock-report-fault`, `check-cells-fault`, `hold-budget-fault`, `eco-wires-fault`, `ir-layers-fault`, `handoff-fault` | each own check on a broken input, which it must fail |

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the register-file macros and the clock gate cell |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model and trace decoder, and the Murphi models |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | synthesis script, flow settings, and the floorplan, pin, grid, scan, clock tree, shift-step and ECO scripts |
| `scripts/` | the floorplan and scan check, the clock report and its plan, the cell check, the hold budget, the drop split by layer, the unit count, the layout picture, and the hand-off views' writers and checks |
| `signoff/` | sign-off configuration, the specification's locked limits, pending items |
| `doc/` | specification, interface specification, review table, integration notes |
| `tests/` | model tests, four-state and scan benches, fault cases |
| `runs/` | run table, run records, the sign-off record and the release record |
