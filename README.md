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
**eighth pass** (runs/eighth_pass.rst), run in a clean clone at 14
threads: the seventh pass's RTL (`9bbc43b`) with the flow of `70ee9d3`
from synthesis to the first ECO round, then a second ECO round (`84761c5`).
It is not signed off either: `SIGNOFF OPEN ulm (not signed off)`, 24
checks passed and none failed, with slack, electrical, power and ir open.
Setup at SS misses by 8.8 ps on 7 endpoints, hold is met, and 17 pins are
over the slew limit; power and ir do not run (the command's fault, below).
The seventh pass (`9bbc43b`, runs/seventh_pass.rst) is kept as the column
to compare.

![ulm, eighth pass GDS](runs/ulm_route.png)

The picture is the GDS of the eighth pass (`make route-picture`,
scaled): the bank row of 16 macros in the north half, standard cells
around it.

## Targets and results

Figures come from the whole `signoff run` on each routed database with
extracted parasitics, then the project's own checks. Bench figures come
from the same sign-off runs. Timing is at SS (0.63 V, 100 C), TT and FF
with 5% OCV and the specification's uncertainty.

| target | specification | seventh pass, `9bbc43b`, ECO | eighth pass, `84761c5`, two ECO rounds | status |
| --- | --- | --- | --- | --- |
| sustained mix (cycles per mix) | 2.0 at most | 2.00 | 2.00 | met (bench `test=workload`) |
| conflict-free register read latency | 7 cycles at most | 5 in every run | 5 in every run | met |
| bench | every run passes | 12 runs, 15 of 15 items | the same | met |
| bench coverage | 90% of lines and branches | 99.35% / 98.99% | the same | met |
| bench mutants | 85% of all, 70% in control | 29 of 30, 19 of 20 with the design's own bench; 30 of 30 and 20 of 20 with the extra bench's clock gate check (`75facf8`) | 100% and 100% in the sign-off run (with the extra bench) | met |
| outline | frozen die 253.260 x 126.630 um (32,070.3 um2) | as frozen | as frozen | met (`make floorplan-check`) |
| scan | every flop on one of 32 chains, shift passes | 9,523 flops on 32 chains; `make scan-sim` passes on the final netlist | the same | met |
| reset, four-state | no control output unknown after reset | pass | pass | met (`make xreset-sim`) |
| cells | about 50,000 in the requirements; the specification plans about 94,000 from the units' own count; the limit's ceiling 100,000 | 90,403 placed (64,279 logic cells and 9,524 registers in synthesis) | 94,780 placed (the same netlist) | about the specification's plan, under the ceiling; **missed** against the requirements' 50,000 |
| routing | no overflow, no violation | global route 0 overflows; detailed route 0 violations after 8 rounds; the ECO's route 0 | global route 0 overflows (16.6 min with its repair); detailed route 0 violations after 8 rounds (61.5 min); each ECO round's route of every net 0 (8 and 6 rounds) | met; sign-off routing, DRC and LVS pass |
| setup at SS | met | **-77.0 ps**, 177 of 21,996 endpoints (LSU address input into the lane compares); TT +74.4, FF +113.1 | **-8.8 ps**, 7 of 22,001 endpoints, 32.6 ps in all (LSU line lookup); TT +79.2, FF +108.5 | **missed** |
| hold | met at SS and FF | FF -0.3 ps on one scan input; SS +15.1 | FF +2.4 ps, TT +6.9, SS +14.6 (sign-off); `make hold-report` FF +3.6, SS +13.7 | met |
| hold buffers | under 10% of cell area | 13,312, 8.20% of 11,838.5 um2 | 14,595, 8.53% of 12,467.0 um2 | met |
| clock insertion and skew | 350 ps and 80 ps at most, both modes | SS 262.0 / 66.2 ps; FF 177.6 / 45.3 ps | SS 262.6 / 57.6 ps; FF 179.2 / 41.6 ps (flops; banks within them) | met (`make clock-report`) |
| clock pin slew, port register skew | 60 ps at TT; the limit's skew | 38.1 ps; 29.9 ps | 36.7 ps; 26.0 ps | met (`signoff` clocks) |
| electrical | Liberty slew and capacitance limits; a buffer at each port | slew 163 pins at SS (worst 0.448 ns); capacitance and port buffers pass | slew **17 pins** at SS (worst 0.354 ns), 15 at TT, 16 at FF, on two 32-load nets; capacitance and port buffers pass | **missed** |
| static IR drop | 2% per rail | own analysis at 1.8 mW a bank: VDD 1.76%, VSS 1.74% | VDD 1.53%, VSS 1.66% | met by the own analysis; the sign-off power and ir checks do not run (tool, below) |
| `scan_en` latency | stated for the tester | 285.3 to 380.8 ps at SS, 172.5 to 258.6 ps at FF (late) | 283.3 to 384.1 ps at SS (late), runs/clock_report | stated (`make clock-report`) |
| hand-off views | GDS, LEF, Liberty with clock latency, netlist, SPEF, SDC, pin order | built; `make views-check` passes | built; `make views-check` passes (Liberty at most 6.2 ps at SS and 3.3 ps at FF outside the allowance, tolerance 12) | met |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN, 24 passed, none failed | SIGNOFF OPEN, 24 passed, none failed | **open** |

The eighth pass's changes were each made at a cause read in the seventh
pass: the placement estimate's wire capacitance was 1.23 times short of
extraction over all sampled nets and 1.32 to 1.45 on nets over 20 um
(`flow/rc_correlation.tcl`), the port buffers were never resized, and
nothing repaired between the tree step and the route. The route read
-16.3 ps before the ECO, against -129.5 ps in the seventh pass.

## What is closed and what is open

Closed: the specification (`doc/spec.rst`) with its wiring budget and the
block's own cell count, the interface (`doc/interface.rst`), the review
table (`doc/design_review.rst`), two Murphi models (`make model`), the
full-size RTL, the self-checking testbench with its runs, coverage and
mutants in CI, the constraints of both modes, scan with 32 chains, a port
buffer at every scan output and the shift simulation on the final netlist,
the frozen outline, routing (clean global and detailed routes, and clean
routing, DRC and LVS in the sign-off run), the clock tree (insertion, skew,
pin slew and port skew), the flow's stages to GDS with an ECO stage that
repairs hold and setup on the routed database, the project's own IR
analysis within 2%, the hand-off view scripts with their read-back checks,
the pin order (`doc/pin_order.txt`), and the clock and hold report
summaries (`runs/clock_report/`, `runs/hold_report/`, from the eighth
pass), and hold at SS and FF in both modes.

Open, in the order we expect to take them (signoff/pending lists each
with its figure):

- Setup at SS, -8.8 ps on 7 endpoints (32.6 ps in all): the LSU's line
  lookup (`lookup_line` through the tag compare into the next
  `lookup_line`, 22 cells) and its line pick. Each ECO round routes every
  net again, and that moves paths it did not change: the first round left
  -12.7 ps on the line pick, the second -8.8 ps on the line lookup.
- Electrical: 17 slew pins at SS, the far loads of two `BUFx10` nets of
  32 loads each, which the ECO's slew repair (changed nets seen without
  wires) left.
- Power and ir: the sign-off checks stop with "power.macro_mw:
  fakeregfile_128x64 must be a macro of the layout, with a power above
  zero" on the specification's `macro_mw = 0.0`, which the command's help
  describes as a figure added to each macro instance. signoff 1.6d gives
  the same error, tried again on the seventh and eighth passes. That is the command's fault (pending rows starting with
  `tool:`). The project's IR analysis (`make ir-check`) stands in for ir
  and passes; nothing of the project's own stands in for the power figure.
- Cells: 94,780 against the requirements' 50,000 (specification, Cells).
- The two clock gate mutants survive the design's own bench, which is what
  counts at a release; the extra bench's check kills both
  (`doc/design_review.rst`).
- `doc/integration.rst` still gives the release run's figures (clock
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

## Use

| command | what it does |
| --- | --- |
| `make test` | the test command: `signoff run signoff/ulm.toml --only lock,design,bench,coverage,mutants`, then the count of bench runs passed and failed |
| `make mutants`, `make coverage` | the sign-off command's mutant and coverage checks of the bench |
| `make flow-ci` | synthesis, floorplan with scan flops, power grid and global placement with the chains stitched, the flow's own checks and `signoff run --early` |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make eco2`, `make final` | the flow stage by stage to GDS, with two ECO rounds on the routed database; each stage is redone when the contents of its inputs change |
| `make grt-probe` | one global route of `3_place.odb` with its congestion picture, to judge a placement |
| `make signoff` | `make final`, then the whole `signoff run` and the project's own scripts; hours on 15 cores, outside CI. `RECORD=--record` writes the run's figures to `runs/signoff.csv` |
| `make signoff "ULM_ECO_SKIP=reason"` | the same with the ECO stage passing the routed database on unrepaired, the reason printed and hashed into the stage's key; the release run and run 6a used it |
| `make route-picture` | the picture of the final GDS, `build/flow/ulm_route.png` |
| `make views`, `make views-check`, `make views-check-fails` | the hand-off views from the routed database, their read-back checks, and each check failing on a damaged copy |
| `make floorplan-check` | holds a placed or routed database to the frozen outline and the floorplan and scan targets |
| `make clock-report`, `make hold-report` | arrival at every flop and bank clock pin, and hold with the hold buffers' area, in both modes at SS and FF, with summaries in `runs/` |
| `make ir-check` | the project's own static IR analysis at the requirements' 1.8 mW a bank |
| `make scan-sim`, `make xreset-sim` | the scan shift simulation through all 32 chains, and the four-state reset simulation in Icarus; each has a `-fails` target |
| `make model` | both Murphi models (needs the Debian package `rumur`; not part of CI) |

`.ci/run` runs `make test` and `make flow-ci`, and passed on a clean
clone of `fc689ce` with an empty HOME in 11 min 28 s on 15 cores. Build results go
to `build/`, which can be a link to a cache folder.

## Tools

The project needs, on the machine: `signoff` (the sign-off command; only
its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and, for `make model`, rumur. Nothing is fetched
from elsewhere.
