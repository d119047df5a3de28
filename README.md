# Punakha-GMU

Punakha-GMU is the global memory access and synchronization tile of a
many-core graph-analytics processor. One tile serves 32 in-order 64-bit
cores: it scrambles their global addresses over the nodes of the system,
hides remote latency by switching threads, and resolves the locks whose home
is its node. It is built in ASAP7 at 850 MHz from four copies of the access
unit partition `gmu_access`, one lock partition `gmu_lock` and the tile top
`gmu_tile`, with 14 SRAMs (two register files per access unit and six lock
banks).

<img src="doc/pictures/gmu_tile_k48_groute.png" width="620" alt="gmu_tile after the tree, with its first global route's overflow">

The picture shows the tile K46 after its clock tree: the four access units
on the west, the lock partition in the south-east and the empty notch in the
north-east, with the tile's own cells in the channels and the bands. The
orange marks are the edges that K48's first global route overflowed, most
of them in the band just east of the crossing (drawn by
`scripts/layout_picture.py` from K46's `cts.odb` and K48's congestion
report).

## Status

Release 1.0 is commit cabaec4, built by the release run M4 (`make signoff`
on a clean checkout, `runs/release_1_0.rst`), with both partitions signed
off and the tile's RTL, constraints and flow.

Since the release, the RTL places each request with the configuration
values of its acceptance cycle, compares READY slots by global address,
holds a waiting lock retry's count of lost cycles until the retry is
granted, commits register transfers only on their handshakes and serves
the remote entries' answers in turn. Every decision that the access unit
drops at its full request port now keeps a claim, and held-back requests
are sent in the order first held back, before any other
(`runs/request_port_claims.rst`, 0644eb5). The access unit was signed off
on the RTL before that change: `signoff run signoff/gmu_access.toml` reads
SIGNOFF PASS on 0f3f1b3's sources (L33, layout A20), which wrote its
figures into `runs/signoff.csv`. Its layout on the claims (A21)
routed clean and met timing after flavour swaps, but its slew ECO did not
route, so the access unit has no final database or sign-off on the
current RTL. The lock partition (R20
at 8874345) passes every check of its sign-off (L31, L32). The tile is not
yet routed on the new RTL, so it has no sign-off, flat timing or handoff.
The figures below are from those runs, and the bench figures from the tile
bench and the access bench at b0c596f, on the current RTL. CI (`.ci/run`
on a clean checkout) passed on f1a5a7f (F28) and on 1b92fb8 (F29). Later commits add and take
out again a retry in the ECO reroute, and change records and the README,
so the tree's flow is that of f1a5a7f.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS | met | `gmu_access` +0.011 ns, `gmu_lock` +0.024 ns, routed, ECO'd and extracted | L33 on A20; L31 on R20 |
| hold at FF | met | +0.007 ns and +0.006 ns | L33 on A20; L31 on R20 |
| slew, load, port buffers | Liberty's and 0.32 ns | no pin over at either partition | L33; L31 |
| clock-pin slew at TT, port skew | 60 ps, 58.8 ps | 25.2 and 35.6 ps; 34.0 and 36.2 ps | L33; L31 |
| DRC, LVS, routing | clean | clean at both partitions | L33; L31 |
| static IR drop inside a partition | 0.5% | 0.330% and 0.129% | L33; L31 |
| die area (outline goals) | at most 7,300 and 14,700 um2 | 7,056 and 14,308 um2 | A20, R20 |
| `access_rate`, `lock_rate` | at least 1.0 and 2.0 | 1.000 and 1.970, `lock_rate` missed (2.000 before the claims) | tile bench workload run, b0c596f |
| `ready_latency`, `grant_latency` | at most 7 and 11 cycles | 6 and 10 | tile bench, b0c596f |
| lock retry under load | a retry loses at most one cycle in eight, held-back requests go first | `+test=retry_wait` worst 41, 39, 41 and 43 cycles after the denial (bound 56); access `+test=fairness` 32, 32, 32 (bound 34) and 27 to 31 on a shared lane (bound 45) | tile and access bench, b0c596f |
| coverage, mutants | 90%; 85% and 70% in control | `gmu_access` 100% lines and branches, mutants 96.7% and 80.0% in control on 0644eb5 (mutant 90 caught since by a new case); `gmu_lock` 100%, 90.0% and 80.0% | U14; L31 |
| `gmu_tile` routing | no overflow, no violation | first global route 19 edges over, 11 after repair, setup -0.133 ns at SS after repair, open | K53, d129107 |
| `gmu_tile` sign-off | SIGNOFF PASS | not run on the new RTL | |
| flat timing, budget set 2 | every context meets its budgets | not run; the step fails on any negative slack or port margin | |
| SLVT share, top channels | at most 32%, at most 12 um | access 3.0% at placement; channels of 11.66 um and a band of 11.88 um | A20; K53 |

Closed since the release:

- A lock retry under the tile's full lock load waited up to 159 cycles
  after its denial (the tile bench's `+test=retry_wait`, bound `BACKOFF` +
  40), because a retry dropped behind a link's turn at the request port
  kept nothing. Every dropped decision now keeps a claim in a queue, the
  oldest holding the turn, and a slot entering LOCK_WAIT takes the retry's
  claim back, so that the retry still waits its backoff. The run reads 41,
  39, 41 and 43 cycles, and the access bench's new shared-lane case 27 to
  31 (61 before, bound 45).
- The mended RTL passes all twelve runs of the tile bench, which now has
  cases for a configuration write that meets accepted requests, slots
  across a key mask change, register offers dropped by a reset with another
  payload on the bus, and remote answers under load.
- A lock retry under a request path with space every other cycle is sent
  30 to 32 cycles after its denial (bound 34) in the access unit's
  `+test=fairness` run. The arbiter's count of cycles that a waiting retry
  lost wrapped from seven to zero when a request holding the port's turn
  took the eighth cycle, and under that load the turn fell on every eighth
  cycle, so the retry waited 2,632 cycles, until the load stopped.
- The access unit's own bench catches mutants 24 (one slot's compare of a
  response's thread bit 3) and 30 (the retry engine's slot order past slot
  8) with new table and retry cases. Mutant 105 survives as argued in
  `runs/mutant_survivors.rst`: it writes an idle slot's record, which is
  written again before it is read.
- The flat timing step fails on negative setup or hold slack and on any
  port group over its budget, and `make test-checks` shows both failing on
  bad cases.
- The access unit's north-east corner is held to 55% cells, which took its
  global route from 94 overflowed edges after repair to none (A17, A19).
  The global route stage empties each congestion report first, since the
  router writes none when nothing overflows.
- The lock partition routes from M2. With M1 allowed, the detailed router
  drew an M1 jog across a cell's V0 (`V0.M1.AUX.3`, L28 and L29,
  `runs/lock_routing.rst`).

Open:

- `lock_rate` reads 1.970 on the claims at the workload run's seed, against
  the specification's 2.0 (2.000 before). Over seeds 1 to 8, read outside
  the sign-off runs, the old RTL gives 1.990 to 2.002 and the new 1.970 to
  2.002. In the seed's window the lanes lost 17 cycles, 14 of them with an
  op offered that was not taken; why was not traced
  (`runs/request_port_claims.rst`, a pending row for the tile's goal).
- The access unit is not signed off on the claims. A21 (0644eb5, die
  86.400 x 84.240 um) routed to 0 violations in 42 min, and 81 flavour
  swaps took its extracted setup from -50.9 ps to +15.2 ps at SS (hold
  +6.0 ps at FF). The slew ECO's single buffer then stopped the detailed
  router with DRT-1231 on the scan enable pin of a flop that the ECO did
  not touch, and a retry that routed every signal net again on its guides
  ended with 38 violations, so it was taken out again.
- The tile bench's `+test=retry_wait` runs in `make bench` but is not among
  the bench runs that the tile's sign-off configuration lists. The access bench's order case does
  not cover a request held back only because claims wait while the path has
  space.
- `gmu_tile` is not routed. Its global route still overflows in the band
  where the east units' requests turn west towards the request switch at
  the crossing (x = 124 to 130 um). Holding the band to 40% cells past
  those pins took the first route from 51 edges to 19 and the repaired
  route from 77 to 11 (K50, K53). Moving the east configuration copy's
  registers clear of the pins moved the wall with them (K55, K56), and
  fixing the network port's receive buffers near their pins crowded the
  strip over the lock partition (K54), and reserving 0.15 of M2 and M4
  instead of 0.2 overflowed more on M6 and M7 (K57). On the lock
  partition's final views (R20) instead of its early ones, the same
  floorplan's first route overflowed 61 edges and setup read -166.3 ps
  from `u_lock` into clock gate copies far from it (K58). Setup after repair is
  -0.133 ns at SS, on `noc_rx_valid` into clock gate copies far from their
  enable logic, through a 139 ps delay cell of the repair's hold step
  (`runs/runs.rst`, `runs/tile_back_end.rst`).
- The access unit's core came out 0.432 um narrower and 2.16 um shorter in
  A20 than in A19 (85.968 x 82.080 um), so the tile's floorplan, which
  derives from the footprints, changes with it. The tile runs K53 to K57
  used A19's views.
- The access unit still runs the mirroring step, so its layout can differ
  between runs. A20's detailed route took 118 minutes against A19's 57.
- The access bench's `+test=all`, which runs every case in one session and
  is not one of the sign-off runs, fails 21 checks, because an earlier case
  leaves slot 127 in a state that a later one does not expect. The bench
  also exits 0 on BENCH FAIL, so its callers read the verdict line.
- The tile's `core_` ports read as unbuffered in the electrical check
  (a `tool:` row in `signoff/pending`); `make check-port-nets` stands in.
  The row could not be tried again, since the tile has no new layout.
- `make check-layout` counts the tile's four chains that change clock as a
  fault, because the plan has no chain mix the clocks. The tile's 5,576
  flops need the mix to stay within eight chains of 700.

Runs, causes and figures are in `runs/runs.rst`, `runs/tile_back_end.rst`,
`runs/mutant_survivors.rst` and the other records in `runs/`. The status
after M3 and after M4 is in `runs/status_m3.rst` and `runs/status_m4.rst`.

## Using the repository

You need the tools on the build machine: Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, rumur for the protocol
models, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` at every level, the flow through global placement of `gmu_access` with its floorplan, scan and flow checks, the flat timing step's bad-input cases, and `signoff run --early` at every level |
| `make bench` | the tile testbench, every run, on the RTL |
| `make model` | the Murphi protocol models (outside CI, a few minutes) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `views` | the flow stages of every level, each saved as `build/LEVEL/STAGE.odb`; `final` adds the netlist, SPEF per corner and GDS, and `views` each partition's LEF and Liberty per corner |
| `make signoff` | every level rebuilt to GDS from an empty build folder (the two partitions side by side), `signoff run` at every level, the project checks and flat timing against budget set 2, with a summary (outside CI); `SIGNOFF_RESUME=1` continues a stopped run of the same commit in its build folder, where every stage whose inputs' contents are unchanged keeps its output |
| `make project-checks`, `make test-checks` | the project's own checks (four-state reset, scan shift, flat IR drop, utilization, channels, SLVT, clock arrival, the tile's `core_` port nets), and each one on its bad input |
| `make flat-timing` | flat timing of the tile with every partition copy in both modes at SS and FF, and the budget table in `runs/` |
| `make check-layout`, `make check-ir` | the floorplan and scan targets, and static drop on the floorplan-stage grids |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode and corner of every level in `build/handoff`, each read back, with a README and manifest (`HANDOFF_RUN=M4` names the run in it, and `LEVELS="gmu_access gmu_lock"` limits it to the partitions while the tile has no final database) |
| `make picture` | the layout pictures under `doc/pictures` |
| `make -C tests/lock` | the lock partition's own bench at 6, 7 and 8 banks |

`build/` holds every output and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/`, `access/`, `lock/`, `tile/` |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | the tile testbench and its reference model |
| `tests/` | benches of the partitions, and `cases/` with the flow checks' bad inputs |
| `model/` | the Murphi protocol models and their faulty variants |
| `constraints/` | SDC of every level, for the `func` and `shift` modes |
| `flow/` | the Tcl flow library (`lib/`) and each level's setup, floorplan, clock and ECO files |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the plan, the interface specification, integration notes, the review table and the models |
| `runs/` | the table of runs and a record of each run that decided something |
