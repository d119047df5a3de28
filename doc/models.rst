Punakha-GMU protocol models
===========================

The thread table, the lock retry and the lock bank keep protocol state that
several requests can meet on, so their protocol is checked in two Murphi
models before their RTL is written. ``model/gmu_messages.m`` models the
messages between thread slots, lock tables and the network link.
``model/gmu_lock_pipeline.m`` models one lock bank of ``gmu_lock`` cycle by
cycle. Both follow the Punakha-GMU interface (Thread table, Lock retry, Lock
table, Network port, Requests that meet) and the bank's data flow in the
Punakha-GMU architecture plan (Data flow).

Running the models
------------------

You need rumur and a C compiler. Run::

    make -C model          # all four runs of both models, about three minutes
    make -C model faults   # each faulty variant must be found

Each model is translated to C, built with ``cc -O2 -mcx16 -pthread`` and run
on four threads under ``build/model/``. A run fails if the verifier reports
an error, an invariant or liveness failure, or a deadlock, or if it gives no
result within five minutes. Every idle field is undefined so that states that
differ only in stale data are merged.

Message model
-------------

Two nodes are joined by one network link with a request and a response
virtual channel in each direction. Each node has one thread slot on its own
core. All three locks live at node 0 in one two-way set, so the thread of
node 0 reaches them through its local lock partition and the thread of node 1
through request flits. The thread of node 0 also loads from node 1.

Each core issues LOAD, LOCK, TRYLOCK, UNLOCK or YIELD and, after DEFERRED,
reissues the same request at any time, not only when the picker names it. A
core takes blocking LOCKs in ascending lock order. Each receiver has one
buffer slot per virtual channel and returns its initial credit only after
both ends are up. Each node has one remote transaction entry and a response
buffer of one slot. A network lock op reserves that slot when it takes its
entry, before it goes to the lock table, and the table answers it at any
later time into the slot. Without a free slot the request flit stays in the
receive buffer and its credit is withheld. A network load is answered at
once in its entry. The model holds the slot states IDLE, PENDING, LOCK_WAIT,
READY and READY after a yield, the sequence bit, the stored op, lock, status
and data, and every credit counter, receive buffer, transaction entry and
response buffer slot.

Any message that its receiver does not expect stops the run with an error: a
response to a slot that is not PENDING with that sequence bit, an answer to a
core without a request, a flit without a credit or into a full buffer, a
credit into a counter held in reset, a denial that reaches a core, and a
network lock answer that finds the response buffer full, which the lock
partition could not hold back.

============================================ ====================================================
check                                        rule
============================================ ====================================================
one way per lock                             no set holds one lock in two ways
every lock a core holds is in the table      a core that was granted a lock and has not sent its
                                             unlock finds itself the owner in the table
every held lock was granted to its owner     a table entry belongs to a core that holds the lock
                                             or whose LOCK or TRYLOCK on it is outstanding
load data                                    a LOAD answers OK with the data of its own response
core answers                                 GRANTED only for a lock no other core holds, ERROR
                                             exactly for a relock or an unlock by a non-owner
one message per PENDING slot                 exactly one request or response of the slot is in
                                             flight, and none for a slot that is not PENDING
LOCK_WAIT                                    only a LOCK whose core was told DEFERRED waits
credits                                      each virtual channel's credits, buffered flits and
                                             unreturned initial credits add up to its buffers
network lock answers                         each finds a response buffer slot, reserved when its
                                             op took its entry
no cycle of waiting threads                  the holder chain from every LOCK_WAIT slot ends at a
                                             thread that is not waiting or at a free lock
every request completes (liveness)           from every state, a state with every slot IDLE and
                                             every core free can be reached
deadlock                                     Murphi's check that some rule changes the state
============================================ ====================================================

A second run, ``gmu_messages_network``, puts both threads at node 1 and gives
each node two remote transaction entries, so that two network lock ops can
wait at node 0's lock table for its one response buffer slot while the
response credit is in use.

The model leaves out stores, local loads and the memory port, address
scrambling, alignment and window errors, the timing of ``BACKOFF``, the slot
order of retries and the one-in-eight rule, the picker, lane arbitration and
``rst_n`` in mid-traffic. A lock op takes effect at the table in one step, in
any order between threads. A remote request is accepted only while its node
holds a request credit, which stands for the tile's queue towards the link.
The LOCK order of the cores is the software's duty, because the tile retries
a wait cycle forever.

Lock bank pipeline model
------------------------

The model follows one bank, one clock edge per rule, with these registers:

* the input queue of two entries, filled from two enqueue ports, lane 0
  first within a cycle
* the decide stage, which holds the op whose set was read in the previous
  cycle and the data the SRAM returned
* the one-entry write buffer with its row and set
* the SRAM rows, two ways each of {valid, owner, tag}

In each cycle the op in the decide stage compares against the write buffer
when it holds the same row, and against its SRAM data otherwise, and writes
its new set into the write buffer at the edge when it grants or unlocks. When
that op must write while the buffer is full, no read starts in that cycle,
so the buffer drains. Otherwise the queue head is read, or, when the queue is
empty, lane 0's op goes straight to the read (lane 1's op if lane 0 offers
none) and the other is queued. The buffer drains in every cycle without a
read. Lane 0 may offer an op while the queue has a free entry, and lane 1
while it has one more than lane 0 takes.

Every op offered on a lane is applied to a serial reference table when it is
accepted, lane 0 first. Its answer must equal the reference's answer when it
decides, and whenever the queue and decide stage are empty the SRAM, with the
write buffer laid over it, must equal the reference table. An overflow of the
queue or the write buffer is an error.

The default size is one row, two ways, three owners and three tags, so that a
set can fill. A second run uses two rows with one tag each, so that the write
buffer can hold a row other than the one being compared. A run with two rows
and two tags did not finish in five minutes and is left out. Lock window and
bank mapping, the 256-cycle clear after reset and the partition's lanes and
result merge are not in the model.

Results
-------

=========================== ================================= ============ ============== ========
run                         size                              states       rules fired    time
=========================== ================================= ============ ============== ========
``gmu_messages``            2 nodes, 2 threads, 3 locks,      1,649,387    9,443,522      40 s
                            1 buffer per VC, 1 entry,
                            1 response slot
``gmu_messages_network``    as above, both threads at node    1,106,695    4,862,440      26 s
                            1, 2 entries
``gmu_lock_pipeline``       1 row, 3 owners, 3 tags,          478,108      40,612,952     57 s
                            queue of 2
``gmu_lock_pipeline_rows``  2 rows, 3 owners, 1 tag per row   43,840       2,539,136      3 s
=========================== ================================= ============ ============== ========

All four runs report no error, and both message runs prove their liveness
property. ``make -C model faults`` finds all eight faulty variants. Times are on four threads. Two larger message models did not
finish within five minutes and are left out: three threads, two of them at
node 0, stopped after 8.0 million states with 0.7 million still queued, and
two buffers per virtual channel stopped after 10.8 million states. So two
threads of one node never compete for a credit in the model, and a buffer
never holds two flits.

No design fault was found. The first versions of the core's own checks failed
twice on legal behaviour, which gives the rules 4 and 5 below and the cases 8
and 9.

Faulty variants
---------------

Each patch in ``model/faults/`` breaks one rule. ``make -C model faults``
applies each to a copy and passes only if the model finds it.

========================== ================================================ ==========================================
patch                      fault                                            found as
========================== ================================================ ==========================================
remote-denial-answered     a remote DENIED makes the slot READY             denial answered to the core
full-set-waits             a LOCK on a full set is DENIED and waits         liveness "every request completes"
pending-request-sent       a reissue to a PENDING slot sends again          one message per PENDING slot
early-initial-credit       initial credits return before the peer is up     credit into a counter held in reset
no-response-reservation    a network lock op goes to the lock table without lock answer lost: the response buffer is
                           a response buffer slot (at the network run's     full
                           size)
no-write-buffer-stall      the read never waits for the write buffer        write buffer overflow
no-write-buffer-forward    the compare ignores the write buffer             answer differs from the serial reference
bypass-past-queue          lane 0 bypasses a queue that is not empty        answer differs from the serial reference
========================== ================================================ ==========================================

A retry that keeps the sequence bit is not found, because under legal traffic
every slot receives exactly one answer per request (rule 3 below).

Rules the specification must state
----------------------------------

These points were decided while writing the models. The message model
checks rules 1 to 6 and 11 and the pipeline model rules 7 to 10.

1. A local LOCK, TRYLOCK or UNLOCK stores its op and address but leaves the
   slot IDLE and its sequence bit unchanged. Its answer goes to the core's
   link. Only a remote request and a retry flip the bit and make the slot
   PENDING, and only a retry's answer is a slot response.
2. A LOCK that was answered DEFERRED can end in FULL. When the lock is free
   at the retry but its set has filled, the retry answers FULL, the slot
   becomes READY with FULL, and the reissued LOCK answers FULL.
3. Under legal traffic no response is dropped, so ``DROP_COUNT`` stays 0. A
   drop needs a response that survives a reset or was never asked for. The
   sequence bit guards against such a response and is kept.
4. A lock can be granted to a new owner before the OK of the unlock that
   freed it has reached the old owner. The order of the two answers at the
   ports is free.
5. A remote DENIED can arrive after the holder has unlocked. The slot still
   enters LOCK_WAIT, and its retry is granted.
6. The tile does not detect a cycle of threads waiting on each other's locks.
   Such a cycle is a software deadlock and is retried forever. Every other
   LOCK_WAIT is retried until a retry finds the lock free, with no fairness
   against a thread that relocks it.
7. An op takes the queue bypass when the queue is empty, the write buffer is
   empty and no read is held in that cycle. When both lanes offer, lane 0's
   op takes the bypass and lane 1's op is queued behind it. The RTL also holds
   a read while the bank's result queue may be full, so the model lets any
   cycle hold its read.
8. An op writes its new set into the write buffer at the end of its decide
   cycle, so the op behind it finds that set in the buffer. No separate
   forward from the deciding op is needed. Only GRANTED and an unlock's OK
   write.
9. No read starts in a cycle in which the deciding op must write and the
   write buffer is full. Note that this puts the compare result on the read
   enable of the same SRAM within one cycle. A stall on every full buffer
   with an op deciding is also correct, at a lower rate for writing ops.
10. The table is the SRAM with the write buffer laid over it. The buffer can
    stay full while reads go on, so a view of the SRAM alone is stale.
11. A lock op from the network reserves a slot of the network port's response
    buffer before it is sent to the lock partition, and stays in the receive
    buffer while none is free, which withholds request credits. Its answer,
    which the lock partition cannot hold back, then never waits for a
    response credit that the router holds back.

Directed cases
--------------

Each counterexample is written as a testbench case at the tile's ports. The
tile is node 0 with ``NODE_BITS`` 1 and all key masks zero, so address bit 6
names the home node. A, B and C are lock addresses at node 0 in one row of
one bank (doubleword addresses 0, 256 x ``LOCK_BANKS`` and 512 x
``LOCK_BANKS``). X is an address at node 1. R is an owner at node 1 whose
request flits the network model sends. Each case ends with ``DROP_COUNT`` at
0.

1. Remote denial (remote-denial-answered). Core 0 thread 0 sends LOCK X. The
   tile answers DEFERRED with ``core_irq`` and sends one LOCK flit on VC 0
   with sequence bit 1. The network model answers DENIED. No core response
   follows, and ``core_next_valid`` stays low for the thread. A reissued LOCK
   X answers DEFERRED and sends nothing. After ``BACKOFF`` cycles the tile
   sends LOCK X again with sequence bit 0. The network model answers GRANTED,
   the thread is named on ``core_next_tid`` within 7 cycles, and the
   reissued LOCK X answers GRANTED.
2. Full set for one owner (full-set-waits). Core 0 thread 0 locks A and B,
   each GRANTED. LOCK C answers FULL at once, without DEFERRED or an
   interrupt, and so does TRYLOCK C. After UNLOCK A answers OK, LOCK C
   answers GRANTED. Repeat with R's request flits, which get GRANTED,
   GRANTED and FULL response flits.
3. Reissue while PENDING (pending-request-sent). Core 1 thread 2 sends LOAD
   X and gets DEFERRED with one request flit. Before the response it
   reissues LOAD X and gets DEFERRED with an interrupt, and no flit leaves
   for 20 cycles. The network model answers with data D. A reissue of LOAD
   at another address answers ERROR, and LOAD X then answers OK with D.
4. Credits before the peer is up (early-initial-credit). Release ``rst_n``
   and hold ``noc_peer_up`` low for 50 cycles. ``noc_rx_credit`` stays 0.
   Raise ``noc_peer_up``. Each VC then gets exactly four credits, one per
   cycle, and no more while no flit arrives.
5. Back-to-back writes on one set (no-write-buffer-stall). At the
   ``gmu_lock`` ports, lane 1 offers LOCK of tag 1 by owner 0, then LOCK of
   tag 0 by owner 0, then LOCK of tag 0 by owner 0, in three consecutive
   cycles, all in one row of one bank. The answers are GRANTED, GRANTED and
   ERROR. At the tile, cores 0, 1 and 2 of unit 0 offer LOCK A, LOCK B and
   LOCK B in one cycle. LOCK A and the first LOCK B accepted answer GRANTED,
   and the other LOCK B answers DEFERRED. When the holder of B unlocks it,
   the waiting thread is named and its reissue answers GRANTED.
6. Compare against the write buffer (no-write-buffer-forward). At the
   ``gmu_lock`` ports, lane 1 offers LOCK of tag 0 by owner 0 in two
   consecutive cycles. The answers are GRANTED and ERROR. At the tile, cores
   0 and 1 of unit 0 offer LOCK A in one cycle. Exactly one answers GRANTED
   and the other DEFERRED.
7. Bypass only past an empty queue (bypass-past-queue). At the ``gmu_lock``
   ports, lane 1 offers LOCK of tag 0 by owner 0 in cycle 0. In cycle 1
   lane 0 offers LOCK of tag 0 by owner 0 and lane 1 LOCK of tag 1 by owner
   0. In cycle 2 lane 0 offers LOCK of tag 1 by owner 0. The answers in
   order are GRANTED, ERROR, GRANTED and ERROR. At the tile, core 0 of unit
   2 and core 0 of unit 0 offer LOCK B in one cycle, each after a LOCK A by
   another core of its unit. Exactly one LOCK B answers GRANTED.
8. Grant before the unlocker's OK (message model). R holds B. R sends UNLOCK
   B, and in the next cycle core 0 thread 0 sends LOCK B. Either core 0 gets
   GRANTED at once, or it gets DEFERRED and GRANTED on the retry. R gets
   exactly one OK flit, before or after core 0's answer.
9. Late denial (message model). Core 0 thread 0 holds B. R sends LOCK B,
   and in the next cycle core 0 sends UNLOCK B. If R's LOCK is accepted
   first, its DENIED flit can leave after core 0's OK. The network model then
   retries LOCK B for R with the other sequence bit and gets GRANTED. If
   the UNLOCK is accepted first, R gets GRANTED at once. Either way B ends
   held by R.
