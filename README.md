# Jonkoping-ULM

Jonkoping-ULM is the unified local memory of one quarter of a GPU compute
unit. It serves 16 lanes from a pool of sixteen 128x64 two-port SRAM banks
(`fakeregfile_128x64`, 16 KB), which is divided among registers, shared
memory and an L1 cache each time a workgroup is dispatched. Around the pool
sit a segment allocator with compaction, per-lane address remapping, the
bank arbiter and request crossbar, the return crossbar, and the cache tags
with their fill path. The block is built flat in ASAP7 as level `ulm`, with
one clock `clk` at 1.067 GHz (937 ps) and the modes `func` and `shift`.

**Release 1.0 is commit `5c9716e`, and it is not signed off** (release
run: runs/fifth_pass.rst, `SIGNOFF FAIL`, 13 checks passed; its hand-off
views and `doc/integration.rst` are that run's). The newest full run is the
**ninth pass** (runs/ninth_pass.rst): the RTL of `e667036`, in which a
configure packet completes only once no cache entry at or above the new
limit is pending, laid out from synthesis with the flow of the eighth pass
(`84761c5`, two ECO rounds) in a clean clone at 14 threads, and checked
by `make signoff` at `56b1d3d`. It is not signed off:
`SIGNOFF OPEN ulm (not signed off)`, 27 checks passed and none
failed, with slack open. Setup at SS misses by 13.7 ps on 11 endpoints.
Hold, slew, capacitance, power and static IR drop pass. The eighth pass
(`84761c5`, runs/eighth_pass.rst) is kept as the column to compare.

![ulm, ninth pass GDS](runs/ulm_route.png)

The picture is the GDS of the ninth pass (`make route-picture`, scaled):
the bank row of 16 macros in the north half, standard cells around it.

## Targets and results

Figures come from the whole `signoff run` on each routed database with
extracted parasitics, then the project's own checks. Bench figures come
from the same sign-off runs. Timing is at SS (0.63 V, 100 C), TT and FF
with 5% OCV and the specification's uncertainty.

| target | specification | eighth pass, `84761c5`, two ECO rounds | ninth pass, `e667036` laid out, signed off at `56b1d3d` | status |
| --- | --- | --- | --- | --- |
| sustained mix (cycles per mix) | 2.0 at most | 2.00 | 2.00 | met (bench `test=workload`) |
| conflict-free register read latency | 7 cycles at most | 5 in every run | 5 in every run | met |
| bench | every run passes | 12 runs, 15 of 15 items | 12 runs, 15 of 15 items, with the configure cases in `test=model_cache` | met |
| bench coverage | 90% of lines and branches | 99.35% / 98.99% | 99.36% / 99.00% | met |
| bench mutants | 85% of all, 70% in control | 100% and 100% (with the extra bench) | 30 of 30 and 20 of 20 (with the extra bench; 96.7% and 95.0% by the design's own bench) | met |
| outline | frozen die 253.260 x 126.630 um (32,070.3 um2) | as frozen | as frozen | met (`make floorplan-check`) |
| SLVT share | at most 25% of cells | -- | 15,354 of 97,941 cells (15.7%) | met (`make floorplan-check`) |
| scan | every flop on one of 32 chains, shift passes | 9,523 flops on 32 chains; `make scan-sim` passes | 9,523 flops on 32 chains; `make scan-sim` passes on the final netlist | met |
| reset, four-state | no control output unknown after reset | pass | pass (15 control outputs, 46 checks) | met (`make xreset-sim`) |
| cells | about 50,000 in the requirements; the specification plans about 94,000 from the units' own count; the limit's ceiling 100,000 | 94,780 placed | 97,941 placed (74,545 cells with 9,524 flops in synthesis) | about the specification's plan, under the ceiling; **missed** against the requirements' 50,000 |
| routing | no overflow, no violation | global route 0 overflows; detailed route 0 violations after 8 rounds; each ECO round's route 0 | global route 0 overflows (14.6 min with its repair); detailed route 0 violations after 8 rounds (53 min); each ECO round's route of every net 0 (9 rounds each) | met; sign-off routing, DRC and LVS pass |
| setup at SS | met | **-8.8 ps**, 7 of 22,001 endpoints (LSU line lookup); TT +79.2, FF +108.5 | **-13.7 ps**, 11 of 21,984 endpoints, 80.1 ps in all (LSU line pick); TT +103.9, FF +149.5 | **missed** |
| hold | met at SS and FF | FF +2.4 ps, TT +6.9, SS +14.6 | FF +8.1 ps, TT +16.6, SS +24.5 (sign-off, both modes); `make hold-report` FF +8.1 ps, SS +18.7 ps | met |
| hold buffers | under 10% of cell area | 14,595, 8.53% of 12,467.0 um2 | 15,308, 8.78% of 12,705.7 um2 | met |
| clock insertion and skew | 350 ps and 80 ps at most, both modes | SS 262.6 / 57.6 ps; FF 179.2 / 41.6 ps | SS 262.0 / 56.3 ps; FF 180.9 / 42.9 ps (flops; banks within them) | met (`make clock-report`) |
| clock pin slew, port register skew | 60 ps at TT; the limit's skew | 36.7 ps; 26.0 ps | 43.3 ps; 21.5 ps | met (`signoff` clocks) |
| electrical | Liberty slew and capacitance limits; a buffer at each port | slew 17 pins at SS (worst 0.354 ns); capacitance and port buffers pass | no slew or capacitance violation at any corner (worst SS slew 0.296 ns against 0.320); port buffers pass | met |
| power | reported at the workload | not run (the limits' `macro_mw = 0.0` stopped the check) | 134.2 mW at TT on `test=workload`: the banks 97.0 mW by their Liberty, the cells 37.2 mW (clock 9.0 mW, leakage 2.4 mW) | reported (`signoff` power) |
| static IR drop | 2% per rail taking 1.8 mW a bank | own analysis at 1.8 mW a bank: VDD 1.53%, VSS 1.66%; the sign-off check did not run | sign-off, each bank at its Liberty power: VDD 1.26%, VSS 1.77%; own analysis at 1.8 mW a bank with the cells at the sign-off power: VDD 1.56%, VSS 1.59% | met (`signoff` ir) |
| `scan_en` latency | stated for the tester | 283.3 to 384.1 ps at SS (late) | 278.4 to 373.9 ps at SS (late), 167.7 to 256.9 ps at FF (late), runs/clock_report | stated (`make clock-report`) |
| hand-off views | GDS, LEF, Liberty with clock latency, netlist, SPEF, SDC, pin order | built; `make views-check` passes | not built from this run | open for this run |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN, 24 passed, none failed | SIGNOFF OPEN, 27 passed, none failed; open: slack | **open** |

The ninth pass changes only the allocator's configure completion, which
adds a wait state and a compare of each tag entry against the limit. The
flow, unchanged, ended 5 ps further from the clock at SS than the eighth
pass, on the LSU line pick that the eighth pass also missed: the first ECO
round repaired it to +10.6 ps by its own view, and its route of every net
left -42.2 ps for the second round.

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
repair hold, setup and slew on the routed database, hold at SS and FF in
both modes, slew and capacitance, the sign-off power and static IR drop
checks, the hand-off view scripts with their read-back checks, the pin
order (`doc/pin_order.txt`), and the clock and hold report summaries
(`runs/clock_report/`, `runs/hold_report/`, from the ninth pass).

Open, in the order we expect to take them (signoff/pending lists each
with its figure):

- Setup at SS, -13.7 ps on 11 endpoints (80.1 ps in all): the LSU's line
  pick (`remaining` to `line_lanes`), limited by logic depth. Each ECO
  round routes every net again, and that moves paths it did not change:
  the first round's repair to +10.6 ps read -42.2 ps after its route.
- Cells: 97,941 against the requirements' 50,000 (specification, Cells).
- The two clock gate mutants survive the design's own bench, which is what
  counts at a release; the extra bench's check kills both
  (`doc/design_review.rst`).
- The hand-off views were not built from the ninth pass, and
  `doc/integration.rst` still gives the release run's figures (clock
  latency, port timing, `scan_en` latency).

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
clone of `25050fe` with an empty HOME in 16 min 16 s on 15 cores, with the
ninth pass's detailed route running beside it. Build results go to
`build/`, which can be a link to a cache folder.

## Tools

The project needs, on the machine: `signoff` (the sign-off command; only
its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and, for `make model`, rumur. Nothing is fetched
from elsewhere.
