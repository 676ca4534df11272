# make signoff from a clean checkout

`make signoff` was run once in a fresh clone of commit 0b7e68f, on a
machine whose build folder had been emptied (a replaced machine: no
earlier result was on it), with an empty HOME and only the kit's
variables set:

    env -i PATH=$PATH HOME=<empty> FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk \
      PYTHON_EXE=$PYTHON_EXE TMPDIR=/tmp bash -c 'time make signoff'

The target runs one `make -k -j 4` over both levels' flows, both
`signoff run` invocations (the slice at `-j 2`, the top at `-j 8`) and
the project's own checks, each starting once its inputs exist. Every
OpenROAD stage keeps the thread count that its own target pins.

## Timeline

Times are the modification times of each stage's database in the
clone's build folder (UTC, 25 December 2026; the run started at 14:09).

| Stage | Slice | Top |
|---|---|---|
| synthesis | 14:10:47 | 14:10:43 |
| floorplan, grid, taps, scan swap | 14:12:15 | 15:20:21 (waits for the slice's final views) |
| global and detailed placement | 14:15:54 | 15:28:48 |
| scan stitching | 14:16:27 | 15:29:02 |
| clock tree | 14:20:17 | 15:38:13 |
| global route | 14:30:48 | 15:48:01 |
| detailed route | 15:14:25 (44 min) | 17:05:20 (77 min) |
| routing ECO (repairs, every net routed again) | - | 18:25:42 (80 min) |
| threshold-voltage swap | - | 18:29:14 |
| electrical stage, two passes | - | 18:58:20 and 19:26:58 (29 and 29 min) |
| final, GDS, views | 15:14:50, 15:16:37, 15:17 | 19:27:23, 19:39:51, 19:31 |
| `signoff run` | 15:17 to about 16:38 (`-j 2`) | 19:39 to 20:35 (`-j 8`) |

## Results

Own checks, in the order they finished: `xcheck` (RTL and elaborated
copy, XCHECK PASS), `rtl-equiv` (EQUIV PASS), `upf-check` (both UPF
files), `slice-scan-check` (every floorplan, macro, pin, scan and layer
item PASS), `slice-scan-sim` and `top-scan-sim` (SCAN SHIFT PASS, 4
chains in the slice and 37 at the top, 256 bits through each).

`signoff run -j 2 signoff/slice.toml`: SIGNOFF PASS, 27 passed, not
applicable lock, frozen, antenna, rebuilt, levels, goals and faults. Its
`record` check passed 19 of 19 items, so the slice's figures equal the
recorded ones of the flow of commit 155f9c7: setup +13.3 ps at SS, hold
+10.6 ps at FF, 47,357 placed cells, 266,350 um of wire, 62.4 mW,
drop 0.34%, mutants 27 of 30 and control 16 of 20.

The top's stages repeat the earlier runs exactly: the routing ECO read
setup -166.93 ps and hold -28.46 ps, inserted 174 buffers on 158 nets,
resized 349 cells and inserted 306 hold buffers (setup -5.56 ps and hold
+15.00 ps on its own estimate), and its detailed route left 33,486,
8,642, 7,600, 493, 37, 16, 16 and 0 markers, as in run L of the top
route record (eighth pass).

The electrical stage's two passes repeat run V's (top route record,
eleventh pass): 83 nets listed and 45 buffered in the first, with 5,149,
378, 159, 1 and 0 markers; 11 buffered, 8 port drivers resized and 2
port loads moved in the second, with 2,330, 106, 44, 5, 5 and 0 markers.
The final stage's report gives setup +5.7 ps at SS and hold +0.6 ps at
FF, and its picture is byte for byte the committed
`doc/images/top_routed.png`. `top-clock-report` says CLOCK TREE MET
(port registers within +24.1 ps of core_clk's mean, as in run V). `flat-timing` says FLAT TIMING PASS with run V's
figures: setup +5.7 ps at SS, hold +0.6 ps at FF, into the slices +104.1
and +25.5 ps, out of them +261.6 and +22.9 ps. `outline` derives the
same outline as before: slice 90.774 x 180.36 um (16,372 um2), die
417.366 x 416.88 um (173,992 um2).

`signoff run -j 8 signoff/top.toml` (56 min, drc 3,330 s of it):

    PASS  electrical   13 of 13 items passed, 448 s
    PASS  slack        36 of 36 items passed, 451 s
    PASS  power        4 of 4 items passed, 708 s
    PASS  lvs          7 of 7 items passed, 833 s
    PASS  gatesim      22 of 22 items passed, 843 s
    PASS  clocks       16 of 16 items passed, 1075 s
    PASS  ir           3 of 3 items passed, 1291 s
    PASS  routing      6 of 6 items passed, 1383 s
    OPEN  mutants      1 of 2 items passed, 2174 s
    PASS  drc          3 of 3 items passed, 3330 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN top (not signed off): 27 passed; open: mutants, record; not applicable: lock, frozen, antenna, rebuilt, faults

Its figures are run V's: setup +5.747 ps at SS, hold +0.616 ps at FF,
power 119.4 mW, drop 1.20%, no router or drc marker. The mutant score is
25 of 30 with the same five survivors (4, 8, 9, 16 and 20) as in run V
and CI, so the top's two pending rows stay open as they were. `lock` is
not applicable in a clone, as in CI; run V's 28 passes counted it.

The whole target took 385 min 57 s of wall time (3,040 min of user
time) and exited 0: `signoff run` returns 0 on SIGNOFF OPEN, so the
target's exit status does not say whether a level is signed off; its
log's SIGNOFF lines do.

## What the time goes to

The top cannot start its floorplan until the slice's final views exist
(67 min in). After that its path is about 5 h: 31 min to global route,
77 min of detailed route, 80 min for the routing ECO, which routes every
net again, 58 min of electrical passes, 13 min for the final stage and
GDS, and 56 min of sign-off. The top's first detailed route is thus
redone in full by the ECO; a `make signoff` short enough to finish well
inside a working day would start there.
