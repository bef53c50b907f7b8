# Jonkoping-ULM

Jonkoping-ULM is the unified local memory of one quarter of a GPU compute
unit. It serves 16 lanes from a pool of sixteen 128x64 two-port SRAM banks
(`fakeregfile_128x64`, 16 KB), which is divided among registers, shared
memory and an L1 cache each time a workgroup is dispatched. Around the pool
sit a segment allocator with compaction, per-lane address remapping, the
bank arbiter and request crossbar, the return crossbar, and the cache tags
with their fill path. The block is built flat in ASAP7 as level `ulm`, with
one clock `clk` at 1.067 GHz (937 ps) and the modes `func` and `shift`.

**The block is not signed off.** The first full pass went through scan,
the clock tree and hold repair, and reached the first round of detailed
routing, which ended with 370,112 violations and wrote no database. The
whole sign-off run was made on the clock tree's database. The design does
not yet route at the planned utilization (see below and `signoff/pending`).

![ulm after placement](runs/ulm_place.png)

The picture is the trial placement: the row of eight facing bank pairs
north of centre, with the channels between them blocked, and the standard
cells around it.

## Targets and results

RTL and bench are those of commit `48bd377` (RTL unchanged since `e1b75b3`);
`make test` ran in `.ci/run` on commit `516ad1b`. The layout figures come
from the first full pass: the flow of commit `556c83d` through the clock
tree, then global routing and one round of detailed routing with the
settings now in `flow/route.mk` (runs/first_pass.rst). The own checks ran
on that pass's `4_cts.odb` with placement parasitics. Timing is at SS
(0.63 V, 100 C) and FF with 5% OCV and the specification's uncertainty.

| target | specification | measured | status | run |
| --- | --- | --- | --- | --- |
| sustained mix (cycles per mix) | 2.0 at most | 2.00 | met on RTL | bench `test=workload` |
| conflict-free register read latency | 7 cycles at most | 5 in every run | met on RTL | bench, every run |
| bench coverage | 90% of lines and branches | 99.4% of lines, 99.0% of branches | met | `make test` |
| bench mutants | 85% of all, 70% in control | 29 of 30, 19 of 20; two survivors argued equivalent | met | `make test` |
| starting utilization | 48% | 47.99% (scan netlist and macros over the core) | met | `make floorplan-check` |
| outline | 2:1, long edges north and south | die 252.720 x 126.360 um, core 250.560 x 124.200 um | met, frozen | `make floorplan-check` |
| SLVT share | 25% of cells at most | 13.8% after the tree and hold repair | met | `make floorplan-check` |
| scan | every flop on one of 32 chains | 10,134 flops, 32 chains of 314 to 318, shifted through in simulation | met | `make floorplan-check`, `make scan-sim` |
| reset, four-state | no control output unknown after reset, tag valid bits cleared by a reset in mid-traffic | 15 outputs, 46 checks, all pass (synthesized netlist) | met | `make xreset-sim` |
| clock insertion and skew | 350 ps and 80 ps at most, both modes | SS 352.1 ps and 70.0 ps, FF 239.9 ps and 52.4 ps (placement parasitics) | **missed** by 2.1 ps | `make clock-report` on `4_cts.odb` |
| hold | met at SS and FF, both modes; hold buffers under 10% of cell area | worst +5.4 ps (FF, func); 9,426 buffers, 5.43% of cell area | met before routing | `make hold-report` on `4_cts.odb` |
| setup at SS | met after routing | -93.6 ps after the tree's repair (flow's view) | **missed** | runs/first_pass.rst |
| cells as placed | about 50,000 | 94,873 after the tree and hold repair | **missed** | `make floorplan-check` |
| routing | no overflow, DRC clean | 53,281 global overflows; 370,112 violations after one detailed round, no routed database | **missed** | runs/congestion.rst |
| static IR drop, DRC, LVS, GDS | within 2%, clean | not reached | open | |
| equivalence, crossings, RTL lint | pass | pass (whole run on `4_cts.odb`) | met | `signoff run` |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 12 checks passed, 17 failed or could not run (each in `signoff/pending`), 5 not applicable | **open** | `signoff run` on `4_cts.odb` |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`), two
Murphi models (`make model`, `doc/models.rst`) and their five
counterexamples as directed bench tests, the full-size RTL with
`TAG_ENTRIES` = 32, the self-checking testbench with its twelve runs and
reference model, coverage and mutants in CI, the constraints of both modes,
scan insertion and stitching of 32 chains, the clock tree with the bank
clock pins joined after it, hold repair, and the flow's stages to GDS
(`make final`) with the whole sign-off run and the project's own scripts
(`make signoff`). Detailed routing has not yet finished on this design, so
`make final` has not yet produced a GDS.

Open, in the order we expect to take them:

- Routing. The design does not route at the planned utilization. Global
  routing at a 10% layer adjustment leaves 53,281 gcell overflows (145,443
  at the platform's 25%), along the bank row's south edge under pairs 0 to
  4, in those pairs' channels and along the LSU edge, and one round of
  detailed routing ended with 370,112 violations and wrote no database
  (runs/congestion.rst, runs/first_pass.rst). Wider channels did not help. The crossbars' cells
  and the bank nets meet under the west half of the row, so the next step
  is their placement there (regions or a revised pair order) before any
  change of outline.
- Setup at SS. After the tree's repair the flow read -93.6 ps. The worst paths are clock gate enables (up to 17
  logic levels, with each gate clocked about 65 ps ahead of its flops), the
  request crossbar's write registers and the L2 inputs into the fill
  buffer's gates.
- The clock tree. Insertion is 352.1 ps at SS against 350, with the spread
  at 70.0 ps, before routing (runs/clock_tree.rst).
- Hold was met before routing with 9,426 buffers (5.43% of cell area); it
  has not been judged on extracted parasitics.
- Gate-level simulation from an all-ones start fails: the bank model's
  same-row check fires at the first clock edge, before reset has acted,
  because the request registers power up with both enables set on row 127.
  Holding the bank enables off while `rst_n` is low is the RTL change this
  report calls for; it was found after the routed run had started and is
  not in the frozen RTL.
- Cell count (review finding R10): 94,873 cells after the tree and hold repair against about 50,000 planned.
- Two surviving mutants (the clock gates' registered reset, inverted or
  tied off) are argued equivalent in `doc/design_review.rst`, because no
  flop behind a gate has a reset. No tool has confirmed the argument.
- No ECO stage exists yet, and the hand-off views (LEF, Liberty with clock
  latency at every port, pin order) are not built.

## RTL freeze

The RTL is frozen at commit `e1b75b3` (files under `rtl/`, unchanged since).
The outline that the frozen RTL gives at 48% starting utilization is a die
of 252.720 x 126.360 um (31,934 um2) with a core of 250.560 x 124.200 um
(31,120 um2), 47.99% starting utilization (scan flops and macros counted).
Later RTL changes need a reason from a report, a review or a failing test.
The first such change is already known: the gate-level simulation fails
from an all-ones start (see `signoff/pending`).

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
| `make signoff` | `make final`, then the whole `signoff run` and the project's own scripts below; hours, outside CI |
| `make floorplan-check` | holds a placed or routed database to the floorplan and scan targets (outline, utilization, bank row, keep-outs, pins, layers, Vt mix, chains) |
| `make clock-report`, `make hold-report` | arrival at every flop and bank clock pin, and hold with the hold buffers' area, in both modes at SS and FF |
| `make scan-sim`, `make xreset-sim` | the scan shift simulation through all 32 chains, and the four-state reset simulation in Icarus; each has a `-fails` target that shows it failing on a broken netlist |
| `make model` | both Murphi models (needs the Debian package `rumur`; not part of CI) |

`.ci/run` runs `make test` and `make flow-ci` and took 18 minutes
on 15 cores, from an empty build folder. Build results go to `build/`,
which can be a link to a cache folder.

## Tools

The project needs, on the machine: `signoff` (the sign-off command; only
its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and, for `make model`, rumur. Nothing is fetched
from elsewhere.
