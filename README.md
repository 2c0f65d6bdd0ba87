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

![Detailed placement of run 2](runs/run02_placement.png)

The block is not signed off. The figures below come from the runs named in
the last column; the run records are in `runs/`. The picture is of run 2,
since no later run has a layout to draw yet.

## RTL freeze

RTL freeze is declared at commit 0c219ba, whose RTL runs 3 and 4 built.
From here on an RTL change needs a reason from a report, a review or a
failing test. The outline is frozen with it, at a 52% starting utilization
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
| core clock, setup at SS | met with extracted parasitics | +1.2 ps after global route, flow's estimate; not yet extracted | run 4 |
| trace and APB clocks, setup at SS | met | met after global route, flow's estimate | run 4 |
| hold, both corners | met | +15.0 ps after global route, flow's estimate | run 4 |
| trace drain under sustained load | 100% | 100.0% | `+test=workload` |
| placed standard cells | about 48,000 | 135,718 after the tree stage | run 4 |
| synthesized cells (R11) | 45,000 planned | 121,849 (141,243 at DICT_DEPTH 16) | run 2 (run 1) |
| DICT_DEPTH | 8 to 32, nearest 48,000 cells | 8 | set after run 1 |
| starting utilization | 52% | 52.1% | run 4, `make check-floorplan` |
| utilization after the tree stage | | 56.25% | run 4 |
| outline | 2:1, long side north | 287.28 x 143.64 um | frozen |
| SLVT share | at most 28% of cells | 7.89% after the tree stage | run 4 |
| hold buffers | under 8% of cell area | 4.85% after the tree stage (12,692 buffers) | run 4 |
| scan chains | 16, balanced within 10% | 16 of 1,210 to 1,211 flops, shift simulation passes on the tree stage's netlist | run 4 |
| core_clk insertion delay at SS | at most 350 ps | 325.2 ps on the tree stage | run 4 |
| skew outside the groups at SS | at most 80 ps | 91.4 ps core_clk, 96.8 ps trace_clk | run 4 |
| group offsets | within 120 ps, and 15 ps of plan | outbound macros 26 ps early, inbound loop 16 ps late at SS; the other two within plan | run 4 |
| global route overflow | none | none | run 4 |
| line and branch coverage | 90% | passed | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, control passed | `signoff --only mutants` |
| routing, DRC, LVS, IR drop, power | as the specification | not measured, no routed database | |

## Status

Done: the interface specification and the block specification, the review
table, the reference model and trace decoder, the two Murphi models of the
tag tracker, the full RTL (frozen), the self-checking testbench with its
twelve runs (all pass, with coverage and mutants in CI), the constraints of
both modes, and the flow through global routing: scan stitching, the clock
trees with the macro clock pins on the register trees, the four scheduled
groups, hold repair in both modes, the scan enable's buffer tree, and a
global route with no overflow. Each own check has been seen to fail on a
broken input: the four-state check on RTL without a reset of trace_valid,
the scan shift simulation on a chain that skips a flop (run 4's tree
stage), the floorplan check on a mirrored macro (run 2), the cell check on
too many SLVT cells and on too much hold-buffer area (run 3's tree stage),
and the clock report on a plan moved 20 ps late, where the outbound loop
group fails and passes on its real plan (run 4's tree stage, by the
commands of `make clock-report-fault` with the tree stage's database in
place of the final one).

Open, each listed in `signoff/pending`:

- Size. The block is 2.8 times the planned 48,000 cells at the smallest
  dictionary depth, above the specification's ceiling of 96,000.
- No routed database yet. Run 3 stopped in detailed routing on FIFO macro
  pins off the M4 tracks (fixed), and run 4's detailed route was killed at
  45.5 GB of memory. The finishing stage, GDS, the clock report on the
  routed block and the whole `make signoff` have therefore not run.
- Clock skew at SS is 91 ps on core_clk and 97 ps on trace_clk against 80,
  and two of the four scheduled groups miss their plan by 16 and 26 ps.
- The tag-table bank queues drop lookups at a sustained two completions per
  cycle to one bank (design review S5); drops are counted and recovered.
- Surviving mutants: three of the 30 over all modules and four in control
  logic, which no current run reaches.
- CI takes about 50 minutes, most of it synthesis and global placement.

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Verilator, Icarus Verilog, Python 3, and Debian's `rumur` for
the Murphi models, and KLayout's Python module (`$PYTHON_EXE`) for the
layout picture. `build/` should be a link to a scratch folder; nothing
there is committed. Detailed routing of the block reached 45.5 GB of
memory with 8 threads in its second iteration before it was killed (run 4),
so it must run alone on a 48 GB machine, if it fits there at all.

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
| `make layout-picture` | a PNG of the signal metals of the final GDS |
| `make xcheck-fault`, `scan-sim-fault`, `check-floorplan-fault`, `clock-report-fault`, `check-cells-fault` | each own check on a broken input, which it must fail |

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the register-file macros and the clock gate cell |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model and trace decoder, and the Murphi models |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | synthesis script, flow settings, and the floorplan, pin, grid, scan, clock tree and shift-step scripts |
| `scripts/` | the floorplan and scan check, the clock report and its plan, the cell check |
| `signoff/` | sign-off configuration, the specification's locked limits, pending items |
| `doc/` | specification, interface specification, review table, integration notes |
| `tests/` | model tests, four-state and scan benches, fault cases |
| `runs/` | run table, run records and the sign-off record |
