Access unit at 54% utilization
==============================

The access unit is sized at the specification's 54%: standard cells and the
two ``fakeregfile_128x64`` macros fill 54% of a core of 84.672 x 82.080 um
(die 86.400 x 84.240 um). It routes on M2 to M5, and its 1,680 ``core_`` pins
alternate between M3 and M5 along the north edge. At that size global
routing did not converge, and this record gives the cause, the three fixes
tried and what still overflows. Every run below starts from the same
synthesized netlist and is judged at global routing. Detailed routing was not
run.

What the router reported
------------------------

With the flow at a5ea039, ``make groute-gmu_access THREADS=4`` was stopped
after 20 of the 50 extra routing iterations. A first routing pass of the
same ``cts.odb`` (no extra iterations, congestion allowed) gives::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              164814        118173           71.70%            11 /  1 / 6185
   M3              229610        194532           84.72%             1 / 10 / 5984
   M4              176982        127228           71.89%             9 /  0 / 11829
   M5              169150        129272           76.42%             0 /  6 / 1558
   Total           740556        569205           76.86%            21 / 17 / 25556
   [INFO GRT-0018] Total wirelength: 381778 um

Demand already took 77% of the derated tracks, so the problem was wire
length, not a local hot spot.

Diagnosis
---------

Three causes were found, in the order of their weight.

Global placement ran with ``-skip_io``, which leaves out every net to a pin.
That option is meant for a placement made before the pins exist, but here
the floorplan fixes them first. With no pull from the pins, each link's
registers went to its loads instead of under its own pins: the
``core_rsp_data`` registers sat in the south-east corner, the eight
``store_data`` registers in the middle of the south edge, and the address
registers along the west edge. The 2,401 nets from the port buffers to these
registers averaged 51.8 um and held 41.5% of the placed wire length.

The register files stood 17 um apart in the middle of the south edge. Each
blocks M1 to M4 over 33.6 um of height, so the table logic between them and
the logic beside them could reach each other only over M5, which runs
north-south. Once the registers moved to their pins (attempt 1), the first
pass still put 15,385 of its 27,227 overflow units on gcells of zero
capacity over the two macros.

With the pins pulling and the register files moved (attempt 2), the link
registers, their port buffers and the hold buffers crowd the north band.
Above y = 73 um the cells filled 84% of the band after the clock tree stage (723 of 860 um\ :sup:`2`), and horizontal
demand there was about 37,000 um against about 30,000 um of derated M2 and
M4 tracks. Of that, 142 um\ :sup:`2` are port buffers, which ``buffer_ports``
adds after global placement, so they are legalized into a band that
placement had already filled to its target density.

Fixes
-----

Each attempt keeps the fixes before it.

1. Global placement runs without ``-skip_io`` (``flow/lib/place.tcl``).
2. The register files stand in the south-west and south-east corners of the
   core, still MY and R0 with their pins facing each other across the thread
   table, and the tile-facing pins lie between them
   (``flow/gmu_access/floorplan.tcl``).
3. Global placement is routability-driven (``flow/lib/place.tcl``), so that
   cells in the congested pin band are inflated and spread.

Results
-------

Attempts 1 and 2 were run from ``flow/lib`` scripts in a scratch directory
with two threads, and each took about 7 minutes from placement to the end of
the clock tree stage. The full routing of attempt 1 ran for 26 minutes
before it was stopped. Attempt 3 is the flow as committed in fd341d5, run by
``make groute-gmu_access THREADS=4``. Its placement matched the two-thread
run exactly, and its first pass was taken on the two-thread ``cts.odb``,
whose timing was also the same. The first pass is the diagnostic routing
pass of each ``cts.odb`` described above. Overflow is given as M2 / M3 /
M4 / M5 and total.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 26 26

   * - Run
     - Placed wire length (um)
     - Utilization place / cts
     - WNS at cts, SS (ps)
     - First pass overflow (usage)
     - Overflow after the router's iterations
   * - a5ea039
     - 286,565
     - 0.574 / 0.626
     - +46.8
     - 6,185 / 5,984 / 11,829 / 1,558, 25,556 (76.9%)
     - not converged, stopped
   * - Attempt 1
     - 185,984
     - 0.556 / 0.609
     - +36.6
     - 10,316 / 767 / 10,334 / 275, 21,692 (56.1%)
     - not converged after 50 iterations, stopped in the second round
   * - Attempt 2
     - 171,235
     - 0.551 / 0.601
     - +22.5
     - 6,239 / 640 / 3,146 / 375, 10,400 (52.2%)
     - not run
   * - Attempt 3
     - 171,657
     - 0.551 / 0.602
     - +33.4
     - 1,230 / 65 / 884 / 4, 2,183 (51.0%)
     - 22 / 20 / 23 / 22, 87 (54.8%)

Hold was met at both corners after the clock tree stage in every attempt
except attempt 1 (-1.5 ps at FF). Attempt 3 stops in ``groute.tcl``::

   M2              164093        107871           65.74%             2 /  0 / 22
   M3              229565        159371           69.42%             1 /  1 / 20
   M4              176757         78901           44.64%             2 /  0 / 23
   M5              169386         58931           34.79%             0 /  2 / 22
   Total           739801        405074           54.75%             5 /  3 / 87
   [ERROR GRT-0116] Global routing finished with congestion.

Its stage times were 339 s for placement, 48 s for the tree, 118 s for the
clock tree repair and 989 s for global routing.

To see the timing on these routes, ``flow/lib/groute.tcl`` was run once more
on the same ``cts.odb`` with congestion allowed in both routing commands. It
reached the same 87 overflowed edges, and then:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - SS setup WNS / TNS (ps)
     - Hold WNS, SS / FF (ps)
   * - Before repair (``groute_first``)
     - -70.8 / -11,496.1
     - -7.2 / -15.5
   * - After repair (``groute``)
     - -12.8 / -16.8
     - +7.3 / +2.1

Repair added 50 buffers for slew and 188 hold buffers and left the
utilization at 0.606. The incremental reroute after repair still reported
congestion (it dropped a clock net's non-default rule) but printed no
overflow count, so the overflow after repair is not known.

What is left
------------

Every remaining overflowed edge lies in the north-east 11 x 11 um corner,
over the pins and registers of link 7, on the nets of ``core_req_data`` and
``core_rsp_data``. In attempt 3 the band above y = 73 um is 64% to 84%
full after the clock tree stage, column by column, and link 7 is not the fullest column, so the corner is not
yet explained. The next fix to try is to spread the port buffers with the
rest of the cells (an incremental global placement after ``buffer_ports``),
because they are the largest addition to the band after placement. The
ports keep their buffers, which the electrical sign-off check requires.

The change to ``flow/lib/place.tcl`` also applies to ``gmu_lock`` and
``gmu_tile``, which were not rerun. The layer adjustments (0.25 on M2 to M5)
were left as they are.

The corner, read again
----------------------

The overflowed gcells in the north-east corner had a horizontal capacity of
10 to 17 tracks, against 21 in a free gcell. Two things take the rest: the
via stacks of the M5 strap pairs at x = 77.97 and 83.37 um, which cut M2 and
M4 in every gcell they cross, and the M2 pins and obstructions of the
``SDFHx1`` scan flops, 18 of which stood in a 3.5 x 4.5 um patch at
x = 79 um. The demand on these gcells came from link 7's ``store_data``
flops, whose ``QN`` outputs run 35 to 50 um west to the store multiplexer
(``OA222x2`` cells at x = 30 to 47 um), from link 7's output buffers, which
were legalized into a column at x = 84 to 85 um against the east edge, and
from three clock leaf nets. The pin row itself is not denser there: each of
the eight bands has 257 slots on M3 and M5 for its 210 pins.

The stages that gave the 87 edges were built by the flow of fd341d5. Two
changes merged in 5a3c3b7 had not been placed or routed yet: the clock tree
is routed at the default width and spacing (``cts_ndr none``), where the
router had been dropping the wider rule net by net, and the register files
stand 2 um inside the core instead of against its west and east edges.

Attempts at 5a3c3b7
-------------------

4. Global placement is run again, incrementally, after ``buffer_ports`` and
   repair (``place_spread_buffers``). The placer skipped it, because every
   instance was already placed (``GPL-0156``), so it moved nothing.
5. Placement with the router's congestion map in place of the estimate
   (``-routability_use_grt``) stopped with signal 8 during global placement.
   It was run in a scratch folder and is not in the flow.
6. The whole flow of 5a3c3b7 with attempt 4, rebuilt from synthesis with
   ``make groute-gmu_access THREADS=4``. Global routing converged to zero
   overflow in 4 min 56 s. The incremental reroute after the first repair
   round ran for over 20 minutes without finishing and was stopped, so the
   stage now routes every net again after repair
   (``route_reroute_whole``), with one repair round instead of two.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 26 26

   * - Run
     - Placed wire length (um)
     - Utilization place / cts
     - WNS at cts, SS (ps)
     - First pass overflow (usage)
     - Overflow after the router's iterations
   * - Attempt 3
     - 171,657
     - 0.551 / 0.602
     - +33.4
     - 1,230 / 65 / 884 / 4, 2,183 (51.0%)
     - 22 / 20 / 23 / 22, 87 (54.8%)
   * - Attempt 6
     - 173,608
     - 0.552 / 0.602
     - +8.7
     - 610 / 892 / 537 / 438, 2,477 (50.4%)
     - 0 / 0 / 0 / 0, 0 (52.3%)

The stage then repairs once and routes every net again. That whole pass,
after 9 slew buffers and 156 hold buffers, left 6 overflowed edges of one
track each, 4 of them in the north-east corner, and stopped on
``GRT-0116``. The stage now lets up to 8 edges through
(``route_overflow_allowed``) and stops above that, because the detailed
router can use the quarter of every layer that global routing holds back.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Attempt 6 stage
     - SS setup WNS / TNS (ps)
     - Hold WNS, SS / FF (ps)
   * - Before repair (``groute_first``)
     - -4.7 / -13.9
     - +7.4 / -2.0
   * - After repair and reroute (``groute``)
     - +1.8 / 0.0
     - +5.1 / -4.4 (TNS -46.7)

Hold at FF is missed after the reroute, because the hold buffers were sized
on the first routes. A second repair round would cost another whole pass,
about 10 minutes.

In attempt 6 the first pass put 178 overflow units in the north-east corner,
against 375 in attempt 3. Most of its first-pass overflow lay in one column
of gcells at x = 72.4 um, over the strap pair there, and the router's
iterations cleared it. Before repair, setup at SS was -4.7 ps (TNS
-13.9 ps) and hold at FF -2.0 ps.

Detailed routing
----------------

``make route-gmu_access THREADS=4`` was started on the global routes of
attempt 6 (commit 9fdad51). Its first pass took 16.5 minutes and left
12,703 violations, mostly on M2 and M3::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0      0    654      0    233      0    126      0     10
   Metal Spacing      308      0    324      0    468      0    181      0     14
   Recheck            171      0   1259      0    953      0    298      0     58
   Short              720     20   1221     45    356     19    307      2     15
   eolKeepOut           0      0   3288      0    774      0    609      0     39

The second pass, also about 17 minutes, left 3,355. That run was stopped
with its session.

The same flow at eight threads (run A2, commit 732ebc4) came down from
13,019 violations to 82 in five passes, about six minutes each after the
first, and was stopped there: the tile's views had shown a hold miss at the
core links that the unit had to absorb first.

With the core links' hold margin
--------------------------------

At the tile, 1,601 of the four copies' ``core_req_data`` pins fell under the
tile's 6 ps hold margin, and the tile's buffers on them overflowed its
global routes (``runs/tile_back_end.rst``, K5 and K6). The unit now repairs
its core inputs with 25 ps of hold beyond the budget, in the flow only
(``flow/gmu_access/eco.tcl``). The tree's repair then left 606 more cells
(0.611 of the core against 0.602). Global routing at a quarter held back
left 59 edges overflowed after 50 rounds and stopped on GRT-0116 (A3). At a
fifth held back, with the first pass carrying its overflow into the repair
round, 35 edges were overflowed after the first pass and 17 after repair,
all in one 6 x 5 um spot in the north-east corner (A4, over the 8 then
allowed). With 24 allowed (A5, commit 12a45ef)::

   route: 17 overflowed edges after repair, 24 allowed
   timing: groute SS setup -2.2 ps (total -6.2), hold 5.3 ps (total 0.0)
   timing: groute FF setup 130.0 ps (total 0.0), hold -2.2 ps (total -3.3)

Detailed routing at eight threads took 54 minutes and ended clean after 14
passes (13,019, 3,495, 3,059, 674, 349, 241, 102, 94, 62, 59, 37, 37, 8
and 0 violations). Extracted, without a timing ECO::

   timing: final_func SS setup -29.6 ps (total -56.8), hold 9.3 ps (total 0.0)
   timing: final_func FF setup 131.0 ps (total 0.0), hold -4.1 ps (total -9.2)
   timing: final_shift FF setup 5659.3 ps (total 0.0), hold 5.1 ps (total 0.0)
   views: SS insertion at 3303 flops mean 235.9 ps, min 211.3, max 275.3
   views: FF insertion at 3303 flops mean 141.9 ps, min 126.2, max 160.6

The worst setup path runs from ``u_retry.elapsed_q[0]`` into
``request_entry[60]`` (-29.6 ps); the next is 8.3 ps short, inside the
table. Hold at FF misses by 4.1 ps on store data between links 4 and 5.
Both are open; the sign-off run of this layout is recorded in
``runs/runs.rst``.
