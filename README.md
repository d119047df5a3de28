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
keeps the request port's turn for a decision that finds the port full,
commits register transfers only on their handshakes and serves the remote
entries' answers in turn. Both partitions were laid out again on that RTL
(A19 at b7e312d, R20 at 8874345). The lock partition passes every check
of its sign-off but the record of one new bench figure (L31), which L32
wrote into `runs/signoff.csv`. The access unit's layout passes every
layout and timing check (L30), but its own bench still fails the retry
case of `+test=fairness`, so its coverage and mutants stand open in
`signoff/pending` and it is not signed off. The figures below are from
those runs, and the bench figures from the tile bench at 9a28a32. CI
(`.ci/run` on a clean checkout) passed on abb60db (F25).

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS | met | `gmu_access` +0.012 ns, `gmu_lock` +0.024 ns, routed, ECO'd and extracted | L30 on A19; L31 on R20 |
| hold at FF | met | +0.006 ns and +0.006 ns | L30 on A19; L31 on R20 |
| slew, load, port buffers | Liberty's and 0.32 ns | no pin over at either partition | L30; L31 |
| clock-pin slew at TT, port skew | 60 ps, 58.8 ps | 30.9 and 35.6 ps; 21.8 and 36.2 ps | L30; L31 |
| DRC, LVS, routing | clean | clean at both partitions; the lock routed from M2, which removed R19's `V0.M1.AUX.3` marker | L30; L31 |
| static IR drop inside a partition | 0.5% | 0.496% and 0.129% | L30; L31 |
| die area (outline goals) | at most 7,300 and 14,700 um2 | 7,278 and 14,308 um2 | A19, R20 |
| `access_rate`, `lock_rate` | at least 1.0 and 2.0 | 1.000 and 2.000 | tile bench, 9a28a32 |
| `ready_latency`, `grant_latency` | at most 7 and 11 cycles | 6 and 10 | tile bench, 9a28a32 |
| access unit's own bench | every run passes | `+test=fairness` fails: a lock retry under load waits 2,632 cycles against a bound of 34 | access bench, this commit |
| coverage, mutants | 90%; 85% and 70% in control | `gmu_lock` 100% lines and branches, mutants 90.0% and 80.0% in control; not judged at `gmu_access`, since its bench fails | L31; CI F25 |
| `gmu_tile` routing | no overflow, no violation | first global route 51 edges over, 77 after repair, setup -0.120 ns at SS after repair, open | K50, ca45cbe |
| `gmu_tile` sign-off | SIGNOFF PASS | not run on the new RTL | |
| flat timing, budget set 2 | every context meets its budgets | not run; the step now fails on any negative slack or port margin | |
| SLVT share, top channels | at most 32%, at most 12 um | access 3.9% at placement; channels of 11.66 um and a band of 11.88 um | A19; K50 |

Closed since the release:

- The mended RTL passes all twelve runs of the tile bench, which now has
  cases for a configuration write that meets accepted requests, slots
  across a key mask change, register offers dropped by a reset with another
  payload on the bus, and remote answers under load.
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

- A lock retry under load in the access unit's own bench (`+test=fairness`)
  is sent only once the load stops. Links are served within their bound.
  Three RTL variants, one with a retry owed the next turn, gave the same
  wait, so the cause is not yet found. The access unit is not signed off
  until it passes.
- The bench's NODE_ID case of `+test=config_place` was taken out, because
  the specification allows NODE_ID to change only while no request is in
  flight. The unit decides local or remote with the NODE_ID of the
  decision cycle.
- `gmu_tile` is not routed. Its first global route overflows on every band
  row at x = 129 to 131 um, where the east units' requests turn west
  towards the request switch at the crossing. Moving the switch east made
  it worse (K51, K52, `runs/tile_back_end.rst`).
- The access unit still runs the mirroring step, so its layout can differ
  between runs.
- The tile's `core_` ports read as unbuffered in the electrical check
  (a `tool:` row in `signoff/pending`); `make check-port-nets` stands in.
- `make check-layout` counts the tile's four chains that change clock as a
  fault, because the plan has no chain mix the clocks. The tile's 5,576
  flops need the mix to stay within eight chains of 700.

Runs, causes and figures are in `runs/runs.rst`, `runs/tile_back_end.rst`
and the other records in `runs/`. The status after M3 and after M4 is in
`runs/status_m3.rst` and `runs/status_m4.rst`.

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
