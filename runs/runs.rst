Runs
====

One row for each flow run that decided something. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's 28 ps setup
uncertainty, ideal clocks up to placement and the built tree after it, as
the flow reads it (placement parasitics, ``scan_en`` free). Hold is the
worst slack after the tree's repair at either corner, overflow is global
routing's, and DRC is the detailed router's violation count. Cells count
standard cells without taps and fill, and area is their area. Trials 1 and
2 and the first full trial ran on the working-tree RTL of their hour.

===================== ============== ======== ======== ===== ======== ======= ====== ===============
run                   stage reached  WNS (ps) TNS (ps) hold  overflow DRC     cells  cell area (um2)
===================== ============== ======== ======== ===== ======== ======= ====== ===============
trial 1 (64 tags)     detailed place -87.7    -2,911   --    --       --      77,635 10,222.5
trial 2 (32 tags)     detailed place -6.6     -6.9     --    --       --      79,186 10,160.7
trial 3, 4a32128      detailed place -41.2    -41.2    --    --       --      79,965 10,218.2
first full trial      global route   -105.0   -79,620  4.3   >0 [1]   --      --     --
first pass, 556c83d   detailed route -93.6    -184,328 5.4   53,281   370,112 94,873 12,657.8
second pass, 54e5034  GDS [2]        -159.8   -129,400 -5.0  57,552   300,039 96,174 12,893.7
probes A to F [3]     placement      +0.1     --       --    15,054   --      --     --
third pass, d485ec6   global route   -43.4    -4,843   4.7   18,984   --      93,886 11,977.4
third pass, bebf3ab   global route   -38.5    -4,881   --    18,969   --      94,001 --
probe S [4]           placement      -59.7    --       --    8,167    --      --     --
fourth pass, 2e9e331  detailed route -111.3   -35,636  6.8   0        1,733   95,075 12,040.3
fifth pass [5]        GDS            -682.9   -889,800 -13.3 0        0       95,075 12,040.3
sixth pass 6a [6]     GDS            -125.1   -48,930  -9.1  0        0       87,851 11,440.9
sixth pass 6b [6]     GDS, ECO       -371.4   -74,250  0.3   0        0       88,770 11,540.4
ECO 6c [7]            GDS, ECO       -95.1    --       2.7   0        0       --     --
seventh pass [8]      GDS, ECO       -77.0    -2,981   -0.3  0        0       90,403 11,838.8
probe E [9]           global route   -78.7    -2,092   1.5   0        --      --     --
eighth pass, 1st [10] GDS, ECO       -12.7    -38      -18.9 0        0       94,749 12,465.0
eighth pass, 2nd [10] GDS, 2 ECOs    -8.8     -33      2.4   0        0       94,780 12,467.3
ninth pass [11]       GDS, 2 ECOs    -13.7    -80      8.1   0        0       97,941 12,706.0
tenth pass [12]       GDS, 2 ECOs,   +1.5     0        8.1   0        0       97,941 12,706.0
                      vt
===================== ============== ======== ======== ===== ======== ======= ====== ===============

[1] stopped after 23 congestion rounds at the platform's 25% layer
adjustment. The same placement at 25% read 145,443 overflows before any
round (runs/congestion.rst).

[2] detailed routing stopped after round 0. Timing and hold are the
sign-off run's on the routed database with extracted parasitics, and the
cells are counted in that database.

[3] the best of the wiring probes (F, row at 87.5%), judged by one global
route of ``3_place.odb`` at 10% (runs/wiring.rst).

[4] the chains stitched after global placement, judged the same way. With
rerouting rounds the same placement routed globally with no overflow
(runs/scan_order.rst).

[5] the release run, commit 5c9716e, with the ECO stage passed over
(runs/fifth_pass.rst). Timing and hold are the sign-off run's on the
routed database with extracted parasitics (hold at FF); DRC is the
router's count at its end, and the sign-off command's DRC, LVS and routing
checks find nothing either.

[6] the sixth pass (runs/sixth_pass.rst): RTL and routing from commit
64b9741 (the request crossbar's LSU default source, resistance-aware
global routing, the scan_en tree fix); 6a passed the ECO over (639a0bc),
6b ran the ECO that routes every net again (6deb4df). Timing and hold are
the sign-off runs' as in [5]; TNS is the sign-off run's total of the
missing endpoints at SS. The tree step read -77.4 ps (155 endpoints) and
global routing -120.6 ps.

The fourth pass's timing is the tree step's; its DRC is the router's count
after round 14, when the run was stopped (runs/fourth_pass.rst).

The third pass's timing is the tree step's database with placement
parasitics and ``scan_en`` held low; its overflow is global routing's on
the tree's database.

The records:

- trial_placement.rst: the first placements of the full design on the
  planned floorplan, the paths they showed and the RTL and flow changes
  that followed, and the cell count against the plan.
- clock_tree.rst: how the tree is built (gate copies, root buffer, SLVT
  buffers, skew trim) and the trials that decided it.
- congestion.rst: the global routing overflow, where it lies, and the
  placement changes tried against it.
- fifth_pass.rst: the release run, routed with no violation, its
  sign-off run, own checks and views, and the global-route probes of the
  router's settings.
- first_pass.rst: the first pass from synthesis to detailed routing, and
  the whole sign-off run on its clock tree's database.
- second_pass.rst: the second pass from synthesis to GDS, with the
  placement and clock tree changes that it tested, and the whole sign-off
  run on the routed database.
- wiring.rst: the placement probes after RTL freeze, judged by global
  routes of the placement, that decided the return select, the synthesis
  buffers and the row's position.
- scan_enable.rst: the ``scan_en`` buffer tree against the repair chain.
- power_grid.rst: the grid over the banks and the project's own IR
  analysis, calibrated against the sign-off run.
- third_pass.rst: the third pass to global routing, with the new clock
  tree, grid and row position.

[7] the ECO of 6b with the flow's barred cells kept out of its repairs
(d6a1b33), on the sixth pass's routed database (runs/seventh_pass.rst).
Its sign-off run was stopped after the timing and electrical checks, so
TNS and the cell count were not read out.

[8] the seventh pass (runs/seventh_pass.rst): commit 9bbc43b (one-hot
return selects, the LSU access register's gate enable, a buffer at each
scan output, and the ECO with the cells barred). Timing and hold are the
sign-off run's as in [5]. The tree step read +0.8 ps with ``scan_en`` held
low (OpenSTA, placement parasitics) and global routing -84.1 ps.

[9] the seventh pass's placement with the tree step's setup repair asked
for 60 ps of margin (0207b99), to global routing. The tree step read
+17.1 ps with ``scan_en`` held low (OpenSTA, placement parasitics). WNS
and TNS here are the global-route step's own (``scan_en`` free), and hold
is the tree step's.

[10] the eighth pass (runs/eighth_pass.rst): the seventh pass's RTL with
the wire capacitance estimate scaled by 1.35, ``BUFx4f`` port buffers,
15% slew and capacitance margins, repair at global routing and the ECO's
new margins (70ee9d3), then a second ECO round (84761c5). Timing and hold
are the sign-off runs' as in [5], after the first and after the second
ECO round. Global routing read +32.8 ps after its repair (``scan_en``
held low) and the route -16.3 ps before the ECO.

[11] the ninth pass (runs/ninth_pass.rst): the RTL of e667036 (a
configure completes once no cache entry at or above the new limit is
pending) with the flow of the eighth pass, laid out from synthesis, and
the sign-off run at 56b1d3d. Timing and hold are the sign-off run's as in
[5]. Global routing read +30.6 ps after its repair (``scan_en`` held low)
and the route -37.2 ps before the ECO.

[12] the tenth pass (runs/tenth_pass.rst): the ninth pass's routed
database with the ``vt`` stage of 7e80604, which gave 150 cells on the
slowest setup paths their SLVT flavor and changed no wire, and the
sign-off run at df3256f (SIGNOFF PASS). Timing and hold are the sign-off
run's as in [5]; the worst setup path is ``lsu_req_valid`` to an LSU clock
gate's enable.
