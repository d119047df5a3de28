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
drops at its full request port keeps a claim, and held-back requests are
sent in the order first held back, before any other. A held retry keeps
asking while it holds its claim, whatever a later write of `BACKOFF`, and a
retry granted in the cycle in which a slot enters LOCK_WAIT is not sent
(`runs/request_port_claims.rst`, 711daba).

Both partitions are signed off on that RTL. `signoff run
signoff/gmu_access.toml` reads SIGNOFF PASS on A22's layout (L34), and
`signoff run signoff/gmu_lock.toml` on R20's layout (L35), and both wrote
their figures into `runs/signoff.csv`. Commit b207c0c then gave the tile
nine scan chains of its own in place of eight, which widens the tile's
`scan_in` and `scan_out` to 49 bits and changes the tile bench that both
partitions' sign-off runs use. Both runs read SIGNOFF PASS again on
34b2862's sources with every figure unchanged (L36, L37). The table's
figures come from those runs. The access unit's layout needed no ECO script
or metal patch outside the flow. The tile is not yet routed, so it has no
sign-off, flat timing or handoff. CI (`.ci/run` on a clean checkout) passed
on 625834f (F30) and on 329e57f (F31). The later commits try and take out
again a tile floorplan setting (K60) and add records, so the tree's flow is
that of 329e57f.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS | met | `gmu_access` +0.025 ns, `gmu_lock` +0.024 ns, routed, ECO'd and extracted | L34 on A22; L35 on R20 |
| hold at FF | met | +0.004 ns and +0.006 ns | L34 on A22; L35 on R20 |
| slew, load, port buffers | Liberty's and 0.32 ns | no pin over at either partition | L34; L35 |
| clock-pin slew at TT, port skew | 60 ps, 58.8 ps | 31.4 and 35.6 ps; 19.4 and 36.2 ps | L34; L35 |
| DRC, LVS, routing | clean | clean at both partitions | L34; L35 |
| static IR drop inside a partition | 0.5% | 0.437% and 0.130% | L34; L35 |
| die area (outline goals) | at most 7,300 and 14,700 um2 | 7,278 and 14,308 um2 | A22, R20 |
| `access_rate`, `lock_rate` | at least 1.0 and 2.0 | 1.000 and 1.970, `lock_rate` missed | tile bench workload run in L34 and L35 |
| `ready_latency`, `grant_latency` | at most 7 and 11 cycles | 6 and 10 | L34, L35 |
| lock retry under load | a retry loses at most one cycle in eight, held-back requests go first | worst 43, 37, 38 and 39 cycles after the denial (bound 56, the tile bench's locks run); access `+test=fairness` 32, 32, 32 (bound 34) and 27 to 31 on a shared lane (bound 45); held requests leave 3 to 6 cycles after the path opens with `BACKOFF` raised (bound 16) | L34, L35; access bench, 9792040 |
| coverage, mutants | 90%; 85% and 70% in control | `gmu_access` 100% lines and branches, mutants 96.7% and 75.0% in control by the tile bench alone (30 of 30 and 19 of 20 with the access bench, survivor 106 argued); `gmu_lock` 100%, 90.0% and 80.0% | L34; L35 |
| `gmu_tile` routing | no overflow, no violation | global routes 3 edges over by one track after repair, setup -27.5 ps judged at SS; not detail-routed | K59, b207c0c |
| `gmu_tile` sign-off | SIGNOFF PASS | not run on the current RTL | |
| flat timing, budget set 2 | every context meets its budgets | not run; the step fails on any negative slack or port margin | |
| SLVT share, top channels | at most 32%, at most 12 um | access 4.0% after the ECO; channels of 11.66 um and a band of 11.88 um | A22; K59 |
| scan chains | at most 700 flops, no chain mixes the clocks | tile 694 or 695 on `clk`, 372 and 373 on `clk_reg`; 49 chains shift in order | K59, C15, C16 |

Closed since the release:

- A lock retry held back at the full request port stopped asking when a
  write raised `BACKOFF` above its count, and every request held behind it
  waited for the new count with the path free (925 to 927 cycles in the
  access bench's new case, bound 16). The retry now asks while it holds its
  claim, whatever its count, and a retry granted in the cycle in which a
  slot enters LOCK_WAIT is voided, so that it waits its `BACKOFF` again. The
  held requests leave 3 to 6 cycles after the path opens, and a monitor in
  the access bench checks every retry against the last LOCK_WAIT entry.
- The tile bench's `+test=locks` goes on with the `retry_wait` case, so that
  the sign-off runs, which may be at most twelve, check the retry bound.
- The tile's own logic has nine scan chains, seven on `clk` and two on
  `clk_reg`, since its 5,607 scan flops no longer fitted eight chains of 700
  and four of the eight changed clock through a lockup latch against the
  plan (`runs/tile_scan_chains.rst`).
- The ECO reroute drops the wires of a net whose pin the detailed router
  finds without access point (DRT-1231) and routes again, up to three
  times. A21's slew ECO had stopped so; A22's did not need it.
- A lock retry under the tile's full lock load waited up to 159 cycles
  after its denial (the tile bench's `+test=retry_wait`, bound `BACKOFF` +
  40), because a retry dropped behind a link's turn at the request port
  kept nothing. Every dropped decision now keeps a claim in a queue, the
  oldest holding the turn, and a slot entering LOCK_WAIT takes the retry's
  claim back, so that the retry still waits its backoff. The run reads 41,
  39, 41 and 43 cycles, and the access bench's new shared-lane case 27 to
  31 (61 before, bound 45).
- The RTL passes all twelve runs of the tile bench, which now has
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
  8) with new table and retry cases. Mutant 106 (105 before) survives as
  argued in `runs/mutant_survivors.rst`: it writes an idle slot's record,
  which is written again before it is read.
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

- `lock_rate` reads 1.970 at the workload run's seed, against the
  specification's 2.0. In the run's window one lock bank's queue fills, the
  ops parked for it in the lock partition's in-order overflow queue hold up
  those behind, and the partition lowers `op_ready` on both lanes in four
  cycles. Over seeds 1 to 40, read outside the sign-off runs, the mean is
  1.9963 with 24 seeds below 2.0, and 1.9971 with 21 below on the RTL
  before the claims, so the miss is the lock partition's own at six banks
  (`runs/request_port_claims.rst`, a pending row for the tile's goal).
- The access bench's order case does not cover a request held back only
  because claims wait while the path has space, and its retry monitor
  checks a retry against the last LOCK_WAIT entry but not against the
  previous retry.
- `gmu_tile` is not routed. K59, the first tile run on the current RTL,
  with A22's and R20's views and nine tile chains, overflowed 3 edges on
  its first global route and 3 after its repair round, each by one track,
  at x = 129.4 to 130.5 um in the band. Setup after repair reads -27.5 ps
  at SS judged (`u_access2/req_valid` into the memory port's stage
  register) and -138.6 ps on the scan outputs, which shift times at 10 ns,
  and hold +4.1 ps at FF. The stage stopped before detailed routing on the
  overflow. The three gcells hold the band's VDD and VSS M5 straps at x =
  129.84 to 130.15 um. Thirty extra iterations for the reroute left the
  same three (K59b), and a region adjustment of 0.1 there cut capacity
  further instead of freeing it (K59c, 225 edges), and moving the M5
  straps half a pitch east left 7 edges after repair at other columns
  (K60); all three were taken out.
  The runs K53 to K58
  took an older synthesized tile netlist from their build folder (5,576
  flops, the RTL before fa8c0ff), so their figures hold for that netlist
  (`runs/tile_scan_chains.rst`). On it, the global route overflowed in the
  band where the east units' requests turn west towards the request switch
  at the crossing (x = 124 to 130 um). Holding the band to 40% cells past
  those pins took the first route from 51 edges to 19 and the repaired
  route from 77 to 11 (K50, K53). Moving the east configuration copy's
  registers clear of the pins moved the wall with them (K55, K56), fixing
  the network port's receive buffers near their pins crowded the strip over
  the lock partition (K54), and reserving 0.15 of M2 and M4 instead of 0.2
  overflowed more on M6 and M7 (K57). On R20's views the first route
  overflowed 61 edges and setup read -166.3 ps from `u_lock` into clock
  gate copies far from it (K58) (`runs/runs.rst`,
  `runs/tile_back_end.rst`).
- The access unit still runs the mirroring step, so its layout can differ
  between runs. A22's detailed route took 52 minutes, A20's 118 and A19's
  57.
- The access bench's `+test=all`, which runs every case in one session and
  is not one of the sign-off runs, fails 21 checks, because an earlier case
  leaves slot 127 in a state that a later one does not expect. The bench
  also exits 0 on BENCH FAIL, so its callers read the verdict line. Its
  `expect_no_request` task takes a request off the list of sent requests,
  so where requests are still listed it consumes one without a failure;
  the new held-request case counts the requests instead.
- The tile's `core_` ports read as unbuffered in the electrical check
  (a `tool:` row in `signoff/pending`); `make check-port-nets` stands in.
  The row could not be tried again, since the tile has no new layout.
- `make views` does not write a partition's GDS, which its sign-off reads,
  so `make final-gmu_access` must follow it (L34's first start stopped on
  the missing file).

Runs, causes and figures are in `runs/runs.rst`, `runs/request_port_claims.rst`,
`runs/tile_scan_chains.rst`, `runs/tile_back_end.rst`,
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
