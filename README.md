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
by `make picture` with `scripts/layout_picture.py`; the partitions' pictures
show their layouts A9 and R10): the four access units
on the west, the north pair in R0 and the south pair mirrored, the lock
partition in the south-east, the empty notch in the north-east, and the
tile's own cells in the channels and the band between them. The routed
partitions are drawn in `doc/pictures/gmu_access_final.png` and
`doc/pictures/gmu_lock_final.png`.

## Status

The design is not signed off. RTL freeze is declared at commit fcda461:
later RTL changes need a reason from a report, a review or a failing test
(`runs/rtl_freeze.rst`). The sources and the bench are unchanged since
then.

`gmu_lock` is signed off at its own level: its layout R10, built against
the second budget set with one tie cell for each constant bit, passes every
check of `signoff run` (run L9, SIGNOFF PASS), and its figures stand in
`runs/signoff.csv`. `gmu_access` (layout A9, with a buffer for each
register file clock pin, wires bounded at 100 um and two repair rounds on
the global routes, and in-place flavour swaps for setup, slew and hold in
its routed ECO) passes every check of its run L10 but one: 9 pins stay
over the slew limit at SS (worst 0.384 ns, against 45 pins and 0.443 ns on
A8), listed in `signoff/pending`; clock-pin slew, which A8 missed on 13
pins, now passes. The partitions' second budget set is made from flat
timing of the first (integration notes, "Budget set 2"); both partitions
meet its port budgets.

The tile is not yet built on these partitions. Its last layout is K8, on
the first-set views of A5 and R8, whose detailed router was stopped after
three passes with 52,715 violations; run L5 is its first complete
`signoff run`: 18 checks pass, and DRC, LVS, routing, timing, slew, clock
slew, IR drop and the RTL comparison stay open. Global routing runs out of
horizontal tracks in the column just east of the central channel, whatever
the router's effort (runs K9 and K10, `runs/tile_back_end.rst`), so the
tile needs a new floorplan or placement before it can route to the end.
On the new synthesis, in scratch builds on estimated views, placement
regions that stood the remote entries, network port and AXI4 master in the
east arm made it worse (K12, overflow 193,633 against 53,080 for K11),
and moving the access unit's configuration pins to the crossing end of its
band-facing edge halved it (K14, 27,466); that pin order is not yet in the
access unit's flow.
The items still open are listed below and in `signoff/pending`. Run names
refer to `runs/runs.rst`.

| target | specification | measured | run |
|---|---|---|---|
| setup slack at SS, `gmu_access` | met | +0.018 ns, routed, ECO'd by 21 flavour swaps and extracted | A9, L10 |
| setup slack at SS, `gmu_lock` | met | +0.007 ns, routed and extracted | R10, L9 |
| setup slack at SS, `gmu_tile` | met | -0.415 ns on 574 endpoints (TNS -78.9 ns), routed with 52,715 violations, open | K8, L5 |
| hold at FF | met | `gmu_access` +0.002 ns, `gmu_lock` +0.004 ns, `gmu_tile` -0.013 ns (2 endpoints at SS) | A9, R10, L5 |
| slew and clock-pin slew | Liberty's 0.32 ns; 60 ps at TT on clock pins | `gmu_lock` passes; `gmu_access` clock pins pass, 9 pins over at SS (worst 0.384 ns), open; `gmu_tile` 1,564 pins and 112 clock pins over, open | L9, L10, L5 |
| DRC and LVS | no class beyond a stock block's | pass on both partitions; the tile's LVS finds 300 shorts and its DRC 6,711 markers in 23 rules, open | L9, L10, L5 |
| static IR drop | 3% per rail flat, 2.5% top, 0.5% partition | passes in both partitions; 4.28% at the tile, open; flat 2.35% on the floorplan-stage grids (own check) | L9, L10, L5, C3 |
| `access_rate` | at least 1.0 request per cycle | 1.000 | L9, L10, L5 |
| `lock_rate` | at least 2.0 ops per cycle | 1.986, open | L5 |
| `ready_latency` | at most 7 cycles | 6 | L5 |
| `grant_latency` | at most 11 cycles | 10 | L5 |
| utilization, `gmu_access` | 54% | 53.4% floorplan (the flow's report; 53.3% for A8 in C3), 62.5% routed | A9, C3 |
| utilization, `gmu_lock` | 52% | 52.3% floorplan, 56.9% routed | R10, C3 |
| top channels | at most 12 um | 11.66 um widest, notch empty | C3 |
| SLVT share | at most 32% of cells at each level | 2.9% / 10.1% / 9.6% final | C3 |
| coverage | 90% of lines and of branches | 100% / 100%, 100% / 100%, 100% / 99.7% (`gmu_access`, `gmu_lock`, `gmu_tile`) | L10, L9, L5 |
| mutants | 26 of 30, and 14 of 20 in control logic | 30/30 and 19/20, 30/30 and 20/20, 29/30 and 20/20 | L10, L9, L5 |
| cells, first synthesis | planned 20,000 / 21,000 / 12,000 | 22,550 / 21,786 / 15,919 | S1, `doc/plan.rst` |
| flat timing, budget set 1 | the budgets hold in all four contexts | func at SS -0.415 ns setup; at FF -0.018 ns hold (`runs/flat_budgets_set1.rst`) | X1 |
| flat timing, budget set 2 | the budgets hold in all four contexts | func at SS -0.415 ns setup (TNS -30.3 ns, was -77.9), inside the tile, which is not yet rebuilt on the new views; at FF -0.013 ns hold on `u_access0`'s core inputs (`runs/flat_budgets_set2.rst`) | X2 |
| scan shift on the final netlists | every chain carries its pattern | 8, 8 and 48 chains (the tile with its partitions inside, 22,288 flops) pass | C3 |
| four-state reset | no control output unknown after reset | 17 outputs known | C3 |

Figures come from these runs and commits: R10 (flow of cf210b0) and its
sign-off L9 at the configuration of c7b54b1; A9 (flow of cf210b0 to
detailed route, ECO of 31b1ade, whose rewrite in a4538a9 gives the same 21
swaps) and its sign-off L10 at 31b1ade; K8
(flow of 8ce0781, on A5's and R8's views) and its complete sign-off L5 at
834bbcc; X2 flat timing on A8, R9 and K8 with the tile SDC of 92f0dae and
the table script of 56a3d2a; C3 project checks on those layouts with the
scripts of 56a3d2a (the partitions' figures of X2 and C3 are A8's and
R9's, the layouts before A9 and R10); K11 to K15 scratch builds of the
tile at cf210b0 and c7b54b1, on views estimated from the
partitions' tree databases. Run F9 is `make ci` on a clean checkout of
c7b54b1 and F10 on one of 31b1ade. The ECO changes of 31b1ade take effect
only where a level turns its ECO on, which the lock partition does not,
but they change its ECO stage's key, so make runs that stage and the ones
after it again; with its ECO off the stage stops before the new code, so
it should give R10 again (not rerun). The bench
figures come from the tile testbench on the RTL. Timing figures carry scan
flops, clock gates, 5% OCV and the specification's uncertainty; through the
SRAMs they rest on the typical-only SRAM views (10% derate), so they are
estimates.

## Open items

- The tile (runs K8 to K14, `runs/tile_back_end.rst`). Its global routes
  overflow by 25,000 to 53,000, nearly all on M6 in the corridor east of
  the crossing (x = 100 to 200 um, y = 60 to 120 um), where about 2,000
  wires cross on about 2,400 tracks. More router effort and a lower
  placement density did not bring it down (K9, K10); placement regions
  that stood the remote entries, network port and AXI4 master in the east
  arm stretched them around the lock partition and nearly quadrupled it
  (K12). The largest class of wires through the corridor was the register
  block's key mask, which reached the east units' configuration pins in
  the middle of their band-facing edges; with those pins packed at the
  edge's crossing end, in a scratch copy of the unit, the overflow fell
  from 53,080 to 27,466 (K14). That pin order is the next change to the
  access unit's flow; the rest of the corridor's wires (the switches'
  registers, the units' request data, the network flits) still need room.
  Not yet tried: a lock partition no taller than the access units, so that
  the band runs 10.8 um tall over it instead of 6.5.
- The tile has not been rebuilt to the end on the partitions of budget set
  2, nor with the changes its runs L4 and L5 called for: the synthesis step that keeps
  the remote entries' register names for the RTL comparison (the placed
  netlist of the new synthesis passes that comparison, run L5c),
  the case analysis on the access units' tied status pins, and the
  two-period bound on the scan inputs in func. The last two need no new
  layout, and with them constrained, crossings, exceptions and sdc pass on
  K8 (run L5b).
- The tile's LVS counts the eight tied status bits of each access unit as
  shorts, because one tie net inside the unit drives all eight pins while
  the tile's netlist takes them as eight outputs. Synthesis now ties each
  constant bit with its own cell (R10 is built so); the tile has not been
  routed on partitions built that way.
- `gmu_access` (A9, L10) has 9 pins over the 0.32 ns slew limit at SS,
  none at TT or FF, worst 0.384 ns at `g_link[5].u_link.store_data[29]`
  behind the input buffer `input3101`, an HB3xp67 (45 pins and 0.443 ns on
  A8). Two repair rounds on the global routes with wires bounded at
  100 um took the routed count to 23, and the routed ECO's faster flavours
  to 9; the drivers left are already SL, and a routed net takes no buffer
  without new wires. Its global routes carry 63 overflowed edges in the
  north-east corner, where link 7's store data meets the east edge, which
  the detailed router cleared only at its 34th pass.
- Flat timing of the second set (X2) still misses, inside the tile: the
  request head outputs of the units and the lock partition's lane ready
  use up to 34 and 77 ps more than their new budgets outside, through the
  congested column, and hold at FF misses by 13 ps on `u_access0`'s core
  inputs.
- `make signoff` (every level rebuilt from a clean checkout) has not been
  run: with the tile's detailed route and its DRC it takes longer than a
  session.
- `lock_rate` is 1.986 against a goal of 2.0. The lock partition returns at
  most one result per lane per cycle, so every cycle in which a lane has no
  result ready is lost, and with random bank conflicts the rate stays below
  2.0 with any finite buffering (review table, finding 22). It is listed in
  `signoff/pending`.
- One mutant survives at the tile level: a constant in the lock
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
  status is always 0. The tile's memory port drives its single-beat AXI
  fields, the register port's low RESP bit and the flits' spare bit as
  constants, and reads neither RESP's low bit nor a flit's spare bit.
  Sign-off's structure check lists all of these under `[[allow]]` with
  their reasons.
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
| `make signoff` | every level rebuilt to GDS from an empty build folder (the two partitions side by side), `signoff run` at every level, the project checks and flat timing against budget set 2, with a summary (outside CI); `SIGNOFF_RESUME=1` continues a stopped run of the same commit in its build folder, where every stage whose inputs' contents are unchanged keeps its output |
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
