# Jonkoping-ULM

Jonkoping-ULM is the unified local memory of one quarter of a GPU compute
unit. It serves 16 lanes from a pool of sixteen 128x64 two-port SRAM banks
(`fakeregfile_128x64`, 16 KB), which is divided among registers, shared
memory and an L1 cache each time a workgroup is dispatched. Around the pool
sit a segment allocator with compaction, per-lane address remapping, the
bank arbiter and request crossbar, the return crossbar, and the cache tags
with their fill path. The block is built flat in ASAP7 as level `ulm`, with
one clock `clk` at 1.067 GHz (937 ps) and the modes `func` and `shift`.

![ulm after placement](runs/ulm_place.png)

The picture is the placed trial database: the row of eight facing bank
pairs north of centre, with the channels between them blocked, and the
standard cells around it.

## Targets and results

The figures come from the runs named in the last column, on the RTL and
bench of commit `4a32128` (bench, coverage and mutants run by `.ci/run` at
commit `1683e40`, placement by `make place flow-report` on the same
checkout). Timing after placement uses ideal clocks and the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty.

| target | specification | measured | status | run |
| --- | --- | --- | --- | --- |
| sustained mix (cycles per mix) | 2.0 at most | 2.00 | met on RTL | bench `test=workload` |
| conflict-free register read latency | 7 cycles at most | 5 (worst over all runs: 7) | met on RTL | bench, every run |
| setup after placement, SS | WNS within 5% of 937 ps (-47 ps) for this stage | -41.2 ps, 1 endpoint (`rst_n` into the allocator) | met for this stage | `make place`, runs/trial_placement.rst |
| cells as placed | about 50,000 | 79,965 placed, 87,162 predicted with tree and hold buffers | **missed** | runs/trial_placement.rst |
| starting utilization | 48% | 48.0% (scan netlist and macros over the core) | met | `make floorplan-check` |
| outline | 2:1, long edges north and south | die 251.1 x 125.6 um, core 248.9 x 123.4 um | met, not frozen | `make floorplan-check` |
| SLVT share | 25% of cells at most | 11.2% after placement | met at placement | `make flow-report` |
| clock tree insertion and skew | 350 ps and 80 ps at most, both modes | not built yet | open | |
| hold buffers | under 10% of cell area | predicted 5,715 buffers at placement, not built | open | |
| static IR drop | 2% per rail | not run | open | |
| routing, DRC, LVS, GDS | clean | not run | open | |
| bench coverage | 90% of lines and branches | 99.2% of lines, 99.0% of branches | met | `make test` |
| bench mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 18 of 20 | met, 3 survivors | `make test` |
| sign-off | SIGNOFF PASS | lock, design, bench, coverage, mutants pass; early run on the placed database passes; layout not built | open | `make test`, `make flow-ci` |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`), two
Murphi models (`make model`, described in `doc/models.rst`), the full-size
RTL with `TAG_ENTRIES` = 32, the self-checking testbench with its ten runs
and reference model, the constraints of both modes, and the flow through
detailed placement on the planned floorplan.

Open, in the order we expect to take them:

- Cell count. The placed design is far over the planned 50,000 cells even
  at 32 tag entries (review finding R10). The crossbars, the LSU sequencer's
  registers and the fill buffer's second line are the main causes.
- Scan insertion and stitching of 32 chains, the clock tree with the macro
  clock pins joined after it, routing, GDS and the first whole sign-off run.
  The clock report and the hold report that the specification asks for come
  with the clock tree.
- Three surviving mutants (a release not waiting for register accesses,
  the LSU's write request held high, and the forced-copy cooldown), each to
  be answered with a better test.
- Model finding F3: a write to a copy's source row in the cycle after the
  copy's read still cancels the copy rather than being merged into its
  write, so a workgroup that writes that row at the wrong phase can hold up
  compaction (doc/models.rst, doc/design_review.rst).
- The reset input: its 470 ps budget leaves one placed path 41 ps short,
  and a register at the west edge is the likely fix.
- The counterexamples of the Murphi models (F1 to F5) as directed bench
  tests; the model page describes each one cycle by cycle.
- RTL freeze: the outline is not fixed yet.

The specification's limits file sets `cells = 100000`, twice the planned
size, which lets the size check pass at up to 150,000 synthesized cells.
The requirements plan about 50,000 cells, so the project holds itself to that by
its own count (runs/trial_placement.rst), and the difference stays listed
here until the limit is corrected.

## Use

| command | what it does |
| --- | --- |
| `make test` | the test command: `signoff run signoff/ulm.toml --only lock,design,bench,coverage,mutants`, then the count of bench runs passed and failed |
| `make mutants`, `make coverage` | the sign-off command's mutant and coverage checks of the bench |
| `make flow-ci` | synthesis, floorplan, power grid and global placement, the flow's own checks and `signoff run --early` |
| `make place`, `make flow-report` | detailed placement and its report with the layout picture |
| `make floorplan-check` | holds the placed database and the flow's settings to the floorplan and scan targets |
| `make model` | both Murphi models (needs the Debian package `rumur`; not part of CI) |

`.ci/run` runs `make test` and `make flow-ci` and took 20 minutes on 15
cores, from an empty build folder. Build results go to `build/`, which can be a link to a cache
folder. Each flow stage is redone when the contents of its inputs change.

## Tools

The project needs, on the machine: `signoff` (the sign-off command; only
its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator,
KLayout and, for `make model`, rumur. Nothing is fetched from elsewhere.
