Tile back end, first attempt
============================

The tile was to be taken from the placement of run T4 through its clock
tree, routing and stream. It did not get past placement on the partitions'
new footprints. This record gives what was run, what stopped it, and what was
changed on the way. Every run here used the flow of commit 332b0df or later.

Partition views
---------------

The partitions' routed views were not yet written. Views were therefore
written from each partition's clock tree database, one corner a session,
with estimated parasitics and without a driving cell on the clock, into
``build/gmu_access`` and ``build/gmu_lock``. They are estimates. The tile
runs took them with ``make -o`` on the views, so that make did not rebuild
the partitions.

========== ================== ============= ============= ===============
partition  footprint (um)     SS insertion  FF insertion  ``clk`` pin
========== ================== ============= ============= ===============
gmu_access 95.472 x 92.880    209.1 ps      125.0 ps      7.6 fF
gmu_lock   164.160 x 88.560   245.4 ps      149.0 ps      18.7 fF
========== ================== ============= ============= ===============

Insertion is the mean at the partition's flops from its ``clk`` pin.

Clock tree trials
-----------------

The tree stage was first tried on the T4 placement, which still stood on the
placed abstracts. Those abstracts give each ``clk`` pin 782 fF and a clock
tree path of 390 ps, because the placed partition has no tree. With the
partitions left on the tree, the builder balanced the register tree against
them with a chain of about 60 BUFx12 delay cells at the root::

   [INFO CTS-0036]  inserted 314 delay buffers
   clock: tree default insertion at 4878 flops mean 1708.6 ps, min 1113.6, max 1949.1

With the partitions held off the tree, the tile's flops came to a mean of
335.9 ps, but the partitions' pins, hung on leaf nets, came 0.83 to 1.60 ns
late. Neither says much about the real tree, whose views have small pin
loads. Both trials showed that the lib's tree stage cannot legalize at the
tile::

   [ERROR DPL-0036] Detailed placement failed.

The tile's rows lie only in narrow channels at 70% utilization, and the
legalizer's default reach of 27 um finds no site for some cells next to the
tree's buffers. ``flow/gmu_tile/clock.tcl`` now gives ``detailed_placement``
the placement stage's reach ({2000 400}) in the tree, clock tree and global
route stages. A setting read by the lib would be cleaner.

Placement on the new footprints
-------------------------------

The access unit grew from 86.4 x 84.24 um to 95.472 x 92.880 um. Its band
edge then lies 4.3 um above the lock partition's top, and the band and the
lock's west channel met at one corner only. The floorplan now stands the
lock's top on the band's lower edge (``y`` = 4.86 um) and runs the band on
east over it.

Global placement then diverged on every try, at about iteration 350 with an
overflow near 0.30::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

============================================ ==================================
global placement on the new footprints       outcome
============================================ ==================================
density 0.65, 0.75, 0.80, 0.85, 0.95         diverged
timing-driven or not                         diverged
``-max_phi_coef 1.0``                        diverged, later
``-init_density_penalty`` 8e-4               diverged
``-bin_grid_count 256``                      diverged
``-disable_pin_density_adjust``              diverged
``-routability_driven``                      diverged
old access LEF (86.4 x 84.24)                converged by iteration 400
old access LEF resized to 95.472 x 92.880    diverged
old access LEF resized to 95.472 x 84.240    converged by iteration 400
old access LEF resized to 86.400 x 92.880    diverged
============================================ ==================================

The density and timing rows ran with the lock at the south margin, and at
0.80 also with the lock on the band. The other rows ran with the lock on the
band. The netlist is the one that T4 placed. The access unit's height alone
decides the outcome, not its width or its pins, so the cause lies in the
tile's geometry at a unit height of 92.880 um, wherever the lock stands. It
is not found yet. Stopped at an overflow of 0.32, the placement is still
sound, with the cells in the band and the channels.

Clock tree on the new footprints
--------------------------------

To see the tree on the new footprints, a copy of the lib's placement script
that stops global placement at an overflow of 0.32 placed the tile outside
make, and the lib's tree stage then ran on it. The placement reached -47.4
ps of setup slack (TNS -789 ps), with the memory port's outputs worst. With
the partitions on the tree, the builder reached their ``clk`` pins early and
delayed the tile's registers with 72 delay cells::

   clock: tree default insertion at 4878 flops mean 453.0 ps, min 410.0, max 499.7

=========== ============ =========== ================= =================
partition   ``clk`` pin  insertion   at its flops      against the tile
=========== ============ =========== ================= =================
u_access0   183.6 ps     209.1 ps    392.7 ps          -60.3 ps
u_access1   220.0 ps     209.1 ps    429.1 ps          -23.9 ps
u_access2   191.8 ps     209.1 ps    400.9 ps          -52.1 ps
u_access3   197.4 ps     209.1 ps    406.5 ps          -46.5 ps
u_lock      142.0 ps     245.4 ps    387.4 ps          -65.6 ps
=========== ============ =========== ================= =================

Figures are at SS with estimated parasitics, late arrivals, against the
tile's mean of 453.0 ps. The builder balances against the views' clock tree
path, which is the partition's greatest insertion (256 to 336 ps), so every
partition's flops come 24 to 66 ps ahead of the tile's. A delay cell ahead of
each partition's pin, or views whose clock tree path is the mean, would
close that.

The lib's clock tree stage then repaired the same database, again outside
make. Hold was met at SS (+5.2 ps) and missed by 2.3 ps at FF, on 2,699
endpoints that needed buffers, and the tile grew to 22,549 cells. Setup at SS
fell to -358.3 ps (TNS -84.5 ns), led by the network port's transmit credit
count, through the request switch's and the remote entries' handshakes::

   -358.3     17  u_network.credits[0][5]$_SDFF_PN0_/QN   network_request[85]$_DFF_P_/D
   -321.1     18  u_network.credits[0][1]$_SDFF_PN0_/QN   u_remote.read_select[29]$_DFF_P_/D

At placement the same class met with 3.5 ps to spare. The tile's registers
spread over 97 ps of arrival at SS (407 to 505 ps), and the hold buffers sit
on these paths too, so the credit count's fan-out into both handshakes is the
next RTL work.

Not done on the new footprints
------------------------------

Routing, fill, stream and sign-off of the layout were not run on the
95.472 x 92.880 um footprints, and the placement and tree above do not stand
in make's build. Hold at the tile was not repaired or measured there.

First full pass at the 54% footprint
====================================

The access unit is back at its 86.4 x 84.24 um outline, with its register
files in the inner corners and its tile-facing pins between them. The tile
then places in make's build again, and was taken through the tree, routing,
fill and stream in one pass. Every stage ran with ``make THREADS=4`` and
``-o`` on the partitions' views and keys, so that make did not rebuild the
partitions. Logs are under ``build/gmu_tile``.

Partition views
---------------

The lock partition's views are its routed ones. The access unit's routed
views are not written yet, so its timing views come from its clock tree
database (``cts_54.odb``) with wires estimated from the placement, one corner
a session and without a driving cell on the clock, by
``flow/gmu_tile/estimated_views.tcl``. The LEF is the partition's own. The
tile's timing below therefore rests on estimated access views.

========== ============ ======================= ======================= ===========
partition  source       SS insertion mean (max) FF insertion mean (max) tree path
========== ============ ======================= ======================= ===========
gmu_access cts_54.odb   228.5 ps (274.0)        136.8 ps (159.4)        284.2 ps
gmu_lock   final.odb    296.8 ps (329.4)        186.4 ps (218.6)        337.5 ps
========== ============ ======================= ======================= ===========

The tree path is the rising ``max_clock_tree_path`` of the SS view, which the
tree builder balances against.

Clock tree
----------

The trial tree left every partition's flops 24 to 66 ps ahead of the tile's,
because the builder reaches each ``clk`` pin early by the view's clock tree
path, which is the greatest insertion and not the mean. After the builder,
the tree stage now adds buffers (``BUFx2``) ahead of each partition's ``clk``
pin, one at a time, until the partition's mean meets the tile's flops' mean
arrival within 8 ps (``balance_partition_clocks`` in
``flow/gmu_tile/clock.tcl``, run through the lib's ``tree_finish`` setting)::

   clock: tile flops' mean arrival 498.7 ps
   clock: u_access0 clk pin 202.5 ps, now 272.2 ps after 3 buffers, flops at 500.7 ps against 498.7
   clock: u_access1 clk pin 192.1 ps, now 263.2 ps after 3 buffers, flops at 491.7 ps against 498.7
   clock: u_access2 clk pin 201.5 ps, now 272.2 ps after 3 buffers, flops at 500.7 ps against 498.7
   clock: u_access3 clk pin 214.6 ps, now 271.6 ps after 2 buffers, flops at 500.1 ps against 498.7
   clock: u_lock clk pin 152.9 ps, now 210.7 ps after 1 buffers, flops at 507.5 ps against 498.7

The repair after the first such tree stopped at the default buffer limit
(``RSZ-0060``) with 6,244 hold endpoints, led by the config registers into the
network response (``node_id[3]`` to ``network_response[116]`` at -239.1 ps).
The register block's own ``clk_reg`` tree reached its flops at 195.3 ps,
against 498.7 ps for ``clk``, and every path between the two clocks carried
the difference. Seventeen buffers at the ``clk_reg`` port now bring them to
505.0 ps.

Hold repair after the tree
--------------------------

Hold repair still met 5,223 endpoints, mostly scan shift paths between gated
branches of the ``clk`` tree whose arrivals lie up to 170 ps apart (the
builder's delay chains behind the clock gates), and stopped at the limit
again. The tile's ``eco_max_buffer_percent`` of 45 lets it finish: 5,135
buffers, hold +6.0 ps and setup -81.3 ps at SS before legalization. The
legalizer then spread the 24,885 cells over the channels at 0.717
utilization, the placement's wire length went from 336,738 to 672,666 um, and
setup fell to -376.8 ps::

   timing: cts SS setup -376.8 ps (total -117478.1), hold -28.2 ps (total -2213.7)
   timing: cts FF setup 56.6 ps (total 0.0), hold -24.8 ps (total -3554.2)
   -376.8  u_network.credits[0][1]$_SDFF_PN0_/QN   u_remote.response_offset[2]$_DFF_P_/D

The worst path is the credit count's fan-out again, now with slews of 110 to
190 ps on weak drivers that the legalizer moved away from their loads. In
this pass the setup loss comes from the hold buffers' share of the channels,
not from the balance between the levels. The intra-tile skew behind the
clock gates is the next thing to fix, because it sets the hold buffer count.

Routing
-------

Global routing of the repaired tree database went into its extra
iterations to clear overflow, at one to four minutes each. The first try,
with the lib's 50 iterations, was stopped after four. The tile's route
settings now bound it to ten, carry the remaining overflow on
(``-allow_congestion``), skip the repair rounds on the global routes and the
routed ECO, and let detailed routing stop after 20 iterations with its
violations listed rather than stop the flow. After 25 minutes the global
routes were still far over capacity, worst on M6, across the band and the
lock partition's west and north channels::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              196702        167469           85.14%            15 /  2 / 45688
   M4              211986        187160           88.29%            13 /  2 / 51217
   M6              470541        556588          118.29%            14 /  2 / 259725
   Total          2328311       1647412           70.76%            49 / 42 / 416827
   timing: groute SS setup -828.3 ps (total -338403.2), hold -155.2 ps (total -56269.6)
   timing: groute FF setup -44.0 ps (total -103.4), hold -128.1 ps (total -77256.4)

The routed wire length is 1,117,610 um, against 336,738 um of placed wire
before the tree's repair. Detailed routing was started on these guides and
stopped, because it cannot close that overflow. The tile therefore has no
routed database, fill, parasitics or stream in this pass. The global routes
stand in ``build/gmu_tile/groute.odb`` and ``congestion.rpt``.

``flow/gmu_tile/stream.sh`` now leaves a partition named in ``STREAM_EMPTY``
as an empty cell when it has no routed layout, with a message. A tile stream
without the access unit's layout fails DRC and LVS, and is useful only to
check the tile's own wiring.

Results
-------

===== ========= ===================== ========= ========== ========= ========
run   commit    stage                 WNS (ps)  TNS (ns)   hold (ps) cells
===== ========= ===================== ========= ========== ========= ========
F1    810fccf   place                 -34.9     -0.24      not run   18,285
F1    fab9df3   tree, before repair   -217.7    -22.42     -115.6    19,559
F1    8ca1139   tree repair (cts)     -376.8    -117.48    -28.2     24,885
F1    f3918a0   global route          -828.3    -338.40    -155.2    24,885
===== ========= ===================== ========= ========== ========= ========

Figures are at SS in merged mode, from ``build/gmu_tile/place.log``,
``cts_corners.txt`` and ``groute_corners.txt``, with placement wires up to the
tree's repair and global routes after it. FF setup is +56.6 ps after the
repair and -44.0 ps on the global routes. Global routing left an overflow of
416,827.

Not checked
-----------

Detailed routing, fill, extraction, the stream and the sign-off run of the
tile were not reached in this pass. The next step is to cut the hold buffer
count at its source, the skew between the tree's gated branches, before the
tile is routed again. Every figure here rests on the access unit's
estimated views from its clock tree database.

Second pass: the hold repair's causes
=====================================

Runs K4 to K6 took the tile from synthesis to global routing again, with the
flow of the commits named below, in a scratch build that held the lock
partition's routed views and the access unit's views estimated from its
clock tree database (``flow/gmu_tile/estimated_views.tcl``, one corner a
session). Each fix came from reading the paths that hold repair was
buffering.

Branch balance (K4)
-------------------

The tree stage now balances each clock gate's branch to the ungated flops
(``balance_gate_clocks`` in ``flow/gmu_tile/clock.tcl``): buffers ahead of
the gate's clock pin, in rounds sized by what a buffer gave in the round
before::

   clock: 485 ungated flops at 505.1 ps, 98 clock gates
   clock: round 1, gate branches -29.2 to 26.2 ps from the ungated flops, 3 gates take 3 buffers
   clock: 30 buffers ahead of the clock gates, branches now -9.7 to 26.2 ps from the ungated flops

Hold repair still met 5,182 endpoints and added 5,053 buffers. Two things
were wrong. First, the legalization at the end of the stage moved the
tree's buffers after the balance, and the branches read -45 to +32 ps on
the stage's own database. The balance now runs after a legalization.
Second, the spread between branch means was never the cause. The worst
hold path, shift data from ``u_network.u_request_buffer.g_ring.slots[2][93]``
into ``op[37]``, runs between two branches that part at the root's second
level::

   417.4 ^ u_network.u_request_buffer.g_ring.slots[2][93]$_DFF_P_/CLK   (early, SS)
   563.1 ^ op[37]$_DFF_P_/CLK                                          (late, SS)
   -8.5    clock reconvergence pessimism
   -94.4   slack (VIOLATED)

About 450 ps of clock path is not shared, and the specification's 5% early
and late derates alone make 45 ps of that, more than a flop's own
clock-to-output. The chains, stitched by location, changed leaf clock net at
4,657 of their 5,230 hops.

Chains in clock tree order (K5)
-------------------------------

After the tree is built, each chain keeps its flops, ports and length (so
its inversions are unchanged) and visits them in the order of a walk down
the tree: the flops of one leaf net together, then the leaves of one buffer,
and so on up, each time taking the nearest branch next
(``restitch_chains_in_tree_order``). The chain report is rewritten to
match, and the scan shift check reads it::

   scan: chains restitched in clock tree order, hops between leaf clock nets 4657 before, 966 after

Hold repair fell from 5,182 endpoints and 5,053 buffers to 2,157 and 2,077,
and setup after the repair from -376.8 to -84.3 ps. Global routing still
overflowed by 200,931, with M6 at 92% over the access units. Of the hold
buffers' loads, 1,601 were the access units' ``core_req_data`` pins.

The core links' hold (K6)
-------------------------

The tile's core links run from its edge straight down into each access
unit's pin, and the tile has no rows there. With the estimated views, 1,601
of the 3,904 ``core_req_data`` pins of the four copies had less than the
tile's 6 ps of hold margin (561 negative, worst -8.9 ps at
``u_access1/core_req_data[137]``): at the tile, the unit's ``clk`` pin sits
behind about 290 ps of the tile's tree, whose derates the unit alone never
sees. Each buffer the tile put on such a link stood in a channel, and the
straight link became a detour across the unit on M6. The access unit now
repairs its core inputs with 25 ps of hold beyond the budget, in its flow
only (``flow/gmu_access/eco.tcl``); its views and sign-off read the budget
as the constraints give it.

With views estimated from that unit's clock tree database, the tile's hold
repair met 556 endpoints and added 476 buffers, none on a core link. Global
routing's overflow fell to 48,494 and its wire length from 835,937 to
600,364 um. What is left lies around the band east of the central channel,
where the request and response switches sit, on M6 (33,219) and on M2 and
M4 (5,412 and 5,431). Setup on the global routes is -343.8 ps at SS, led by
``network_request_valid`` into the remote entries' response offset, the
handshake fan-out that the placement met with 35 ps to spare.

===== =================== ====================== ========= ========== ========== ======== ======== ==========
run   flow                stage                  WNS (ps)  TNS (ns)   hold (ps)  hold     cells    overflow
                                                                                 buffers
===== =================== ====================== ========= ========== ========== ======== ======== ==========
K4    b401736, balance    tree repair, stopped   not read  not read   not read   5,053    not read not run
      only                after hold repair
K5    b401736             tree repair (cts)      -84.3     -0.89      -1.5 (FF)  2,077    21,860   not run
K5    b401736             global route           -288.5    -37.26     -12.5 (FF) 2,077    21,860   200,931
K6    b401736, access     tree repair (cts)      -84.3     -0.89      -1.5 (FF)  476      20,258   not run
      views with margin
K6    b401736, access     global route           -343.8    -55.23     -11.9 (FF) 476      20,258   48,494
      views with margin
===== =================== ====================== ========= ========== ========== ======== ======== ==========

Setup and hold are at SS unless marked, in merged mode, with placement
wires up to the tree's repair and global routes after it. K4 was stopped
once its hold repair had shown its count; the chain order replaced it. Logs
of these runs were kept outside the repository; their lines are quoted
here.

First routed tile (K7, K8)
==========================

K7 ran in the scratch build on K6's views with the tile's partitions stood
a whole number of M4 pitches inside its edges. Its first detailed route
had stopped at once in K6's floorplan::

   [ERROR DRT-0073] No access point for u_lock/clk (gmu_lock).

The tile's M4 tracks lie at 12 + 48k nm, and with the lock partition at
y = 0.54 um every one of its west pins (its own tracks at 12 + 48k nm inside
it) lay 12 nm off them. At a margin of 0.576 um the router found access for
every pin. K7's global route left 42,897 overflow, and its detailed router
stood at 64,740 violations after its first pass (about 50 minutes at four
threads), where the run was stopped.

K8 is the tile in make's own build (``make final-gmu_tile``, flow of commit
8ce0781), on the routed views of the access unit (A5) and the lock
partition (R8), to fill, extraction and stream:

===================== ========= ========== ============ ======== =========================
stage                 WNS (ps)  TNS (ns)   hold (ps)    cells    other
===================== ========= ========== ============ ======== =========================
place                 -42.4     -0.43      not run      18,256   utilization 0.705
tree repair (cts)     -118.4    -2.70      -1.4 (FF)    20,205   449 hold buffers on 570
                                                                 endpoints
global route          -240.1    -56.15     -17.5 (FF)   20,205   overflow 44,544,
                                                                 592,216 um
detailed route        not read  not read   not read     20,205   52,715 violations after
                                                                 three passes (76 min)
final, extracted      -415.4    -82.74     -11.6 (SS,   20,205   FF setup -17.2 ps
                                           FF)
===================== ========= ========== ============ ======== =========================

The tree stage restitched the chains (4,676 hops between leaf clock nets
before, 976 after), balanced the gated branches with 32 buffers (-45.7 to
+31.0 ps before, -9.6 to +31.0 after) and the partitions to the tile's mean
of 505.0 ps. Extracted, the tile's flops sit at 566.0 ps on average at SS
(527.5 to 620.5), later than the estimate of the tree stage because the
routed clock wires detour through the same full channels.

The detailed router's 52,715 violations are shorts (18,482), end-of-line
keep-outs (20,291), spacing and cut spacing, on every layer from M1 to M7,
and they lie where global routing overflowed. Routing this floorplan to
the end needs less demand around the band first. The layout is streamed
with the four access units from one layout (north pair R0, south pair MX),
the lock partition and an empty notch, and the sign-off run of this
layout is recorded in ``runs/runs.rst``.

Where the tile's horizontal tracks run out (K9, K10)
====================================================

Both runs started from K8's inputs (the views of A5 and R8, flow of
bdd8b6a) in a scratch build, with the tile's global routing given a
twentieth of M6 and M7 held back instead of 15%, and 40 extra iterations
instead of 10. K9 routed K8's own tree database again. K10 placed the tile
again at a target density of 0.60 instead of 0.80, routability-driven,
through the tree and its repair, then routed globally the same way.

===== ============================== ========== =========== ====== ====== =======
run   change                         overflow   M6          setup  GR     cells
                                                overflow    at SS  time
===== ============================== ========== =========== ====== ====== =======
K8    (first pass, for comparison)   44,544     27,961      -240.1 12 min 20,205
K9    M6, M7 held back 5%, 40 iter.  37,549     28,699      -521.3 ~2 h   20,205
K10   K9, density 0.60, routability  25,773     20,140      -633.7 ~2 h   20,907
===== ============================== ========== =========== ====== ====== =======

Setup is in ps on the first global routes, before any repair there. K10's
placement read -33.8 ps against K8's -42.4, and its cells spread along the
whole band over the lock partition and the full height of both vertical
channels.

Neither run brings M6 down: K9's extra iterations only spread the same
overflow over the full height of the tile. In K9 the horizontal overflow is
even, 150 to 250 per 10 x 10 um bin, over the whole height of one column,
x = 100 to 140 um, which is the west part of the east access units just
east of the central channel. Counting the global-route guides of K9 that
cross a vertical cut there, on the horizontal layers:

======== ======== ======== ======== ======================================
cut x    M2       M4       M6       where
(um)
======== ======== ======== ======== ======================================
92       2,867    1,815    1,149    inside the central channel
100      441      510      1,075    just east of the channel
105      511      407      2,353    over the east units, and the band
125      478      330      2,177
135      383      361      2,360
160      346      353      1,332
190      1,818    1,492    953      inside the east channel
======== ======== ======== ======== ======================================

M6 has about 2,800 tracks over the tile's 180 um height, and the straps
take about 13% of them, so 2,150 to 2,360 wires fill it; the band's M2 and
M4 are full too. Of the 994 nets that cross x = 120 um on M6 outside the
band, 311 join cells of the central channel to cells of the band east of
it, 69 cells of the central channel to the east channel, and 91 cells of
the central channel to the east access units' pins; 131 join cells of the
band to the pins of both east units, and 62 the key mask's registers in
the western band to all four units. So the tile's own logic, spread by the
placer over the central channel and the band around the crossing, needs
more horizontal wire east of the crossing than the band and the units' M6
can carry, whatever the router's effort. Spreading the cells (K10) lowers
the count but not enough, and costs 400 ps of setup in detours.

What this points to for the next pass, not yet tried:

- The lock partition stands 88.56 um tall, 4.3 um more than the access
  units, so the band over it is 6.5 um tall instead of 10.8. A lock
  partition no taller than the access units would give the band its full
  height over the lock, about 700 um2 more row area east of the crossing.
- Keep the tile's logic out of the far ends of the central channel, for
  example by partial placement blockages, so that logic that talks east
  stands in the band and the east channel.
- Stand the memory port, network port and remote entries' registers east of
  the crossing, near their ports and the lock partition, by region.

The tile's sign-off items (L5, L5a, L5b, L5c)
=============================================

Run L5 is the first complete sign-off run of the tile, on K8 with the
configuration of 834bbcc. Besides the layout's own misses, it left four
items that need no new layout or that a new synthesis settles:

- structure named 26 constant outputs and 3 unread inputs. Each is fixed
  by the interface: the memory port's single-beat LEN, BURST, SIZE[2] and
  WLAST, the register port's low RESP bit, and the flits' spare bit 127
  sent and ignored. They stand under ``[[allow]]`` with those reasons, and
  structure passes (L5a).
- crossings named the tile's scan inputs, which run straight down to the
  partitions' ``scan_in`` pins and which func mode leaves untimed, and the
  access units' tied status bit 3. The first is listed as deselected by
  ``scan_en`` = 0 in func; the second needed no entry once case analysis
  holds the units' tied pins at 0, which also leaves no unconstrained
  ``core_rsp_data`` output. Crossings passes (L5a).
- constrained named the clk to clk_reg crossing into ``key_mask[277]/SI``,
  the register block's first scan flop, which had no bound once the SDC
  dropped the setup check from ``scan_in`` in func. The scan inputs now keep
  a bound of two clk periods there, and constrained, crossings, exceptions
  and sdc pass on K8 (L5b).
- rtl found 1,147 of 3,601 registers' next states different from the RTL,
  while equivalence to the synthesised netlist and the gate-level bench
  passed. Its report pairs registers by name, and 1,590 registers stood
  unmatched on each side: the RTL's ``u_remote.return_address[entry][bit]``
  (32 entries of 53 bits) against the netlist's
  ``u_remote.return_address[0..1][0..847]``. Synthesis' memory passes had
  widened the 32-entry array into two words of 848 bits before mapping it
  to flops. The tile's synthesis now maps its register arrays to flops
  right after elaboration (``flow/gmu_tile/setup.tcl``), which keeps the
  ``[entry][bit]`` names. Run L5c, in a scratch build, took the new
  synthesis through placement and read the placed netlist with the RTL
  comparison alone: 1 of 5,243 registers differed, ``op[65]``, through the
  one unmatched RTL register ``remote_lock[7]``, the remote lock op's
  ``tag.remote`` bit, which every write sets to 1 and which synthesis ties
  to 1. It is listed under ``[[retimed]]`` with that reason, and the same
  run then passes rtl, with 2 of 24,541 compare points resting on 20,000
  random cycles instead of a proof.

The tile on its new synthesis, and regions for the east arm (K11, K12)
=====================================================================

Both runs are scratch builds of the tile's new synthesis (register arrays
mapped to flops after elaboration, one tie cell for each constant bit:
15,730 cells and 5,225 flops at the link stage), on views of the partitions
estimated from their clock tree databases of this pass (A9 and R10;
``flow/gmu_tile/estimated_views.tcl`` for the timing models, and the
abstract LEF of the same databases). The flow is that of the main build,
run stage by stage; global routing takes ten extra iterations, as in K8.

K11 is the tile as the flow places it, with no region:

=============== ========== ========== ============ ======== ===========================
stage           WNS (ps)   TNS (ns)   hold (ps)    cells    other
=============== ========== ========== ============ ======== ===========================
place           -32.1      -0.17      not run      18,211   cell area 3,202 um2
tree repair     -137.2     -2.93      +8.8 (SS),   20,234   503 hold buffers on 569
(cts)                                 -1.7 (FF)             endpoints
global route    -469.5     -66.49     -76.1 (SS)   20,234   overflow 53,080 (M6
                                                            34,470), 620,645 um
=============== ========== ========== ============ ======== ===========================

Of the overflow that the congestion report lists, 80% lies between
x = 100 and 160 um and 88% between y = 60 and 120 um: the corridor east of
the crossing along the band, where the east access units' request and
response pins on their band-facing edges join the switches at the crossing,
and where every wire to the lock partition, the network port and the memory
port runs. At placement 1,392 nets span the cut at x = 120 um by their pins:
428 join logic cells alone, 116 only the two east units, 97 all four units,
157 the request switch's registers with the pins of units 1 and 3, 103 and
93 the two switches' registers, 87 the network port's and 75 the AXI4
master's registers.

K12 tried to stand the remote entries, the network port and the AXI4
master in the east arm (the lock partition's west channel, the band over
it and the east channel: 3,237 um2 of rows), as the plan places them, by a
placement region. Synthesis flattens the tile, so the group took the
modules' registers by name, the registers of module outputs by the tile
nets that they drive, and the logic cells whose cones reach east registers,
the lock partition and the ``mem_`` and ``noc_`` ports alone.

======= ================================================ =====================================
run     group                                            result
======= ================================================ =====================================
K12a    the 3,242 registers, other cells free            global placement diverged: the rest
                                                         of the tile went from overflow 0.32
                                                         at iteration 310 to 0.95, penalty
                                                         1e22 at iteration 2,060; stopped
K12b    the registers and 776 logic cells                diverged the same way; stopped
K12c    K12b without timing-driven placement             identical divergence: the region,
                                                         not the timing, causes it
K12d    8,220 cells in the east region (1,822 um2),      global placement converged (east at
        every other cell in a region of the west arm     iteration 300, west at 325), but
                                                         the legalizer's search inside the
                                                         regions ran 15 minutes without
                                                         finishing; stopped
K12e    K12d with the regions dropped after global       placed in 667 s: -1,111 ps setup
        placement                                        (TNS -69.9 ns) after legalization,
                                                         global route overflow 193,633 (M6
                                                         97,246), 890,928 um of wire
======= ================================================ =====================================

In K12e the timing repair before legalization met setup (+3.9 ps); the
2,401 buffers that repair put on 1,123 nets then moved up to about 100 um
in the thin rows around the lock partition, and the remote entries' read
multiplexers (``u_remote.read_select`` to ``network_response``) came out at
-1.1 ns with 0.64 ns slews. Split between the arms, the remote entries
stretch along 11.7 um channels around the lock partition, and more wires
cross between the arms than before. The regions are not kept in the flow.
The tile's congestion is not solved by this pass; its corridor east of the
crossing stays the next problem (``signoff/pending``, routing).

The access unit's configuration pins at the crossing end (K13, K14)
-------------------------------------------------------------------

Counting K11's global-route guides on M2, M4 and M6 that cross x = 120 um,
and tracing each net back through buffers and inverters to its source, the
largest class is the register block's key mask: 240 nets with 351
crossings, of 1,617 nets. The key mask, the node number and the back-off
reach every access unit at its ``cfg_`` pins, which stood in two halves on
each side of the request and response pins along the unit's band-facing
edge, so that for the east units they lay between x = 110 and 175 um, in
the middle of the corridor. A scratch copy of the access unit's floorplan
put every ``cfg_`` pin at the west end of that edge, nearest the crossing
for the east units and nearest the register block at the band's west end
for the west ones; the unit was placed and its tree built again (its
estimated views taken as in K11), and the tile run as K11.

==== =============================================== ========== ========= ========== ==========
run  access unit's band-facing pins                  overflow   M6        setup at   wire
                                                                          GR (ps)    (um)
==== =============================================== ========== ========= ========== ==========
K11  configuration in two halves around the request  53,080     34,470    -469.5     620,645
     and response pins, spread over the edge
K13  configuration first, then requests and          32,816     23,011    -285.5     580,738
     responses, spread over the edge
K14  configuration packed into 17 um at the west     27,466     18,255    -342.0     585,839
     end (x = 13.3 to 30.2 um in the unit), the
     rest spread over the remainder
==== =============================================== ========== ========= ========== ==========

K14's overflow still lies between x = 100 and 200 um and y = 60 and
120 um, and its largest crossing classes at x = 120 um are now logic
(236 nets), the key mask (153 nets, whose pins at x = 111 to 128 um still
straddle the cut), the response switch's registers (130) and the units'
request data (128). The pin order halves the tile's overflow but does not
make it routable alone. The scratch access units of the two runs differ
inside too: K13's met setup after its tree stage (+25.0 ps at SS, against
+19.4 ps for A9), while K14's missed by 77.8 ps on ``cfg_key_mask[274]``
into link 0's scrambler, where the tree stage's hold repair had put two
HB4 delay cells (325 ps) on the now short path from the packed pins, within
the window that the budget gives the ``clk_reg`` inputs. The pin order is
therefore not yet in the access unit's flow: K13's order is safe for the
unit, and K14's needs that window looked at first.

K15 took K13's access unit and a lock partition reshaped to the access
units' height (aspect ratio 0.46: 176.688 x 84.240 um instead of
164.160 x 88.560), in scratch builds of both, so that the band runs its
full 10.8 um over the lock partition; the tile grows to 384.480 um wide.
Its global routes overflowed by 30,852 (M6 20,369) against K13's 32,816,
with -418.8 ps of setup (TNS -47.0 ns) and 567,136 um of wire, and the
overflow stayed in the same corridor (x = 100 to 200 um, y = 60 to
120 um). The taller band is worth about 6% of the overflow, against 38%
for the pin order, and is not taken further.

The tile on A9 and R10 (K16)
----------------------------

K16 is the tile in make's own build (``make final-gmu_tile``, flow of
commit 637d2d8, unchanged since in what the tile reads) on the routed
views of A9 and R10, each written one corner a session, with the new
synthesis (register arrays mapped after elaboration, one tie cell a
constant bit). Its stages:

================== ========= ========== ============ ======== ====================
stage              WNS (ps)  TNS (ns)   hold (ps)    cells    other
================== ========= ========== ============ ======== ====================
place              -32.1     -0.17      not run      18,218   cell area 3,203 um2,
                                                              0.705 of the rows
tree repair (cts)  -131.4    -3.29      +4.5 (SS),   20,291   549 hold buffers;
                                        -1.7 (FF)             0.711 of the rows
global route       -435.0    -78.59     -67.8 (FF)   20,291   overflow 57,062 (M6
                                                              34,136), 619,650 um
================== ========= ========== ============ ======== ====================

The overflow is K11's (53,080) on the real views: the access unit's pin
order is A9's, so the register block's key mask still reaches the east
units in the middle of the corridor.

As in K8, the flow stops the detailed router after three passes and
carries the layout on to fill, extraction and stream, so that the tile
has a complete sign-off run on the partitions' current layouts:

================== ========= ========== ============ ======== ====================
stage              WNS (ps)  TNS (ns)   hold (ps)    cells    other
================== ========= ========== ============ ======== ====================
detailed route,    not read  not read   not read     20,291   95,870 violations
three passes                                                  after the first pass
                                                              (34 min), 72,771
                                                              after the second
                                                              (38 min), 75,112
                                                              after the third
                                                              (24 min), 8 threads
extracted (func)   -546.3    -102.20    -59.0 (SS),  20,291   insertion at the
                                        -65.1 (FF)   before   tile's flops 586.2
                                                     fill     ps mean at SS
extracted (shift)  +5,008    0          -6.6 (SS),
                                        -31.1 (FF)
================== ========= ========== ============ ======== ====================

The picture (``doc/pictures/gmu_tile_final.png``, drawn from K16) shows
where the placer put the tile's cells: the band from its west end to the
lock partition's west channel, the central channel and the lock's west
channel are full, while the band over the lock partition and the east
channel, where the memory port's pins stand, hold almost none. Counted
by instance name in K16's global-route database: of the memory port's
424 registers, 354 stand west of x = 100 um and none east of 200 um,
against its pins on the east edge at about x = 372 um; the remote
entries' registers stand 1,561 between x = 100 and 200 um, 69 west and
335 east of that. The memory port's wires therefore reach the east edge
over the lock partition, on M6.

Why the channels run out (K16)
------------------------------

The plan gives the tile's own logic about 2,040 um2 at about 35% of its
channels. K16 places 3,203 um2 at 0.705 of its rows, and 3,582 um2 at
0.711 after the tree stage's hold buffers. The synthesized netlist has
5,225 flops (1,524 um2 before scan; more as scan flops), of which the
remote entries hold 1,965, the network port 853, the request switch 501,
the memory port 424, the response switch 316 and the register block's key
mask 294 (counted by instance name in ``build/gmu_tile/synth.v``). With
the rows that full, every channel's lower layers go to the cells' own
pins, and the wires between the arms must take M6 over the partitions,
the only horizontal layer there.

Grid and reserve on M6 and M7 (K17)
-----------------------------------

K17 took K13's scratch build (access unit with the configuration pins
first) and changed two things in the tile alone: M6 straps every 10.8 um
instead of 5.4 over the whole tile, and a reserve of 0.10 instead of 0.15
on M6 and M7 for the detailed router, since the corridor's M6 and M7
carry no pins.

==== ============================================ ========== ========= ========== ==========
run  tile grid and reserve                        overflow   M6        setup at   wire
                                                                       GR (ps)    (um)
==== ============================================ ========== ========= ========== ==========
K13  M6 every 5.4 um, reserve 0.15 on M6 and M7   32,816     23,011    -285.5     580,738
K17  M6 every 10.8 um, reserve 0.10               18,301     12,997    -232.8     585,177
==== ============================================ ========== ========= ========== ==========

The router's resources on M6 rose from 474,029 to 546,512 and on M7 from
966,475 to 1,103,572. The same halved grid fails the drop, though: the
project's check on K17's floorplan gives 3.386% at the tile (against
3.114% for K13 and the 2.5% share) and 2.995% flat at ``u_access1``
(against 2.411%, limit 3%), since each partition's M5 pins are fed by
half as many M6 straps. The change is not kept. (The project's check
reads K16's own floorplan at 2.100% at the tile and 2.411% flat, run C4;
the scratch floorplan of K13 read 3.114% at the tile with the same flat
figure. That gap between two floorplans of the same grid and netlist has
not been traced; the comparison above is between the two scratch
floorplans.)

A trap on the way: with a reserve of 0 on a layer, the global router
leaves that layer's power straps out of its resources altogether. K13's
tree database routed with 0 on M6 and M7 read 7,104 of overflow, with
M6 at 627,002 of 627,002 resources (0.00% reduction); with 0.01 the
same layer reads 495,191 (21.02% reduction, the straps) and M7 1,101,888
(11.65%). A reserve of 0 therefore hides the straps and gives a figure
that the detailed router cannot meet; the flow never sets 0.

The tile's sign-off on K16 (L11, L11a)
--------------------------------------

L11 is the tile's complete ``signoff run`` on K16 (124 min at 6 jobs).
Against L5 on K8, the checks that the new synthesis and constraints were
to mend now hold on a routed layout: the RTL comparison pairs every
register (L5: 1,147 of 3,601 apart), and crossings, exceptions and sdc
pass, as they did on K8 only after its constraint fixes (L5b). What stays
open is what the stopped detailed route leaves: routing (75,112
violations), drc (10,059 markers in 25 rules, M4.S.2 2,738, M4.AUX.3 972
and M4.S.1 770 the largest), lvs (272 shorts, against 300 on K8),
setup (-0.546 ns at SS on 540 endpoints; the worst path runs from
``u_access2/req_valid`` to ``op_valid[1]``, the request head through the
corridor), hold (-0.065 ns at FF on 773 endpoints), slew (1,592 pins at
SS), clock-pin slew (250 ps at TT on 111 pins) and port skew (82.9 ps
against 58.8 on 8 port registers, both worst at a flop of the network
port's request buffer), and IR drop (4.19% on VDD in the band at
x = 131 um, where the layout also shorts VDD to VSS). ``levels`` looks
for each partition's own run in ``build/signoff``: with L9 and L10 copied
there (L11a), the lock partition passes and the access unit stays open
on its 9 slew pins.
