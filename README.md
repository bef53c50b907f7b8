# Jonkoping-ULM

Jonkoping-ULM is the unified local memory of one quarter of a GPU compute
unit. It serves 16 lanes from a pool of sixteen 128x64 two-port SRAM banks
(`fakeregfile_128x64`, 16 KB), which is divided among registers, shared
memory and an L1 cache each time a workgroup is dispatched. Around the pool
sit a segment allocator with compaction, per-lane address remapping, the
bank arbiter and request crossbar, the return crossbar, and the cache tags
with their fill path. The block is built flat in ASAP7 as level `ulm`, with
one clock `clk` at 1.067 GHz (937 ps) and the modes `func` and `shift`.

**The block is not signed off, and release 1.0 has not been made.** The
last routed database with a GDS is still the second pass's (RTL of
`3af43b2`, 300,039 router violations after one round). The fourth pass
(`make signoff` from a clean clone of `2e9e331`, runs/fourth_pass.rst)
is the first whose global route is clean after the clock tree. Its
detailed routing was converging (115,423 violations after round 0, 1,733
after round 14) when it was stopped for lack of time, so it has no GDS and
no sign-off run.

![ulm after routing](runs/ulm_route.png)

The picture is the routed GDS of the second pass, with the bank row at 81%
of the core height. The third pass moves the row to 87.5%.

## Targets and results

Two sets of figures stand in the table. Layout figures marked "second
pass" come from `make signoff` on commit `54e5034` (RTL `3af43b2`) and the
whole sign-off run on its routed database. Figures marked "third pass"
come from `make grt` on the flow of commits `680c847` to `d485ec6`
(runs/third_pass.rst), with placement parasitics and no extraction.
Bench figures come from `signoff run --only
lock,design,bench,coverage,mutants` on the RTL of `73670ff`. Timing
is at SS (0.63 V, 100 C), TT and FF with 5% OCV and the specification's
uncertainty.

| target | specification | measured | status | run |
| --- | --- | --- | --- | --- |
| sustained mix (cycles per mix) | 2.0 at most | 2.00 | met on RTL | bench `test=workload` |
| conflict-free register read latency | 7 cycles at most | 5 in every run | met on RTL | bench, every run |
| bench coverage | 90% of lines and branches | 99.35% of lines, 98.99% of branches | met | `make test` |
| bench mutants | 85% of all, 70% in control | 29 of 30, 19 of 20; two survivors argued equivalent | met | `make test` |
| outline | frozen die 253.260 x 126.630 um (32,070.3 um2), 2:1 | as frozen, given to the flow as numbers | met | `make floorplan-check` |
| starting utilization | 48% at freeze | 47.99% at freeze; 46.63% with one fill line (reported, not judged) | met | `make floorplan-check` |
| SLVT share | 25% of cells at most | 15.6% in the third pass's placement | met | `make floorplan-check` |
| scan | every flop on one of 32 chains | 9,091 flops on 32 chains (third pass placement); shift simulated through every chain on the second pass | met | `make floorplan-check`, `make scan-sim` |
| reset, four-state | no control output unknown after reset | 15 outputs, 46 checks, all pass (second pass) | met | `make xreset-sim` |
| cells | about 50,000 in the requirements; the specification now plans about 94,000 as routed from the units' own count | 93,886 in the third pass's tree database; 96,174 routed in the second pass | **missed** against the requirements | `make floorplan-check` |
| clock insertion and skew | 350 ps and 80 ps at most, both modes | third pass at the tree step: 274.5 / 51.5 ps at SS, 190.2 / 41.0 ps at FF, both modes (rerun on `bebf3ab`: 287.4 / 67.2 and 201.6 / 52.4); second pass extracted: 393.8 / 115.0 ps at SS | open (not routed) | `make clock-report` |
| setup at SS | met | third pass, placement parasitics: -43.4 ps, 614 endpoints; second pass extracted -159.8 ps | **missed** | `make grt`, `signoff run` |
| hold | met at SS and FF; hold buffers under 10% of cell area | third pass at the tree step: +4.7 ps at FF, 9,589 buffers, 5.84%; second pass -5.0 ps at FF, 4.47% | open | `make hold-report` |
| routing | no overflow, no violation | fourth pass (`2e9e331`): global route 0 overflows at 10% after the tree; detailed routing 1,733 violations after round 14, stopped unfinished | **open** | `make grt`, `make route`, runs/fourth_pass.rst |
| DRC, LVS | clean | second pass: DRC 7,137 in 68 of 338 windows, LVS 2,814 shorts | **missed** | `signoff run` |
| static IR drop | 2% per rail | second pass 7.83% / 7.77% with 8.0 mW a bank; the new grid is measured by the project's own analysis only (third pass rerun on `bebf3ab`, 1.8 mW a bank: 1.93% VDD, 1.99% VSS, within 2%) | **missed** | `signoff run`, `make ir-check` |
| `scan_en` latency | stated for the tester | third pass at the tree step: 0.24 to 0.38 ns at SS, 0.15 to 0.27 ns at FF (placement parasitics) | stated | `make clock-report`, runs/scan_enable.rst |
| hand-off views | GDS, LEF, Liberty with clock latency, netlist, SPEF, SDC, pin order | built and read back on the second pass's database | built, not signed off | `make views`, `make views-check` |
| sign-off | SIGNOFF PASS | second pass: SIGNOFF OPEN, 22 checks passed, 7 open | **open** | `make signoff` |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`) with its wiring budget and the
block's own cell count, the interface (`doc/interface.rst`), the review
table (`doc/design_review.rst`, with a review of the changed plan and the
layout findings), two Murphi models (`make model`), the full-size RTL with
`TAG_ENTRIES` = 32 and a fill buffer of one line, the self-checking
testbench with its twelve runs, coverage and mutants in CI, the
constraints of both modes, scan with 32 chains and a designed `scan_en`
tree, the frozen outline, the flow's stages to GDS with an ECO stage, the hand-off views with their read-back checks
(`make views`, `make views-check`), the pin order (`doc/pin_order.txt`),
the integration notes (`doc/integration.rst`) and the clock and hold
report summaries (`runs/clock_report/`, `runs/hold_report/`, second pass).

Open, in the order we expect to take them:

- Detailed routing of the fourth pass to its end, then the ECO stage,
  extraction and the sign-off run. Scan chains had been stitched in netlist
  order (runs/scan_order.rst); stitched after global placement, and with
  rerouting rounds, global routing is clean. Setup after the tree is
  -111.3 ps on a clock gate enable of the LSU sequencer's P2 registers, and
  the tree's skew at SS is 85.3 ps (limit 80) on placement parasitics.
- Earlier history of routing: global routing of the placement went from 48,806 overflows
  (second pass) to 13,490 at a 10% layer adjustment, by building the LSU
  return select in the order of the bank row, removing synthesis buffers
  and moving the row north (runs/wiring.rst). What is left lies in the
  south band under pairs 1 and 2, where the LSU lane address registers,
  their compares and the store data broadcast meet, and in the channels of
  pairs 6 and 7. Detailed routing is not started until global routing is
  clear, so the round-0 stop in `flow/route.mk` stays and the third pass
  has no routed database.
- The clock tree meets 350 ps and 80 ps at the tree step of the third pass
  (274.5 and 51.5 ps at SS, placement parasitics), and waits for routing
  and extraction. Setup at the tree step misses by 43.4 ps on the write
  data registers of banks 15 and 9.
- Hold at FF, clock slew and port skew, electrical slew, DRC and LVS are
  judged on the second pass's unfinished route and wait for a routed
  third pass.
- IR drop. The grid over the banks is new (`flow/pdn.tcl`). The sign-off
  check now takes each bank at its Liberty power (about 6.2 mW, above the
  requirements' 1.8 mW); the project's own analysis at 1.8 mW stands in
  where that check fails (1.93% on VDD and 1.99% on VSS on the third pass's rerun at 1.8 mW a bank).
- Cells: about 94,000 as routed against the requirements' 50,000
  (specification, Cells).
- The ECO stage (`make eco`, `flow/eco.tcl`) has run only its first part
  (extraction and slew repair) on the second pass's database.
- The hand-off views and the clock and hold summaries are from the second
  pass's database; release 1.0 waits for a routed third pass.
- Two surviving mutants in the clock gate wrapper are argued equivalent;
  a copy merge sweep over every bank was added to the bench and does not
  kill them (`doc/design_review.rst`).

## RTL freeze

The RTL was frozen at commit `e1b75b3`, and the outline at 48% from the
freeze netlist is now fixed in the flow (die 253.260 x 126.630 um, core
from 1.080 um to 252.180 x 125.550 um). Later RTL changes need a reason
from a report, a review or a failing test:

| commit | change | reason |
| --- | --- | --- |
| `3af43b2` | bank ports held off while `rst_n` is low | gate-level simulation from an all-ones start |
| `73670ff` | fill buffer of one line; LSU return select in the order of the bank row | the message model never used the second line; the flat select crossed the row several times a bit (runs/wiring.rst) |

## Use

| command | what it does |
| --- | --- |
| `make test` | the test command: `signoff run signoff/ulm.toml --only lock,design,bench,coverage,mutants`, then the count of bench runs passed and failed |
| `make mutants`, `make coverage` | the sign-off command's mutant and coverage checks of the bench |
| `make flow-ci` | synthesis, floorplan with scan flops, power grid and global placement with the chains stitched, the flow's own checks and `signoff run --early` |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow stage by stage to GDS; each stage is redone when the contents of its inputs change |
| `make grt-probe` | one global route of `3_place.odb` with its congestion picture, to judge a placement |
| `make signoff` | `make final`, then the whole `signoff run` and the project's own scripts; hours on 15 cores, outside CI. `RECORD=--record` writes the run's figures to `runs/signoff.csv` |
| `make views`, `make views-check`, `make views-check-fails` | the hand-off views from the routed database, their read-back checks, and each check failing on a damaged copy |
| `make floorplan-check` | holds a placed or routed database to the frozen outline and the floorplan and scan targets |
| `make clock-report`, `make hold-report` | arrival at every flop and bank clock pin, and hold with the hold buffers' area, in both modes at SS and FF, with summaries in `runs/` |
| `make ir-check` | the project's own static IR analysis at the requirements' 1.8 mW a bank |
| `make scan-sim`, `make xreset-sim` | the scan shift simulation through all 32 chains, and the four-state reset simulation in Icarus; each has a `-fails` target |
| `make model` | both Murphi models (needs the Debian package `rumur`; not part of CI) |

`.ci/run` runs `make test` and `make flow-ci`, and passed in 14 minutes on 15 cores
from an empty build folder (commit `10dc8f1`, with a detailed route running beside it). Build results go
to `build/`, which can be a link to a cache folder.

## Tools

The project needs, on the machine: `signoff` (the sign-off command; only
its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and, for `make model`, rumur. Nothing is fetched
from elsewhere.
