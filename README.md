# Punakha-GMU

Punakha-GMU is the global memory access and synchronization tile of a
many-core graph-analytics processor. One tile serves 32 in-order 64-bit
cores: it scrambles their global addresses over the nodes of the system,
hides remote latency by switching threads, and resolves the locks whose home
is its node. It is built in ASAP7 at 850 MHz from four copies of the access
unit partition `gmu_access`, one lock partition `gmu_lock` and the tile top
`gmu_tile`, with 14 SRAMs (two register files per access unit and six lock
banks).

<img src="doc/pictures/gmu_tile_k43_groute.png" width="620" alt="gmu_tile after the tree, with its first global route's overflow">

The picture shows the tile K43 after its clock tree: the four access units
on the west, the lock partition in the south-east and the empty notch in the
north-east, with the tile's own cells in the channels and the bands. The
orange marks are the edges that its first global route overflowed, in the
band east of the crossing (drawn by `scripts/layout_picture.py` from K43's
`cts.odb` and congestion report).

## Release 1.0

Release 1.0 is commit cabaec4, built by the release run M4 (`make signoff`
on a clean checkout, `runs/release_1_0.rst`). Both partitions are signed
off in it and pass `signoff run --release`, and `make handoff` gave their
views from M4's databases (H3). CI passes on the release commit (F19).
The tile is not signed off: its global route
still overflows, so it has no routed layout, and the release delivers the
partitions' views and the tile's RTL, constraints and flow.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS | met | `gmu_access` +0.018 ns, `gmu_lock` +0.023 ns, routed, ECO'd and extracted | M4, cabaec4 |
| hold at FF | met | +0.003 ns and +0.005 ns | M4, cabaec4 |
| slew, load, port buffers | Liberty's and 0.32 ns | no pin over at either partition | M4, cabaec4 |
| clock-pin slew at TT, port skew | 60 ps, 58.8 ps | 26.6 and 30.3 ps; 19.1 and 34.6 ps | M4, cabaec4 |
| DRC, LVS, routing | clean | clean at both partitions | M4, cabaec4 |
| static IR drop inside a partition | 0.5% | 0.339% and 0.378% | M4, cabaec4 |
| die area (outline goals) | at most 7,300 and 14,700 um2 | 7,278 and 14,308 um2 | M4, cabaec4 |
| `access_rate`, `lock_rate` | at least 1.0 and 2.0 | 1.000 and 2.002 | M4, cabaec4 |
| `ready_latency`, `grant_latency` | at most 7 and 11 cycles | 6 and 10 | M4, cabaec4 |
| coverage | 90% of lines and branches | 100% and 100% at both partitions | M4, cabaec4 |
| mutants | 85% overall, 70% in control | 30/30 and 19/20 at both partitions; the lock's control logic 70.0% by the tile bench alone | M4, cabaec4 |
| `gmu_tile` routing | no overflow, no violation | first global route 155 edges over (M6 40), 98 report entries after repair and reroute, setup -0.288 ns at SS and hold -0.047 ns at FF on the first routes, open | K43, b20c5a5 |
| `gmu_tile` sign-off | SIGNOFF PASS | not run on the new RTL; the last complete run, L20 on K27, is in `signoff/pending` | L20, 2061db1 |
| flat timing, budget set 2 | every context meets its budgets | not run on the new RTL, open | X5 |
| SLVT share, top channels | at most 32%, at most 12 um | 2.9% and 10.5% at the partitions' final stage, 5.1% at the tile's placement; channels of 11.66 um in the tile's floorplan | M4, cabaec4; K37 |

Closed since the release run M3:

- A third lock result lane takes `lock_rate` from 1.986 to 2.002. Other
  workload seeds read 1.964 to 2.004 at 6 banks, so the margin is thin.
- The east access units read their configuration from a second copy beside
  them, written from one narrow bus. The memory request path has its own
  register stage, and the AXI4 master takes one local access per cycle.
- Both partitions were rebuilt on the new RTL and signed off, and rebuilt
  again from nothing in M4 with the same figures.
- The scan shift check passes on the tile's chains that mix `clk` and
  `clk_reg`, placed and in tree order (C7, C9), and a second run of the
  tile's tree stage no longer cuts the chains from their ports.
- The tile's scan exceptions rest on `make check-scan-paths` and on bench
  assertions, and the test port rules are in the integration notes.

Open:

- `gmu_tile` is not routed. The global router halved M6 over each
  partition for the partition's own M5 obstruction, as it does above
  macros for wide vias, although no via can stand there. The groute stage
  now routes with the partitions' masters typed as cells
  (`flow/lib/partition_routing.tcl`), and the first global route went from
  4,626 overflowed edges (K37) to 235 (K40). Holding the band east of the
  crossing to half cells took it to 155, and to 98 report entries after
  repair and a whole reroute, but cost 110 ps of setup on the first routes
  (K43). What is left lies at x = 127 to 130 um in the band, under the
  east units' densest band-edge pins, and one hold over the whole band
  left it there (K44), so the next step is the access unit's pin order
  and spread (`runs/tile_back_end.rst`). The stage starts detailed routing only from
  routes without overflow, so the tile still has no layout, no sign-off
  and no flat timing.
- The gate-level run of the tile's synthesized netlist fails in M4 with one
  of its three random power-up states, at 4 ns inside the initial reset.
  The tile's reset synchronizers start at random values, and the
  assertions' guard (`reset_seen`, in six modules) takes the first random
  low of a unit's reset as a reset, so the assertion judges state that no
  reset has set (G2). After the release, d04c317 opens the guard only
  after four cycles of reset, and M4's netlist then passes every bench run
  on that state (G3). Sign-off's gate-level check now passes every run of
  the synthesized tile from all four starts, and fails only for want of a
  final database (G4).
- The tile's `core_` ports read as unbuffered in the electrical check, which
  counts a hardened partition's pin as logic, also with signoff 1.6d (L24).
  The row is marked `tool:`, and `make check-port-nets` stands in (6,720
  ports on K27, worst 0.544 um).
- The lock partition's floorplan-stage drop check read 0.744% against the
  0.5% share in M4 (C8), at row ends in the second bank pair's channel that
  lay 5.3 um past the last M5 strap. After the release, 259fb96 sets the
  straps' pitch to the pair pitch divided by 11 (4.844 um), the check
  reads 0.274% (C10), and the lock rebuilt on it (R16) signs off with 29
  checks, setup +0.004 ns and hold +0.005 ns (L25). The release's figures
  above stay M4's until a release run carries the change.
- Mutant 109 in the lock partition (the result merge's round-robin grant 0
  stuck at 0) survives, because the specification leaves the choice of
  the waiting bank free; mutant 103 in the access unit is argued
  equivalent without a proof. The lock's control logic is caught at 70.0%
  by the tile bench alone, exactly the release bar: the new result-queue
  test that catches 107 is in the lock's own bench
  (`runs/mutant_survivors.rst`).
- At the tile, 29 of 30 mutants and 19 of 20 in control logic are caught
  (M4). Two survive: a constant bit in the lock partition's overflow count
  (`gmu_lock.sv:90`) and a response arbiter's grant 1 stuck at 1
  (`gmu_tile_response_switch.sv:264`). After the release, a new phase of
  the locks run catches the first (U10: 30 of 30), and the second changes
  no output of the tile. That is argued, and the access unit's part of it
  is proved (C13, `runs/mutant_survivors.rst`).
- The tile's tree stage now puts a DLLx1 lockup latch at each hop between
  `clk` and `clk_reg` in its four mixed chains, on the launching flop's
  clock, so a hop holds for half a shift period whatever the skew between
  the two trees and pins. On K37's placement the four hops' hold at FF in
  shift went from -32.9 to +12.4 ps to about +5 ns (the latches' own
  inputs +16.6 ps or more), and the scan shift check passes with `clk_reg`
  2 ns early or late (C11, C12). The cts stage and later stages have not
  run with the latches, and sign-off has not seen them.

Runs, causes and figures are in `runs/runs.rst`, `runs/tile_back_end.rst`
and the other records in `runs/`. The status after M3 is in
`runs/status_m3.rst`.

## Using the repository

You need the tools on the build machine: Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, rumur for the protocol
models, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` at every level, the flow through global placement of `gmu_access` with its floorplan, scan and flow checks, the flat timing script's bad-input case, and `signoff run --early` at every level |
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
