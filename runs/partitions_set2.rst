Partitions on budget set 2
==========================

Both partitions were built again from their floorplans against budget set 2
(integration notes, "Budget set 2"), with the flow changes that their
routed misses of runs L2 and L3 called for:

- the tree stage gives a macro clock pin that hangs more than 15 um from
  its leaf's driver a BUFx8 of its own beside the pin;
- repair on the global routes takes a 20% slew margin and a 10%
  capacitance margin, and the lock partition buffers wires over 100 um;
- the access unit repairs to 25 ps of setup and 12 ps of hold before
  detailed routing (0 and 6 before), the lock partition to 60 ps of setup
  (15 before);
- the access unit's M5 straps stand every 4.86 um instead of 5.4.

Lock partition (R9)
-------------------

The tree stage gave banks 0 and 5 a clock buffer each, 32.6 and 15.9 um
from their leaf drivers::

   clock: g_bank[0].u_bank.u_ram.u_ram/clk on its own BUFx8_ASAP7_75t_L, 32.6 um from the leaf's driver
   clock: g_bank[5].u_bank.u_ram.u_ram/clk on its own BUFx8_ASAP7_75t_L, 15.9 um from the leaf's driver

================== ========= ========== ============ ======== ====================
stage              WNS (ps)  TNS (ns)   hold (ps)    cells    other
================== ========= ========== ============ ======== ====================
place              -3.1      -0.02      not run               utilization 0.523 at
                                                              the floorplan
tree repair (cts)  +46.8     0          +8.3 (FF)
global route,      -155.1    -9.16      -40.8 (FF)
first
after two repair   +31.6     0          +2.1 (FF)    26,906   no overflow
rounds
detailed route     not read  not read   not read     26,906   13,424 violations
                                                              after the first
                                                              pass, 0 after 8
                                                              (56 min, 4
                                                              threads)
final, extracted   +4.8      0          +2.1 (FF)    26,906   area 3,727.4 um2
================== ========= ========== ============ ======== ====================

Against R8 (-75.2 ps, 128 slew pins, clock-pin slew 154.8 ps on banks 0
and 1), the routed partition now loses 27 ps from global route to
extraction instead of about 90. Its first full sign-off run (L6) failed
only on the four pending rows that R8 had left, since nothing failed under
them; with those removed, run L7 passed every check and recorded the
figures in ``runs/signoff.csv``.

Access unit (A6, A7)
--------------------

The tree stage hung all four register file clock pins within 7.5 um of a
leaf driver, so none got a buffer of its own. Global routing first stopped
the run::

   route: 48 overflowed edges after repair, 24 allowed
   Error: groute.tcl, 69 48 overflowed edges after repair, see build/gmu_access/congestion_repaired.rpt

All 48 lay in the north-east corner (x = 65 to 85 um, y = 75 to 85 um), 21
of them vertical at (80, 75), where link 7's store data meets the east edge
and A4 had left 17 that routed clean. The denser M5 straps and the slew
margin's buffers add to that corner. The limit was raised to 60 and the
stage run again.

================== ========= ========== ============ ======== ====================
stage              WNS (ps)  TNS (ns)   hold (ps)    cells    other
================== ========= ========== ============ ======== ====================
place              +1.6      0          not run               utilization 0.533 at
                                                              the floorplan
tree repair (cts)  +20.4     0          +8.7 (FF)
global route,      -25.5     -0.04      -5.0 (FF)
first
after one repair   -5.5      -0.01      -0.0 (FF)    27,720   48 edges overflowed
round                                                         (60 allowed)
detailed route     not read  not read   not read     27,720   15,796 after the
                                                              first pass, 0 after
                                                              20 (91 min, 8
                                                              threads, with other
                                                              runs beside it)
final, extracted   -54.5     -0.065     +5.7 (FF)    27,720   area 3,738.9 um2,
(A6)                                                          utilization 0.623
after the ECO,     +18.0     0          +5.7 (FF)    27,720   four cells swapped
extracted (A8)                                                for a faster flavour,
                                                              every wire kept
================== ========= ========== ============ ======== ====================

A6 lost 49 ps from global route to extraction on two endpoints, from
``u_retry.elapsed_q[0]`` to ``request_entry[45]`` and ``[33]``, behind an
``OA222x2`` that drives a 28 fF net with 240 ps of slew. The timing ECO on
the routed database was tried four times, each on a copy of A6's build:

A7a
   the ECO stage as it stood, with setup repaired to 10 ps and hold only
   where it missed. Its slew repair inserted two buffers and resized two
   cells, and the setup repair that followed stopped in the incremental
   global router::

      [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
      Error: eco.tcl, 87 GRT-0703

A7b
   without the slew repair. Setup repair swapped four cells for a faster
   threshold flavour (+18.0 ps estimated on the extracted wires), and the
   stage then routed the 17 nets on those cells again; the detailed router
   stopped on a pin that none of them touches::

      [ERROR DRT-1231] Pin g_link\[2\].u_link.store_data\[48\]$_DFF_P_/SE does not have access point

A7c
   as A7b, also routing again the nets of every cell within 1 um of a
   changed one (378 more nets): the same DRT-1231 on the same pin.

A7
   as A7b, but a cell swapped in place for another flavour of the same cell
   keeps its wires, since the flavours' LEF views differ only in their
   threshold implant layers. The four swaps (three gates to SLVT and one
   port buffer) then left no net to route again, and the extracted final
   read +19.2 ps at SS and +5.5 ps of hold at FF. Sign-off's LVS then
   found 17 nets open, all on the four swapped cells: the incremental
   global router that the resizer calls back had torn their wires, and
   comparing every net's wire between the routed and the ECO database
   showed the same 17 without wires.

A8a
   the swaps through the resizer without the incremental global router,
   which crashed in the swap::

      2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
      3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
      4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

A8
   the ECO session finds the swaps and lists them, and a session of its
   own (``flow/lib/eco_swap.tcl``) makes them on the routed database with
   no router or resizer. Every one of the 28,937 nets keeps its wire, as
   compared net by net, and the extracted final reads +18.0 ps of setup at
   SS and +5.7 ps of hold at FF. This is the access unit's ECO stage now
   (``flow/gmu_access/eco_route.tcl``: setup to 10 ps, threshold swaps
   only).

Sign-off of A8 (L8)
-------------------

The access unit's full run on A8 (36 min at 4 jobs, with ``--record``)
passed 25 checks: slack (setup +0.018 ns at SS, hold +0.006 ns at FF), ir
(the denser straps), drc, lvs, routing, rtl, gatesim, bench, coverage and
mutants among them. Two failed and are listed in ``signoff/pending``:

- electrical: 45 pins over the 0.32 ns slew limit at SS, worst 0.443 ns at
  ``_37827_/A1``. On ``net1825`` one BUFx2 at (78.2, 77.2) drives seven
  loads around x = 11 um, 67 um away. The lock partition's 100 um bound on
  wire length at global route is not set for this unit, and its routed ECO
  keeps every wire, so it cannot buffer them.
- clocks: 74.3 ps of clock-pin slew at TT on 13 pins, worst
  ``u_table.status_q[10][2]``. The address register file's ``rclk`` and
  ``wclk`` hang on ``clknet_leaf_17_clk_regs`` with nine flops, 7 um from
  its BUFx8, inside the 15 um within which the tree stage gives a macro
  clock pin no buffer of its own; the pins' load, not the distance, slows
  that leaf. In L3 the same file hung 42 um from its leaf's driver.

Both partitions again, with one tie cell a constant bit (R10, A9)
=================================================================

Synthesis now ties each constant bit with its own cell (``hilomap``
without ``-singleton``), so that no two outputs of a level share a tie
net: the tile's LVS had traced each access unit's eight tied status
outputs, on one net inside the unit, as shorts (run L5). The synthesised
netlists grew by 7 cells in the lock partition (21,787) and by 156 in the
access unit (22,706). Both partitions were built again from synthesis.

Lock partition (R10, L9)
------------------------

R10 is R9's flow on the new netlist. The tree stage gave banks 0 and 5 a
clock buffer each (31.1 and 15.4 um from their leaf drivers); the global
routes needed two repair rounds and carried no overflow; the detailed
router reached 0 violations after 13 passes (78 min at four threads). The
extracted database reads +7.2 ps of setup at SS and +3.6 ps of hold at FF,
on 26,845 cells (3,721.4 um2, 0.569 of the core). Its complete sign-off
run L9 (38 min at 3 jobs) is SIGNOFF PASS with 27 checks, and its figures
replace R9's in ``runs/signoff.csv``.

Access unit (A9a, A9b, A9, L10)
-------------------------------

The access unit took the fixes that its run L8 called for:

- every register file clock pin on a BUFx8 of its own beside the pin
  (``cts_late_pin_distance`` 0): the tree stage put the address and data
  files' ``rclk`` and ``wclk`` each on its own buffer, 4.0 to 6.4 um from
  their leaf drivers;
- wires over a bound buffered on the global routes, and a second repair
  round there, so that slew is repaired again after the first round's
  timing repair.

A9a bounded wires at 60 um: repair put 618 buffers on 531 nets, most of
them core links, and the stage stopped with 72 overflowed edges after its
first round, against 60 allowed. A9b bounded them at 100 um, as in the
lock partition (89 buffers on 65 nets in the first round, 78 on 52 in the
second) and stopped with 63 edges after the second round, all in the
north-east corner where link 7's store data meets the east edge (44 after
the first). A9 allows 80 there, and the detailed router took them:

================== ========= ========== ============ ======== ====================
stage              WNS (ps)  TNS (ns)   hold (ps)    cells    other
================== ========= ========== ============ ======== ====================
place              -0.6      0.00       not run      23,875   utilization 0.534
                                                              at the floorplan
tree repair (cts)  +19.4     0          +8.1 (FF)    27,555
global route,      +16.3     0          +1.7 (FF)
first
after two repair   +13.8     0          -8.7 (FF)    27,893   63 edges overflowed
rounds                                                        (80 allowed)
detailed route     not read  not read   not read     27,893   15,078 violations
                                                              after the first
                                                              pass, 1 from the
                                                              22nd to the 33rd,
                                                              0 after 34 (114
                                                              min, 8 threads)
extracted, before  -28.7     -0.06      -5.7 (FF)
the ECO
after the ECO      +17.7     0          +2.0 (FF)    27,893   21 flavour swaps,
                                                              every wire kept
================== ========= ========== ============ ======== ====================

The ECO stage now has three kinds of in-place flavour swap, all made on
the routed database in a session of their own (``flow/lib/eco_swap.tcl``):
the resizer's setup swaps (5 cells), then faster flavours for the drivers
of nets over the slew limit (8 cells, among them the input buffer
``input3101``, an HB3xp67, and two BUFx2, to SL), then slower flavours on
the paths that miss hold at FF (8 cells: seven core-link input buffers and
the flop ``core_rsp_data[330]``, whose scan output missed hold at the next
flop's SI by 5.7 ps in shift mode). Each swap is kept only where the other
corner keeps its margin through the swapped cell.

Sign-off's own reading of A9 before the ECO, with ``--only`` (runs L10a and
L10b): clocks passed every item (no clock pin over 60 ps at TT); slew had
23 pins over at SS, worst 0.438 ns at ``g_link[5].u_link.store_data[29]``
behind ``input3101``; setup +17.7 ps at SS; hold missed in shift mode at
FF by 5.7 ps on the scan hop above. After the ECO (run L10c, electrical
alone) 9 pins stay over 0.32 ns at SS, worst 0.384 ns, and none at TT or
FF: ``input3101`` and the BUFx2 drivers are already SL, and a routed net
cannot take a buffer without new wires.

The complete run L10 on A9 after its ECO (``--record``, 39 min at 4 jobs)
is SIGNOFF OPEN: 26 checks pass, setup +17.7 ps at SS and hold +2.3 ps at
FF among them, clocks, drc, lvs, routing, ir, rtl, gatesim, bench,
coverage and mutants too, and electrical stays open on the 9 slew pins,
listed in ``signoff/pending``. Its figures replace A8's in
``runs/signoff.csv``.

The tile's pin order in the access unit (A10)
---------------------------------------------

Scratch run K13 of the tile (``runs/tile_back_end.rst``) put the access
unit's ``cfg_`` pins first, at the west end of its band-facing edge, and
took the tile's global-route overflow from 53,080 to 32,816; the scratch
unit met setup after its tree stage. A10 put that order into the unit's
own floorplan (commit f52099a, not kept) and ran A9's flow from the
floorplan. The placed and tree-stage databases matched the scratch unit's
(27,958 cells, 3,749.5 um2, utilization 0.625). Global routing then
failed:

================== ========= ========== ============ ======== ====================
stage              WNS (ps)  TNS (ns)   hold (ps)    wire     overflow
================== ========= ========== ============ ======== ====================
A9, first global   +16.3     0          +1.7 (FF)    281,116  44 edges after the
route                                                um       first repair round
A10, first global  -47.6     -0.59      +0.1 (FF)    297,805  516 edges after the
route                                                um       first round (80
                                                              allowed); stopped
================== ========= ========== ============ ======== ====================

The tool's line: ``route: 516 overflowed edges after repair, 80 allowed``.
Of the 516 edges in ``congestion_repaired.rpt``, 304 lie along the north
edge between x = 70 and 90 um, and 113 between x = 0 and 20 um: the corners
where links 7 and 0 meet their core links, which A9 already found the
hardest to route (63 edges, 34 detailed-routing passes). The unit's
wires grew by 6% (M3 demand 166,541 against 155,118). The likely cause,
read from the design and not traced net by net: the key mask and the
other ``cfg_`` values feed every link's scrambler, and taken from one end
of the south edge instead of from both sides of its middle they cross the
whole unit and pull the corner links' logic away from their core pins.
The pin order that relieves the tile overloads the unit, so it is not
kept, and A9 stays the unit's layout.
