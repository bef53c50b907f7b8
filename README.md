# Jonkoping-ULM

Jonkoping-ULM is the unified local memory of one quarter of a GPU compute
unit. It serves 16 lanes from a pool of sixteen 128x64 two-port SRAM banks
(`fakeregfile_128x64`, 16 KB), which is divided among registers, shared
memory and an L1 cache each time a workgroup is dispatched. Around the pool
sit a segment allocator with compaction, per-lane address remapping, the
bank arbiter and request crossbar, the return crossbar, and the cache tags
with their fill path. The block is built flat in ASAP7 as level `ulm`, with
one clock `clk` at 1.067 GHz (937 ps) and the modes `func` and `shift`.

**The block is not signed off.** The second pass took the design through
scan, the clock tree, hold repair and one round of detailed routing to a
GDS, and the whole sign-off run was made on that routed database. Routing
is not clean (300,039 router violations after its first round), and
setup, the clock tree and IR drop miss their targets (see below and
`signoff/pending`).

![ulm after routing](runs/ulm_route.png)

The picture is the routed GDS of the second pass: the row of eight facing
bank pairs north of centre, with the channels between them blocked, and
the standard cells around it.

## Targets and results

The RTL is that of commit `3af43b2`. The layout figures come from the
second pass, `make signoff` on commit `54e5034`, and the second whole
sign-off run and the own checks on its routed database, with the pending
list and the hold report of the commit that adds runs/second_pass.rst. The
bench figures come from `make test` on `3af43b2` and from that sign-off
run. Timing is at SS (0.63 V, 100 C), TT and FF with 5% OCV and the
specification's uncertainty, on parasitics extracted from the routed
database.

| target | specification | measured | status | run |
| --- | --- | --- | --- | --- |
| sustained mix (cycles per mix) | 2.0 at most | 2.00 | met on RTL | bench `test=workload` |
| conflict-free register read latency | 7 cycles at most | 5 in every run | met on RTL | bench, every run |
| bench coverage | 90% of lines and branches | 99.4% of lines, 99.0% of branches | met | `make test` |
| bench mutants | 85% of all, 70% in control | 29 of 30, 19 of 20; two survivors argued equivalent | met | `make test` |
| starting utilization | 48% | 47.99% (scan netlist and macros over the core) | met | `make floorplan-check` |
| outline | 2:1, long edges north and south | die 253.260 x 126.630 um, core 251.100 x 124.470 um | met (moved by the RTL change, see RTL freeze) | `make floorplan-check` |
| SLVT share | 25% of cells at most | 13.5% in the routed database | met | `make floorplan-check` |
| scan | every flop on one of 32 chains | 10,134 flops, 32 chains of 314 to 318, shifted through in simulation | met | `make floorplan-check`, `make scan-sim` |
| reset, four-state | no control output unknown after reset, tag valid bits cleared by a reset in mid-traffic | 15 outputs, 46 checks, all pass (synthesized netlist) | met | `make xreset-sim` |
| gate-level simulation | every bench run from every start | passes on the synthesized and the final netlist | met | `signoff run` |
| clock insertion and skew | 350 ps and 80 ps at most, both modes | SS 393.8 ps and 115.0 ps, FF 286.6 ps and 100.9 ps | **missed** | `make clock-report` |
| setup at SS | met | -159.8 ps, 2,833 of 23,100 endpoints (met at TT and FF) | **missed** | `signoff run` |
| hold | met at SS and FF, both modes; hold buffers under 10% of cell area | -5.0 ps at FF, 15 endpoints; 7,902 buffers, 4.47% of cell area | **missed** | `signoff run`, `make hold-report` |
| cells as placed | about 50,000 | 96,174 in the routed database | **missed** | `make floorplan-check` |
| routing | no overflow, DRC clean | 57,552 global overflows; 300,039 violations after detailed routing's first round | **missed** | runs/second_pass.rst |
| DRC, LVS | clean | DRC 7,137 violations in 68 of 338 windows; LVS 2,814 shorts | **missed** | `signoff run` |
| static IR drop | 2% per rail, 1.8 mW a macro | 7.83% VDD, 7.77% VSS, with 8.0 mW a bank (see the open list) | **missed** | `signoff run` |
| equivalence, crossings, RTL lint, structure | pass | pass | met | `signoff run` |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 22 checks passed, 7 open, 5 not applicable | **open** | `make signoff` |

The whole sign-off run on the routed database (`make signoff`, second
run, with `signoff/pending` as committed here) ended `SIGNOFF OPEN ulm (not
signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks,
electrical; not applicable: frozen, antenna, rebuilt, levels, faults`.
Every open check has its row and figure in `signoff/pending`, as do the
project's own clock report, hold report and cell count.

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`), two
Murphi models (`make model`, `doc/models.rst`) and their five
counterexamples as directed bench tests, the full-size RTL with
`TAG_ENTRIES` = 32, the self-checking testbench with its twelve runs and
reference model, coverage and mutants in CI, the constraints of both modes,
scan insertion and stitching of 32 chains, the clock tree with the bank
clock pins joined after it, hold repair, the flow's stages to GDS
(`make final`) and the whole sign-off run with the project's own scripts
(`make signoff`).

Open, in the order we expect to take them:

- Routing. The design does not route at the planned utilization. Global
  routing at a 10% layer adjustment leaves 57,552 gcell overflows, mostly
  on the horizontal layers, in the north band over pairs 0 to 4 (bank read
  data), along the south edge at the LSU pins and in the west half of the
  south band, while M7 is under a fifth used. Detailed routing stops after
  its first round (62 minutes), which leaves 300,039 violations, and the
  LVS shorts and DRC markers come from them. Lower placement density helped
  global routing a little (135,639 to 120,654 overflows at the stricter
  judging adjustment), padding did not (runs/second_pass.rst,
  runs/congestion.rst).
- Setup at SS, -159.8 ps. The worst paths are clock gate enables (the
  collector port's map gate), as in the first pass.
- The clock tree. Extracted, the insertion is 393.8 ps and the skew 115.0 ps
  at SS. The latest sinks are flops on wide leaf nets (up to 60 um), and
  three banks now land early after the join's refinement
  (runs/second_pass.rst). The sign-off clock check also finds 15 port
  registers up to 57.5 ps from the mean (limit 46.9) and clock slew of
  79.8 ps at TT on 4 flops (limit 60).
- Hold at FF, -5.0 ps on 15 scan inputs of collector input registers.
- IR drop, 7.8%. The sign-off run feeds each rail at its 12 M9 pin shapes
  and gives each bank 6.2 mW from its Liberty plus the 1.8 mW of the
  specification's limits file, 8.0 mW in all. The requirements plan 1.8 mW a macro, so the limits file adds the
  planned power on top of the Liberty's instead of standing for it. This
  stays listed until the limit is corrected, and the grid is not yet
  judged at 1.8 mW a bank.
- Electrical: 576 pins over the slew limit at SS (worst 505 ps against 320).
- Cell count (review finding R10): 96,174 against about 50,000 planned.
- `scan_en` is driven through a chain of about 70 buffers (3.1 ns). Neither
  sign-off mode times it, so the tester must allow for it.
- Two surviving mutants (the clock gates' registered reset, inverted or
  tied off) are argued equivalent in `doc/design_review.rst`, because no
  flop behind a gate has a reset. No tool has confirmed the argument.
- No ECO stage exists yet, and the hand-off views (LEF, Liberty with clock
  latency at every port, pin order) are not built.

## RTL freeze

The RTL was frozen at commit `e1b75b3`. The outline that it gave at 48%
starting utilization was a die of 252.720 x 126.360 um (31,934 um2) with a
core of 250.560 x 124.200 um (31,120 um2). Later RTL changes need a reason
from a report, a review or a failing test. One has been made since:

| commit | change | reason |
| --- | --- | --- |
| `3af43b2` | bank ports held off while `rst_n` is low | gate-level simulation from an all-ones start: both ports of a bank enabled on one row at the first edge, before reset acted |

The flow derives the outline from the synthesized area at 48%, so that
change moved it to a die of 253.260 x 126.630 um (32,070 um2) and a core of
251.100 x 124.470 um (31,254 um2), still at 47.99%. The outline is not yet
fixed in the flow.

The specification's limits file sets `cells = 100000`, twice the planned
size, which lets the size check pass at up to 150,000 synthesized cells.
The requirements plan about 50,000 cells, so the project holds itself to
that by its own count, and the difference stays listed here until the limit
is corrected.

## Use

| command | what it does |
| --- | --- |
| `make test` | the test command: `signoff run signoff/ulm.toml --only lock,design,bench,coverage,mutants`, then the count of bench runs passed and failed |
| `make mutants`, `make coverage` | the sign-off command's mutant and coverage checks of the bench |
| `make flow-ci` | synthesis, floorplan with scan flops, power grid and global placement with the chains stitched, the flow's own checks and `signoff run --early` |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stage by stage to GDS; each stage is redone when the contents of its inputs change |
| `make signoff` | `make final`, then the whole `signoff run` and the project's own scripts below; about three hours on 15 cores, outside CI. `RECORD=--record` writes the run's figures to `runs/signoff.csv` |
| `make floorplan-check` | holds a placed or routed database to the floorplan and scan targets (outline, utilization, bank row, keep-outs, pins, layers, Vt mix, chains) |
| `make clock-report`, `make hold-report` | arrival at every flop and bank clock pin, and hold with the hold buffers' area, in both modes at SS and FF |
| `make scan-sim`, `make xreset-sim` | the scan shift simulation through all 32 chains, and the four-state reset simulation in Icarus; each has a `-fails` target that shows it failing on a broken netlist |
| `make model` | both Murphi models (needs the Debian package `rumur`; not part of CI) |

`.ci/run` runs `make test` and `make flow-ci` and took 15 minutes
on 15 cores, from an empty build folder (commit `992a719`). Build results go to `build/`,
which can be a link to a cache folder.

## Tools

The project needs, on the machine: `signoff` (the sign-off command; only
its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and, for `make model`, rumur. Nothing is fetched
from elsewhere.
