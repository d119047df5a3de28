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
on a clean checkout, `runs/release_1_0.rst`). Both partitions are signed
off in it and pass `signoff run --release`, and `make handoff` gave their
views from M4's databases (H3). The tile is not signed off: its global
route still overflows, so it has no routed layout, and the release delivers
the partitions' views and the tile's RTL, constraints and flow.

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
| `gmu_tile` routing | no overflow, no violation | first global route 57 edges over, 68 after repair and reroute, setup -0.136 ns at SS after repair, open | K48, d45caf5 |
| `gmu_tile` sign-off | SIGNOFF PASS | not run on the new RTL; the last complete run, L20 on K27, is in `signoff/pending` | L20, 2061db1 |
| flat timing, budget set 2 | every context meets its budgets | not run on the new RTL, open | X5 |
| SLVT share, top channels | at most 32%, at most 12 um | 2.9% and 10.5% at the partitions' final stage, 6.3% at the tile's global route; channels of 11.66 um and a band of 11.88 um | M4, cabaec4; K48 |

Closed since the release:

- The lock partition's straps stand at the pair pitch over 11, and its
  floorplan-stage drop check reads 0.274% (C10, R16, L25).
- The mirroring step after legalization gave one of several layouts from
  one input, which was the cause of the lock partition's differences
  between machines. The lock partition and the tile no longer run it, and
  two runs now give equal databases (C14, `runs/lock_routing.rst`).
- The routed ECO no longer stops when the resizer sizes a cell up. The
  session with new wires makes the resize and routes its nets again (R17).
- A new phase of the tile bench's locks run catches the last surviving tile
  mutant in control logic (U10), and the tile's gate-level check passes
  every run of the synthesized netlist (G4). The tile's scan chains that
  change clock do so through lockup latches (C11, C12).

Open:

- `gmu_tile` is not routed. A band 11.88 um tall and 0.2 of M2 and M4
  reserved took the first global route to 57 overflowed edges (K46, K48).
  After repair 68 remain, 60 of them at x = 125 to 130 um, where the east
  configuration copy's registers end under the east units' key mask pins,
  and setup at SS is -136.1 ps on `noc_rx_valid` into a clock gate's
  copies on four tree branches (`runs/tile_back_end.rst`). So the tile has
  no layout, no sign-off and no flat timing.
- The lock partition rebuilt without the mirroring step (R18, 4eba13b)
  meets setup by 0.023 ns and hold by 0.004 ns, but fails sign-off on one
  DRC marker (`V0.M1.AUX.3`, L28), whose cause has not been looked into.
  The access unit built on the same machine signs off with M4's figures
  (A15, L27).
- The access unit still runs the mirroring step, without which its global
  route overflows (A16), so its layout can differ between runs.
- The tile's `core_` ports read as unbuffered in the electrical check
  (a `tool:` row in `signoff/pending`); `make check-port-nets` stands in.
- The lock's control logic is caught at 70.0% by the tile bench alone,
  the release bar. Mutant 109 survives as a free choice and 103 is argued
  equivalent (`runs/mutant_survivors.rst`).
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
