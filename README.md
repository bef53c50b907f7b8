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
**sixth pass** (runs/sixth_pass.rst), also not signed off: `SIGNOFF FAIL
ulm (not signed off)` with 16 checks passed. It ran in clean clones at 14
threads from commit `64b9741` (RTL, synthesis to detailed routing) and
ended in two databases:

- **6a**, commit `639a0bc` with the ECO stage passed over
  (`ULM_ECO_SKIP`): the routed database as the router left it;
- **6b**, commit `6deb4df`, the flow as it stands: the ECO stage repairs
  the routed database and routes every net again. (`f46d447` after it
  moves the route stage's layer settings into one procedure, with the
  same settings; the route and ECO stages' keys change with it.)

Setup at SS is the main miss of both (-125.1 ps in 6a, -371.4 ps in 6b),
and the ECO made it worse (see below).

![ulm, sixth pass 6b GDS](runs/ulm_route.png)

The picture is the GDS of 6b (`make route-picture`, scaled): the bank row
of 16 macros in the north half, standard cells around it.

## Targets and results

Figures come from the sixth pass (runs/sixth_pass.rst): the whole `signoff
run` on each routed database with extracted parasitics, then the project's
own checks. Bench figures come from the same sign-off runs. Timing is at SS
(0.63 V, 100 C), TT and FF with 5% OCV and the specification's uncertainty.

| target | specification | 6a, `639a0bc`, no ECO | 6b, `6deb4df`, ECO | status |
| --- | --- | --- | --- | --- |
| sustained mix (cycles per mix) | 2.0 at most | 2.00 | 2.00 | met (bench `test=workload`) |
| conflict-free register read latency | 7 cycles at most | 5 in every run | 5 in every run | met |
| bench | every run passes | 12 runs, 15 of 15 items | the same | met |
| bench coverage | 90% of lines and branches | 99.35% / 98.99% | the same | met |
| bench mutants | 85% of all, 70% in control | 29 of 30, 19 of 20; two survivors in the clock gates, argued equivalent | the same | met |
| outline | frozen die 253.260 x 126.630 um (32,070.3 um2) | as frozen | as frozen | met (`make floorplan-check`) |
| scan | every flop on one of 32 chains, shift passes | 9,091 flops on 32 chains; `make scan-sim` passes on the final netlist | the same | met |
| reset, four-state | no control output unknown after reset | pass | pass | met (`make xreset-sim`) |
| cells | about 50,000 in the requirements; the specification plans about 94,000 from the units' own count; the limit's ceiling 100,000 | 87,851 placed (63,400 logic cells and 9,092 registers in synthesis) | 88,770 placed | **missed** against the requirements' 50,000 |
| routing | no overflow, no violation | global route 0 overflows (10.5 min); detailed route 0 violations after 8 rounds (58 min) | ECO's detailed route of every net: 0 violations after 9 rounds | met; sign-off routing, DRC and LVS find nothing in either |
| setup at SS | met | **-125.1 ps**, 1,620 of 21,141 endpoints (LSU return: `ret_words` to `resp_word`); TT +43.0, FF +96.0 | **-371.4 ps**, 626 endpoints (`ret_read` to `resp_word`); TT -32.1, FF +107.7 | **missed** |
| hold | met at SS and FF | FF -9.1 ps, 24 scan inputs (sign-off and `make hold-report`); SS +7.3 | sign-off: FF +0.3 ps, SS +20.1; `make hold-report`: FF -0.2 ps (func), -2.7 ps (shift) on one `l2_fill_data` input | **missed** (6b by the own report only) |
| hold buffers | under 10% of cell area | 12,029, 7.66% of 11,440.6 um2 | 12,837, 8.31% of 11,540.2 um2 | met |
| clock insertion and skew | 350 ps and 80 ps at most, both modes | SS 262.3 / 61.3 ps; FF 179.7 / 42.8 ps | SS 262.4 / 61.0 ps; FF 178.8 / 41.5 ps | met (`make clock-report`) |
| clock pin slew, port register skew | 60 ps at TT; the limit's skew | 43.9 ps; 27.0 ps | 44.1 ps; 26.1 ps | met (`signoff` clocks) |
| electrical | Liberty slew and capacitance limits; a buffer at each port | slew 540 pins at SS, capacitance 2; 28 scan_out ports without a buffer | slew 263 pins at SS (worst 1.11 ns), capacitance 50 (repair buffers on long wires); 26 scan_out ports | **missed** |
| static IR drop | 2% per rail | own analysis at 1.8 mW a bank: VDD 2.01%, VSS 1.85% | VDD 2.01%, VSS 1.85% | **missed**; the sign-off power and ir checks do not run (tool, below) |
| `scan_en` latency | stated for the tester | 274.2 to 359.0 ps at SS, 163.4 to 239.8 ps at FF (late) | the same | stated (`make clock-report`) |
| hand-off views | GDS, LEF, Liberty with clock latency, netlist, SPEF, SDC, pin order | built; `make views-check` passes (LEF; Liberty at most 7.8 ps outside the allowance, tolerance 12) | built; `make views-check` passes (Liberty at most 10.9 ps outside the allowance, LSU inputs' setup at SS) | met |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL, 16 passed | SIGNOFF FAIL, 16 passed | **open** |

In both runs the failed checks gatesim, equiv, rtl, structure, crossings,
grid, parasitics and clocks fail only on their pending rows from the
release run (nothing fails under them); those rows are removed since.

## What is closed and what is open

Closed: the specification (`doc/spec.rst`) with its wiring budget and the
block's own cell count, the interface (`doc/interface.rst`), the review
table (`doc/design_review.rst`), two Murphi models (`make model`), the
full-size RTL, the self-checking testbench with its runs, coverage and
mutants in CI, the constraints of both modes, scan with 32 chains and its
shift simulation on the final netlist, the frozen outline, routing (clean
global and detailed routes, and clean DRC and LVS in the sign-off run),
the clock tree (insertion, skew, pin slew and port skew), the flow's stages
to GDS with an ECO stage that ends, the hand-off views with their
read-back checks, the pin order (`doc/pin_order.txt`), and the clock and
hold report summaries (`runs/clock_report/`, `runs/hold_report/`, from 6b).

Open, in the order we expect to take them (signoff/pending lists each
with its figure):

- Setup at SS. The request crossbar change (`64b9741`) took the LSU grant
  off the 1,024 write data selects, and the release run's -682.9 ps fell
  to -125.1 ps (6a). The worst paths are now the LSU return into the
  response registers, and at the tree step the LSU access and store data
  gates' enables, which run through the LSU sequencer's next-state logic
  and then about 160 ps of long-wire buffers to the gates' copies.
- The ECO stage. Keeping the unchanged nets' wires, its detailed route
  reached 1,963,514 violations at 40% of its first round (stopped, cause
  not found). Routing every net again along the guides (`6deb4df`, 6b)
  ends clean and repairs hold, but setup at SS falls from -125.1 to
  -371.4 ps and 50 repair buffers drive over their capacitance limit.
- Electrical: slew and capacitance (above), and the scan_out ports, which
  the chain stitch joins to the chains' last flops without a buffer where
  synthesis left none.
- Hold at FF: met in 6b's sign-off run (+0.3 ps), and the own hold
  report reads -0.2 ps (func) and -2.7 ps (shift) on one `l2_fill_data`
  input path; 6a misses by 9.1 ps without the ECO.
- IR drop: VDD 2.01% in 6a and 6b by the project's own analysis at 1.8 mW a bank.
  The sign-off power and ir checks stop with "power.macro_mw:
  fakeregfile_128x64 must be a macro of the layout, with a power above
  zero" on the specification's `macro_mw = 0.0`, which the command's help
  describes as a figure added to each macro instance: that is the command's
  fault (pending rows starting with `tool:`), and the project's IR
  analysis (`make ir-check`) stands in for ir. Nothing of the project's
  own stands in for the power figure.
- Cells: 88,770 against the requirements' 50,000 (specification, Cells).
- Two surviving mutants in the clock gate wrapper are argued equivalent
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

`.ci/run` runs `make test` and `make flow-ci`, and passed from an empty
build folder in 13 min 49 s on 15 cores (commit `25ed3aa`), and on a clean clone of `6deb4df` in 30 min 11 s at the lowest priority beside a detailed route. Build results go
to `build/`, which can be a link to a cache folder.

## Tools

The project needs, on the machine: `signoff` (the sign-off command; only
its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and, for `make model`, rumur. Nothing is fetched
from elsewhere.
