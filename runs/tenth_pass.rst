Tenth pass
==========

The tenth pass is the ninth pass's routed database (runs/ninth_pass.rst,
the RTL of e667036 after two ECO rounds) with one more stage, ``vt``
(``flow/vt_swap.tcl``, ``flow/vt_extract.tcl``, settings in
``flow/vt.mk``), between the second ECO round and the final stage. The
kit's three flavors of a cell have the same outline, pins and
obstructions, and their LEF views differ only in the threshold implant
layer. The stage gives cells on setup paths below 15 ps at the slow corner
their SLVT flavor with ``replace_cell``, so no cell moves and no wire is
drawn again. Each ECO round of the ninth pass routed every net again and
moved the line pick by tens of picoseconds; this stage leaves the route as
it is.

The run is ``make signoff RECORD=--record`` in the ninth pass's clean
clone, at 14 threads (``THREADS=14 FLOW_THREADS=14``, empty HOME): every
stage up to ``eco2`` was up to date by its key, the ``vt`` stage ran with
the flow of 7e80604, and the sign-off run and the project's own checks ran
at df3256f. The later commit 90021a0 only moves the stage's before and
after figures into one procedure; on the same input database its session
gives the same 150 swaps and the same printed figures (a scratch run of
the session, compared line by line).

The stage
---------

Each session times one corner and reads the parasitics before the SDC, as
sign-off does. The SDC's port budgets count from the register nearest the
mean clock arrival, measured when the SDC is read. Each extraction runs in
a session of its own that writes no database, since the extraction
re-encodes the wires that it walks.

- Extraction of the second ECO round's database (``5_5_eco2.odb``).
- The swap session at the slow corner. In each round it takes up to 200
  endpoints below the 15 ps margin and swaps every LVT or RVT cell on their
  worst paths whose pins keep 30 ps of hold slack at that corner.
  Registers wait until no logic cell is left, and the clock network is
  never swapped. The session fails if setup is below zero at the end, or
  if any routed net's wire (its entries and length) differs from the one
  read.
- Extraction of the result (``5_5_vt.odb``), then one session at the slow
  corner and one at the fast corner that time it and fail on setup or hold
  below zero.

================================= ================= =================
figure                            before the stage  after the stage
================================= ================= =================
setup at SS (the stage's view)    -13.7 ps, 11 of   +1.5 ps, none
                                  21,984 endpoints  below zero
                                  (80.1 ps in all)
worst path at SS                  LSU line pick     ``lsu_req_valid``
                                  (``remaining``    to a clock gate's
                                  to                enable (all SLVT)
                                  ``line_lanes``)
line pick at SS                   -13.7 ps          +11.6 ps
hold at SS / FF                   +24.5 / +8.1 ps   +24.5 / +8.1 ps
setup at FF                       +149.5 ps         +149.5 ps
SLVT cells                        15,354            15,504
================================= ================= =================

The swap session ran 10 rounds and swapped 150 cells (71 LVT, 79 RVT),
mostly ``BUFx6f``, ``OA21x2``, ``BUFx3``, ``XNOR2x2`` and ``OA211x2``; the
first round took 114 and the second 21, and each later round found one to
four more. No cell was held back by the hold guard: the least hold slack
of a swapped cell at SS was 95.6 ps. The whole stage took 8 min 24 s.

The stage's view equals sign-off's: before the stage it read setup
-13.7 ps on 11 endpoints and 80.1 ps in all at SS, and hold +24.5 ps at SS
and +8.1 ps at FF, which are the ninth pass's sign-off figures; after it,
+1.5 ps at SS on the same clock gate path that sign-off names.

Seen to fail:

- The check session at the slow corner on the stage's input fails:
  "at the slow corner setup -13.7 ps at 11 endpoints, hold 24.5 ps".
- A copy of the swap session with the extraction inside it fails before
  writing: "the wires of 100741 nets changed (100741 routed nets read,
  100741 now)".

Two trials before the stage took its present form
-------------------------------------------------

- The first trial extracted the parasitics in the swap session and read
  them with both corners loaded, after the SDC. Its view read +11.6 ps
  after 145 swaps, and the database that it wrote had lost the detailed
  router's patches. Its sign-off run passed slack (+1.6 ps, on the clock
  gate path) but failed drc (V1.M2.EN.2, M2.S.6, M3.S.6, M4.S.2 and V1.S.3
  in the windows checked), lvs (six short M2 segments missing from the
  GDS) and routing (corner spacing on M2 to M7, end-of-line rules on M2
  to M4); sign-off's note said that no wire had a patch. That run was stopped after its sign-off part, and
  2d3e555 moved the extraction into a session of its own.
- With the SDC read before the parasitics, the port budgets' reference
  register came from clock arrivals without wires, and ``lsu_req_valid``
  to the clock gate read +12.4 ps where sign-off read +1.6 ps. 7e80604
  reads the parasitics first and times one corner a session.

The project's clock and hold reports had the same order: the hold report
read +18.7 ps at SS on the ninth pass where sign-off read +24.5 ps, on the
same L2 fill input. df3256f reads the parasitics first there too.

Sign-off run
------------

``make signoff RECORD=--record`` at df3256f (its figures are the committed
runs/signoff.csv)::

    PASS  lock, size, structure, design, bench (15 of 15), equiv,
          placement, grid, coverage, mutants, rtl, lvs, crossings,
          gatesim, drc, power, macros, ir, parasitics, electrical, slack
          (36 of 36), corners, exceptions, clocks, constrained, sdc,
          routing, goals
    N/A   frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ulm: 28 passed

================================== =============== ===============
figure                             ninth pass      tenth pass
================================== =============== ===============
setup at SS                        -13.7 ps        +1.5 ps
endpoints missing at SS            11              0
setup at TT / FF                   +103.9/+149.5   +103.9/+149.5
hold at FF / TT / SS               +8.1/+16.6/     +8.1/+16.6/
                                   +24.5           +24.5
slew pins at SS                    0               0
power at TT (workload)             134.2 mW        134.2 mW
IR drop VDD / VSS (sign-off)       1.26% / 1.77%   1.26% / 1.77%
clock pin slew TT, port skew SS    43.3, 21.5 ps   43.3, 21.5 ps
placed cells                       97,941          97,941
SLVT cells                         15,354 (15.7%)  15,504 (15.8%)
cell area (um2), utilization       12,706.0, 55.3% 12,706.0, 55.3%
wire (um)                          1,256,850       1,256,850
================================== =============== ===============

The worst setup path at SS and TT is ``lsu_req_valid`` to the enable of
the LSU's address clock gate ``u_icg_77`` (+1.5 ps at SS); its data path
is all SLVT already, so the stage cannot move it. The line pick reads
+11.6 ps by the stage's own view. At FF the worst is ``rst_n`` to the tag
round-robin register (+149.5 ps). Hold is unchanged from the ninth pass:
the worst at FF and TT is a scan input (``SI``) in the LSU's response
words, and at SS an L2 fill data input.

Power is 134.2 mW at TT on ``test=workload``, with 100% of 342,558 pins
annotated, as in the ninth pass to the tenth of a milliwatt. The ir check
reads VDD 1.26% (8.81 mV, at bank 5) and VSS 1.77% (12.4 mV, at a hold
buffer). The drc check ran the deck on 68 of the die's 338 windows.

Release run
-----------

``signoff run signoff/ulm.toml -j 8 --release --out
build/signoff/release`` at a5a2ad7 on the same database, in the same
clone, took 35 min 12 s::

    PASS  every check of the run above, and record (16 of 16 figures
          equal to runs/signoff.csv)
    SIGNOFF PASS ulm: 29 passed

At a release only the design's own bench counts for mutants: 29 of 30
(96.7%, at least 85%) and 19 of 20 in control (95.0%, at least 70%); the
two survivors are the clock gate mutants that the extra bench kills
(``rtl/ulm_clock_gate.sv``, lines 17 and 18). Coverage by the design's own
bench is 99.36% of lines and 99.00% of branches. a5a2ad7's ``vt`` stage
is that of 90021a0, which gives the same swaps on the same input (see
above), and its earlier stages have the ninth pass's inputs. The commit
is tagged ``release-1.1``.

Own checks on the same database (``make signoff``; the whole command took
69 min 57 s, of which the sign-off run about 43 min):

====================== ======= ==================================================
check                  result  figure
====================== ======= ==================================================
floorplan-check        pass    frozen outline; 15,504 of 97,941 cells SLVT (15.8%);
                               32 chains of 297 or 298 flops, 9,523 flops
clock-report           pass    SS 262.0 ps latest, 56.3 ps spread at the flops;
                               FF 180.9 / 42.9 ps; both modes alike
hold-report            pass    functional mode FF +8.1 ps, SS +24.5 ps; shift FF
                               +6.5 ps, SS +17.7 ps; 15,308 hold buffers, 8.78%
                               of 12,705.7 um2 (limit 10%)
ir-check               pass    1.8 mW a bank, cells at the sign-off run's
                               37.2 mW: VDD 1.56%, VSS 1.59% (limit 2%)
ir-check-fails         pass    the check fails on its damaged input
scan-sim, -fails       pass    32 chains, 9,523 flops, on the final netlist
xreset-sim, -fails     pass    four-state reset simulation, 46 checks
====================== ======= ==================================================

The hold report now reads the parasitics before the SDC (df3256f). In the
functional mode it equals sign-off at both corners (the ninth pass's
report read +18.7 ps at SS against sign-off's +24.5 ps). In shift mode it
frees ``scan_en`` after the SDC is read, and there it reads +6.5 ps at FF
and +17.7 ps at SS on L2 fill data inputs, below sign-off's shift-mode
+8.1 and +24.5 ps; with the old order it read +8.1 and +31.1 ps. The
reason was not looked into. A likely one is that the SDC measures the port
budgets' reference register while ``scan_en`` is still held high, when
OpenSTA passes no edge through the clock gates. The clock report's
figures did not change with the order.

Hand-off views
--------------

``make views views-check views-check-fails pin-order`` on this database
and the sign-off run's parasitics (6 min 11 s at 4 threads):

============ ===========================================================
view         result
============ ===========================================================
LEF          pass: 3,675 signal pins against 3,675 netlist port bits,
             VDD and VSS 12 shapes each on M9, outline as frozen
Liberty SS   pass: largest difference outside the allowance 7.4 ps
             (tolerance 12 ps); mean register clock arrival 202.0 ps,
             tree paths 172.7 to 250.9 ps
Liberty FF   pass: largest difference outside the allowance 6.0 ps;
             mean register clock arrival 137.5 ps, tree paths 119.5 to
             175.5 ps
damaged      each check fails on its damaged copy (the LEF without
copies       ``rst_n``, the SS model read in nanoseconds)
pin order    3,675 signal pins, in the same order and places as the
             committed file from the eighth pass (only the database
             label in its first line changed)
netlist      no name in ``ulm.v`` is both a wire and an instance (a scan
             of its declarations)
============ ===========================================================

``MANIFEST.txt`` names ``6_final.odb`` (sha256 72a0b4de1bab) and lists
each file's sha256.

What follows
------------

- The LSU's clock gate enable from ``lsu_req_valid`` is the worst setup
  path, at +1.5 ps at SS, and its path is all SLVT. More room there needs
  the enable's fan-out or the port's budget changed.
- The ECO rounds (``flow/eco.tcl``) still read the SDC before the
  parasitics, the order in which the stage's first trial read
  ``lsu_req_valid`` to the clock gate 10.8 ps better than sign-off.
  Changing it changes the ECO stages' inputs, so it waits for the next
  layout from the ECO stage on.
- Cells: 97,941 against the requirements' 50,000.
