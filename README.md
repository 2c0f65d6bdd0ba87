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

![Signal metals of the routed block, run 5](runs/run05_layout.png)

The block is routed to GDS and not signed off. The figures below come from
the runs named in the last column; the run records are in `runs/`, and the
sign-off run's figures in `runs/signoff.csv`. The picture shows M2 to M7 of
run 5's GDS.

## RTL freeze

RTL freeze was declared at commit 0c219ba, whose RTL runs 3 to 5 built.
From there on an RTL change needs a reason from a report, a review or a
failing test. Two such changes followed, both merged at commit 24cf2d2,
whose RTL run 6 builds: the APB register read takes two registered steps,
because run 5's sign-off missed setup by 50 ps on that one-cycle select of
about 1,500 register flops, and the packer, coder and trace FIFO were fixed
for the five findings of the admission change's review (design review rows
A1 to A5). The outline is frozen with it, at a 52% starting utilization
(specification, section 9.1):

| figure | value |
|---|---|
| die width | 287.28 um |
| die height | 143.64 um |
| die_area_um2 | 41,265 |
| core | 278.64 x 139.32 um, at 4.32, 2.16 |
| starting utilization | 52.1% of the core in cells and macros after the scan swap |

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | met with extracted parasitics | -50.0 ps, 9 endpoints of the APB register read | run 5 |
| trace and APB clocks, setup at SS | met | met | run 5 |
| hold, func and shift, SS to FF | met | func +3.4 ps at FF; shift -2.9 ps at FF, one endpoint at scan_in[5] | run 5 |
| slew, capacitance, fanout | 0.25 ns slew | 3,833 pins over at SS, worst 2.45 ns on test_mode | run 5 |
| clock slew | 60 ps | 64.6 ps at TT on 7 pins | run 5 |
| trace drain under sustained load | 100% | 100.0% | `+test=workload` |
| placed standard cells | about 48,000 (requirements' estimate, a miss: specification, section 8) | 136,508 on the final database | run 5 |
| synthesized cells (R11) | 45,000 planned | 121,849 (141,243 at DICT_DEPTH 16) | run 2 (run 1) |
| DICT_DEPTH | 8 to 32, nearest 48,000 cells | 8 | set after run 1 |
| starting utilization | 52% | 52.1% | run 4, `make check-floorplan` |
| final utilization | | 56.40% | run 5 |
| outline | 2:1, long side north | 287.28 x 143.64 um | frozen |
| SLVT share | at most 28% of cells | 7.87% | run 5 |
| hold buffers | under 8% of cell area | 5.13% (13,468 buffers) | run 5 |
| scan chains | 16, balanced within 10% | 16 of 1,210 to 1,211 flops, shift simulation passes on the final netlist | run 5 |
| core_clk insertion delay at SS | at most 350 ps | 297.1 ps | run 5 |
| skew outside the groups at SS | at most 80 ps | 82.6 ps core_clk, 84.8 ps trace_clk (TT and FF within) | run 5 |
| group offsets | within 120 ps, and 15 ps of plan | outbound macros 20 to 22 ps early at every corner; the other three within plan | run 5 |
| global route overflow | none | none | run 4 |
| detailed route | no violation | 0 violations, 0 antenna violations | run 5 |
| DRC, LVS | no class of error beyond a stock block's | pass (DRC on 87 of 435 windows; LVS with the macros as black boxes) | run 5 |
| power at TT, workload | | 119.1 mW, 66.1 mW of it in the macros | run 5 |
| static IR drop | at most 2% per rail | 10.05% VDD, 9.72% VSS, from bump points on the M9 straps | run 5 |
| line and branch coverage | 90% | passed | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, control passed | `signoff --only mutants` |

## Status

The block is routed to GDS (run 5) and not signed off. Since run 5 the RTL
and the flow carry a fix for each class that its sign-off run failed, and
run 6 built them from synthesis to global route (`runs/run06_closure_trial.rst`).
No block with these changes has been routed yet, so the figures in the
table above are still run 5's.

Done: the interface specification and the block specification, the review
table with the admission change's review (A1 to A5), the reference model
and trace decoder, the two Murphi models of the tag tracker, the RTL, the
self-checking testbench with its twelve runs (all pass; coverage passes and
the last mutant run left no survivor), the constraints of both modes, the
flow to GDS with an ECO stage after detailed route, the hand-off views and
their checks, and one whole `make signoff` on run 5. Each own check has
been seen to fail on a broken input: the four-state check, the scan shift
simulation, the chain trace, the floorplan check, the cell check, the hold
budget, the clock report and each hand-off view's check.

Changed since run 5, each judged before a detailed route:

- The APB register read takes two registered steps (setup -50 ps at SS in
  run 5), and the admission review's findings are fixed.
- The flow's wire estimate is fitted to run 5's extraction, which halves
  the error on the worst paths (`flow/wire_rc.tcl`, figures in run 6's
  record).
- The power grid is designed from a 14 mV budget. On run 5's routed block
  with the new grid the sign-off's ir check read 1.14% VDD and 1.72% VSS.
- The clock groups are built from the report's own measurement, with a
  root buffer per group and the FIFO macro pins balanced; run 6's tree
  stage put every group within 7 ps of its plan at every corner.
- The scan chains are reordered by clock arrival at the tree stage, which
  cut the tree and shift steps' hold buffers from 12,981 to 5,583 in a
  trial on run 6's placement.
- The ECO stage repairs slew, fanout and hold in both modes with extracted
  parasitics and routes the changed nets. Its repair has run on a copy of
  run 5's routed block, but its incremental route works over the whole
  block, was stopped at 42 GB in its first iteration, and has not yet
  completed. Like the detailed route it must run alone.

Open, each listed in `signoff/pending` with its figure:

- Every class that run 5's sign-off failed (setup, shift hold, slew, clock
  slew, skew and the outbound macros' offset, IR drop) until a routed block
  with the changes above passes the sign-off.
- The ECO stage's setup repair is off, because repair_timing stops with
  ODB-0445 on the routed block.
- The hand-off Liberty models read outputs up to 39 ps optimistic for hold
  against flat timing, so the chip must time hold at the block's outputs
  flat or keep that margin (integration notes, section 11).
- Size. The block holds 136,508 placed cells (run 5) against the
  requirements' estimate of about 48,000, at the smallest dictionary
  depth; the size plan now gives the measured count by unit with its
  reasons (specification, section 8). This is a miss against the estimate,
  not against a limit.
- The tag-table bank queues drop lookups at a sustained two completions per
  cycle to one bank (design review S5); drops are counted and recovered.

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Verilator, Icarus Verilog, Python 3, and Debian's `rumur` for
the Murphi models, and KLayout's Python module (`$PYTHON_EXE`) for the
layout picture. `build/` should be a link to a scratch folder; nothing
there is committed. Detailed routing of the block peaked at 45.7 GB of
memory with 6 threads and took 2 h 57 min (run 5), so on a 48 GB machine it
must run alone, with swap space as a guard. A whole `make signoff` from an
empty `build/` takes about four and a half hours, by the stage times of
runs 4 and 5.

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
| `make clock-report` | insertion delay, skew and the scheduled groups' offsets at SS, TT and FF on the routed block |
| `make clock-measure` | the same on the tree stage, from which the groups' plan is taken |
| `make check-cells` | hold-buffer area, SLVT share and utilization of the final database |
| `make early` | `signoff run --early` on the placed database |
| `make eco` | the repair stage on the routed database (extraction, slew, fanout and hold in both modes), writing the `5_route.odb` that finishing reads |
| `make hold-budget HOLD_RUN="run N"` | hold buffers by mode and path class, their area share and the SLVT share of the final database |
| `make scan-trace` | the chain list against the netlist, cell by cell |
| `make unit-cells` | the synthesized cell count of each unit, for the size plan |
| `make handoff` | the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF per corner, SDC of both modes) and their checks, in `build/handoff` |
| `make layout-picture` | a PNG of the final GDS: signal metals, the M8 and M9 supply straps and the macro outlines |
| `make xcheck-fault`, `scan-sim-fault`, `scan-trace-fault`, `check-floorplan-fault`, `clock-report-fault`, `check-cells-fault`, `hold-budget-fault`, `handoff-fault` | each own check on a broken input, which it must fail |

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the register-file macros and the clock gate cell |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model and trace decoder, and the Murphi models |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | synthesis script, flow settings, and the floorplan, pin, grid, scan, clock tree and shift-step scripts |
| `scripts/` | the floorplan and scan check, the clock report and its plan, the cell check, the hold budget, the unit count, the layout picture, and the hand-off views' writers and checks |
| `signoff/` | sign-off configuration, the specification's locked limits, pending items |
| `doc/` | specification, interface specification, review table, integration notes |
| `tests/` | model tests, four-state and scan benches, fault cases |
| `runs/` | run table, run records and the sign-off record |
