# Punakha-GMU

Punakha-GMU is the global memory access and synchronization tile of a
many-core graph-analytics processor. One tile serves 32 in-order 64-bit
cores: it scrambles their global addresses over the nodes of the system,
hides remote latency by switching threads, and resolves the locks whose home
is its node. It is built in ASAP7 at 850 MHz from four copies of the access
unit partition `gmu_access`, one lock partition `gmu_lock` and the tile top
`gmu_tile`, with 14 SRAMs (two register files per access unit and six lock
banks).

![gmu_tile routed](doc/pictures/gmu_tile_final.png)

The tile after its first detailed routing (run K8 in `runs/runs.rst`, drawn
by `make picture` with `scripts/layout_picture.py`): the four access units
on the west, the north pair in R0 and the south pair mirrored, the lock
partition in the south-east, the empty notch in the north-east, and the
tile's own cells in the channels and the band between them. The routed
partitions are drawn in `doc/pictures/gmu_access_final.png` and
`doc/pictures/gmu_lock_final.png`.

## Status

The design is not signed off. RTL freeze is declared at commit fcda461:
later RTL changes need a reason from a report, a review or a failing test
(`runs/rtl_freeze.rst`).

Every level now has a GDS. Both partitions have a full `signoff run`
(runs L2 and L3); the tile's (L4) was stopped before its DRC, clock and exception
checks had reported, and its RTL comparison fails on 1,147
registers whose cause has not been read yet. Both partitions
are routed clean and extracted; each misses setup at SS by tens of
picoseconds and has slew misses. The tile is streamed with
its four access units from one layout and the lock partition, but this
first pass stopped its detailed router after three passes with
52,715 violations left, so its DRC, LVS and timing are far from closed.
The items still open are listed below and in `signoff/pending`. Run names
refer to `runs/runs.rst`.

| target | specification | measured | run |
|---|---|---|---|
| setup slack at SS, `gmu_access` | met | -0.030 ns on 7 endpoints (TNS -0.057 ns), routed and extracted, open | L3 |
| setup slack at SS, `gmu_lock` | met | -0.075 ns on 74 endpoints (TNS -1.298 ns), routed and extracted, open | L2 |
| setup slack at SS, `gmu_tile` | met | -0.415 ns on 574 endpoints (TNS -78.9 ns), routed with 52,715 violations and extracted, open | L4 |
| hold at FF | met | `gmu_access` -0.004 ns (4 endpoints), `gmu_lock` +0.001 ns, `gmu_tile` -0.011 ns (75 core link pins) | L3, L2, L4 |
| DRC and LVS | no class beyond a stock block's | pass on both partitions; the tile's LVS finds 300 shorts, and its DRC run had not finished | L3, L2, L4 |
| static IR drop | 3% per rail flat, 2.5% top, 0.5% partition | 0.508% in `gmu_access` (open), passes in `gmu_lock`; 4.28% at the tile, open; flat 2.35% (own check, floorplan-stage grids) | L3, L2, L4 |
| `access_rate` | at least 1.0 request per cycle | 1.000 | F4, L3 |
| `lock_rate` | at least 2.0 ops per cycle | 1.986, open | F4, L3 |
| `ready_latency` | at most 7 cycles | 6 | F4, L3 |
| `grant_latency` | at most 11 cycles | 10 | F4, L3 |
| utilization, `gmu_access` | 54% | 53.3% floorplan, 61.2% routed | C2 |
| utilization, `gmu_lock` | 52% | 52.3% floorplan, 56.0% final | C2 |
| top channels | at most 12 um | 11.66 um widest, notch empty | C2 |
| SLVT share | at most 32% of cells at each level | 3.0% / 8.8% / 9.6% final | C2 |
| coverage | 90% of lines and of branches | 100% / 100%, 100% / 100%, 100% / 99.7% | F5 |
| mutants | 26 of 30, and 14 of 20 in control logic | 30/30 and 19/20, 30/30 and 20/20, 29/30 and 20/20 | F5 |
| cells, first synthesis | planned 20,000 / 21,000 / 12,000 | 22,550 / 21,786 / 15,919 | S1, `doc/plan.rst` |
| flat timing, budget set 1 | the budgets hold in all four contexts | func at SS -0.415 ns setup; at FF -0.018 ns hold; core link ports use up to 57 ps more than their 470 ps outside, `req_` outputs of `u_access0` up to 255 ps more than 706 ps (`runs/flat_budgets_set1.rst`) | X1 |
| second budget set | one rebudget from flat timing | not made yet | |
| scan shift on the final netlists | every chain carries its pattern | 8, 8 and 48 chains (the tile with its partitions inside) pass | C2 |
| four-state reset | no control output unknown after reset | 17 outputs known | C2 |

Figures come from these runs and commits: A5 (flow of 12a45ef) and its
sign-off L3; R8 (the routed lock database of R5, flow of f28a801) and its
sign-off L2; K8 (flow of 8ce0781, on A5's and R8's views) and its
sign-off L4 at commit 22b334f; X1 flat timing and C2 project checks on
those layouts with the scripts of 22b334f. The sources and the bench are
unchanged since fcda461 in all of them. Run F6 is `make ci` on a clean
checkout of commit 4238103, and run F7 on 22b334f. Runs F4 and F5 were made
on clean checkouts of commits 8787a88 and c4ecf78, which have the same RTL
as this one except the assertion start of fcda461 (run G1). The bench
figures come from the tile testbench on the RTL. Timing figures carry scan
flops, clock gates, 5% OCV and the specification's uncertainty; through the
SRAMs they rest on the typical-only SRAM views (10% derate), so they are
estimates.

## Open items

- The tile (run K8, `runs/tile_back_end.rst`). Its global routes still
  overflow by 44,544 around the band east of the central channel, where the
  request and response switches sit, and its detailed router was stopped
  after three passes with 52,715 violations. Setup on the global
  routes was -0.240 ns at SS, led by the network port's request valid into
  the remote entries' response offset, a handshake fan-out that placement
  meets with 42 ps to spare. The next pass has to give the switches room
  (the band is 10.8 um tall under the 12 um channel limit) or move logic
  east over the lock partition, before routing to the end.
- The tile's hold repair fell from 5,135 to 449 buffers in this session:
  the scan chains are now ordered by the clock tree after it is built
  (hops between leaf clock nets from 4,657 to 966), each clock gate's
  branch is balanced to the ungated flops, and the access unit absorbs the
  tile's clock variation on its core link inputs with 25 ps of hold margin
  in its flow.
- `gmu_access` (runs A5 and L3) misses setup at SS by 30 ps on 7 endpoints
  and hold at FF by 4 ps on 4 scan hops, has 42 slew pins at SS and 14
  clock pins over 60 ps of slew at TT, and its VDD drop is 0.508% against
  0.5%. Its layout went to its views without a timing ECO.
- `gmu_lock` (runs R8 and L2) misses setup at SS by 75 ps on 74 endpoints,
  and 128 pins break the 0.32 ns slew limit, on the lane-to-bank nets that
  one BUFx3 drives across the 162 um bank row. Nine clock pins of banks 0
  and 1 reach 154.8 ps of slew at TT against 60 ps. The routed ECO that
  buffered these nets and split the banks' clock lost setup both times once
  its nets were routed (R6a -0.398 ns, R7 -0.302 ns, `runs/lock_routing.rst`)
  and is off; the next attempt acts before detailed routing.
- The lock partition's stages up to detailed routing were built with the
  flow of commit 9e0e992; the library changes since then (tree, repair and
  routing options) set nothing that the lock partition uses, and it was not
  rebuilt from them.
- Flat timing of the first budget set (run X1) shows the core link ports
  of every access unit using 20 to 60 ps more than their 470 ps outside,
  since the tile's clock reaches the units later once extracted, and the
  `req_` outputs of `u_access0` missing setup by up to 0.21 ns through the
  tile's congested band.
- The second budget set, closing each partition against it, and its flat
  table are not done.
- `make signoff` (every level rebuilt from a clean checkout) has not been
  run since the routing and view stages were added.
- `lock_rate` is 1.986 against a goal of 2.0. The lock partition returns at
  most one result per lane per cycle, so every cycle in which a lane has no
  result ready is lost, and with random bank conflicts the rate stays below
  2.0 with any finite buffering (review table, finding 22). It is listed in
  `signoff/pending`.
- One mutant survives at the tile level (run F5): a constant in the lock
  partition's overflow fit count, which lowers throughput only while one
  bank is overloaded; the lock partition's own bench catches it. One
  survives in `gmu_access` (a table store from an idle slot), which changes
  no output because every way into the states that read the record writes
  it again.
- The remote entries answer at most one memory completion every three
  cycles since the fix of the tile's completion path (run T3,
  `runs/tile_remote_timing.rst`). No port figure of the interface depends on
  it, and the bench does not measure it.
- The access unit reads no `cfg_unit_id` bit, because `req_` carries no unit
  number, nor the spare field of the request word; bit 3 of every response
  status is always 0. Sign-off's structure check lists these under
  `[[allow]]` with their reasons.
- The local memory path takes one access every other cycle (one-deep queues
  in the AXI4 master).
- The dropped-response counter's saturation branch is not covered: it needs
  65,535 drops, far beyond the bench's time.
- The locked limits give planned sizes of 40,000, 42,000 and 24,000 cells,
  twice the specification's estimates of 20,000, 21,000 and 12,000. The
  project reports its counts against the specification's figures.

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
| `make signoff` | every level rebuilt to GDS, `signoff run` at every level, the project checks and flat timing, with a summary (outside CI) |
| `make project-checks`, `make test-checks` | the project's own checks (four-state reset, scan shift, flat IR drop, utilization, channels, SLVT, clock arrival), and each one on its bad input |
| `make flat-timing` | flat timing of the tile with every partition copy in both modes at SS and FF, and the budget table in `runs/` |
| `make check-layout`, `make check-ir` | the floorplan and scan targets, and static drop on the floorplan-stage grids |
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
