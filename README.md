# Navelwort-TRC

Navelwort-TRC is the PCIe transaction trace compressor for one x16 Gen5 root
port. Each 1.0 GHz core cycle it takes up to four TLP headers from the
controller's receive and transmit taps, timestamps and filters them against
eight rules, replaces requester IDs, upper address bits and attributes with
dictionary indices, tracks every non-posted request in six tag-table macros
until its last completion, and packs header, latency, time sync and loss
records into 256-bit words. The words cross to the 800 MHz trace clock in a
four-macro FIFO and leave by valid/ready. Rules and counters sit behind a
32-bit APB. The block is implemented flat in ASAP7 (`navelwort_trc`).

Release 1.5 ships the block of run 18 (`runs/run18_signoff.rst`), one
`make signoff` of commit 39fa656 in a clean checkout whose build folder
started empty. It ended `SIGNOFF PASS navelwort_trc: 28 passed`, every own
check passed beside it, and the release run, `make handoff` and
`make handoff-fault` passed on the same block. Release 1.5 is signed off.

![Routed block of run 18: signal metals, M8 and M9 supply straps, macro outlines](runs/run18_layout.png)

The picture shows run 18's GDS (`make layout-picture`): the signal metals
M2 to M7, the M8 and M9 supply straps and the outlines of the ten
register-file macros (six tag-table macros along the bottom left, four FIFO
macros at the right edge).

Release 1.4 was an ECO on release 1.3's block (run 16) that cleared the
pending skip count at a loss. Its sign-off failed on via corner spacings in
the ECO's window, and release 1.5 replaces it with a whole build that holds
the same change. The ECO's patches, scripts, make file and sign-off
configuration stay in `eco/`; they run at commit c3f9edc, on run 15's
block, and are outside the build and CI.

## Targets and results

Every figure below comes from run 18 unless its row names another source.
Run 18 is one `make signoff SIGNOFF_FLAGS=--record HOLD_RUN="run 18"` of
commit 39fa656 in a clean checkout whose build folder started empty. The
run record is `runs/run18_signoff.rst`, and `runs/signoff.csv` holds its
recorded figures.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, TT and FF, func | met with extracted parasitics | +13.1, +102.0 and +107.3 ps | run 18 |
| setup, shift | met | +4,626 ps at SS (recovery +980.9 ps) | run 18 |
| hold, func and shift, SS to FF | met | +2.9 ps at FF in both modes | run 18 |
| slew, capacitance, fanout | 0.25 ns, the Liberty limits, 32 | 0.224 ns at SS, none over | run 18 |
| clock slew | 60 ps | 28.1 ps at TT | run 18 |
| core_clk insertion delay at SS | at most 350 ps | 292.3 ps | run 18, `make clock-report` |
| skew outside the groups at SS | at most 80 ps | 60.2 ps core_clk, 23.4 ps trace_clk | run 18, `make clock-report` |
| group offsets | within 120 ps, and 15 ps of plan | within 7.3 ps of plan at SS, TT and FF (`scripts/clock_groups.rst`) | run 18, `make clock-report` |
| port register skew | 50 ps core_clk, 62.5 ps trace_clk | 13.6 and 15.0 ps at SS | run 18 |
| static IR drop | at most 2% per rail | 1.42% VDD (10.0 mV), 1.80% VSS (12.6 mV), from bump points on the M9 straps | run 18 |
| power at TT, workload | | 119.9 mW, 66.1 mW of it in the macros (an estimate) | run 18 |
| trace drain under sustained load | 100% | 100% | run 18, bench |
| placed standard cells | about 48,000 (requirements' estimate, a miss: specification, section 8) | 129,535 on the final database | run 18 |
| synthesized cells | 45,000 planned | 122,402 | run 18 |
| DICT_DEPTH | 8 to 32, nearest 48,000 cells | 8 | set after run 1 |
| starting utilization | 52% | 52.93% | run 18, `make check-cells` |
| final utilization | | 56.07% | run 18 |
| outline | 2:1, long side north, 41,200 to 41,300 um2 | 287.28 x 143.64 um, 41,265 um2 | frozen |
| SLVT share | at most 28% of cells | 7.45% | run 18 |
| hold buffers | under 8% of cell area | 1.55% (4,029 buffers, 859 on scan inputs) | run 18, `make hold-budget` |
| scan chains | 16, balanced within 10% | 16 of 1,231 to 1,232 flops; shift simulation and chain trace pass on the final netlist | run 18 |
| global route overflow | none | none | run 18 |
| detailed route | no violation | 0 violations | run 18 |
| DRC, LVS | no class of error beyond a stock block's | pass (DRC deck of 258 rules; LVS against the routed database, macros as black boxes, no device extracted) | run 18 |
| line and branch coverage | 90% | 99.2% lines, 97.6% branches | run 18 |
| mutants | 26 of 30, and 14 of 20 in control | 30 of 30, control 18 of 20 (two survivors in the wrap count, which the unit bench catches) | run 18 |
| hand-off Liberty models | never optimistic, at most 5 ps pessimistic | within 0.1 ps of flat timing at every port at SS, TT and FF | run 18, `make handoff` |

## Status

Closed by run 18: setup and hold in both modes at every corner, slew,
capacitance and fanout, clock slew, skew and the four clock groups'
offsets, static IR drop, the hold-buffer budget, DRC, LVS and every
function check of the sign-off (lock, design, bench, coverage, mutants,
gate-level simulation, equivalence, structure, crossings), with the three
mends of release 1.5 and the skip-count change in the RTL. The build
leaves the ECO stage out (below). Run 18 is one `make signoff` of one
commit from a clean checkout, and the release run (`signoff run
--release`, 29 passed), `make handoff` and `make handoff-fault` passed on
its block.

Open, each listed in `signoff/pending` or below with its figure:

- CI time. A fresh-clone `.ci/run` of commit ebd3601 with an empty HOME
  passed in 29 min 49 s on this machine with nothing else running, against
  the aim of 20 minutes (31 min 43 s for commit 33147af). The flow through
  global placement sets the time (synthesis 532 s, 292 s of it in ABC,
  floorplan 103 s, global placement 793 s), and the function checks run
  beside it. The placement command, which wrote the same database in every
  run, took 705 s there, 628 to 912 s in four other runs, and 575 s
  without its routability loop (trial 19b), so the loop is not where the
  time goes, and the spread was not traced.
- The ECO stage is left out of the build (`ECO_IN_FLOW=0`). On run 17 it
  found hold at FF of +3.7 ps, met but under its 5 ps margin, and was
  stopped before the route of its two hold buffers. Run 18, without it,
  has hold at FF of +2.9 ps.
- The ECO stage's repair branch with new cells. It ran once, on a copy of
  run 11's routed database without its eight longest hold chains (run 12,
  trial 12d). It added 47 hold buffers, which took shift hold at FF from
  -56.2 to +7.9 ps, legalized only them and routed the 94 open and changed
  nets in 1 h 43 min, and the sign-off's slack, electrical, routing, drc
  and lvs checks passed on the finished copy. Its violation passes also
  routed 627 untouched nets again (0.48%), so `make eco-wires` fails on
  that output, and the route took a full detailed route's memory (47.7 GB,
  with 8 GB in swap). The stage's setup repair by its own threshold-voltage
  swaps keeps every wire (runs 14 and 15).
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
  Global-route layer adjustments that moved a quarter of M2's demand to
  M4 to M7 cut the first two passes' violations by 20% and 27% but not
  their time (56 and 71 min against 51 and 69) nor the peak of 47.7 GB,
  so they stay out of the flow (trial 19a, on run 18's tree stage).
- Size. The block holds 129,535 placed cells (run 18) against the
  requirements' estimate of about 48,000, at the smallest dictionary depth.
  The size plan gives the measured count by unit with its reasons
  (specification, section 8). This is a miss against the estimate, not
  against a limit: the sign-off's size check passes.
- The tag-table bank queues drop lookups at a sustained two completions per
  cycle to one bank (design review S5); drops are counted and recovered.
- The tracker's wrap counts and its latencies past 2^26 cycles are out of
  reach of the testbench, since the tracker's cycle counter is never loaded
  and the bench may not reach inside the design. The unit bench
  `make tracker-wrap` checks them on a preset counter, but the sign-off's
  bench, coverage and mutants do not see it. Mutants 94 and 102 of the
  sign-off's draw, in the wrap count's increment, survive the testbench
  and fail the unit bench.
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
review rows A1 to A5). Release 1.5's RTL (commit 134b25f) adds two more:
the pending skip count is cleared at a loss, for the testbench's skip and
loss cases (design review L1 and L2), and three rules of the interface
specification that release 1.4's RTL broke are mended, each with a test that
fails before the change (design review F1 to F3, run 17's record). The
outline is frozen with it, at a 52% starting utilization (specification,
section 9.1):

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
11). Run 18's views were built and checked as listed below.

| view | files | check on run 18 |
|---|---|---|
| GDS | `navelwort_trc.gds` | labels read by the LEF check |
| LEF | `navelwort_trc.lef` | 963 signal pins and 2 supply pins match 965 netlist ports and 967 GDS labels |
| Liberty | `navelwort_trc.{ss,tt,ff}.{early,late}.lib`, read with `read_liberty -min` and `-max` | never optimistic and at most 5 ps pessimistic against flat timing at every port, for setup and hold; within 0.1 ps of flat at SS, TT and FF |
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

`make signoff` builds the block from an empty `build/` to GDS, then runs
`signoff run` beside the own checks, and fails unless the run ends with
SIGNOFF PASS and every own check passes. Run 18's stages took the times
below (`build/flow/stage_times.txt`).

| stage | wall time |
|---|---|
| synthesis | 7 min |
| floorplan to placement | 16 min |
| tree stage and shift step | 52 min |
| global route | 16 min |
| detailed route | 4 h 1 min |
| ECO stage | left out |
| fill and finishing | 13 min |
| sign-off run and own checks | 66 min, beside `make handoff`, `make handoff-fault` and the release run |

The stages run with 8 threads and the detailed route with 6. In run 18
the flow took 5 h 44 min from an empty folder and `make signoff` 6 h 50
min. Synthesis to the tree stage ran beside two CI runs, and the shift
step, global route and detailed route took 18% to 23% longer than in run
17 for a cause that was not traced.

The detailed route does not repeat exactly at 6 threads, even from the
same global-route database. Runs 17 and 18 routed the same global route
and had 57,186 and 56,786 violations after the first pass, and their
slacks came out within 2.9 ps of each other.

Detailed routing peaked at 47.8 GB by the router's count and 48.9 GB
resident with 6 threads (run 18), so on a 48 GB machine it must
run alone, with swap space as a guard. `make handoff` then takes about 45
minutes on 2 threads beside the sign-off run (run 15), and 28 minutes alone
(run 11).

## Use

The test command, which `.ci/run` calls, is:

    make ci

It runs two jobs side by side. One runs the reference model's tests,
`signoff run` on lock, design, bench, coverage and mutants, and the
tracker's unit bench. The other runs the flow through global placement
with its checks, the early sign-off run on the placed database, and the
floorplan and scan check. Other targets:

| target | what it does |
|---|---|
| `make sim`, `make sim-one TEST=name` | the testbench's runs in Verilator |
| `make model` | the Murphi models of the tag tracker (about 5 minutes, outside CI) |
| `make model-test` | the reference model's own tests |
| `make synth` ... `make final` | the flow by stage (`floorplan`, `place`, `cts`, `grt`, `route`), a database saved per stage, to `6_final.gds` |
| `make signoff` | the block to GDS, then `signoff run` beside the own checks; fails unless the run ends SIGNOFF PASS |
| `make tracker-wrap` | the tracker's unit bench: wrap counts and latencies past 2^26 cycles on a preset cycle counter |
| `make xcheck` | four-state simulation in Icarus: no control output unknown after reset |
| `make scan-sim` | shift simulation through all 16 chains of the latest stitched database |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make clock-report` | insertion delay, skew and the scheduled groups' offsets at SS, TT and FF on the routed block, and the offset table |
| `make clock-measure` | the same on the tree stage, from which the groups' plan is taken |
| `make check-cells` | hold-buffer area, SLVT share and utilization of the final database |
| `make early` | `signoff run --early` on the placed database |
| `make eco` | the repair stage on the routed database (extraction, slew, fanout and hold in both modes, each only where it fails), writing `5_4_eco.odb`, which finishing reads with `ECO_IN_FLOW=1` (the stage is left out by default) |
| `make hold-budget` | hold buffers by mode and path class, their area share and the SLVT share of the final database; `HOLD_RUN="run N"` names the run, and the commit stands in for it |
| `make eco-wires` | every net that the ECO stage did not route again against its wire in the routed database |
| `make eco-trial` | a copy of the routed database without its eight longest hold chains, for a trial of the ECO stage's repair |
| `make scan-trace` | the chain list against the netlist, cell by cell |
| `make ir-layers IR_RUN="run N"` | after `make signoff`, the worst static drop of each rail split by layer against the specification's drop budget |
| `make unit-cells` | the synthesized cell count of each unit, for the size plan |
| `make handoff` | the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF per corner, SDC of both modes) and their checks, in `build/handoff` |
| `make layout-picture` | a PNG of the final GDS: signal metals, the M8 and M9 supply straps and the macro outlines |
| `make tracker-wrap-fault`, `xcheck-fault`, `scan-sim-fault`, `scan-trace-fault`, `check-floorplan-fault`, `clock-report-fault`, `check-cells-fault`, `hold-budget-fault`, `eco-wires-fault`, `ir-layers-fault`, `handoff-fault` | each own check on a broken input, which it must fail |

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
| `tests/` | model tests, the tracker's unit bench, four-state and scan benches, fault cases |
| `eco/` | the release 1.4 ECO's patches, scripts, make file and sign-off configuration, which run at commit c3f9edc on run 15's block and are outside the build and CI |
| `runs/` | run table, run records, the sign-off record and the release record |
