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
**seventh pass** (runs/seventh_pass.rst), run in a clean clone at 14
threads from commit `9bbc43b`, synthesis to GDS with the ECO stage. It is
not signed off either: `SIGNOFF OPEN ulm (not signed off)`, 24 checks
passed and none failed, with slack, electrical, power and ir open. Setup at
SS misses by 77.0 ps, hold at FF by 0.3 ps on one scan input, and 163 pins
are over the slew limit; power and ir do not run (the command's fault,
below). The sixth pass without the ECO (6a, commit `639a0bc`,
runs/sixth_pass.rst) is kept as the column to compare. The commits after
`9bbc43b` change the documents, add an extra bench (`75facf8`) and ask the
tree step's setup repair for 60 ps of margin (`0207b99`), which has been
judged to global routing only.

![ulm, seventh pass GDS](runs/ulm_route.png)

The picture is the GDS of the seventh pass (`make route-picture`,
scaled): the bank row of 16 macros in the north half, standard cells
around it.

## Targets and results

Figures come from the whole `signoff run` on each routed database with
extracted parasitics, then the project's own checks. Bench figures come
from the same sign-off runs. Timing is at SS (0.63 V, 100 C), TT and FF
with 5% OCV and the specification's uncertainty.

| target | specification | 6a, `639a0bc`, no ECO | seventh pass, `9bbc43b`, ECO | status |
| --- | --- | --- | --- | --- |
| sustained mix (cycles per mix) | 2.0 at most | 2.00 | 2.00 | met (bench `test=workload`) |
| conflict-free register read latency | 7 cycles at most | 5 in every run | 5 in every run | met |
| bench | every run passes | 12 runs, 15 of 15 items | the same | met |
| bench coverage | 90% of lines and branches | 99.35% / 98.99% | the same | met |
| bench mutants | 85% of all, 70% in control | 29 of 30, 19 of 20; two survivors in the clock gates | the same; with the extra bench's clock gate check (after the run, `75facf8`) 30 of 30 and 20 of 20 | met |
| outline | frozen die 253.260 x 126.630 um (32,070.3 um2) | as frozen | as frozen | met (`make floorplan-check`) |
| scan | every flop on one of 32 chains, shift passes | 9,091 flops on 32 chains; `make scan-sim` passes on the final netlist | 9,523 flops on 32 chains; `make scan-sim` passes on the final netlist | met |
| reset, four-state | no control output unknown after reset | pass | pass | met (`make xreset-sim`) |
| cells | about 50,000 in the requirements; the specification plans about 94,000 from the units' own count; the limit's ceiling 100,000 | 87,851 placed (63,400 logic cells and 9,092 registers in synthesis) | 90,403 placed (64,279 logic cells and 9,524 registers in synthesis) | under the specification's plan and the ceiling; **missed** against the requirements' 50,000 |
| routing | no overflow, no violation | global route 0 overflows (10.5 min); detailed route 0 violations after 8 rounds (58 min) | global route 0 overflows (11.9 min); detailed route 0 violations after 8 rounds (56 min); the ECO's route of every net 0 after 9 rounds | met; sign-off routing, DRC and LVS pass |
| setup at SS | met | **-125.1 ps**, 1,620 of 21,141 endpoints (LSU return: `ret_words` to `resp_word`); TT +43.0, FF +96.0 | **-77.0 ps**, 177 of 21,996 endpoints (LSU address input into the lane compares); TT +74.4, FF +113.1 | **missed** |
| hold | met at SS and FF | FF -9.1 ps, 24 scan inputs; SS +7.3 | FF **-0.3 ps** on one scan input (sign-off and `make hold-report` alike); SS +15.1 | **missed** by 0.3 ps |
| hold buffers | under 10% of cell area | 12,029, 7.66% of 11,440.6 um2 | 13,312, 8.20% of 11,838.5 um2 | met |
| clock insertion and skew | 350 ps and 80 ps at most, both modes | SS 262.3 / 61.3 ps; FF 179.7 / 42.8 ps | SS 262.0 / 66.2 ps; FF 177.6 / 45.3 ps | met (`make clock-report`) |
| clock pin slew, port register skew | 60 ps at TT; the limit's skew | 43.9 ps; 27.0 ps | 38.1 ps; 29.9 ps | met (`signoff` clocks) |
| electrical | Liberty slew and capacitance limits; a buffer at each port | slew 540 pins at SS, capacitance 2; 28 scan_out ports without a buffer | slew **163 pins** at SS (worst 0.448 ns), 76 at TT, 71 at FF; capacitance and port buffers pass | **missed** |
| static IR drop | 2% per rail | own analysis at 1.8 mW a bank: VDD 2.01%, VSS 1.85% | VDD 1.76%, VSS 1.74% | met by the own analysis; the sign-off power and ir checks do not run (tool, below) |
| `scan_en` latency | stated for the tester | 274.2 to 359.0 ps at SS, 163.4 to 239.8 ps at FF (late) | 285.3 to 380.8 ps at SS, 172.5 to 258.6 ps at FF (late) | stated (`make clock-report`) |
| hand-off views | GDS, LEF, Liberty with clock latency, netlist, SPEF, SDC, pin order | built; `make views-check` passes (Liberty at most 7.8 ps outside the allowance, tolerance 12) | built; `make views-check` passes (LEF; Liberty at most 5.8 ps at SS and 3.0 ps at FF outside the allowance, tolerance 12) | met |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL, 16 passed (the others failed only on stale pending rows) | SIGNOFF OPEN, 24 passed, none failed | **open** |

The sixth pass's ECO of 6deb4df (6b) made setup worse (-371.4 ps), because
the ECO script never barred the flow's `DONT_USE_CELLS` and repaired with
`HB1xp67` buffers. With that fixed (`d6a1b33`), the same ECO on 6a's route
(run 6c, runs/seventh_pass.rst) read -95.1 ps at SS with hold met.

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
summaries (`runs/clock_report/`, `runs/hold_report/`, from the seventh
pass).

Open, in the order we expect to take them (signoff/pending lists each
with its figure):

- Setup at SS, -77.0 ps on 177 endpoints. The worst path is an LSU
  address input whose `BUFx2` port buffer drives 50 fF to the lane
  compares. Routing took about 130 ps from the tree step's estimate
  (+0.8 ps there), so the tree step's setup repair now aims 60 ps above
  the clock (`0207b99`); a probe of it read +17.1 ps at the tree step and
  -78.7 ps at global routing against -84.1 ps, and it has not been routed.
  The LSU's line pick (a 16-to-1 select of 25-bit lines and 16 compares
  in one cycle) was the routed database's worst before the ECO (-129.5 ps),
  and with the sequencer's served-lane registers it holds most of the
  missing endpoints after it. The LSU return and the access gates' enables,
  the sixth pass's worst, are at +114.8 and -4.2 ps.
- Electrical: 163 slew pins at SS, among them the LSU address port
  buffers.
- Hold at FF: -0.3 ps on one scan input (`u_lsu_seq.head_addr[365]` to
  `head_addr[423]` SI).
- Power and ir: the sign-off checks stop with "power.macro_mw:
  fakeregfile_128x64 must be a macro of the layout, with a power above
  zero" on the specification's `macro_mw = 0.0`, which the command's help
  describes as a figure added to each macro instance. signoff 1.6d gives
  the same error. That is the command's fault (pending rows starting with
  `tool:`). The project's IR analysis (`make ir-check`) stands in for ir
  and passes; nothing of the project's own stands in for the power figure.
- Cells: 90,403 against the requirements' 50,000 (specification, Cells).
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
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow stage by stage to GDS; each stage is redone when the contents of its inputs change |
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
clone of `d6b6375` with an empty HOME in 12 min 52 s on 15 cores. Build results go
to `build/`, which can be a link to a cache folder.

## Tools

The project needs, on the machine: `signoff` (the sign-off command; only
its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and, for `make model`, rumur. Nothing is fetched
from elsewhere.
