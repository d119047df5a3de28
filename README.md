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

The tile K16 on the layouts A9 and R10, with its detailed router stopped
after three passes (run K16 in `runs/runs.rst`, drawn with
`scripts/layout_picture.py` as `make picture` draws it; the partitions'
pictures show A9 and R10): the four access units
on the west, the north pair in R0 and the south pair mirrored, the lock
partition in the south-east, the empty notch in the north-east, and the
tile's own cells in the channels and the band between them, crowded
around the crossing and the band east of it while the east arm's channels
stand nearly empty. The routed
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

The tile is now built on these partitions: K16 takes the routed views of
A9 and R10 through placement, the tree, global routing, a detailed route
stopped after three passes (75,112 violations), fill, extraction and
stream. Its complete `signoff run` L11 passes 19 checks. The RTL
comparison now matches every register (the synthesis that keeps the
register arrays' names); its one failed item was the pending row left
from K8, which is removed. DRC, LVS, routing, timing, slew, clock slew
and port skew, IR drop, levels (the access unit's own run is OPEN),
`lock_rate` and the record stay open, each listed in `signoff/pending`.
The tile cannot yet route to the end: its global routes overflow by 57,062, nearly all on M6 in the corridor east of the crossing.
Its own cells fill 0.71 of its channel rows, where the plan gave them about
35%; with the lower layers taken by the cells' pins, the wires between the
arms crowd onto M6 over the partitions. The measured levers so far: the
access unit's configuration pins at the crossing end of its band-facing
edge cut the overflow by 38% in a scratch tile (K13) but overload the unit's
own north corners (A10, 516 overflowed edges against 63), so that order is
not kept; M6 straps at half the density cut it by a further 44% (K17) but
take the tile's static drop over its share; placement regions made it
worse (K12). `make signoff` has now rebuilt both partitions from a clean
checkout to the same bits as A9 and R10 (release run M1, stopped in the
tile's detailed route by the end of its session).
The items still open are listed below and in `signoff/pending`. Run names
refer to `runs/runs.rst`.

| target | specification | measured | run |
|---|---|---|---|
| setup slack at SS, `gmu_access` | met | +0.018 ns, routed, ECO'd by 21 flavour swaps and extracted | A9, L10 |
| setup slack at SS, `gmu_lock` | met | +0.007 ns, routed and extracted | R10, L9 |
| setup slack at SS, `gmu_tile` | met | -0.546 ns on 540 endpoints (97.5 ns in all), routed with 75,112 violations, open | K16, L11 |
| hold at FF | met | `gmu_access` +0.002 ns, `gmu_lock` +0.004 ns, `gmu_tile` -0.065 ns (773 endpoints), open | A9, R10, L11 |
| slew and clock-pin slew | Liberty's 0.32 ns; 60 ps at TT on clock pins | `gmu_lock` passes; `gmu_access` clock pins pass, 9 pins over at SS (worst 0.384 ns), open; `gmu_tile` 1,592 pins and 111 clock pins over, open | L9, L10, L11 |
| DRC and LVS | no class beyond a stock block's | pass on both partitions; the tile's LVS finds 272 shorts and its DRC 10,059 markers in 25 rules, open | L9, L10, L11 |
| static IR drop | 3% per rail flat, 2.5% top, 0.5% partition | passes in both partitions; 4.19% at the tile, open; 2.10% at the tile and 2.41% flat on the floorplan-stage grids (own check) | L9, L10, L11, C4 |
| `access_rate` | at least 1.0 request per cycle | 1.000 | L9, L10, L11 |
| `lock_rate` | at least 2.0 ops per cycle | 1.986, open | L11 |
| `ready_latency` | at most 7 cycles | 6 | L11 |
| `grant_latency` | at most 11 cycles | 10 | L11 |
| utilization, `gmu_access` | 54% | 53.4% floorplan, 62.5% routed | A9, C4 |
| utilization, `gmu_lock` | 52% | 52.3% floorplan, 56.9% routed | R10, C4 |
| top channels | at most 12 um | 11.66 um widest, notch empty | C4 |
| SLVT share | at most 32% of cells at each level | 2.9% / 10.0% / 9.9% final | C4 |
| coverage | 90% of lines and of branches | 100% / 100%, 100% / 100%, 100% / 99.7% (`gmu_access`, `gmu_lock`, `gmu_tile`) | L10, L9, L11 |
| mutants | 26 of 30, and 14 of 20 in control logic | 30/30 and 19/20, 30/30 and 20/20, 29/30 and 20/20 | L10, L9, L11 |
| cells, first synthesis | planned 20,000 / 21,000 / 12,000 | 22,550 / 21,786 / 15,919 | S1, `doc/plan.rst` |
| flat timing, budget set 1 | the budgets hold in all four contexts | func at SS -0.415 ns setup; at FF -0.018 ns hold (`runs/flat_budgets_set1.rst`) | X1 |
| flat timing, budget set 2 | the budgets hold in all four contexts | func at SS -0.546 ns setup (TNS -100.1 ns) inside the tile K16, whose units' `req_valid` and `req_dest` use up to 1.384 ns against 0.950 outside; at FF -0.065 ns hold, and up to -0.047 ns on `u_access2`'s core inputs (`runs/flat_budgets_set2.rst`); X2 on K8 read -0.415 ns | X3 |
| scan shift on the final netlists | every chain carries its pattern | 8, 8 and 48 chains (the tile with its partitions inside, 22,279 flops) pass | C4 |
| four-state reset | no control output unknown after reset | 17 outputs known | C4 |

Figures come from these runs and commits: R10 (flow of cf210b0) and its
sign-off L9 at the configuration of c7b54b1; A9 (flow of cf210b0 to
detailed route, ECO of 31b1ade, whose rewrite in a4538a9 gives the same 21
swaps, and again in make's build of 637d2d8) and its sign-off L10 at
31b1ade; K16 (flow of 637d2d8 on A9's and R10's routed views) and its
complete sign-off L11 at 637d2d8's configuration and pending rows (the
rows are rewritten from its results since), with L11a for levels; X3 flat timing and C4 project checks on A9, R10 and K16 with
the scripts of f62cf10; X1 on the first set's layouts; K11 and K12
scratch builds of the tile at cf210b0, and K13, K14, K15 and K17 scratch
builds of the tile at c7b54b1, on views estimated from the
partitions' tree databases; A10 at f52099a, a commit not kept. Release
run M1 is `make signoff` on a clean checkout of f62cf10, stopped by the
session's end in the tile's detailed route, before any sign-off step
(`runs/runs.rst`). Run F11 is `make ci` on a clean checkout of bf797f8.
The bench figures come from the tile testbench on the RTL. Timing figures
carry scan flops, clock gates, 5% OCV and the specification's uncertainty;
through the SRAMs they rest on the typical-only SRAM views (10% derate), so
they are estimates.

## Open items

- The tile (runs K8 to K17, `runs/tile_back_end.rst`). Its global routes
  overflow by 18,000 to 57,000, nearly all on M6 in the corridor east of
  the crossing (x = 100 to 200 um, y = 60 to 120 um); K16, on the real
  views of A9 and R10, reads 57,062. The tile's own cells fill 0.71 of
  its channel rows (3,582 um2 after the tree stage, against about
  2,040 um2 at 35% in the plan; 5,225 flops, 1,965 of them in the remote
  entries), the placer crowds them around the crossing and the band east
  of it, and the memory port's registers stand west of x = 100 um while
  its pins are on the east edge. More router effort and a lower placement
  density did not bring the overflow down (K9, K10), nor did placement
  regions in the east arm (K12). The access unit's configuration pins at
  the crossing end of its band-facing edge cut it by 38% in a scratch tile
  (K13) but gave the unit 516 overflowed edges in its north corners (A10,
  against 63), so that order is not kept; M6 straps at half the density
  cut a further 44% (K17) but raise the tile's static drop on its
  floorplan from 3.114% to 3.386% in the scratch pair and the flat drop to
  2.995% against 3%. What the tile needs is room for its own logic or less
  of it, which the plan's channel limit of 12 um and the frozen RTL both
  bind; that choice is still open.
- The tile's complete sign-off run L11 (on K16) leaves open: routing
  (75,112 violations after three detailed-routing passes), LVS (272 shorts
  where the stopped route left them), DRC, setup (-0.546 ns at SS on 540
  endpoints) and hold (-0.065 ns at FF on 773 endpoints), slew (1,592
  pins at SS), clock-pin slew (111 pins at TT) and port skew (82.9 ps
  against 58.8 on 8 port registers), and IR drop (4.19% against 2.5%).
  Each is a row of `signoff/pending` with its figure and cause. The RTL
  comparison passes on K16, so its row is removed.
- `gmu_access` (A9, L10) has 9 pins over the 0.32 ns slew limit at SS,
  none at TT or FF, worst 0.384 ns at `g_link[5].u_link.store_data[29]`
  behind the input buffer `input3101`, an HB3xp67 (45 pins and 0.443 ns on
  A8). Two repair rounds on the global routes with wires bounded at
  100 um took the routed count to 23, and the routed ECO's faster flavours
  to 9; the drivers left are already SL, and a routed net takes no buffer
  without new wires. Its global routes carry 63 overflowed edges in the
  north-east corner, where link 7's store data meets the east edge, which
  the detailed router cleared only at its 34th pass.
- Flat timing of the second set on the rebuilt tile (X3) still misses,
  inside the tile: the units' `req_valid` and `req_dest` use up to
  1.384 ns against 0.950 outside, through the corridor, and hold at FF
  misses by up to 47 ps on `u_access2`'s core inputs. The budget set is not
  changed again until the tile routes.
- `make signoff` from a clean checkout (release run M1 of f62cf10) rebuilt
  both partitions bit for bit as A9 and R10 (final netlists and SS views of
  equal md5), and was stopped by the session's end in the tile's detailed
  route, before any sign-off step; it resumes in its build folder with
  `SIGNOFF_RESUME=1`. A whole run takes longer than a session.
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
