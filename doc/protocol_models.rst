Gorget-L2S protocol models
==========================

Two Murphi models check the coherence protocol of the slice before its RTL is
relied on. The message model covers the messages between the slice and the
home agent. The pipeline model covers the bank pipeline cycle by cycle. Both
are in ``model/murphi``. You run them with ``make model``, which generates the
checker with rumur, compiles it with ``cc -O2 -mcx16`` and runs it on 4
threads. The target fails on any error and leaves the checker output in
``build/model``. It runs outside CI.

Results
-------

Both figures come from one ``make model`` run on the current sources.

============== ============ ============ ===================================
model          states       rules fired  run time (4 threads)
============== ============ ============ ===================================
l2s_message    27,096       84,020       under 1 s
l2s_pipeline   17,070,282   61,974,945   79 s
============== ============ ============ ===================================

Message model
-------------

What it holds
~~~~~~~~~~~~~

The model has one line of one sector, and the sector has two bytes, each with
the value 0 or 1. Writes name one or both bytes, so an Upgrade grant without
data over a lost copy shows up as a wrong byte.

============== ==============================================================
agent          contents
============== ==============================================================
slice          line tag, sector state and data, pending transaction with its
               merge entry (type, write mask and bytes), two eviction slots
               and one probe slot, eviction of the whole line at any time
               (standing for a miss to another line of the set)
channels       mem_req as one ordered queue, the fill and probe path into the
               bank as one ordered queue, mem_prs per sector, mem_wb per slot
home agent     directory of the slice's state, memory, per-sector probe
               transaction, WriteBack join by slot in either order
other cache    a MOESI cache of the same sector whose requests the home agent
               serves atomically, with write hits and evictions
============== ==============================================================

A message that a state doesn't expect stops the check. Examples are a fill
for an entry that the bank is not waiting on, a granted state that the
request can't take, a WriteBack from a sector that the directory doesn't give
the slice as owner, and a probe answer without a probe.

It checks the following.

=================== =========================================================
property            check
=================== =========================================================
single writer       no sector is E or M in one cache while the other holds
                    it, and no two caches hold it dirty
data                every valid copy equals the last written value, and
                    memory does once nobody owns the sector and nothing is
                    in flight
deadlock            from every state a state with empty channels, no
                    pending transaction and free slots can be reached
order               the fill and probe path is one queue, so a probe never
                    passes an older fill
=================== =========================================================

What it leaves out
~~~~~~~~~~~~~~~~~~

- A second sector. With two sectors the model did not finish in 30 minutes.
  The races between sectors of one line, which the first ECO opens, are
  checked by the two-sector models below.
- Probes of several sectors at once. Every probe names one sector.
- A second line. Beats of different lines meeting in one slot are not
  checked here (see the interface rule on slot reuse).
- Credit counts. Queue depths stand in for them.
- Resets.
- A stray fill is modelled when it reaches the top, not when the home agent
  sends it (see case M1).

Pipeline model
--------------

What it holds
~~~~~~~~~~~~~

The model has one set with one way and two lines, so that every miss meets a
set conflict, and one sector per line. One client port sends reads and
writes, and each write flips the line's value, so that a lost or reordered
write is seen by the next read.

The pipeline follows the Gorget-L2S architecture, Bank pipeline, one rule
firing per clock cycle.

======= =====================================================================
stage   model
======= =====================================================================
B0      priority home\_ (fill, or probe while the probe record is free),
        eviction reads, replay buffer, new request; a bubble while the
        operation in B2 allocates (one tag port); home\_ closed while the bank
        clears after reset; new requests only with room reserved in the
        replay buffer and the response queue
B1      macro read: the set word as it stands before this cycle's B3 write
B2      bypass from the B3 register and the B4 copy, table match against
        the table and the B3 allocation, parked-line match, busy-way mask,
        free merge entry and writeback slot, hit, upgrade, miss or park
B3      full state and tag word write, table entry allocation, memory
        requests queued in order (WriteBack or CleanEvict of the victim, then
        the miss), data macro read or write, fill install and end of entry
B4      client response, probe data, eviction data into its slot
======= =====================================================================

==================== ========================================================
table                size in the model
==================== ========================================================
transaction table    2 entries
replay buffer        2 entries
merge entries        1
writeback slots      1
response queue       2
memory request queue 4
home\_ queue         2
probes               1 in a run
==================== ========================================================

The retry flag is kept per parked request. Every release of a table entry,
merge entry or writeback slot sets it on every parked request, also on those
that park in the same cycle, and a request clears its own flag when it is
tried again. A replayed request keeps its place in the buffer until it is
served, so requests of one line are retried oldest first.

It checks the following.

=================== =========================================================
property            check
=================== =========================================================
data and order      each read returns the value of the port's last write to
                    the line accepted before it
ownership           a line is held by at most one way, and table entries
                    name different lines and ways
no overflow         the replay buffer, response queue and memory request
                    queue never overflow
deadlock            once the port and the home agent stop sending new work
                    and answer at once, the bank empties within 40 cycles
=================== =========================================================

Deadlock is checked this way because rumur's liveness check did not finish
on this model in 5 minutes. The check also finds a livelock, because a
request that is retried forever keeps the bank from emptying.

Removing the B3 term of the table match, or the B4 term of the bypass, makes
the model fail with a wrong read value, so the model sees both hazards.

What it leaves out
~~~~~~~~~~~~~~~~~~

- A second way, a third line and tree-PLRU. With two ways and three lines the
  model did not finish in 5 minutes. Victim choice between free ways is
  therefore not checked.
- Sectors. A line match and a sector match are the same in the model, so the
  first ECO is checked only by the two-sector models below.
- Partial writes and the bubble behind them. Every write is a full sector.
- More than one probe in a run, and reset during traffic.
- Back pressure of the top on ``rsp_buf_``, ``rsp_prb_`` and ``mreq_``
  beyond the response queue and the memory request queue.
- More than one port. The order check is per port, so one port is enough for
  it, but arbitration between ports is not modelled.
- The answer operation. The model keeps a response place for every table
  entry until its fill answers, while the RTL lets a fill issue without one
  and answers it later (Decisions). The deferred answer is checked in
  simulation only, by the bank test ``fills_while_held``.

Two-sector models
-----------------

Two more models in ``model/murphi`` hold two sectors of one line, the
smallest size at which requests to different sectors meet. They model the
``eco`` revision, and ``make model`` runs them with the others.

``l2s_message_2sector.m`` is the message model with two merge entries, so
both sectors can be pending at once, each with its own request, fill, probe
transaction and probe answer. It checks single writer, data and deadlock as
the message model does. To finish in 5 minutes every write covers the whole
sector, the request queue holds 3 messages, no stray fill is sent, and the
line is evicted only while neither sector is pending.

``l2s_pipeline_2sector.m`` is the pipeline model with two sectors per line
and the ``eco`` table match, including the wait of a fill for the eviction of
its way. The way starts holding a second line, whose sectors are I, clean or
dirty, so that the port's first miss evicts it, and the buffer output can
stall to hold eviction reads back. It checks each read against the port's
last write to its sector, each WriteBack against the last data of its
sector, that no two entries are pending on one sector, that a fill or
Upgrade names the way that holds its line, and that the bank empties within
40 cycles once traffic stops. Without the fill's wait term a WriteBack
carries the new line's data.

Both leave out partial writes, stray fills, probes of more than one sector
and reset. The pipeline model also leaves out a second way and a third line,
requests to the second line, back pressure beyond the stall of the buffer
output, and ports other than the first, and it takes at most three client
requests in a run. Gorget-L2S specification (Two-sector models) gives the
sizes of both models and the two cases that the wait term fixes.

The figures come from one ``make model`` run on 23 December 2026.

===================== ============ ============ =========================
model                 states       rules fired  run time (4 threads)
===================== ============ ============ =========================
l2s_message_2sector   5,560,724    23,964,720   191 s
l2s_pipeline_2sector  6,933,495    21,771,143   223 s
===================== ============ ============ =========================

Decisions
---------

These had to be decided to write the models. Each is a rule for the RTL or
the home agent.

============================================== ==============================
decision                                       owner
============================================== ==============================
The bank turns a sector to I when its line is  RTL
evicted. The WriteBack data waits in its slot,
and a probe in between answers I without data.
A fill is merged with the stored write bytes   RTL (top)
before it enters ``home_``. An Upgrade grant
without data installs the write bytes over the
bank's copy.
Fills and probes take one ordered queue into   RTL (top)
the bank. A fill and a probe in the same cycle
go fill first.
The memory requests of one allocation leave in RTL
allocation order: the victim's WriteBack or
CleanEvict first, then the miss. A WriteBack
leaves only after its eviction read has put
its data in the slot.
A fill never waits for response queue space.   RTL
With none free it installs its sector and
keeps its table entry, and an answer operation
sends the response once a place is free, so a
fill is always taken.
A replayed request stays in the replay buffer  RTL
until it is served. A younger request of the
same line parks while an older one is parked.
The home agent serves one probe transaction    home agent
per sector at a time and sends an Upgrade's
grant with data when its directory has
dropped the slice.
============================================== ==============================

Cases
-----

Each case is a counterexample that a model hit, with the fix that the model
now carries. Each one is written as a directed test. Sector s0 is sector 0
of line A.

M1: stray fill meets a new allocation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. The bank's merge entry 1 is free. The home agent sends a fill for entry 1,
   sector 0, state M, with data, which no request asked for.
2. Before that fill reaches the top, the bank misses on a read of s0 and
   allocates entry 1 (ReadShared).
3. The stray fill arrives, finds entry 1 pending for sector 0 and is
   installed as the grant. The read returns data that the home agent never
   granted for it, in state M. The real grant that follows is then dropped.

Fix: none in the slice. The top can drop only a fill whose entry and sector
are not pending when it arrives. This needs a change of the interface (see
below). The model now injects the stray fill at the top, where the drop is
checked. Test: send a fill for a free entry, and a fill for an allocated
entry with another sector, and check that both are dropped with their
credits returned.

M2: probe invalidate overtakes a CleanEvict
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. The slice holds s0 in E. The other cache asks for s0 shared, and the home
   agent probes the slice (shared). The slice answers S.
2. The slice evicts line A and sends CleanEvict s0 on mem_req.
3. The other cache asks for s0 unique. The home agent probes the slice
   (invalidate). The line is absent, so the slice answers I.
4. The home agent takes the probe answer and sets its directory to I. Then
   the CleanEvict arrives for a sector that the directory holds in I.

Fix: home agent. A CleanEvict for a sector that the directory holds in I is
dropped. Test: the sequence above from the home-agent model, checking that
the slice sees no error and that a later ReadShared of s0 gets data.

M3: probe answer arrives after the slice's later eviction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. The slice holds s0 in E. The other cache asks for s0 shared, and the home
   agent probes the slice (shared).
2. The slice takes the probe, goes to S and sends the answer S on mem_prs.
3. The slice evicts line A (CleanEvict s0 on mem_req) and then misses on a
   read of s0 (ReadShared s0 on mem_req).
4. The home agent takes the CleanEvict first and sets the directory to I.
   Then the probe answer arrives and sets it back to S.
5. The ReadShared arrives from a slice that the directory lists as a sharer.

Fix: home agent. A WriteBack or CleanEvict taken after a probe was sent is
newer than that probe's answer, so the answer doesn't change the directory.
Test: hold mem_prs back by 20 cycles while mem_req runs freely, with the
sequence above.

M4: an owner answers I without data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. The slice holds s0 in E, granted by a ReadShared. The directory says E.
2. Either (a) the slice writes s0 (E to M, silently), evicts line A and sends
   WriteBack s0, or (b) nothing happens.
3. The other cache asks for s0 unique, and the home agent probes the slice
   (invalidate). In both cases the slice answers I without data.
4. In (a) the home agent must wait for the WriteBack's data, and in (b)
   nothing more will come. From the answer it can't tell them apart. Waiting
   deadlocks (b), and not waiting serves stale memory in (a).

The model ran into the deadlock of (b) when the home agent waited on every
answer of I without data from an owner.

Fix: a change of the interface. The probe answer must also give, per probed
sector, the state before the probe (or a flag that the line was absent). The
home agent then waits for the WriteBack or CleanEvict only when the sector
was absent. The model carries the state before the probe. Test: both
sequences, checking that the other cache reads the written value in (a) and
that the request ends in (b).

P1: a request parked behind its own line is never retried
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycles count from the write's acceptance at B0.

1. Cycle 0: write of line L1 misses and allocates table entry 0
   (ReadUnique).
2. A read of L1 matches entry 0 in B2 and parks (replay entry 0).
3. The fill for entry 0 enters on home\_ and ends the entry in B3. The
   release sets the retry flag on replay entry 0.
4. A second read of L1 reaches B2 in the cycle in which replay entry 0 is
   issued again from B0. It matches the parked read of L1, parks behind it
   (replay entry 1) and gets no retry flag, because the release was earlier.
5. The replayed read hits and leaves the buffer. Nothing else is released,
   so replay entry 1 waits forever and the bank never empties.

Fix: RTL. A parked request that is served and leaves the replay buffer
counts as a release and sets the retry flag. Test: write miss to a line, two
reads of the same line from one port in the following cycles, fill after 10
cycles, then no more traffic. Both reads must be answered.

Changes needed in the interface
-------------------------------

These are needed in the Gorget-L2S interface. The models assume them.

- Memory-side protocol: the probe answer gives, for each probed sector, the
  state before the probe or a flag that the line was absent (case M4).
- Memory-side protocol: a CleanEvict for a sector that the home agent no
  longer lists is dropped (case M2).
- Memory-side protocol: a probe answer never overrides a WriteBack or
  CleanEvict that the home agent took after it sent the probe (case M3).
- Memory-side protocol: a fill that the home agent sends without a request
  is a protocol error. It is dropped only when its entry and sector are not
  pending at its arrival (case M1).
