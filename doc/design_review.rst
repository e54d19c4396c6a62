Gorget-L2S design review
========================

The architecture (Gorget-L2S architecture) was reviewed against the
requirements before any design work, and the bank pipeline was reviewed again
once its stalls and queues were fixed. Each row gives a failing case that the
review showed, its severity, what was changed, and the test or run that
covers it. Tests are named by their bench run and directed case. No
requirement was relaxed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 25

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - A request held in B0 on a line match blocks the only bank input, so the
       fill that would end the match (or a probe) can never enter.
     - serious
     - Fills and probes enter on ``home_`` with priority, and conflicting
       requests wait in a replay buffer.
     - ``test=review``, case ``review_parked``; pipeline model
       (deadlock)
   * - 2
     - Four sectors of one absent line in consecutive cycles allocate the line
       twice, because the match in B0 cannot see allocations in B1 and B2.
     - serious
     - The match is made in B2 against the table and the B3 allocation, and
       later requests to a parked line park behind it.
     - ``test=review``, cases ``review_same_line`` and
       ``review_write_then_read``; pipeline model (order)
   * - 3
     - With all 32 merge entries held, a bank waiting on ``mreq_ready`` in B3
       freezes, so the fills that would free entries cannot enter.
     - serious
     - Each bank owns 8 merge entries and 32 writeback slots and parks a
       request that lacks one. The table queues memory requests.
     - ``test=review``, case ``review_merge_entries``;
       ``test=limits``, case ``limit_credit_stall``
   * - 4
     - Two misses to one set in consecutive cycles write a tag word read
       before the first write, which restores the evicted tag.
     - serious
     - The tag word takes the same-set bypass as the state word.
     - ``test=review``, case ``review_one_set``
   * - 5
     - Holding B2 behind a partial write pushes an older operation out of the
       bypass window, and a read hit rewrites M after a probe invalidate.
     - serious
     - Nothing after B1 is held. Every hold is a bubble at B0.
     - ``test=review``, case ``review_probe_partial``; pipeline model
   * - 6
     - The victim can be a way whose fill is pending, so a fill lands under
       another line's tag and a read returns the wrong data.
     - serious
     - B2 masks the busy ways, and a request with all ways busy parks.
     - ``test=review``, case ``review_busy_ways``
   * - 7
     - A fill that passes through the merge buffer reaches the bank after a
       later probe, so the bank answers I and then installs M.
     - serious
     - Fills and probes reach ``home_`` in the order sent, and a probe waits
       behind an older fill of its bank.
     - ``test=review``, case ``review_fill_then_probe``; message model
   * - 8
     - Eight buffer macros on the spine's central cut leave 97% to 171% use of
       the remaining tracks.
     - serious
     - The buffers sit at the two ends of the spine, and the spine height is
       derived from the M4 and M6 tracks at the cut (Gorget-L2S
       specification, Spine height).
     - the top's global route (overflow at the spine) and the congestion
       estimate of the pin and macro order, in runs/
   * - 9
     - A 1% bank and 2% top drop split fails at the top, about 2.4% over the
       data macro rows with point feeds and 3.4% with all buffer macros at one
       bump.
     - serious
     - 0.5% in the bank and 2.5% at the top, bumps modelled as pad footprints
       on the M9 straps, and at most two buffer macros in a 50 um bump cell.
     - static IR drop at both levels in sign-off, and the project's script
       that adds the bank's and the top's drop per rail (runs bank-signoff-4,
       slice-signoff-2 and slice-flat-2: 2.42% VDD, 2.36% VSS; make-signoff-2,
       from a clean checkout: 2.415% VDD, 2.355% VSS; release-1.2 and
       release-1.3, the same, and 2.423% VDD, 2.363% VSS on the ECO
       revision; release-1.4, the layout of the mended RTL: 2.414% VDD,
       2.436% VSS, and 2.422% VDD, 2.444% VSS on the ECO revision)
   * - 10
     - The top's registers and multiplexers come to about 18,400 cells, and
       about 30,000 with hold buffers, against 19,000 estimated.
     - serious
     - A rank stays only where needed, and first synthesis sets a corrected
       planned size without padding or cuts. The chain count follows the
       flop count.
     - first-synthesis cell and flop counts of both levels, in runs/; placed
       cells by kind in slice-route-4 (hold cells 15,080 in slice-route-2,
       12,839 with delay cells)
   * - 11
     - A faulty fill to an allocated merge entry but another sector overwrites
       a dirty sector.
     - minor
     - Each merge record keeps a pending-sector mask, and a fill for a sector
       that is not pending is dropped and its credit returned.
     - ``test=review``, case ``review_unexpected_fill``
   * - 12
     - The read-hit latency count is ambiguous between 9 and 10 cycles.
     - minor
     - The register ranks are listed, and one spare rank is allowed. The
       arrival buffer at the spine has since taken it (10 ranks).
     - ``test=workload``, figure ``read_hit_cycles`` (limit 10)
   * - 13
     - Partial-write hits run at one every two cycles.
     - minor
     - None. The data macros have no write mask, so a partial write reads and
       writes one way, and the throughput target covers reads and full-sector
       writes.
     - ``test=workload``, figure ``partial_write_sectors_per_cycle``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 25

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - A read parks in B2 at the same edge at which a fill ends the last
       pending entry, and nothing wakes it again.
     - serious
     - Every release of a table entry, merge entry or writeback slot sets a
       retry flag, also in the cycle of a park.
     - ``test=races``, cases ``race_last_fill`` and
       ``race_writeback_slot``; ``test=review``, case
       ``review_parked_retry``; pipeline model (deadlock)
   * - 2
     - A response that cannot leave at once (client ``ready`` low, or four
       banks at one buffer write port) has nowhere to wait.
     - serious
     - Each bank has a client-response queue and a buffer-data queue, and B0
       issues only with space reserved for the outputs.
     - ``test=races``, case ``race_response_hold``
   * - 3
     - A probe that finds the transaction table full waits for entries that
       need a later fill, which waits behind the probe.
     - serious
     - Probes are served from a dedicated probe record, one probe at a time.
     - ``test=races``, cases ``race_full_table``,
       ``race_table_of_writebacks`` and ``race_probe_backpressure``
   * - 4
     - A victim with several dirty sectors has no pipeline slots to read them
       out.
     - serious
     - B0 issues one eviction read per dirty sector, and the miss's request
       leaves after the last one.
     - ``test=races``, case ``race_dirty_victim``
   * - 5
     - A probe arriving while the bank clears its sets after reset is served
       from stale state.
     - serious
     - The home agent gets no credits before ``mem_active``, and ``home_``
       stays closed while the bank clears.
     - ``test=reset``, case ``reset_dirty_line``
   * - 6
     - The release edge of an asynchronous reset reaches synchronous-reset
       flops directly and can leave neighbouring flops in reset for different
       cycles.
     - serious
     - Two plain flops after each reset synchronizer drive every synchronous
       reset, and they are counted in the minimum reset length.
     - ``test=reset``, case ``reset_during_request`` and the
       minimum-length sweep; the
       four-state reset simulation; the crossing check in sign-off

Protocol models and later changes
---------------------------------

The protocol models (Gorget-L2S protocol models) and the first runs found the
cases below. Each changed the interface or the design, and each is covered
by the test or run named. They have not had a review of their own by people
outside the design.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 25

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - M1
     - A fill sent for a free merge entry arrives after the entry was taken
       for the same sector, and is installed as the grant.
     - minor
     - The home agent sends a fill only in answer to a request. The
       interface says so.
     - ``test=review``, case ``review_unexpected_fill``
   * - M2
     - An invalidating probe overtakes a CleanEvict, which then names a
       sector the home agent holds at I.
     - minor
     - The home agent drops such a CleanEvict.
     - ``test=races``, case ``race_probe_overtakes_evict``
   * - M3
     - A probe answer that arrives after a later eviction brings back S.
     - serious
     - An eviction received after the probe was sent is newer than its
       answer.
     - ``test=races``, case ``race_answer_after_eviction``
   * - M4
     - An answer of I without data cannot tell a clean copy that was
       invalidated from an evicted line whose WriteBack is on its way.
     - serious
     - A probe answer gives the state the probe found.
     - ``test=races``, case ``race_silent_owner``; message model
   * - P1
     - A second read parked behind a parked read of the same line is never
       retried.
     - serious
     - Serving a parked request counts as a release and sets the retry flag.
     - ``test=review``, case ``review_parked_retry``; pipeline model
   * - L1
     - Outputs gated by the asynchronous reset stage ran one net to every
       port and missed the port budgets by up to 540 ps.
     - serious
     - Every output is a register on the synchronized reset, and the ports
       close one edge before the logic enters reset.
     - ``test=reset``; runs slice-place-5 and later
   * - L2
     - A bank's responses crossed from its pin edge into the crossbar's
       arbiter and 256-bit select in one cycle and missed by 184 to 424 ps.
     - serious
     - A two-entry arrival buffer at the spine takes the spare rank, so a
       read hit takes 10 cycles.
     - ``test=workload``, figure ``read_hit_cycles``; runs slice-place-1 to
       slice-place-5
   * - L3
     - 8,800 bank flops do not fit 8 chains of at most 700.
     - serious
     - 16 chains a bank, 96 at the slice.
     - the floorplan and scan check on every placed bank
   * - L4
     - ``ahb_hreadyout`` was driven from the first stage of the fabric reset
       synchronizer's ready chain, so that stage fed more than one flop.
     - serious
     - The ready output comes from a two-flop chain of its own, cleared by
       ``fabric_rst_n`` and fed by the synchronizer's second stage.
     - ``test=reset``; the sign-off's crossings check in slice-signoff-2
       (9 of 9)

ECO 1 review
------------

The sector-granular conflict check (specification, ECO revision) was reviewed
against the requirements and the specification apart from the ECO's
writing, and the cases were worked through the patched table match. The two-sector
pipeline model found the first row while the ECO was written. The RTL patch
holds in every case; rows R1 to R4 changed the documents and the reference
model. ``make eco-bench`` and the bank bench run the cases on the eco
revision.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 25

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - E0
     - With the line match cleared alone, a miss on line A takes the way of a
       line V with dirty sectors, and a fill of another sector of A lands in
       that way before V's eviction reads issue, so V's WriteBack carries A's
       data.
     - serious
     - Every sector of A also parks while A's fill waits for the eviction of
       its way, and while the B3 allocation of A evicts.
     - two-sector pipeline model (fails without the term); ``test=sectors``,
       case ``sectors_evicting_allocation``
   * - R1
     - A read of sector 0 of a victim V is served as soon as V.0's CleanEvict
       has left, before V.1's WriteBack, where the texts and the reference
       model said it waits for the whole eviction.
     - moderate
     - The texts and the model give the per-sector rule that the RTL keeps:
       a request follows the eviction of its own sector.
     - ``test=sectors``, case ``sectors_victim_sectors``; bank bench test
       ``victim_sector_read``; reference model self-test
   * - R2
     - The interface said that a request to a line pending on another sector
       is served at once, but it waits behind an older parked request of its
       line, and a hit can wait so.
     - moderate
     - The interface's row and its promise on hits name that case.
     - ``test=sectors``, case ``sectors_replay_order``
   * - R3
     - After V is evicted, a request for one of its invalid sectors allocates V
       in a second way, which can be evicted while the first eviction is
       pending: two evictions of one line, with disjoint sectors.
     - minor
     - The victim rule is stated for ways, and the home agent must accept two
       such evictions.
     - ``test=sectors``, case ``sectors_second_way``; bank bench test
       ``second_way``
   * - R4
     - A sector with a pending Upgrade was said to be S or O, but an
       invalidating probe can make it I first.
     - minor
     - Wording; the behaviour is the base revision's.
     - none needed
