# Jonkoping-ULM

Jonkoping-ULM is the unified local memory of one quarter of a GPU compute
unit. It serves 16 lanes from a pool of sixteen 128x64 two-port SRAM banks
(`fakeregfile_128x64`, 16 KB), which is divided among registers, shared
memory and an L1 cache each time a workgroup is dispatched. Around the pool
sit a segment allocator with compaction, per-lane address remapping, the
bank arbiter and request crossbar, the return crossbar, and the cache tags
with their fill path. The block is built flat in ASAP7 as level `ulm`, with
one clock `clk` at 1.067 GHz (937 ps) and the modes `func` and `shift`.

**The tenth pass is signed off: `SIGNOFF PASS ulm`, 28 checks passed**
(runs/tenth_pass.rst, `make signoff` at `df3256f`). It is the ninth pass's
routed database (the RTL of `e667036`, laid out from synthesis with two
ECO rounds, runs/ninth_pass.rst) with one more flow stage, `vt`, which
gives 150 cells on the slowest setup paths their SLVT flavor. The flavors
share outline, pins and obstructions, so no cell moved and no wire was
drawn again. Setup at SS went from -13.7 ps on 11 endpoints to +1.5 ps;
hold, slew, capacitance, power and static IR drop pass as before.
**Release 1.1 is commit `a5a2ad7`**: `signoff run --release` at that
commit on the tenth pass's database gives `SIGNOFF PASS ulm` with 29
checks passed (35 min 12 s at 8 jobs), and the hand-off views and
`doc/integration.rst` are the tenth pass's. Release 1.0 (commit `5c9716e`,
runs/fifth_pass.rst) was not signed off.

![ulm, tenth pass GDS](runs/ulm_route.png)

The picture is the GDS of the tenth pass (`make route-picture`, scaled):
the bank row of 16 macros in the north half, standard cells around it.

## Targets and results

Figures come from the whole `signoff run` on each routed database with
extracted parasitics, then the project's own checks. Bench figures come
from the same sign-off runs. Timing is at SS (0.63 V, 100 C), TT and FF
with 5% OCV and the specification's uncertainty.

| target | specification | ninth pass, `e667036` laid out, sign-off run at `56b1d3d` | tenth pass, the ninth with the `vt` stage, sign-off run at `df3256f` | status |
| --- | --- | --- | --- | --- |
| sustained mix (cycles per mix) | 2.0 at most | 2.00 | 2.00 | met (bench `test=workload`) |
| conflict-free register read latency | 7 cycles at most | 5 in every run | 5 in every run | met |
| bench | every run passes | 12 runs, 15 of 15 items, with the configure cases in `test=model_cache` | 12 runs, 15 of 15 items | met |
| bench coverage | 90% of lines and branches | 99.36% / 99.00% | 99.36% / 99.00% | met |
| bench mutants | 85% of all, 70% in control | 30 of 30 and 20 of 20 (with the extra bench; 96.7% and 95.0% by the design's own bench) | 30 of 30 and 20 of 20 (with the extra bench); 96.7% and 95.0% by the design's own bench in the release run | met |
| outline | frozen die 253.260 x 126.630 um (32,070.3 um2) | as frozen | as frozen | met (`make floorplan-check`) |
| SLVT share | at most 25% of cells | 15,354 of 97,941 cells (15.7%) | 15,504 of 97,941 cells (15.8%) | met (`make floorplan-check`) |
| scan | every flop on one of 32 chains, shift passes | 9,523 flops on 32 chains; `make scan-sim` passes on the final netlist | 9,523 flops on 32 chains of 297 or 298; `make scan-sim` passes on the final netlist | met |
| reset, four-state | no control output unknown after reset | pass (15 control outputs, 46 checks) | pass (15 control outputs, 46 checks) | met (`make xreset-sim`) |
| cells | about 50,000 in the requirements; the specification plans about 94,000 from the units' own count; the limit's ceiling 100,000 | 97,941 placed (74,545 cells with 9,524 flops in synthesis) | 97,941 placed (the same cells) | about the specification's plan, under the ceiling; **missed** against the requirements' 50,000 |
| routing | no overflow, no violation | global route 0 overflows (14.6 min with its repair); detailed route 0 violations after 8 rounds (53 min); each ECO round's route of every net 0 (9 rounds each) | the ninth pass's route, unchanged by the `vt` stage (every routed net's wire checked against the one read) | met; sign-off routing, DRC and LVS pass |
| setup at SS | met | **-13.7 ps**, 11 of 21,984 endpoints, 80.1 ps in all (LSU line pick); TT +103.9, FF +149.5 | +1.5 ps (`lsu_req_valid` to an LSU clock gate's enable); the line pick +11.6 ps by the stage's view; TT +103.9, FF +149.5 | met |
| hold | met at SS and FF | FF +8.1 ps, TT +16.6, SS +24.5 (sign-off, both modes); `make hold-report` FF +8.1 ps, SS +18.7 ps | FF +8.1 ps, TT +16.6, SS +24.5 (sign-off, both modes); `make hold-report` in the functional mode FF +8.1 ps, SS +24.5 ps, now equal to sign-off; in shift, with `scan_en` freed, FF +6.5 ps and SS +17.7 ps on L2 fill inputs | met |
| hold buffers | under 10% of cell area | 15,308, 8.78% of 12,705.7 um2 | 15,308, 8.78% of 12,705.7 um2 | met |
| clock insertion and skew | 350 ps and 80 ps at most, both modes | SS 262.0 / 56.3 ps; FF 180.9 / 42.9 ps (flops; banks within them) | SS 262.0 / 56.3 ps; FF 180.9 / 42.9 ps (flops; banks within them) | met (`make clock-report`) |
| clock pin slew, port register skew | 60 ps at TT; the limit's skew | 43.3 ps; 21.5 ps | 43.3 ps; 21.5 ps | met (`signoff` clocks) |
| electrical | Liberty slew and capacitance limits; a buffer at each port | no slew or capacitance violation at any corner (worst SS slew 0.296 ns against 0.320); port buffers pass | the same | met |
| power | reported at the workload | 134.2 mW at TT on `test=workload`: the banks 97.0 mW by their Liberty, the cells 37.2 mW (clock 9.0 mW, leakage 2.4 mW) | 134.2 mW at TT on `test=workload` | reported (`signoff` power) |
| static IR drop | 2% per rail taking 1.8 mW a bank | sign-off, each bank at its Liberty power: VDD 1.26%, VSS 1.77%; own analysis at 1.8 mW a bank with the cells at the sign-off power: VDD 1.56%, VSS 1.59% | sign-off: VDD 1.26%, VSS 1.77%; own analysis at 1.8 mW a bank with the cells at the sign-off power: VDD 1.56%, VSS 1.59% | met (`signoff` ir) |
| `scan_en` latency | stated for the tester | 278.4 to 373.9 ps at SS (late), 167.7 to 256.9 ps at FF (late), runs/clock_report | 278.4 to 373.9 ps at SS (late), 167.7 to 256.9 ps at FF (late), runs/clock_report | stated (`make clock-report`) |
| hand-off views | GDS, LEF, Liberty with clock latency, netlist, SPEF, SDC, pin order | not built from this run | built; `make views-check` passes (LEF; Liberty at SS and FF within the 12 ps tolerance) and `make views-check-fails` shows each check failing on a damaged copy | met |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 passed, none failed; open: slack | **SIGNOFF PASS**, 28 passed | **met** |

The `vt` stage times one corner a session with parasitics extracted from
the route, read before the SDC as at sign-off, and its view of the ninth
pass's database equalled sign-off's (setup -13.7 ps on 11 endpoints and
80.1 ps in all at SS, hold +24.5 ps at SS and +8.1 ps at FF). A first
trial that extracted inside the session that writes the database lost
the detailed router's patches and failed drc, lvs and routing at sign-off
(runs/tenth_pass.rst).

## What is closed and what is open

Closed: the specification (`doc/spec.rst`) with its wiring budget and the
block's own cell count, the interface (`doc/interface.rst`), the review
table (`doc/design_review.rst`), two Murphi models (`make model`), the
full-size RTL, the self-checking testbench with its runs, coverage and
mutants in CI, the constraints of both modes, scan with 32 chains, a port
buffer at every scan output and the shift simulation on the final netlist,
the frozen outline, routing (clean global and detailed routes, and clean
routing, DRC and LVS in the sign-off run), the clock tree (insertion, skew,
pin slew and port skew), the flow's stages to GDS with two ECO rounds that
repair hold, setup and slew on the routed database and the `vt` stage,
setup and hold at SS, TT and FF in both modes, slew and capacitance, the
sign-off power and static IR drop checks, the hand-off views with their
read-back checks, the pin order (`doc/pin_order.txt`), and the clock and
hold report summaries (`runs/clock_report/`, `runs/hold_report/`); all
from the tenth pass.

Open, in the order we expect to take them (signoff/pending lists the
project's own row):

- Cells: 97,941 against the requirements' 50,000 (specification, Cells).
- The worst setup path is `lsu_req_valid` to the LSU address clock gates'
  enable, +1.5 ps at SS, and its path is all SLVT already.
- The ECO rounds (`flow/eco.tcl`) read the SDC before the parasitics, the
  order in which the `vt` stage's first trial read a port path 10.8 ps
  better than sign-off. Changing it changes the ECO stages' inputs, so it
  waits for the next layout.
- The hold report's shift mode, which frees `scan_en`, reads below
  sign-off on L2 fill data inputs (FF +6.5 ps against +8.1 ps); the reason
  was not looked into (runs/tenth_pass.rst).
- The two clock gate mutants survive the design's own bench, which is what
  counts at a release; the extra bench's check kills both
  (`doc/design_review.rst`).

## RTL freeze

The RTL was frozen at commit `e1b75b3`, and the outline at 48% from the
freeze netlist is now fixed in the flow (die 253.260 x 126.630 um, core
from 1.080 um to 252.180 x 125.550 um). Later RTL changes need a reason
from a report, a review or a failing test:

| commit | change | reason |
| --- | --- | --- |
| `3af43b2` | bank ports held off while `rst_n` is low | gate-level simulation from an all-ones start |
| `73670ff` | fill buffer of one line; LSU return select in the order of the bank row | the message model never used the second line; the flat select crossed the row several times a bit (runs/wiring.rst) |
| `64b9741` | request crossbar: the LSU is the default source of each bank's write row, half mask and data and of its read row, so its grant selects no data bit | the release run's worst setup paths (-682.9 ps at SS) ran through the LSU grant into all 1,024 write data selects (review finding L7, runs/fifth_pass.rst) |
| `9bbc43b` | LSU return word selects decoded in P3 and registered one-hot; the LSU access and store data fields load whenever the access register is free and a request is at the head | the sixth pass's worst setup paths: the return select decode across three long wires (-125.1 ps at SS) and the access gates' enables behind the sequencer's next-state logic (-92.8 ps at the tree step) (review finding L8, runs/sixth_pass.rst) |
| `e667036` | a configure packet completes once no cache entry at or above the new limit is pending (state `D_CONFIG_WAIT` in `ulm_alloc`) | the bench's directed case `configure_shrink_pending` failed: a configure of limit 2 completed while entry 6 waited for its fill (specification, Invalidate, shrink and growth) |

## Use

| command | what it does |
| --- | --- |
| `make test` | the test command: `signoff run signoff/ulm.toml --only lock,design,bench,coverage,mutants`, then the count of bench runs passed and failed |
| `make mutants`, `make coverage` | the sign-off command's mutant and coverage checks of the bench |
| `make flow-ci` | synthesis, floorplan with scan flops, power grid and global placement with the chains stitched, the flow's own checks and `signoff run --early` |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make eco2`, `make vt`, `make final` | the flow stage by stage to GDS, with two ECO rounds on the routed database and a threshold-voltage ECO that changes no wire (`flow/vt_swap.tcl`); each stage is redone when the contents of its inputs change |
| `make grt-probe` | one global route of `3_place.odb` with its congestion picture, to judge a placement |
| `make signoff` | `make final`, then the whole `signoff run` and the project's own scripts; hours on 15 cores, outside CI. `RECORD=--record` writes the run's figures to `runs/signoff.csv` |
| `make signoff "ULM_ECO_SKIP=reason"` | the same with the ECO stage passing the routed database on unrepaired, the reason printed and hashed into the stage's key; the release run and run 6a used it |
| `make route-picture` | the picture of the final GDS, `build/flow/ulm_route.png` |
| `make views`, `make views-check`, `make views-check-fails` | the hand-off views from the routed database, their read-back checks, and each check failing on a damaged copy |
| `make floorplan-check` | holds a placed or routed database to the frozen outline and the floorplan and scan targets |
| `make clock-report`, `make hold-report` | arrival at every flop and bank clock pin, and hold with the hold buffers' area, in both modes at SS and FF, with summaries in `runs/` |
| `make ir-check` | the project's own static IR analysis at the requirements' 1.8 mW a bank, with the cells at the power that the whole sign-off run's power check measured (`IR_CELL_MW` overrides it) |
| `make scan-sim`, `make xreset-sim` | the scan shift simulation through all 32 chains, and the four-state reset simulation in Icarus; each has a `-fails` target |
| `make model` | both Murphi models (needs the Debian package `rumur`; not part of CI) |

`.ci/run` runs `make test` and `make flow-ci`, and passed on a clean
clone of `b32c31d` with an empty HOME in 13 min 29 s on 15 cores. Build results go to
`build/`, which can be a link to a cache folder.

## Tools

The project needs, on the machine: `signoff` (the sign-off command; only
its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and, for `make model`, rumur. Nothing is fetched
from elsewhere.
