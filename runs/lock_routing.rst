Lock partition routing and timing ECO
=====================================

The lock partition was taken from placement to GDS at six banks with the
flow's clock tree, global route, detailed route and fill stages. Both
corners (SS, FF) were loaded in every repair session, the constraints were
read in merged mode with the port budgets counted from the tree's mean
arrival, and the scan enables' setup was left to shift mode.

Global route and its repair rounds
----------------------------------

Global routing met no overflow (33% of the tracks used) with a reserve of
0.25 on M2 and M3 and 0.15 on M4 and M5. Setup then read 175 ps worse than
on the placement estimate, mostly on the lane-to-bank nets, which span up to
150 um of a 162 um wide core. One repair round left setup at -88.7 ps,
because the new buffers' own routes were only estimated while repairing. A
second round closed most of it.

.. list-table::
   :header-rows: 1

   * - Point
     - SS setup (ps)
     - SS TNS (ns)
     - SS hold (ps)
     - FF hold (ps)
   * - clock tree, placement estimate
     - +3.3
     - 0
     - +20.0
     - +3.2
   * - global route, before repair
     - -172.1
     - -63.3
     - -13.3
     - -34.1
   * - after one repair round
     - -88.7
     - -3.30
     - +3.8
     - -19.6
   * - after two repair rounds
     - -34.5
     - -0.19
     - +22.3
     - +5.8

Detailed route
--------------

Detailed routing on M1 to M5 ended clean after nine iterations in 4,529 s on
four threads (13,258, 3,606, 3,380, 333, 55, 15, 13, 13, 0 violations).

Sign-off of the routed layout
-----------------------------

``signoff run signoff/gmu_lock.toml --only timing,layout,logic`` on the
routed layout before any ECO (build/signoff_early/gmu_lock) agreed with the
flow's own extracted timing to the picosecond:

.. code-block:: text

   FAIL  slack   fail setup/func/SS: -0.075213 ns (at least 0), u_overflow.first[2]$_SDFF_PN0_/QN
                 to g_bank[0].u_bank.u_queue.entry[3][37]$_DFF_P_/D; 74 of 8215 endpoints miss, by 1.298 ns in all
   FAIL  electrical  fail slew/func/SS: 128 pins over; worst _28809_/A 0.4896 ns (at most 0.32)
   FAIL  clocks  fail slew/func/TT: 154.78 ps (at most 60), g_bank[0].u_bank.forward$_DFF_P_/CLK; 9 of 3845 pins over
   FAIL  structure  fail drivers: 1 nets with drivers that can fight ...: scan_out[0]

The setup misses and the slew misses are the same few long nets: one BUFx3
drives 50 fF across the bank row, and the wire adds 200 ps ahead of an
AND2. The clock slew is on the leaf net that also carries the clock pins of
banks 0 and 1, hung on it 33 um away. The structure fault is a net named
``scan_out[0]`` that drives ``scan_out[7]``: the RTL tied all scan outputs
to one net, which stitching kept for the last chain, and the netlist writer
then joined it to the port of that name.

Fixes
-----

* A timing ECO stage (``flow/lib/eco.tcl``) reads the routed database with
  its extracted parasitics, repairs setup and then hold, drops the wires of
  every net on a changed cell, and routes again. On the lock partition it
  resized 32 cells (26 by threshold), swapped 9 pin pairs and added 31 hold
  buffers, 251 nets in all.
* Extraction runs in a session of its own (``flow/lib/extract.tcl``). The
  first ECO extracted in the repair session itself and then met 498,024 violations
  in its first pass, because extraction drops the router's patches.
* The final stage renames any net that bears a port's name without reaching
  that port.

The ECO's detailed route ended clean after seven iterations (23 minutes),
but setup came out worse than before it, because the repair judged the new
and resized cells' nets by estimate and the rerouted nets detoured:

.. list-table::
   :header-rows: 1

   * - Point (extracted, func)
     - SS setup (ps)
     - SS TNS (ns)
     - SS hold (ps)
     - FF hold (ps)
   * - routed, before the ECO
     - -75.2
     - -1.30
     - +15.9
     - +0.6
   * - after the ECO
     - -86.9
     - -1.18
     - +21.7
     - +3.2

The ECO's script was edited while it ran, and OpenROAD read the rest of the
new file from the old offset: the routed result was written to
``eco_failed.odb`` and the run stopped with a false error after reporting 0
violations. That database was taken as ``eco.odb``, and the final, report,
stream and view stages were run on it by ``flow/lib/run.sh`` directly.

Not fixed here: the slew misses need ``repair_design`` on the extracted
parasitics in the ECO as well, and the banks' clock pins need a buffer of
their own on the register tree instead of a long stub on a leaf net.

ECO with buffering and the banks' own clock buffers
---------------------------------------------------

The ECO stage now runs these steps on the routed database, timed on its
extracted wires at SS and FF:

#. Split banks 0 and 1 off leaf net ``clknet_4_0__leaf_clk_regs``. Each
   bank's four clock pins (its RAM and three flops) get a BUFx8 of their own
   (``clock_bank0_buffer``, ``clock_bank1_buffer``), placed at the pins'
   centre.
#. Run ``repair_design`` with a 100 um wire limit and margins of 15% on slew
   and 10% on load.
#. Repair setup, then hold.
#. Lock every unchanged cell, legalize the new and resized ones, and unlock
   them again.
#. Destroy the wires of every net on a new, moved or resized cell, then run
   the incremental global route and the detailed route.

The final stage then fills the rows again. The settings for the lock
partition are in ``flow/gmu_lock/eco.tcl``. A level without
``eco_clock_groups`` gets no clock buffers, and one that sets
``eco_repair 0`` (the access unit) is written out unchanged as before. The
tile now also gets ``repair_design`` with the default limits.

First run (R6a, commit 721c775)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repairs looked clean in the ECO's own report, and the detailed route
ended with no violations (429 nets, ``build/gmu_lock/r6a/eco.log``):

.. code-block:: text

   [INFO RSZ-0034] Found 108 slew violations.
   [INFO RSZ-0037] Found 46 long wires.
   [INFO RSZ-0038] Inserted 126 buffers in 122 nets.
   [INFO RSZ-0032] Inserted 37 hold buffers.
   timing: eco_repaired SS setup 16.1 ps (total 0.0), hold 21.6 ps (total 0.0)
   route: 0 violations left after the ECO

Once extracted, the final report read far worse than before the ECO:

.. code-block:: text

   timing: final_func SS setup -398.0 ps (total -140582.1), hold 22.6 ps (total 0.0)
   timing: final_func FF setup 223.7 ps (total 0.0), hold 2.8 ps (total 0.0)

Every repair in that session had warned ``EST-0027 no estimated parasitics.
Using wire load models``. The SPEF covers only the nets that existed before
the ECO, so every net that a repair created or changed was timed with no
wire at all. ``repair_design`` therefore put 49 HB1xp67 delay cells on the
long wires, and one of them drives 48 fF of lane-to-bank net at an 810 ps
slew (``wire3389`` in ``final_func_corner_paths.rpt``).

The ECO now runs ``estimate_parasitics -placement`` before it reads the
SPEF. Every net from the routed database is still timed on its extracted
wires (the starting point read -75.2 ps in both runs), and the nets that the
repairs change are estimated from placement. The lock partition's hold
margin was raised from 6 to 10 ps, because the first run's FF hold fell from
6.0 ps at the estimate to 2.8 ps once extracted.

.. list-table::
   :header-rows: 1

   * - Point (func)
     - SS setup (ps)
     - SS TNS (ns)
     - SS hold (ps)
     - FF hold (ps)
   * - R5, after the first ECO, extracted
     - -86.9
     - -1.18
     - +21.7
     - +3.2
   * - R6a, at the ECO's estimate
     - +16.1
     - 0
     - +21.6
     - +6.0
   * - R6a, extracted
     - -398.0
     - -140.6
     - +22.6
     - +2.8
   * - R6, at the ECO's estimate
     - +16.1
     - 0
     - +25.4
     - +9.8

Second run (R6, commit 9e0e992)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the changed nets estimated, the warning is gone and the repairs are
sized for real wires:

.. code-block:: text

   [INFO RSZ-0038] Inserted 124 buffers in 120 nets.
   [INFO RSZ-0051] Resized 19 instances: 9 up, 0 up match, 0 down, 10 VT
   [INFO RSZ-0032] Inserted 421 hold buffers.
   timing: eco_repaired FF setup 226.7 ps (total 0.0), hold 9.8 ps (total 0.0)
   route: 1188 nets to route again

The 10 ps hold margin added 421 hold buffers (437 endpoints were under it),
so 1,188 nets are routed again instead of 429. The detailed route of R6 was
stopped with the session, in its third iteration.

Third run (R7, commit 9e0e992's ECO on the flow of 65af454)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same ECO ran again from the routed database of R5 (``make eco-gmu_lock
-o build/gmu_lock/route.odb``, 4 threads). It repaired to the same estimate,
and its detailed route of the 1,188 nets ended clean after 28.7 minutes
(710, 515, 24, 14, 2 and 0 violations). Extracted, setup was lost again::

   timing: eco_repaired SS setup 16.1 ps (total 0.0), hold 25.4 ps (total 0.0)
   route: 0 violations left after the ECO
   timing: final_func SS setup -302.5 ps (total -31793.2), hold 25.3 ps (total 0.0)
   timing: final_func FF setup 201.7 ps (total 0.0), hold 8.1 ps (total 0.0)

The worst path runs from ``g_lane[1].u_lane.address[15]`` into bank 4's
queue through two of the ECO's wire buffers. ``wire3402`` (BUFx12f) drives
seven loads on net ``net3391``, and that net and the next cell take 259.8 ps.
In the extracted SPEF the net has 60.2 fF and 10.3 kOhm of wire: its route
detours through the lane-to-bank channel, which the routed database had
already filled, and which no estimate from placement can see. The repairs
that the ECO makes on these nets cannot be judged before they are routed,
and each try costs half an hour.

Without the ECO (R8, commit f28a801)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lock partition's ECO settings now set ``eco_repair`` to 0, as the
access unit's do, and the routed database of R5 goes to fill, extraction,
stream and views as it is::

   timing: final_func SS setup -75.2 ps (total -1297.9), hold 15.9 ps (total 0.0)
   timing: final_func FF setup 226.7 ps (total 0.0), hold 0.6 ps (total 0.0)
   views: SS insertion at 3845 flops mean 297.5 ps, min 247.5, max 328.0
   views: FF insertion at 3845 flops mean 186.4 ps, min 155.0, max 218.6

The flow's own timing reads SS setup at -75.2 ps; sign-off's run on this
layout is recorded in ``runs/runs.rst``. The three misses of R5 (setup,
slew and clock-pin slew on banks 0 and 1) stand, since no repair was made.
The next attempt at them has to act before detailed routing, where the
global routes still show the channel's load: lane-to-bank nets buffered
and the banks' clock pins split in the clock tree stage.

Results across machines (R13, R13a)
-----------------------------------

R10 and the release run M1 built the lock partition to the same bits. The
release runs M2 (R11) and M3 (R12) built it from equal stage inputs and got
another layout, 29 ps short of setup at SS before the routed ECO (237,710
um of wire against 237,671, cell area 3,714.3 against 3,721.4 um2, from the
same 21,787 synthesized cells). Between f62cf10 (M1) and 7af8670 (M2) no
file that a stage up to the ECO reads has changed, and every stage runs at
four threads (detailed routing at the eight that its settings pin).

To find the first stage that differs, the flow was run again at 2061db1 on
a new machine, as ``make final-gmu_lock THREADS=4`` in a clean checkout
(R13), and every stage's output was compared with R12's, which the release
run M3 left on its machine:

============================== ============================================
output                         R13 against R12
============================== ============================================
``synth.v``, every stage key   equal
cell, timing and corner        equal at synthesis, floorplan, scan
reports                        stitching, placement, tree, global route
detailed route                 the same nine passes (13,758 to 0
                               violations)
ECO swaps, ``final.v``,        equal
``final.def``
``final.SS.spef``,             equal apart from the date line and the
``final.gds``                  stream's time stamp
============================== ============================================

A second run with the build held to eight of the fifteen CPUs (``taskset
-c 0-7``, R13a, through global route) again gave equal reports at every
stage, so the flow takes no thread count from the machine's size.

Two machines of this kind therefore give the same layout at the same
commit. R10's machine and M1's gave another, and their stage databases
were not kept, so the first stage at which those two layouts part cannot
be named from what is stored. What the two groups of runs can differ in
lies outside the repository: the tool binaries and the ASAP7 platform
files under ``$FLOW_HOME``, which no stage key covers. The OpenROAD binary
of R13 has the md5 sum ea1e7aa1c70fe015734c02e6ba753ac9. The partition's
routed ECO now closes either layout, and every release run builds every
level from nothing on one machine, so the sign-off figures of a run come
from one tool set.

The mirroring step varies from run to run (R17, C14)
----------------------------------------------------

The lock partition built at e71b24a on a new machine (R17, same OpenROAD
binary as R13) came out worse than R16 from the same partition inputs: its
global routes read -11.5 ps of setup at SS, and its routed ECO stopped,
because the resizer's last pass sized three cells up where the stage allows
only flavour swaps::

   [INFO RSZ-0051] Resized 8 instances: 4 up, 1 up match, 0 down, 3 VT
   Error: eco.tcl, 214 the ECO's moves changed 5 nets' cells beyond a flavour swap

The same partition at 259fb96 (R16's commit), built beside it to global
route, read +33.4 ps. Both builds had byte-equal ``place.odb`` and
``tree.odb``, and the first output that differs is ``cts.odb``. The cts
logs differ in two lines only, both from ``optimize_mirroring``, which runs
after the last legalization:

===================================== =========== ========== ============
cts stage on R17's tree database      flipped     HPWL after ``cts.odb``
===================================== =========== ========== ============
R16's commit, built here              8,539       167,098.7  673c0d72...
e71b24a, R17's build                  8,538       167,098.8  9fa63764...
R16's commit, again (C14 A)           8,538       167,098.9  0bbd658c...
e71b24a, again (C14 B)                8,539       167,098.7  673c0d72...
``setarch -R``, twice (C14 C, D)      8,538/8,537            differ
one thread, twice (C14 E, F)          8,539/8,538            differ
without ``optimize_mirroring`` (G, H)  none                   equal
===================================== =========== ========== ============

So the mirroring step gives one of several results from one input, on one
machine, also at one thread and with address randomization off, and the
rest of the flow carries the difference on to the routed layout. That is
the cause of the machine-to-machine differences of R10 to R12 as well: two
runs may agree, as R12 and R13 did, or not. The flow now runs
``optimize_mirroring`` only where a level asks for it. The lock partition
and the tile do not. The access unit does, because without it the unit's
global route overflowed by 146 edges after repair against the 80 allowed
(A16), so the unit's layout can still vary between runs.

R17 itself was taken on with a changed ECO: the swap session now lists the
resizer's other resizes apart, and the session with new wires makes them,
keeping each where the margins hold, and legalizes the resized cells with
every other cell locked. The three resizes brought the estimate to +1.6 ps,
but the routed and extracted partition read -15.5 ps at SS on
``res_owner[29]``: two of the three resized buffers had no room in place,
were moved, and their nets routed again, on the output path from the
register at x = 76.7 um to its port on the west edge. R17 is not signed
off. R18 rebuilt the partition without the mirroring step. Its
global routes read +30.2 ps at SS, its ECO needed one delay cell for hold,
and the routed partition reads +22.7 ps at SS and +4.5 ps of hold at FF.
Its sign-off (L28) fails on a single DRC marker (``V0.M1.AUX.3`` at
(132.52, 63.05) um) that the detailed router left, and passes every other
check.

An M1 jog across a cell's V0 (R19, R20)
---------------------------------------

R19 rebuilt the partition from 7dce301 on a new machine and came out equal
to R18: setup +22.7 ps at SS and hold +3.4 ps at FF after the ECO, and the
same single marker in the drc check (L29)::

  fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1
  along the direction perpendicular to the M1 length' at (132.52, 63.05)

The window's GDS shows the cause. The V0 at (132.516, 63.036) to
(132.534, 63.054) um sits on a vertical M1 stripe of the flop's pin, and the
detailed router had drawn a horizontal M1 jog at the same height, from the
OR2x2's output stripe at x = 132.48 um to x = 132.539 um, joining the two
pins of one net. Around the V0 the merged M1 is then a cross, wider than
the cut across the stripe's length. The router was allowed M1 for signal
wires (``set_routing_layers -signal M1-...`` before ``detailed_route``),
while stock asap7 flows route from M2 and leave M1 to the pin shapes.

The lock partition now names M2 as its bottom routing layer, for the
detailed route and for the ECO's reroutes. The access unit and the tile
keep M1, since neither shows the marker (L30 on A19). R20 routed the
partition again from its global routes with this setting:

======================== ============= ==============
figure                   R19 (M1 up)   R20 (M2 up)
======================== ============= ==============
detailed route           66 min        59 min
setup at SS after ECO    +22.7 ps      +22.3 ps
hold at FF after ECO     +3.4 ps       +7.0 ps
``V0.M1.AUX.3`` markers  1             see L31
======================== ============= ==============
