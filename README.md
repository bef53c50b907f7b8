# Jonkoping-ULM

Jonkoping-ULM is the unified local memory of one quarter of a GPU compute
unit. It serves 16 lanes from a pool of sixteen 128x64 two-port SRAM banks
(`fakeregfile_128x64`, 16 KB), which is divided among registers, shared
memory and an L1 cache each time a workgroup is dispatched. Around the pool
sit a segment allocator with compaction, per-lane address remapping, the
bank arbiter and request crossbar, the return crossbar, and the cache tags
with their fill path. The block is built flat in ASAP7 as level `ulm`, with
one clock `clk` at 1.067 GHz (937 ps) and the modes `func` and `shift`.

**Release 1.0 is commit `5c9716e`, and it is not signed off.** Its
release run is `make signoff` from a clean clone of that commit with the
ECO stage passed over (`ULM_ECO_SKIP`, see below), and `signoff` ends
`SIGNOFF FAIL ulm (not signed off)`. The release database is the first
whose detailed routing ended with no violation, and the sign-off command
finds routing, DRC and LVS clean in it. Setup at SS misses by 682.9 ps,
and a fault of the `scan_en` tree stopped every check that reads the final
netlist. Both are explained below and in runs/fifth_pass.rst, which
records the run.

![ulm, release 1.0 GDS](runs/ulm_route.png)

The picture is the release GDS (`make route-picture`, scaled): the bank
row of 16 macros in the north half, standard cells around it.

## Targets and results

Figures marked "release" come from the release run on commit `5c9716e`
(runs/fifth_pass.rst): the whole `signoff run` on the routed database with
extracted parasitics, then the project's own checks and the views. Bench
figures come from the same sign-off run. Timing is at SS (0.63 V, 100 C),
TT and FF with 5% OCV and the specification's uncertainty.

| target | specification | measured | status | run |
| --- | --- | --- | --- | --- |
| sustained mix (cycles per mix) | 2.0 at most | 2.00 | met | release, bench `test=workload` |
| conflict-free register read latency | 7 cycles at most | 5 in every run | met | release, bench |
| bench | every run passes | all 12 runs pass (15 of 15 items) | met | release, `signoff` bench |
| bench coverage | 90% of lines and branches | 99.35% of lines, 98.99% of branches | met | release, `signoff` coverage |
| bench mutants | 85% of all, 70% in control | 29 of 30, 19 of 20; two survivors in the clock gates, argued equivalent | met | release, `signoff` mutants |
| outline | frozen die 253.260 x 126.630 um (32,070.3 um2) | as frozen | met | release, `make floorplan-check` |
| scan | every flop on one of 32 chains | 9,091 flops on 32 chains; the shift passes through all 32 chains on a copy of the release netlist with the `scan_en` tree's nets renamed, and the netlist itself does not compile (see below) | **open** | release, `make floorplan-check`, `make scan-sim` |
| reset, four-state | no control output unknown after reset | pass | met | release, `make xreset-sim` |
| cells | about 50,000 in the requirements; the specification plans about 94,000 from the units' own count | 95,075 | **missed** against the requirements | release |
| routing | no overflow, no violation | global route 0 overflows; detailed route 0 violations after 9 rounds (1 h 22 min); the sign-off routing check finds nothing | met | release |
| DRC, LVS | clean | nothing found (DRC on 68 of 338 windows; LVS traces metal to the cells' pins) | met | release, `signoff` drc and lvs |
| setup at SS | met | -682.9 ps, 3,332 of 21,165 endpoints (TT -383.9, FF -238.9) | **missed** | release, `signoff` slack |
| hold | met at SS and FF | FF -13.3 ps on 82 scan inputs (sign-off), -11.1 ps (`make hold-report`); SS +10.4 ps | **missed** | release |
| hold buffers | under 10% of cell area | 11,756 buffers, 7.12% of 12,040.0 um2 | met | release, `make hold-report` |
| clock insertion and skew | 350 ps and 80 ps at most, both modes | SS 309.6 / 92.5 ps; FF 222.9 / 73.2 ps; both modes alike | **missed** (SS skew) | release, `make clock-report` |
| clock pin slew | 60 ps at TT | 68.8 ps on one flop | **missed** | release, `signoff` clocks |
| electrical | Liberty slew and capacitance limits | 2,475 pins over slew at SS, 11 over capacitance | **missed** (no ECO) | release, `signoff` electrical |
| static IR drop | 2% per rail | own analysis at 1.8 mW a bank: VDD 1.55%, VSS 2.06%; the sign-off check did not run (netlist fault) | **missed** (VSS) | release, `make ir-check` |
| `scan_en` latency | stated for the tester | 163.3 to 197.5 ps at SS, 94.0 to 112.0 ps at FF (late) | stated | release, `make clock-report` |
| hand-off views | GDS, LEF, Liberty with clock latency, netlist, SPEF, SDC, pin order | built; LEF check passes; Liberty check misses on scan output setup (20.1 ps at SS, 17.5 ps at FF, tolerance 12 ps) | built, one check missed | release, `make views`, `make views-check` |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL, 13 checks passed | **open** | release, `make signoff` |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`) with its wiring budget and the
block's own cell count, the interface (`doc/interface.rst`), the review
table (`doc/design_review.rst`), two Murphi models (`make model`), the
full-size RTL, the self-checking testbench with its runs, coverage and
mutants in CI, the constraints of both modes, scan with 32 chains, the
frozen outline, routing (clean global and detailed routes, and clean DRC
and LVS in the sign-off run), the flow's stages to GDS with an ECO stage,
the hand-off views with their read-back checks, the pin order
(`doc/pin_order.txt`), the integration notes (`doc/integration.rst`) and
the clock and hold report summaries (`runs/clock_report/`,
`runs/hold_report/`, release database).

Open, in the order we expect to take them (signoff/pending lists each
with its figure):

- The `scan_en` tree named each net as the buffer that drives it, which a
  Verilog netlist cannot hold, and left its buffers' supply pins
  unconnected. In the release run this stopped the sign-off checks rtl,
  structure, crossings, equiv, power, ir and the final netlist's gate
  simulation, and failed grid and parasitics. Fixed in `flow/scan_tree.tcl`
  after the release (`8af2217`) and checked at placement; not yet through
  a whole run.
- Setup: -682.9 ps at SS. Global routing with M2 held back at 50% (which
  made detailed routing converge) detoured the LSU grant's long nets. With
  `-resistance_aware` the same global route estimates -88.4 ps; this is in
  the flow since `5f8d175` and has not yet been through detailed routing.
  The remaining miss is at its cause in the RTL: the LSU grant crosses the
  south band twice in one cycle into the LSU access gate and the banks'
  write data (runs/fifth_pass.rst).
- The ECO stage: its incremental global route after 6,204 repaired cells
  had not ended after 1 h 38 min, so the release passed it over
  (`ULM_ECO_SKIP`). Without it, hold at FF (-13.3 ps), slew (2,475 pins)
  and capacitance (11 pins) stay unrepaired.
- Clock skew at SS (92.5 ps against 80) and one clock pin's slew at TT.
- IR drop on VSS: 2.06% by the project's own analysis at 1.8 mW a bank;
  the sign-off check must run on a readable netlist.
- The chain checker of `make scan-sim` stopped on the netlist's `assign`
  statements in the release run; it reads them since `9765522`. The
  release netlist then does not compile in Icarus (the `scan_en` tree's
  names), and a copy with those nets renamed passes the shift through all
  32 chains (`make scan-sim SCAN_NETLIST=...`; runs/fifth_pass.rst).
- The Liberty view's scan output setup misses the read-back check's
  tolerance (20.1 ps at SS).
- `runs/signoff.csv` holds the second pass's figures (the record check
  fails).
- Cells: 95,075 against the requirements' 50,000 (specification, Cells).
- Two surviving mutants in the clock gate wrapper are argued equivalent
  (`doc/design_review.rst`).

The commits after `5c9716e` change the flow (`8af2217`, `5f8d175`) and
the records; the release's figures are from `5c9716e`.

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
| `make signoff "ULM_ECO_SKIP=reason"` | the same with the ECO stage passing the routed database on unrepaired, the reason printed and hashed into the stage's key; the release run used it (routing at 14 threads, the stages after it at 8) |
| `make route-picture` | the picture of the final GDS, `build/flow/ulm_route.png` |
| `make views`, `make views-check`, `make views-check-fails` | the hand-off views from the routed database, their read-back checks, and each check failing on a damaged copy |
| `make floorplan-check` | holds a placed or routed database to the frozen outline and the floorplan and scan targets |
| `make clock-report`, `make hold-report` | arrival at every flop and bank clock pin, and hold with the hold buffers' area, in both modes at SS and FF, with summaries in `runs/` |
| `make ir-check` | the project's own static IR analysis at the requirements' 1.8 mW a bank |
| `make scan-sim`, `make xreset-sim` | the scan shift simulation through all 32 chains, and the four-state reset simulation in Icarus; each has a `-fails` target |
| `make model` | both Murphi models (needs the Debian package `rumur`; not part of CI) |

`.ci/run` runs `make test` and `make flow-ci`, and passed in 14 minutes on 15 cores
from an empty build folder (commit `25ed3aa`, 13 min 49 s). Build results go
to `build/`, which can be a link to a cache folder.

## Tools

The project needs, on the machine: `signoff` (the sign-off command; only
its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and, for `make model`, rumur. Nothing is fetched
from elsewhere.
