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

The block is not signed off, and RTL freeze has not been declared. The
figures below come from the runs named in the last column, on the RTL of
commit 2ed579e for run 2 and of commit 4c00ae1 for the bench; the run
records are in `runs/`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS after placement (trial) | WNS at least -50 ps | -21.8 ps, 17 endpoints | run 2 |
| trace clock, setup at SS after placement (trial) | WNS at least -62 ps | -12.7 ps, 1 endpoint | run 2 |
| APB clock, setup at SS after placement | met | met | run 2 |
| trace drain under sustained load | 100% | 100.0% | `+test=workload` |
| placed standard cells | about 48,000 | 117,757 | run 2 |
| synthesized cells (R11) | 45,000 planned | 121,849 (141,243 at DICT_DEPTH 16) | run 2 (run 1) |
| growth, placed over synthesized | 1.2 planned | 0.97, before tree and hold buffers | run 2 |
| DICT_DEPTH | 8 to 32, nearest 48,000 cells | 8 | set after run 1 |
| starting utilization | 52% | 52.1% | run 2 |
| outline | 2:1, long side north | 287.28 x 143.64 um | run 2 |
| SLVT share | at most 28% of cells | 8.1% | run 2 |
| scan chains | 16, balanced within 10% | 16 of 1,210 to 1,211 flops | run 2 |
| line and branch coverage | 90% | passed | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, control passed | `signoff --only mutants` |
| hold buffers | under 8% of cell area | not measured, no clock tree | |
| insertion delay, skew, group offsets | 350 ps, 80 ps, 120 ps within 15 ps | not measured, no clock tree | |
| static IR drop | 2% per rail | not measured, no routed database | |

## Status

Done: the interface specification and the block specification, the review
table, the reference model and trace decoder, the two Murphi models of the
tag tracker, the full RTL, the self-checking testbench with its twelve runs
(all pass, with coverage and mutants in CI), the constraints of both modes
(early sign-off passes lock, sdc, constrained and exceptions), and the flow
through detailed placement with scan stitching, its placement checks, the
four-state check and the scan shift simulation.

Open, each listed in `signoff/pending`:

- Size. The design is 2.5 times the planned 48,000 cells at the smallest
  dictionary depth (run 2, and the size plan in the specification).
- Clock trees, the tracker's scheduled clock groups, routing, GDS, the
  hand-off views and the full sign-off run have not been started, so
  `make signoff` fails at the layout checks.
- The tag-table bank queues drop lookups at a sustained two completions per
  cycle to one bank (design review S5); drops are counted and recovered.
- Surviving mutants: three of the 30 over all modules and four in control
  logic (tracker queue issue and drop-mark matching, a pointer bit of the
  attribute dictionary's eviction logic, single entries' wrap counts and
  traced bits), which no current run reaches.
- CI takes about 50 minutes, most of it synthesis and global placement of
  about 120,000 cells, against an aim of 20.
- The flow gives no hold repair to shift-mode paths yet, because the
  functional SDC holds scan_en at 0.

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Verilator, Icarus Verilog, Python 3, and Debian's `rumur` for
the Murphi models. `build/` should be a link to a scratch folder; nothing
there is committed.

## Use

The test command, which `.ci/run` calls, is:

    make ci

It runs the reference model's tests, `signoff run` on lock, design, bench and
mutants, the flow through global placement with its checks, the early
sign-off run on the placed database, and the floorplan and scan check.
Other targets:

| target | what it does |
|---|---|
| `make sim`, `make sim-one TEST=name` | the testbench's runs in Verilator |
| `make model` | the Murphi models of the tag tracker (about 5 minutes, outside CI) |
| `make model-test` | the reference model's own tests |
| `make synth`, `make floorplan`, `make place` | the flow, a database saved per stage |
| `make xcheck` | four-state simulation in Icarus: no control output unknown after reset |
| `make scan-sim` | shift simulation through all 16 chains of the stitched netlist |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the register-file macros and the clock gate cell |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model and trace decoder, and the Murphi models |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | synthesis script, flow settings and the floorplan, pin, grid and scan scripts |
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configuration, the specification's locked limits, pending items |
| `doc/` | specification, interface specification, review table, integration notes |
| `tests/` | model tests, four-state and scan benches, fault cases |
| `runs/` | run table and run records |
