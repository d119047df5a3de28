Punakha-GMU integration notes
=============================

Punakha-GMU is delivered as one hard block, ``gmu_tile``, that serves 32
cores, one node port of the network and one AXI4 port of the memory
controller. The block is an L of 369.360 x 180.432 um. Its north-east part,
above y = 100.5 um and east of x = 184.5 um, is a notch in which you place the
node router. The cores sit along the west arm's north and south edges, the
memory controller's link arrives at the east edge, and the register bus and
the scan chains use the west edge.

These notes give what the tile needs from the chip around it. What is seen at
each port is specified in the Punakha-GMU interface, and how the tile is built
is described in the Punakha-GMU plan. Figures measured on a layout name their
run in ``runs/runs.rst``. The current figures come from the release run M3:
the access unit A13, the lock partition R12 and the tile K27, signed off in
L18, L19 and L20, with flat timing X5 and the project checks C6.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 36 10 24

   * - Side
     - Ports
     - Pins
     - Layers
   * - north edge of the west arm, x = 1 to 183 um
     - ``core_`` of cores 0 to 15 (``u_access0`` west, ``u_access1`` east)
     - 3,360
     - M3 and M5
   * - south edge of the west arm, x = 1 to 183 um
     - ``core_`` of cores 16 to 31 (``u_access2`` west, ``u_access3`` east)
     - 3,360
     - M3 and M5
   * - south edge of the notch, from its corner at (184.5, 100.5) east to x = 344 um
     - ``noc_`` receive side from x = 185.5 um, then the transmit side from x = 243.5 um
     - 266
     - M7
   * - west edge of the notch, at its corner
     - ``clk``, ``rst_n``
     - 2
     - M6
   * - east edge, y = 1 to 99.5 um
     - ``mem_``
     - 272
     - M4 and M6
   * - west edge, y = 78 to 102 um
     - ``regs_``, ``clk_reg``, ``regs_rst_n``, ``scan_``
     - 198
     - M4 and M6 (``clk_reg`` and ``regs_rst_n`` on M4, ``scan_`` on M6)

Each core's 210 pins lie together, in core order, on the edge of its access
unit, and sit in the same places as that unit's own pins. Place each core
against its pins, because the core link budget assumes adjacent cores. The
tile's LEF gives the exact place of every pin (places from the floorplan of
run K37).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Port
     - ``func``
     - ``shift``
     - Source
   * - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - the chip's clock generator, or the tester in ``shift``
   * - ``clk_reg``
     - 2.352 ns (425 MHz)
     - 10 ns
     - ``clk`` divided by two in the chip's clock generator, or the tester in
       ``shift``

You must deliver ``clk_reg`` so that every one of its rising edges falls on a
rising edge of ``clk`` at the tile's pins. The tile's constraints take the two
clocks as related and aligned at the pins, and the paths between them inside
the tile pass no synchronizer. When you time the chip, use the real arrival of
both clocks at the tile's pins, because any offset between them is taken
from those paths.

Keep the divider running, on the same phase, while ``rst_n`` is asserted. The
configuration values are reset through a synchronizer on ``clk_reg``, so a
divider that stops or restarts during the tile's reset leaves them
unreset, or leaves the register port on the other phase, where its inputs get
one ``clk`` period instead of two.

In ``shift``, the tester drives both clock ports at 10 ns with their rising
edges together.

Each partition builds its own tree from its ``clk`` pin, and the tile drives
each partition's pin early by that partition's insertion delay, so that the
port registers on both sides of every boundary see about the same arrival.
The tile's port budgets count from the mean arrival at its port registers.
The table gives the clock arrival from the tile's pin at each group of port
registers, that is the registers that take or drive the group's pins through
logic alone. Arrivals are in ps, as mean (least to greatest).

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 19 19 18

   * - Port registers
     - Clock
     - Count
     - SS
     - TT
     - FF
   * - ``core_``, inside ``u_access0`` to ``u_access3``
     - ``clk``
     - 4 x 1,202
     - 551.4 to 582.1 by unit
     - not measured
     - 330.8 to 354.0 by unit
   * - ``noc_``
     - ``clk``
     - 965
     - 620.1 (558.5 to 667.7)
     - 457.8 (410.8 to 493.4)
     - 366.3 (325.0 to 396.4)
   * - ``mem_``
     - ``clk``
     - 247
     - 586.6 (563.1 to 684.4)
     - 431.1 (411.7 to 529.9)
     - 344.3 (327.6 to 441.9)
   * - ``regs_``
     - ``clk_reg``
     - 353
     - 598.9 (591.1 to 616.0)
     - 429.2 (422.9 to 444.2)
     - 330.5 (325.1 to 345.2)
   * - mean at every port register, which the budgets count from
     - ``clk``
     - 
     - 617.2
     - 457.9
     - 368.2
   * - the same
     - ``clk_reg``
     - 
     - 599.1
     - 429.3
     - 330.6

The ``noc_``, ``mem_`` and ``regs_`` figures are sign-off's register arrivals
in L20, grouped by the port registers of the hand-off netlist of K27. The
``core_`` figures are the project checks' C6: each access unit's ``clk`` pin
sees the clock 319.0 to 349.7 ps after the tile's pin at SS (191.4 to
214.6 ps at FF), and its 1,202 port registers 232.4 ps (216.2 to 252.7) after
that at SS and 139.4 ps (128.5 to 156.2) at FF. The lock partition's pin sees
264.9 ps at SS and 154.6 ps at FF, and its 46 port registers 278.1 and
171.6 ps after that.

Each partition hands the tile its insertion delay, the mean arrival at all its
flops from its own ``clk`` pin (``build/LEVEL/clock_insertion.txt``, written
with the partition's views):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Partition
     - SS
     - TT
     - FF
   * - ``gmu_access`` (A13)
     - 234.5 (215.9 to 252.7)
     - 174.9 (160.4 to 189.0)
     - 140.9 (128.5 to 156.2)
   * - ``gmu_lock`` (R12)
     - 277.2 (243.3 to 303.7)
     - 211.0 (186.0 to 231.8)
     - 172.4 (152.2 to 190.8)

The tile's own ``clk`` tree is not closed yet: sign-off reads a port skew of
67.1 ps at SS on 12 of 1,212 port registers, worst ``u_memory.write_id[1]``
at 684.4 ps in the east channel, against 58.8 ps allowed, and a clock-pin
slew of 517.2 ps at TT (L20).

Resets
------

``rst_n`` and ``regs_rst_n`` are active low. Each is sampled by a two-stage
synchronizer in the tile, so you can assert and release them without regard
to either clock. Hold each one asserted across at least two rising edges of
``clk_reg``, so that every synchronizer that samples it sees it. Both pins
have no budget. Their paths into the synchronizers are bounded to one ``clk``
period and have no hold check.

The tile holds the ready, valid and credit outputs of each port low while the
logic behind it is in reset. Edge *n* is the *n*-th rising edge of the named
clock at which the reset pin is sampled in its new state:

.. list-table::
   :header-rows: 1
   :widths: 36 14 25 25

   * - Outputs
     - Clock
     - Low from edge, after assertion
     - May rise from edge, after release
   * - ``noc_`` valid and credit, ``noc_up``
     - ``clk``
     - 4
     - 4
   * - ``mem_`` valid and ready
     - ``clk``
     - 4
     - 4
   * - ``core_`` ready, valid, irq and next
     - ``clk``
     - 5
     - 5
   * - ``regs_`` ready and valid
     - ``clk_reg``
     - 3 (either reset)
     - 3

Reset the tile with the router and the memory controller in this order:

#. Stop the cores, and every other node, from sending to the tile.
#. Assert ``rst_n`` together with the router's end of ``noc_`` and the memory
   controller's end of ``mem_``. Messages still in flight are lost, and a
   request inside the tile gets no response.
#. Release the three resets in any order. The tile raises ``noc_up`` after
   its release and returns its four initial credits per virtual channel only
   after it has seen ``noc_peer_up`` high while ``noc_up`` is high. The router
   must hold back its own initial credits in the same way until it sees
   ``noc_up``. ``noc_peer_up`` may fall only while ``rst_n`` is asserted.
#. Write the configuration registers (see below).
#. Let traffic start.

The tile sends nothing on ``mem_`` until traffic starts, but a memory
controller that can leave reset later than that must hold its ready outputs
low while it is in reset, so that the tile's requests wait on the handshake.

For 256 cycles after ``rst_n`` releases, the lock partition clears its banks.
Lock operations wait inside the tile until it has done so, so the first lock
answers after a reset come late.

``regs_rst_n`` can be asserted alone, at any time. It resets the handshake
state of ``regs_`` and drops a transaction in flight there, so the register
bus must not wait for that transaction's response. The configuration values
keep their contents, and traffic goes on.

Configuration
-------------

The configuration values are reset by ``rst_n`` only. After every ``rst_n``,
write ``NODE_ID``, ``NODE_BITS``, ``KEY_MASK0`` to ``KEY_MASK6`` and
``BACKOFF`` before any core sends a request and before any other node sends
to the tile. The register map is in "Punakha-GMU interface, Register port".

Every tile in the system must hold the same ``NODE_BITS`` and key masks,
because every requester must find the same home node and local address for a
global address. Each tile holds its own ``NODE_ID``. Change ``NODE_ID`` only
while no request is in flight anywhere in the system, and the other values in
every tile only as the interface allows ("Punakha-GMU interface, Configuration
values"). Until ``NODE_ID`` is written it is 0, and the tile answers ERROR
to request flits for any other node.

Port budgets
------------

A budget is the time the chip may use on its own side of the tile's pin. For
an input, it is the latest arrival at the pin after the clock edge, and for an
output, the time the outside needs from the pin to its capturing edge, setup
included. Budgets count from the mean clock arrival at the tile's port
registers (see Clocks), and the same budget applies in both directions. The
minimum is zero, so the chip must meet its own hold with the tile's earliest
output change.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 18 34

   * - Interface
     - Ports
     - Clock
     - Budget
     - Left inside the tile, after 35 ps
   * - core links
     - ``core_``
     - ``clk``
     - 470 ps
     - 671 ps
   * - network
     - ``noc_``
     - ``clk``
     - 590 ps
     - 551 ps
   * - memory, AXI4
     - ``mem_``
     - ``clk``
     - 640 ps
     - 501 ps
   * - register port, AXI4-Lite
     - ``regs_``
     - ``clk_reg``
     - 1,060 ps
     - 1,257 ps
   * - scan
     - ``scan_``
     - both, in ``shift``
     - 4 ns
     - 5,965 ps

These are the specification's budgets. The tile is closed with every input
driven by ``BUFx4_ASAP7_75t_R`` and every output driving 3 fF, or 6 fF on
``mem_``. A weaker driver or a larger load must be timed again with the
tile's views. In ``func``, the scan inputs are bounded to two ``clk`` periods
and the scan outputs have no setup check, because the tester uses the chains
only in ``shift`` (see "Scan" for what the tester must keep to).

Power
-----

The tile has one supply, ``VDD`` and ``VSS``. Its supply pins are the M9
straps, 2 um wide, one ``VSS`` and one ``VDD`` strap every 8 um, over the
whole outline except the notch. Connect the chip's grid to them only. The
tile's LEF also lists where its lower straps and rails meet the outline,
which carry no connection for the chip.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Signals
     - Supply
   * - partitions
     - M1 to M5
     - rails on M1 and M2, straps and supply pins on M5
   * - ``gmu_tile``
     - up to M7
     - rails on M1 and M2 and M5 straps in the channels, M6 and M7 straps
       to the partitions' M5 pins, M8 and M9 mesh at an 8 um pitch
       from the bumps

The chip must feed the M9 straps from ``VDD`` and ``VSS`` bumps no more than
50 um apart over the whole outline. The lock partition's six banks, in the
east arm, draw about 18 mW together and may need denser bumps. The
specification allows a static drop of 3% per rail, counted from the bumps,
and the tile shares it as 2.5% for the top grid and 0.5% inside each
partition. Any drop above the bumps belongs to the chip.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Limit
     - Static drop
   * - ``gmu_access``
     - 0.5%
     - 0.34% (L18)
   * - ``gmu_lock``
     - 0.5%
     - 0.29% (L19)
   * - ``gmu_tile``
     - 2.5%
     - 1.74% (L20); 2.100% on the floorplan-stage grid and 2.409% with the
       partitions' grids flat (C6)

The drop budget assumes 3 mW for each of the 14 SRAMs. Sign-off puts the
tile at 118.7 mW on its workload run (L20).

SRAM timing
-----------

Every path through an SRAM rests on the kit's abstract models
``fakeregfile_128x64`` (two in each access unit) and ``fakeram_256x64``
(six in the lock partition). They have a typical view only (0.7 V, 25 C),
which every corner uses, with their cell delays derated by 10% early and
late in the partitions' constraints. Every figure on a path through an SRAM
is therefore an estimate, at every corner, and must be timed again once the
real memories' views exist. The models have no layout, so their cells are
empty in every GDS.

Scan
----

The tile has 49 chains on its west edge, each of at most 700 flops and each
on one clock. Chains 0 to 31 belong to the access units (8u to 8u+7 for unit
u), 32 to 39 to the lock partition and 40 to 48 to the top's own logic, whose
flops on ``clk_reg`` fill chains 47 and 48. In ``shift``, drive
``scan_en`` and ``scan_mode`` to 1 and both clocks at 10 ns. ``scan_mode``
forces every clock gate on. In functional mode, hold ``scan_en`` and
``scan_mode`` at 0.

The shift constraints time the chain ports with both clocks aligned at the
pins, so drive them aligned in shift as well.

The tile's timing rests on three rules for the test port, which the chip and
the tester must keep:

* ``scan_en`` and ``scan_mode`` are held at 0 in functional operation and at 1
  while shifting. Change either only with both clocks stopped and at least
  one shift period (10 ns) before the next rising edge of ``clk`` or
  ``clk_reg``, because ``func`` and ``shift`` each hold them constant and no
  mode times a path from them.
* ``scan_out`` is read only while shifting, at the 10 ns period. Its setup
  check is dropped in ``func``.
* ``scan_in`` carries no functional data. In ``func`` it is bounded to two
  ``clk`` periods, which is safe only because each scan input reaches the
  first flop of its chain alone, and that flop ignores its scan input while
  ``scan_en`` is 0.

``make check-scan-paths`` checks the design's side on each level's database:
every ``scan_in`` port reaches only its chain's first scan input (or its
partition's ``scan_in`` pin), every ``scan_out`` port is driven through
buffers and inverters only by its chain's last flop (or its partition's
pin), ``scan_en`` reaches the SE pin of every scan flop without inversion,
and ``scan_mode`` reaches only the clock gates' test enables. It also
follows every link of the chains from flop to flop, through the lockup
latch where a chain changes clock, and from the tile's tree stage on it
misses a hop between the clocks that has no latch or whose latch is not
on the launching flop's clock. The project's
own benches keep the first two rules and check them at every edge: the
tile testbench holds both controls at 0 through its traffic, and the scan
shift check holds both at 1 and reads ``scan_out`` only after a shift edge.
``make test-checks`` shows each check failing on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Level
     - Clock
     - Flops per chain
   * - 0 to 31
     - ``u_access0`` to ``u_access3``
     - ``clk``
     - 412 on each unit's first chain, 413 on the others (A13)
   * - 32 to 39
     - ``u_lock``
     - ``clk``
     - 436 or 437 (R14)
   * - 40 to 46
     - tile
     - ``clk``
     - 694 or 695 (K59)
   * - 47 and 48
     - tile
     - ``clk_reg``
     - 372 and 373 (K59)

The scan flops have an inverting output (SDFHx1), and each chain ends in a
buffer or an inverter so that it shifts upright: the bit driven on
``scan_in`` arrives unchanged on ``scan_out``. All 49 chains shifted a
pattern through their 22,920 flops in order in the gate-level check of
C15, on the tile's tree stage of K59 with the partitions' final netlists
of A22 and R20.
The tile's own netlist holds the top's chains, and each partition's netlist
its own.

Hand-off views
--------------

``make handoff`` writes the views of all three levels into
``build/handoff/`` from each level's final database, reads every one back,
and only then writes the folder's ``README.md``. The README names the run
and commit that built the databases, lists the checks, and gives a manifest
of every file with its size and SHA-256. ``HANDOFF_RUN`` names the run, as in
``make handoff HANDOFF_RUN=M3``.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - File
     - Contents
     - Use
   * - ``LEVEL.gds``
     - routed layout; the tile's holds both partitions' layouts
     - merging into the chip's layout
   * - ``LEVEL.lef``
     - abstract with every pin and both supplies, every used layer blocked
     - placing the tile and routing the chip
   * - ``LEVEL.CORNER.lib``
     - timing model in ``func`` at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and
       FF (0.77 V, 0 C)
     - timing the chip with the tile as a block
   * - ``LEVEL.v``
     - final netlist without fillers and taps; the tile's instantiates the
       partitions as ``u_access0`` to ``u_access3`` and ``u_lock``
     - flat timing, equivalence and gate-level simulation
   * - ``LEVEL.CORNER.spef``
     - extracted parasitics at SS, TT and FF
     - flat timing
   * - ``LEVEL.MODE.CORNER.sdc``
     - constraints of ``func`` and ``shift`` as sign-off reads them, one file
       for each corner
     - the clocks, budgets, drivers, loads and exceptions that the level was
       closed against

Times are in ps, capacitances in fF. Time the views as sign-off does: with
on-chip variation, propagated clocks, and the recovery, removal and
clock-gating checks on. Each Liberty view is written one corner per session
and without a driving cell on the clock pins, because a view written with it
counts the driver's delay (about 25 ps on ASAP7) into every arc, and a
session with several corners gives the fast view the slow clock-to-output.
The models list ``VDD`` and ``VSS`` as inputs without arcs.

Each SDC's port delays count from the clock pin of the register nearest that
corner's mean arrival (``-reference_pin``), which is why each mode comes once
for each corner. The ``func`` files equal sign-off's own reading of the
constraints at every corner. In ``shift``, the reference register and the
access unit's ``clk_reg`` latency can differ from sign-off's by a few ps,
because OpenSTA on the kit's clock-gate view leaves the registers behind the
clock gates unclocked while ``scan_mode`` holds the gates on, and sign-off
clocks them (M3: the access unit's ``clk_reg`` latency 265.3 ps at SS here,
263.9 ps at sign-off).

For boundary hold and clock alignment, time the chip flat. Read each level's
netlist, link ``gmu_tile``, read the tile's SPEF, and read each partition's
SPEF with ``-path`` set to each of its instances. The ASAP7 kit has one
extraction rule set, so the three corners' SPEF files hold the same
extraction. The SRAM cells of the partitions are empty in the GDS, as the kit
ships no layout for them.

On M3's databases, every view read back without a warning, the abstracts'
pins equal the netlists' ports and the models' pins, every driven net is
annotated, and sta on each netlist with its SPEF, SDC and the partitions'
models reproduces the database's worst setup and hold slack in both modes at
every corner.

Budget set 2
------------

The partitions were first closed against budget set 1 in the Punakha-GMU
plan, "Port budgets": the outside gets 0.706 ns (60% of the ``clk`` period)
on every tile-facing port, the specification's 470 ps on ``core_``, and
4 ns in ``shift``. The tile was then assembled from those layouts and timed
flat with each copy's extracted parasitics (run X1, in
``runs/flat_budgets_set1.rst``). The second set below follows from the worst
use of each port over all four placed copies of ``gmu_access`` and over both
corners, holds one value for every copy, and is the final set. It tightens
the partition side only: the specification's budgets at the tile's own ports
are unchanged.

The flat slack columns give the worst setup and hold slack, in ns, through
each group's pins over every copy, from X5 on the layouts of M3
(``runs/flat_budgets_set2.rst``). They stand in until the tile is rebuilt
with the changes for closure and timed flat again. A dash marks a group
with no timed path in that context, such as the scan outputs' setup in
``func``, which is not checked.

.. list-table::
   :header-rows: 1
   :widths: 11 15 9 11 9 9 9 9 18

   * - Partition
     - Ports
     - Set 1 (ns)
     - Set 2 (ns)
     - ``func`` SS, X5
     - ``func`` FF, X5
     - ``shift`` SS, X5
     - ``shift`` FF, X5
     - Reason, from run X1
   * - ``gmu_access``
     - ``core_`` inputs
     - 0.470, hold 0
     - 0.530, hold -0.025
     - 0.041, 0.017
     - 0.344, -0.011
     - 5.332, 0.052
     - 5.632, 0.009
     - The links run from the tile's ``core_`` pins straight into the unit,
       but the unit's ``clk`` pin sits behind the tile's tree and its
       derates: the inputs used up to 0.529 ns outside at SS, and hold
       missed by up to 18 ps at FF on ``core_req_data``. The 25 ps of hold
       below the clock replaces a margin that the unit's flow had added on
       its own.
   * - ``gmu_access``
     - ``core_`` outputs
     - 0.470
     - 0.510
     - 0.235, 0.111
     - 0.448, 0.043
     - 5.538, 0.140
     - 5.748, 0.059
     - Used up to 0.490 ns outside at SS and 0.507 ns at FF.
   * - ``gmu_access``
     - ``req_valid``, ``req_dest``
     - 0.706
     - 0.950
     - -0.206, 0.113
     - 0.391, 0.017
     - 8.618, 0.270
     - 9.215, 0.124
     - They feed the tile's request switch arbitration and used 0.90 to
       1.00 ns outside, -0.251 ns of flat setup slack at worst
       (``u_access2``). Inside, the unit took 0.32 to 0.44 ns from its mean
       clock arrival, behind a weak inverter and port buffer.
   * - ``gmu_access``
     - other ``req_`` outputs
     - 0.706
     - 0.706
     - 0.360, -0.003
     - 0.729, -0.095
     - -
     - -
     - Unchanged.
   * - ``gmu_access``
     - ``req_ready``
     - 0.706
     - 0.706
     - 0.281, 0.345
     - 0.612, 0.178
     - 9.105, 0.345
     - 9.436, 0.178
     - Unchanged.
   * - ``gmu_access``
     - ``rsp_dropped``
     - 0.706
     - 0.800
     - 0.184, 0.272
     - 0.668, 0.116
     - 9.008, 0.272
     - 9.492, 0.116
     - It feeds the tile's drop counter and used up to 0.768 ns outside.
   * - ``gmu_access``
     - ``rsp_`` inputs
     - 0.706
     - 0.706
     - 0.593, 0.077
     - 0.874, 0.030
     - 9.460, 0.083
     - 9.712, 0.030
     - Unchanged.
   * - ``gmu_access``
     - ``cfg_``, against ``clk_reg``
     - 0.706
     - 0.706
     - 0.132, 0.184
     - 0.606, 0.054
     - 9.044, 0.219
     - 9.430, 0.081
     - Unchanged; they used at most 0.408 ns.
   * - ``gmu_access``
     - ``rst_n``
     - 0.706
     - 0.706
     - 0.379, 0.415
     - 0.712, 0.211
     - 9.203, 0.415
     - 9.536, 0.211
     - Unchanged.
   * - ``gmu_access``
     - ``scan_in``, ``scan_out``
     - 0.706
     - 0.706
     - 0.592, 0.079
     - 1.049, 0.026
     - 5.469, 0.115
     - 5.689, 0.046
     - Unchanged in ``func``; the outputs' hold is 0.339 at SS and 0.189 at
       FF.
   * - ``gmu_lock``
     - ``op_`` inputs
     - 0.706
     - 0.706
     - 0.247, 0.167
     - 0.708, 0.091
     - 9.399, 0.380
     - 9.616, 0.224
     - Unchanged.
   * - ``gmu_lock``
     - ``op_ready``
     - 0.706
     - 0.950
     - 0.045, 0.186
     - 0.561, 0.070
     - 8.869, 0.247
     - 9.387, 0.086
     - It feeds the switch's lane grant and used 1.054 ns outside, -0.266 ns
       flat. Inside, the register behind it took 0.35 ns through an INVx1 and
       a weak port buffer.
   * - ``gmu_lock``
     - ``res_`` lanes 0 and 1
     - 0.706
     - 0.900
     - 0.022, 0.054
     - 0.559, 0.026
     - 8.916, 0.235
     - 9.417, 0.113
     - The results feed the tile's response switch and used up to 0.879 ns
       outside, -0.043 ns flat.
   * - ``gmu_lock``
     - ``res_`` lane 2
     - none
     - 0.900
     - not in X5
     - not in X5
     - not in X5
     - not in X5
     - New lane, see below.
   * - ``gmu_lock``
     - ``rst_n``
     - 0.706
     - 0.706
     - 0.346, 0.469
     - 0.742, 0.250
     - 9.170, 0.469
     - 9.566, 0.250
     - Unchanged.
   * - ``gmu_lock``
     - ``scan_in``, ``scan_out``
     - 0.706
     - 0.706
     - 0.508, 0.207
     - 0.946, 0.130
     - -
     - -
     - Unchanged in ``func``; the outputs' hold is 0.339 at SS and 0.189 at
       FF.
   * - both
     - every port in ``shift``
     - 4.0
     - 4.25
     - 
     - 
     - as above
     - as above
     - The tile's scan wiring used up to 4.204 ns of the tester's time.

The lock partition's third result lane, ``res_`` lane 2 (``res_valid[2]``,
``res_status[8:6]``, ``res_owner[47:32]`` and ``res_tag[23:16]``), takes the
``res_`` budget of the second set, 0.900 ns in ``func`` and 4.25 ns in
``shift``. The lane has the same fields as lanes 0 and 1 and leaves from the
same result registers, so its paths inside the partition and into the tile's
response switch are those of the other two lanes. The lock partition's
constraints apply the ``res_`` budget to every ``res_`` port, so the lane
needs no constraint of its own. Its flat slack stands open until the tile is
rebuilt with the lane and timed flat.

Every other port keeps its set 1 budget, since it used no more than that
outside, with at least 30 ps to spare, in every copy and corner of X1. The
budgets stand in ``constraints/gmu_access.sdc`` and
``constraints/gmu_lock.sdc``, and sign-off checks them from the
``[[timing.port]]`` entries of each partition's sign-off configuration.

X5 still shows three groups short. ``u_access2``'s ``req_valid`` and
``req_dest`` use up to 0.229 ns more than their budget outside at SS, and the
four units' ``core_req_data`` 0.018 ns more. At FF, hold misses by up to
0.095 ns on ``u_access3``'s ``req_data`` and by 0.011 ns on ``u_access2``'s
``core_req_data``. The excess lies on the tile's side, which has no repair
on its global routes yet (L20).
