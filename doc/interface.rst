Punakha-GMU interface
=====================

Punakha-GMU serves 32 in-order cores of one node. This document specifies what
is seen at the tile's ports and registers and at the ports of its two
partition types. It is written so that a testbench and a reference model can
be built from it alone. Bit fields are given most significant first.

Clocks and resets
-----------------

============= ========= ============================================================
port          period    use
============= ========= ============================================================
``clk``       1.176 ns  all logic except the register block
``clk_reg``   2.352 ns  the AXI4-Lite register block and the configuration values
============= ========= ============================================================

``clk_reg`` is divided from ``clk`` outside the tile, and the rising edges of
both clocks are aligned at the tile's pins. Every rising edge of ``clk_reg``
is a rising edge of ``clk``. The two clocks are timed together, and no
signal between them passes a synchronizer.

``rst_n`` and ``regs_rst_n`` are active low and may be asserted and released
at any time. Each is sampled by a two-stage synchronizer in the tile, so both
its assertion and its release take effect on clock edges:

* ``rst_n`` is synchronized on ``clk`` for all ``clk`` logic, and on
  ``clk_reg`` for the configuration values.
* ``regs_rst_n`` is synchronized on ``clk_reg``. It resets only the handshake
  state of the ``regs_`` port and drops a transaction in flight there.
  Configuration values keep their contents and traffic goes on.

In the tables below, edge *n* is the *n*-th rising edge of the named clock
at which the reset pin is sampled in its new state.

=================================== =========== ================ ================
outputs                             clock       low from edge    may rise from
                                                after assertion  edge after release
=================================== =========== ================ ================
``noc_`` valid, credit, ``noc_up``  ``clk``     4                4
``mem_`` valid and ready            ``clk``     4                4
``core_`` ready, valid, irq, next   ``clk``     5                5
``regs_`` ready and valid           ``clk_reg`` 3 (either reset) 3
=================================== =========== ================ ================

"Low from edge 4" means that the output is low in the cycle after edge 4 and
stays low while the reset is held. No port accepts a transfer from that edge
on. After release, an output may rise from the given edge on, when its
logic has something to say. A request that was in flight inside the tile when
``rst_n`` was asserted gets no response. The router's end of ``noc_`` and the
memory controller's end of ``mem_`` are reset together with ``rst_n``, after
the system has stopped sending to the tile, so no message crosses a reset.

After ``rst_n`` releases, the lock partition writes zero to all 256 rows of
every lock bank in parallel, which takes 256 cycles. Lock operations wait in
the tile during that time and are answered afterwards. Every lock is free
after a reset, whatever was held before it.

Core links
----------

Each of the 32 cores has a request link, a response link, an interrupt and a
next-thread output. Core *k* is core *k* mod 8 of access unit *k* div 8, and
its fields sit at bits ``[W*k+W-1 : W*k]`` of each bus of width ``W`` per core.

======================= ===== ======= ==============================================
port                    dir   width   meaning
======================= ===== ======= ==============================================
``core_req_valid``      in    32      request offered
``core_req_ready``      out   32      request accepted when both are high
``core_req_data``       in    32x128  request, see below
``core_rsp_valid``      out   32      response offered, held until accepted
``core_rsp_ready``      in    32      response accepted when both are high
``core_rsp_data``       out   32x72   response, see below
``core_irq``            out   32      one-cycle interrupt with a DEFERRED response
``core_next_valid``     out   32      a thread of this core is READY
``core_next_tid``       out   32x4    the READY thread named by the picker
======================= ===== ======= ==============================================

Request word:

======== ====== =================================================
bits     field  meaning
======== ====== =================================================
127:124  op     operation, see below
123:120  thread thread number 0 to 15
119:118  size   access size: 0 one byte, 1 two, 2 four, 3 eight
117:112  spare  ignored
111:64   addr   global byte address
63:0     data   store data, right-aligned in the low bytes
======== ====== =================================================

Response word:

======== ======= ==========================================
bits     field   meaning
======== ======= ==========================================
71:68    status  see below
67:64    thread  the thread of the request
63:0     data    load data, right-aligned and zero-extended
======== ======= ==========================================

======== ========= ========== ============
op code  operation status     code
======== ========= ========== ============
1        LOAD      OK         0
2        STORE     DEFERRED   1
3        LOCK      GRANTED    2
4        TRYLOCK   FAIL       3
5        UNLOCK    FULL       4
6        YIELD     ERROR      5
======== ========= ========== ============

Any other op code is answered ERROR. The data field is zero in every
response that is not a load's OK.

A link holds at most one request in flight. ``core_req_ready`` is high while
the link is idle. After a request is accepted it stays low until the response
has been accepted, and it is high again in the cycle after that transfer. The
response stays valid until ``core_rsp_ready`` is high, for as long as it takes.
``core_irq`` is high for exactly one cycle, the first cycle in which a
DEFERRED response is valid, and never otherwise.

Address scrambling
------------------

Each link scrambles its request's address with the configuration values
``NODE_ID``, ``NODE_BITS`` (written *b* below, 0 to 7) and ``KEY_MASK0`` to
``KEY_MASK6``. Let *g* be the 42-bit granule number, address bits 47:6, and
*u* be *g* with its low *b* bits cleared. For each *i* below *b*, bit *i* of
the scrambled granule is ``g[i] XOR parity(u AND KEY_MASKi)``. The other bits
of *g* are unchanged.

* The home node is the low *b* bits of the scrambled granule, zero-extended
  to seven bits. With *b* = 0 every address is at node 0.
* The local byte address at the home node is ``{g[41:b], addr[5:0]}``, and
  the local doubleword address is that shifted right by three.
* A local doubleword address of more than 32 bits (any bit above bit 31 set)
  answers ERROR at once, and the thread's slot does not change.

A request whose home node equals ``NODE_ID`` is local, and any other is
remote. Because scrambling is a bijection for fixed configuration values, two
requests have equal addresses exactly when their scrambled forms are equal.
All four access units scramble with the same values, and a change reaches
them in the same cycle (see Register port, Configuration values).

Thread table
------------

Each access unit has 128 thread slots, one for each {core, thread}. A slot is
IDLE, PENDING, LOCK_WAIT or READY. It holds a sequence bit, the op and
address of its last remote or lock request, a status and, once READY, the
returned data. All slots are IDLE after ``rst_n``.

A request is first checked on its own. An unknown op code, a load or store
whose address is not a multiple of its size, and a local address beyond 32
bits answer ERROR and leave the slot as it is. Otherwise the slot decides:

================= ================================================================
slot              outcome of a request
================= ================================================================
PENDING           DEFERRED with an interrupt. Nothing is sent.
LOCK_WAIT         DEFERRED with an interrupt. Nothing is sent.
READY (data)      If op and address equal the stored ones: the stored status and
                  data, and the slot becomes IDLE. Otherwise ERROR, and the slot
                  stays READY.
READY (yield)     A YIELD answers OK whatever its address, and the slot becomes
                  IDLE. Any other op answers ERROR, and the slot stays READY.
IDLE              The request goes on, as below.
================= ================================================================

An IDLE slot's request:

================================ ==========================================================
request                          outcome
================================ ==========================================================
local LOAD or STORE              sent to memory. The core waits for OK with the data, or
                                 ERROR on a memory error. The slot stays IDLE.
local LOCK, TRYLOCK, UNLOCK      address and op stored, sent to the lock partition. The core
                                 waits for the lock table's answer (below). A LOCK that is
                                 held by another owner answers DEFERRED with an interrupt
                                 instead, and the slot becomes LOCK_WAIT.
remote LOAD, STORE, LOCK,        address and op stored, sequence bit flipped, request flit
TRYLOCK, UNLOCK                  sent. DEFERRED with an interrupt, and the slot becomes
                                 PENDING.
YIELD                            DEFERRED with an interrupt, and the slot becomes READY
                                 (yield). Nothing is stored or sent.
================================ ==========================================================

After DEFERRED the core switches to another thread. When the picker later names
the thread, the core resumes it at the same instruction, so the request is
issued again, and a READY slot answers it. A YIELD is reissued in the same way.

A local LOCK, TRYLOCK or UNLOCK leaves the slot IDLE and its sequence bit as
it is, and its answer goes to the core's link. Only a remote request and a
retry flip the bit and make the slot PENDING, and only their answers are
responses to the slot.

A response from the network, and the lock partition's answer to a retry, are
taken only by a PENDING slot whose sequence bit they carry. Any other is
dropped and counted in ``DROP_COUNT``. Under legal traffic every request gets
exactly one answer, so ``DROP_COUNT`` stays 0. The sequence bit guards against
a response that was never asked for or that survives a reset.

======================= ===============================================
response to PENDING     slot becomes
======================= ===============================================
DENIED (a LOCK is held  LOCK_WAIT, with no response to the core
by another owner)
any other status        READY, with that status and the data
======================= ===============================================

Lock retry
~~~~~~~~~~

The unit retries LOCK_WAIT slots in hardware. ``BACKOFF`` cycles after the
later of the unit's previous retry and the last time any of its slots entered
LOCK_WAIT, the retry engine takes the next LOCK_WAIT slot in slot order after
the one it retried last. It flips the slot's sequence bit, makes it PENDING,
and sends a LOCK to the home node and local address stored with the slot's
LOCK, through the lock partition or the network. The answer returns as a
response to the slot. A LOCK that was answered DEFERRED can therefore end in
FULL or ERROR as well as GRANTED, when its set has filled before the retry.
A remote DENIED that arrives after the holder has unlocked still puts the
slot in LOCK_WAIT, and its retry is granted. The tile does not detect
threads that wait on each other's locks: such a cycle is a software
deadlock, retried forever. A retry uses the unit's request path only in a
cycle in which no link offers a request, or in one cycle of eight while it
has waited.

Picker
~~~~~~

Each core has a round-robin picker. ``core_next_valid`` is high while any of
the core's 16 slots is READY, and ``core_next_tid`` then names the first READY
thread in the order *p*, *p*+1, ..., *p*+15 (mod 16), where *p* is one more
than the thread of the core's last accepted request (0 after reset). Both
outputs are registered and follow a slot's change by two cycles. At the
ports, a thread that a YIELD makes READY is named from the cycle after its
DEFERRED response is first valid, a thread whose stored answer is taken
leaves the order from the cycle after that answer is first valid, and a new
*p* is used from the third cycle after its request's acceptance, counting the
acceptance cycle as 0.

Lock table
----------

Locks are kept at the home node of their address. The lock window is the
lowest 2\ :sup:`25` doublewords of a node's memory. For local doubleword
address *a* in the window, the row is ``a[7:0]``, and the quotient
*q* = ``a[24:8]`` gives the bank (*q* mod ``LOCK_BANKS``) and the tag
(*q* div ``LOCK_BANKS``). Each row of a bank is one set of two ways
{valid, owner 16, tag 15}. The owner is {node 7, unit 2, core 3, thread 4} of
the requesting thread. The lock table holds ``LOCK_BANKS`` x 512 locks.

====================== ============================================ ===============
operation              condition                                    answer
====================== ============================================ ===============
LOCK, TRYLOCK, UNLOCK  address outside the lock window              ERROR
LOCK, TRYLOCK          the owner holds this lock                    ERROR
LOCK                   another owner holds this lock                DENIED
TRYLOCK                another owner holds this lock                FAIL
LOCK, TRYLOCK          not held, a way free                         GRANTED, written
                                                                    into the lowest
                                                                    free way
LOCK, TRYLOCK          not held, both ways valid                    FULL
UNLOCK                 the owner holds this lock                    OK, way cleared
UNLOCK                 otherwise                                    ERROR
====================== ============================================ ===============

An ERROR, DENIED, FAIL or FULL answer leaves the table unchanged. A lock op
never waits in the table. Operations on one lock take effect in the order in
which the lock partition accepts them, and two accepted in one cycle take
effect lane 0 first. A local lock reaches the core as GRANTED, FAIL, FULL,
OK or ERROR, and DENIED becomes DEFERRED with the slot in LOCK_WAIT.

The lock partition returns up to three answers per cycle. The tile reserves
room for every answer before it sends the op, so no answer is dropped or
waits for a port that is busy.

Network port
------------

The network port carries one 128-bit flit per cycle each way. Each direction
has two virtual channels, 0 for requests and 1 for responses, with separate
credit counters, so responses never wait behind requests.

======================= ===== ======= ==================================================
port                    dir   width   meaning
======================= ===== ======= ==================================================
``noc_up``              out   1       the tile's end is out of reset
``noc_peer_up``         in    1       the router's end is out of reset
``noc_tx_valid``        out   1       flit sent this cycle
``noc_tx_vc``           out   1       its virtual channel
``noc_tx_flit``         out   128     the flit
``noc_tx_credit``       in    2       one credit returned for each VC whose bit is high
``noc_rx_valid``        in    1       flit received this cycle
``noc_rx_vc``           in    1       its virtual channel
``noc_rx_flit``         in    128     the flit
``noc_rx_credit``       out   2       one credit returned for each VC whose bit is high
======================= ===== ======= ==================================================

The tile sends a flit on a VC only while it holds a credit for it, and starts
from zero credits after reset. It can count up to 15 credits for each VC. The
tile has four receive buffer slots for each VC. It returns their four initial
credits, one per cycle, only after it has seen ``noc_peer_up`` high while
``noc_up`` is high, so that credits are never returned into a counter that is
still held in reset. The router is expected to do the same with ``noc_up``.
Each later credit is returned in the cycle after a buffer slot is freed.
``noc_peer_up`` may fall only while ``rst_n`` is asserted.

Flit:

======== ============ ==============================================================
bits     field        meaning
======== ============ ==============================================================
127      spare        ignored
126:120  dst          destination node
119:113  src          source node
112:103  tag          {unit 2, core 3, thread 4, sequence 1} of the requesting slot
102:100  op           request: LOAD 0, STORE 1, LOCK 2, TRYLOCK 3, UNLOCK 4.
                      response: the status, OK 0, DENIED 1, GRANTED 2, FAIL 3,
                      FULL 4, ERROR 5
99:96    size_offset  access size and byte offset in the doubleword, see below
95:64    addr         local doubleword address at the destination
63:0     data         store data, or load data right-aligned and zero-extended
======== ============ ==============================================================

``size_offset`` is 1 for eight bytes, 2 + offset/4 for four, 4 + offset/2 for
two and 8 + offset for one byte. 0 is not used and answers ERROR. A lock
op's flit carries its core request's size and offset, which the home node
does not use.

A request flit sent by the tile carries ``NODE_ID`` as src, the home node as
dst and the slot's tag. The response flit that answers it has src and dst
swapped, the request's tag and size_offset, and address 0. A request flit that
arrives at the tile is served as a local access of the remote thread, whose
owner for lock ops is {src, tag unit, tag core, tag thread}. A request flit
whose dst is not ``NODE_ID``, or whose op is 5 to 7, is answered ERROR. A
response flit whose dst is not ``NODE_ID`` is dropped and counted.

Every incoming request takes one of 32 remote transaction entries, which
holds its return address until its response flit is sent. While all 32 are
taken, request flits stay in the receive buffer and their credits are
withheld.

An incoming LOCK, TRYLOCK or UNLOCK also reserves an entry of the network
port's response buffer before it is sent to the lock partition, because the
lock partition's answers cannot be held back. While no entry is free, the
request flit stays in the receive buffer and request credits are withheld, so
a lock answer never waits for a response credit that the router holds back.
At most 36 request flits (one in each of the 32 remote transaction entries
and 4 receive buffer slots) wait in the tile for their response flits, so
while the router returns no response credit the tile stops taking request
flits once its own credits are spent. When credits return, every request
that was taken gets exactly one response flit.

Memory port
-----------

``mem_`` is an AXI4 master with 64-bit data, 35-bit byte addresses and 6-bit
IDs. Every transfer is a single beat (LEN 0, BURST INCR) whose SIZE is the
access size, at the byte address ``{doubleword address, offset}``. Write data
sits in its byte lanes and WSTRB marks exactly the bytes written. AW and W are
offered in the same cycle and each is held until accepted.

A local access uses ID {0, unit 2, core 3}, and a remote access {1, entry 5},
the index of its remote transaction entry. No two accesses in flight share
an ID. The channels are ``mem_aw*`` (valid, ready, id, addr, len, size,
burst), ``mem_w*`` (valid, ready, data, strb, last), ``mem_b*`` (valid,
ready, id, resp), ``mem_ar*`` (valid, ready, id, addr, len, size, burst) and
``mem_r*`` (valid, ready, id, data, resp, last). RESP OKAY or EXOKAY answers OK,
SLVERR or DECERR answers ERROR, and a read beat without RLAST answers ERROR.

The AXI4 master takes one access per cycle, local and remote together, while
the memory controller is ready. Local requests pass one register stage between
the tile's request switch and the AXI4 master, so without contention a local
LOAD or STORE is offered on ``mem_ar``, or on ``mem_aw`` and ``mem_w``, 6
cycles after it is accepted at the core port, counting the cycle of acceptance
as 0. Its core response is valid 5 cycles after the cycle in which its R or B
beat is taken. The memory path has no latency limit. Under contention both
delays can be longer, never shorter. While the router returns no response
credit, a remote access's R or B beat can wait at the head of its channel in
the tile, and local accesses' beats behind it wait until credits return.

Register port
-------------

``regs_`` is an AXI4-Lite slave on ``clk_reg`` with 8-bit addresses and
32-bit data: ``regs_aw*`` (valid, ready, addr), ``regs_w*`` (valid, ready,
data, strb), ``regs_b*`` (valid, ready, resp), ``regs_ar*`` (valid, ready,
addr) and ``regs_r*`` (valid, ready, data, resp). A write is taken when AW and
W are both valid, in one cycle, and its response is held until accepted.
The port takes one write and one read at a time: AWREADY and WREADY stay low
until the previous write's response has been accepted, and ARREADY until the
previous read's. WSTRB selects the bytes written. A write to ``DROP_COUNT``
answers OKAY and changes nothing.

=========== ====================== ====== ============ ===================================
offset      register               access reset value  meaning
=========== ====================== ====== ============ ===================================
0x00        ``NODE_ID``            RW     0            bits 6:0, this node's ID
0x04        ``NODE_BITS``          RW     0            bits 2:0, *b* of the scrambler
0x08        ``BACKOFF``            RW     16           bits 9:0, cycles between retries
0x0C        ``DROP_COUNT``         RO     0            bits 15:0, dropped responses,
                                                       saturating, cleared by ``rst_n``
0x10 + 8i   ``KEY_MASKi_LO``       RW     0            bits 31:0 of key mask *i*, i = 0..6
0x14 + 8i   ``KEY_MASKi_HI``       RW     0            bits 9:0 are mask bits 41:32
=========== ====================== ====== ============ ===================================

Unused bits read zero. An address with bits 1:0 not zero, or one not in the
table, answers SLVERR and changes nothing. While either reset is active,
``regs_`` accepts no address or data. With seven-bit node IDs at most seven
granule bits are scrambled, so the register map has seven key masks.

Configuration values
~~~~~~~~~~~~~~~~~~~~

The tile keeps ``NODE_ID``, ``NODE_BITS``, ``BACKOFF`` and the seven key
masks in two copies on ``clk_reg``. The west copy, in the register block,
feeds ``u_access0`` and ``u_access2``, and the east copy feeds ``u_access1``
and ``u_access3``. The register block hands every write to both copies as the
register's offset and its whole new 32-bit value, with the byte strobes
already applied, and both copies take it on the same ``clk_reg`` edge. The two
copies are therefore equal at every edge, partial writes included, and
``KEY_MASKi_LO`` and ``KEY_MASKi_HI`` stay separate writes as at the port.
Reads return the west copy.

Both copies are reset by ``rst_n``, through its ``clk_reg`` synchronizer, and
neither is reset by ``regs_rst_n``. The write strobe comes from the register
port's synchronized handshake state, so a write that meets the assertion of
``regs_rst_n`` is taken by both copies or by neither. You can read the
register after the reset to find out which.

A written value reaches all four access units in the same cycle. A request
accepted at a core port 8 or more cycles after the write's response is first
valid on ``regs_bvalid`` is placed with the new value. A request accepted
before AW and W are taken is placed with the old value, and one accepted in
between with either. Values may be changed in mid-traffic, but you must keep
requests whose home node or local address would change out of that window.
A slot that is PENDING or READY keeps its answer across a change, because the
thread table compares global addresses. Change ``NODE_ID`` only while no
request is in flight to or from the tile.

Test ports
----------

=============== ===== ====== ===========================================================
port            dir   width  meaning
=============== ===== ====== ===========================================================
``scan_en``     in    1      shift enable, 0 in functional mode
``scan_mode``   in    1      test mode, 0 in functional mode. Forces every clock gate on
``scan_in``     in    49     chain inputs. Chains 8u to 8u+7 are access unit u's, 32 to
                             39 the lock partition's and 40 to 48 the tile's own
``scan_out``    out   49     chain outputs, in the same order
=============== ===== ====== ===========================================================

In the ``shift`` mode both clocks run at 10 ns and ``scan_en`` and
``scan_mode`` are 1. A chain holds at most 700 flops, and no chain mixes the
two clocks. The tile's own chains 40 to 46 hold its flops on ``clk`` and
chains 47 and 48 those on ``clk_reg`` (see the integration notes, "Scan").

Latency and throughput
----------------------

Without contention, a LOCK to a free local lock is answered GRANTED at most
11 cycles after it is accepted, counting the cycle of acceptance as 0 and
the first cycle in which the response is valid. A response flit that makes a
slot READY is named on ``core_next_tid`` with ``core_next_valid`` at most 7
cycles after the cycle in which it is valid at ``noc_rx``, when no other
thread of that core is READY.

An access unit accepts one request per cycle while its eight cores offer
requests every cycle and no retry waits, for remote requests and local
yields. A local load, store or lock op holds its link until memory or the
lock table answers, so eight links carry fewer of them. The lock partition
accepts one op per lane per cycle while the ops spread over its banks, and
returns up to three answers per cycle, so the backlog that a bank conflict
leaves drains. The memory port takes one access per cycle, and its latency
is given under Memory port.

Requests that meet
------------------

=============================== ==================================================================
resource                        outcome
=============================== ==================================================================
one link                        one request in flight, so nothing meets
one thread slot, request and    the request sees the slot as it was before the response, so a
response in one cycle           PENDING slot answers DEFERRED. The core is told by the picker.
one thread slot, request and    a request to a LOCK_WAIT slot answers DEFERRED, and the retry
retry                           goes on
one slot, late response         taken only when PENDING with its sequence bit, else counted
the unit's request path         round-robin over the eight links, and a retry only as above.
                                A request that finds the path full, or finds it held for an
                                earlier such request, keeps its place. Such requests are sent
                                in the order in which they were first held back, each before
                                any other request, once the path has space. A write of
                                ``BACKOFF`` moves no held request. A held retry gives up its
                                place only when a slot enters LOCK_WAIT, which starts its
                                ``BACKOFF`` again
the lock lanes                  units 0 and 1 use op lane 0. Units 2 and 3 and network
                                requests use op lane 1, round-robin. An answer leaves on the
                                lowest free of three result lanes, whatever its op's lane
one lock or one set             in the order the lock partition accepts, lane 0 first within a
                                cycle
one lock bank                   accepted in order, one op starts per cycle, and a writing op
                                may delay the next by one cycle
a lock freed and taken again    the new owner's GRANTED and the old owner's OK of the unlock
                                reach their ports in either order
one memory address              order between different threads is free. A thread has one
                                access in flight
memory IDs                      never shared in flight
one access unit's responses     lock answers first, then memory and network responses
                                round-robin. Lock answers that meet at one unit wait in the
                                tile, in space reserved before their ops were sent
lock answers to the network     each has a response buffer entry reserved before its op is
                                sent. Request credits are withheld while none is free
network credits                 round-robin between the four units for the request VC, and
                                between the request and response VCs on the link
remote transaction entries      the lowest free entry is taken. Order of service is free
one data SRAM word              a write and a read in one cycle: the read returns the old data,
                                and the request sees the old slot state with it
configuration values            a request accepted between a write's AW and W and the 8th
                                cycle after its response is valid is placed with the old or
                                the new value
=============================== ==================================================================

Partition ports
---------------

These ports are internal to the tile. They are given here because the
partitions are hardened and timed against them.

``gmu_access``. The ``core_`` ports are as at the tile for eight cores.

======================= ===== ======= ====================================================
port                    dir   width   meaning
======================= ===== ======= ====================================================
``clk``, ``rst_n``      in    1       clock and the tile's registered reset
``req_valid``           out   1       request to the tile
``req_ready``           in    1       accepted when both are high
``req_dest``            out   2       0 memory, 1 lock partition, 2 network
``req_op``              out   3       flit op code
``req_node``            out   7       home node
``req_core``            out   3       core
``req_thread``          out   4       thread
``req_seq``             out   1       slot sequence bit
``req_retry``           out   1       answer as a slot response (lock retry)
``req_size_offset``     out   4       as in the flit
``req_addr``            out   32      local doubleword address
``req_data``            out   64      store data, right-aligned
``rsp_valid``           in    1       response from the tile, always accepted
``rsp_slot``            in    1       0 to the core's link, 1 to the slot
``rsp_core``            in    3       core
``rsp_thread``          in    4       thread
``rsp_seq``             in    1       sequence bit, for slot responses
``rsp_status``          in    3       status as in the flit
``rsp_data``            in    64      data
``rsp_dropped``         out   1       one cycle for each dropped response
``cfg_node_id``         in    7       ``NODE_ID``
``cfg_node_bits``       in    3       ``NODE_BITS``
``cfg_key_mask``        in    294     ``KEY_MASK0`` at bits 41:0 to ``KEY_MASK6``
``cfg_backoff``         in    10      ``BACKOFF``
``cfg_unit_id``         in    2       tied per copy
``scan_en``             in    1       scan shift enable
``scan_mode``           in    1       test mode, forces clock gates on
``scan_in``             in    8       scan chain inputs
``scan_out``            out   8       scan chain outputs
======================= ===== ======= ====================================================

A link's request or answer that would need ``req_`` waits while ``req_ready``
is low. The unit takes one ``rsp_`` transfer in every cycle.

``gmu_lock``.

======================= ===== ======= ====================================================
port                    dir   width   meaning
======================= ===== ======= ====================================================
``clk``, ``rst_n``      in    1       clock and the tile's registered reset
``op_valid``            in    2       one per lane
``op_ready``            out   2       accepted when both are high
``op_code``             in    2x2     LOCK 0, TRYLOCK 1, UNLOCK 2
``op_addr``             in    2x32    local doubleword address
``op_owner``            in    2x16    {node, unit, core, thread}
``op_tag``              in    2x8     returned with the result
``res_valid``           out   3       result, on the lowest free lane, always accepted
``res_status``          out   3x3     OK, DENIED, GRANTED, FAIL, FULL or ERROR
``res_owner``           out   3x16    the op's owner
``res_tag``             out   3x8     the op's tag
``scan_en``             in    1       scan shift enable
``scan_mode``           in    1       test mode
``scan_in``             in    8       scan chain inputs
``scan_out``            out   8       scan chain outputs
======================= ===== ======= ====================================================

Lane *i* of a port of width *W* per lane is bits ``[W*i+W-1 : W*i]``. There
are two op lanes and three result lanes. ``op_ready`` is one registered level
for both op lanes. It is low from the second edge after ``rst_n`` is sampled
low, and while the banks are cleared after reset, so it rises no earlier than
the 257th edge after release. Ops in flight at a reset get no answer. Op code
3 answers ERROR and changes nothing.

Without contention, an op's result is valid 3 cycles after the op is
accepted, counting the cycle of acceptance as 0. A decided op's result leaves
on the lowest free result lane, whatever lane its op came in on, so up to
three results leave in one cycle and ``res_valid`` is always 000, 001, 011 or
111. Which of the results of one cycle takes which lane is free. When more
than three are ready in one cycle, the rest wait, and each bank's results
leave in the order of its ops. The tag tells results apart. ``res_`` has no
ready, so the user of the partition must take every result, and the tile
reserves room for each result before it sends the op. The lock table needs no
configuration value, so ``gmu_lock`` has no ``cfg_`` port.
