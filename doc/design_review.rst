Kairouan-PTE design review
==========================

The plan was reviewed against the requirements before design work started. Each finding was shown with a concrete failing case, and the plan was then fixed. The table keeps the result, with the run that covers each fix. Bench runs are runs of the top-level testbench, named as in the Kairouan-PTE verification document. ``make model`` runs the Murphi protocol models, and ``scripts/check_floorplan`` holds the placed design to the floorplan.

The status column gives the result of the latest runs. Bench results are for the twelve runs of the testbench on the RTL of the commit named, the models' for ``make model``.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-01
     - A posted hit write to dirty page V waits at the DRAM W arbiter while a miss to Y in the same set takes V's way. The writeback reads V without the write, which then lands in Y's frame. A held read of V returns Y's data the same way.
     - high
     - Frame-busy tracker in ``pte_order``. The victim choice skips busy ways, and a miss whose set has no free way parks without a frame and retries.
     - bench ``misses`` and ``tables``, ``make model`` (pipeline model)
     - passes (bench runs, commit 5801f80; ``make model``)
   * - DR-02
     - Parked W1 and then parked R1 to one address. After the fill R1 reaches DRAM AR before W1 reaches AW and returns the flash data. A replayed persistence read can also hold DRAM R against a queued writeback read and deadlock.
     - high
     - Replays re-enter the lookup with their frame and pass the cycle-3 checks. Host pieces and replays leave in acceptance order, and nothing goes to DRAM that can be held afterwards.
     - bench ``ordering``, ``make model`` (message model)
     - passes (bench, ``make model``)
   * - DR-03
     - A write with AWLEN 127 to a cold or pending page needs 128 parked rows out of 64. The lookup holds it for ever and the host port stops.
     - high
     - Writes split into pieces of at most 32 beats. A piece parks its descriptor at once and its beats as rows free, with host W held, and the lookup never stalls on what a replay frees.
     - bench ``misses`` (AWLEN 127 to a pending page), ``tables``
     - passes (bench)
   * - DR-04
     - Persistence read AR1 (ID 5) waits for its epoch, and AR2 (ID 5) hits and returns first.
     - high
     - Host reads go to DRAM in acceptance order for each host ID, and a held read holds every later read of its ID until its AR is issued.
     - the bench's per-ID order check in every run, bench ``ordering`` and ``random``
     - passes (bench)
   * - DR-05
     - Final revision. A prefetch entry for hot dirty page Q exists when Q is evicted, and its probe fetches Q before the writeback completes. Or a hit to Q parks on the entry and the entry is then dropped with its list.
     - high
     - A hit never parks. The probe runs every cycle-3 miss check, and a host miss that merges into an unprobed entry becomes its probe.
     - prefetch bench tests ``dr05_evicted_before_probe`` and ``dr05_hit_never_parks`` (``make prefetch-bench``), Murphi model ``pte_prefetch.m`` (``make prefetch-model``)
     - passes on the final revision (bench 16 of 16, model 278,950 states); each test fails on a copy without its rule
   * - DR-06
     - Parked write W gets its B, its fetch fails four times and W is dropped. The persistence read after it hangs or returns OKAY. A posted hit write with a DRAM SLVERR does the same.
     - high
     - A failed posted write counts as drained and sets its epoch's error flag. The persistence read that closes the epoch returns SLVERR, and the error is logged over APB.
     - bench ``errors`` (injection with a persistence read)
     - passes (bench)
   * - DR-07
     - The writeback of dirty page A fails four times and retires, A's frame is refilled, and a read of A fetches the old flash copy with a good CRC.
     - high
     - The failed writeback stays in the MMT with its page and answers requests to that page with SLVERR until software releases it.
     - bench ``errors``, ``apb``
     - passes (bench)
   * - DR-08
     - At S of about 236 um the band east of the directory is 48 um wide, and three 64x256 macros with halos do not fit there beside the hub.
     - high
     - The writeback buffers move to the west end of the SE arm, facing the fetch buffers across one engine channel, with the flash write pins beside them. Every region is checked at the real S.
     - placement run and ``scripts/check_floorplan``
     - passes at S = 274 um (runs place-base-1 and place-base-5); at the proposed 275.5 um the final revision's macros land in their regions at the floorplan stage (outline-final-1), and its cells have not been placed
   * - DR-09
     - With the final at 52% and 13,400 um2 of macros in both revisions, the base starts between 50.1% and 50.7% for S from 230 to 260 um, not near 48%.
     - medium
     - Utilization is counted as cells, taps and macros over the L core. The final starts at 52%, and the base's start is derived (Kairouan-PTE plan, section Outline) and stated, not targeted.
     - ``scripts/check_floorplan`` on both revisions
     - base 51.04% at S = 274 um (place-base-5, floorplan stage); final 51.99% and base 50.46% at the proposed S = 275.5 um (outline-final-1, by ``scripts/check_layout.tcl`` at the floorplan stage; the final is not placed)
   * - DR-10
     - ``rst_n`` falls mid-cycle with ``s_axi_wvalid`` and ``s_axi_wready`` high. A ready register with a synchronous reset accepts one more beat, which the reset then loses.
     - medium
     - Ready and valid outputs are ANDed after their registers with the synchronized reset, which clears at once, and that path is timed as an asynchronous one.
     - bench ``resets`` (reset asserted in every phase of a transfer)
     - passes (bench)
   * - DR-11
     - Single-beat bursts on both channels need two lookups a cycle from one directory port, so each channel gets at most 500 beats per 1,000 cycles.
     - medium
     - The throughput claim is made for bursts of 8 beats or more, and the workload uses bursts of 8 to 128 beats.
     - bench ``workload`` (``FIGURE hit_beats_per_kcycle``)
     - passes: 1,000 beats per 1,000 cycles
   * - DR-12
     - About 450 pins on the lower 118 um of the west edge give 0.26 um a pin, not the 0.3 um the plan first stated.
     - low
     - Figure corrected, and the pins alternate between M4 and M6.
     - pin placement in the floorplan run and ``scripts/check_floorplan`` (pin sides)
     - passes (place-base-1, floorplan check)

The review also recomputed and found sound the macro count and area, the pin count and notch edges, the hit latency, the directory read cycle, the MMT loop at 32 to 48 entries with three requesters (the plan's budget of that loop also covers the 16 entries now used), the port delays with registers near their pins, the two-stage CRC, the reset sweep, the 40 ns resets, the scan chain lengths, the SLVT share and the cell estimate. The Kairouan-PTE plan derives each of these again from the kit's figures.

Second reading
--------------

A second reading of the fixed plan worked the persistence and set-conflict cases further and found three more faults (R2-1 to R2-3). It also left three cases open (R2-4 to R2-6), which directed tests have since answered. Two of them pass on the design as it stood, and their rule is now written in the Kairouan-PTE plan. The third found a missing interrupt bit, which is fixed. The three tests were refitted to the RTL with the frame table and 16 MMT entries, on which they pass.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R2-1
     - Durable writes lost on reset. A core reset or power loss discards writes that a persistence read has already reported durable, because only the volatile directory records which frame holds a page and the reset sweep invalidates it. The next read misses and returns the old flash copy. A dirty victim's only new copy also sits in a volatile page buffer until its flash write completes.
     - high
     - A frame table in protected DRAM, one 8-byte entry (tag, valid) per frame (Kairouan-PTE plan, section Persistence across resets). A fill clears its frame's entry before its data and records the page after its DRAM B and before any replay. A victim's entry is cleared after its flash completion, or at once for a clean page, and the frame is filled and the page fetched again only after that. A writeback that fails for good keeps its frame and entry until RELEASE. After every core reset software writes INIT, and the block rebuilds the directory from the table, every page dirty, or clears the table, with the host port closed until then.
     - the directed tests ``r2_1_persist_across_reset`` and ``table_write_order`` and the rebuild of the ``resets`` run; the scoreboard's frame table checks in every run; the power-loss tests ``power_fill``, ``power_eviction``, ``power_core_apb``, ``power_rebuild``, ``power_first_start``, ``power_table_errors`` and ``power_held_frame`` behind the ``resets`` run (three of them not yet seen to fail on a planted fault), and the Murphi power-loss model (``make model``)
     - passes (the twelve bench runs at commit a754dd7, built at ``-O0`` because the ``-Os`` build of ``tb/run_bench.sh`` was killed in the compiler)
   * - R2-2
     - Persistence read behind a split write. A persistence read one cycle after a 128-beat write to a cold page leaves the park list as piece 1, the read, then pieces 2 to 4. The read waits for pieces that can only replay after it, and the block deadlocks.
     - high
     - The persistence read, and every read behind it, is held at the host port until every piece of each earlier accepted write has passed cycle 3.
     - bench ``ordering`` and ``make model``
     - passes (bench, ``make model``)
   * - R2-3
     - Frameless miss starved by its set. A read from host ID 0 finds every way of its set busy and waits without a frame. Later ID 0 reads that hit the set are held behind it by the same-ID rule, each keeping its way busy, so the miss never gets a frame and ID 0 hangs.
     - high
     - New host requests to a set that has a fetch entry without a frame are held before cycle 1 until the entry has taken a way.
     - bench ``tables`` and ``make model``
     - passes (bench, ``make model``)
   * - R2-4
     - Frameless retry into a dirty victim at a full table. A miss waits without a frame while the MMT is at its admission limit, and a dirty way of its set is then released. The retry needs a writeback entry that the admission never counted, so it can overrun the table, lose the dirty page or wait for ever.
     - high
     - None needed in the RTL. A fetch entry without a frame already counts twice in the admission, once for its own entry and once for its writeback entry, so the retry always finds one. The rule is now in the Kairouan-PTE plan, section Misses and the MMT.
     - directed test ``r2_4_retry_at_full_table`` in the bench run ``murphi_case_b``
     - passes as designed on the RTL with the frame table and 16 MMT entries. The test had made 15 ways fetch-pending, which 16 entries cannot hold, and now keeps most ways busy instead.
   * - R2-5
     - DRAM base across one reset. After an APB reset alone the block might address DRAM from a base that the APB domain reset, and after a core reset alone it might keep the old base while DRAM_BASE reads 0.
     - medium
     - None needed in the RTL. DRAM_BASE lives in the core domain and the DRAM port reads it directly, so an APB reset keeps the base in use and a core reset returns it to 0. The Kairouan-PTE interface, sections Reset of the core alone and Reset of the APB domain alone, now says so and tells software to write DRAM_BASE after every core reset.
     - directed test ``r2_5_base_across_resets`` in the bench run ``murphi_case_a``
     - passes as designed on the RTL with the frame table. The test's address window had left out the frame table and now takes it in, and since R3-16 the test writes its second base after the core reset and ahead of INIT.
   * - R2-6
     - Fetch behind a failed writeback of its own page. The fetch failed as it should (parked reads SLVERR with zero data, parked writes dropped with their epoch failed, no flash read), but IRQ_STATUS.FETCH_FAILED stayed 0, because only the fetch engine's own exhausted fetch raised it.
     - low
     - The MMT reports a fetch entry that fails with its writeback, and that report sets FETCH_FAILED beside WB_FAILED.
     - directed test ``r2_6_fetch_behind_failed_writeback`` in the bench run ``murphi_error_order``
     - fixed in commit 4b3752c, and passes on the RTL with the frame table. The test now expects the miss that took the failed writeback's frame to wait for RELEASE.

Third reading
-------------

The frame table that answers R2-1 (Kairouan-PTE plan, section Persistence across resets) was read again against the requirements alone, working a power loss and each kind of reset through every step of a fill, an eviction and a writeback, the start-up clear and rebuild, DRAM errors on the table, and a writeback that fails for good while its frame is held. The reading found the faults below. The other cases it worked held, among them a power loss at each step of a fill and of a dirty eviction, a core reset alone, a reset during the rebuild, and the interaction with parked requests, persistence epochs, frameless entries and the admission reserve. R3-1 to R3-4, R3-6 and R3-16 are now fixed in the RTL, and R3-11 to R3-15 in the text of the interface and the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 13 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R3-1
     - A clean victim's table entry stays valid after its page can be fetched again. Clean V sits in way 2, dirty P in way 4. A miss to X evicts P, a miss to P waits for that writeback and takes way 2 as its victim before its fill clears entry 2. A miss to V then fetches V into way 6 and records it, a write to V becomes durable, and power fails during P's flash write. The rebuild maps V to ways 2 and 6.
     - high
     - A valid clean victim gets a writeback entry that only clears its table entry, so a miss to V waits for it as for a page under writeback, and the fill waits for its B.
     - the scoreboard check that no two ways hold one page, which found this case on the first frame table RTL; the Murphi power-loss model (run ``power_loss_plan`` finds it without the rule)
     - fixed: a clean victim gets a clear-only writeback entry (Kairouan-PTE plan, section Persistence across resets), merged at commit f73afa3
   * - R3-2
     - The section Misses and the MMT starts the replays when the fill has its DRAM B, while the section Engines waits for the B of the table write that records the tag. Built to the first, a replayed write can be reported durable before its page is in the table.
     - high
     - A fill completes when the recording write has its B, in both sections.
     - ``table_write_order`` holds the recording write's B and checks that the parked read waits
     - fixed in the plan text; the RTL already followed the section Engines
   * - R3-3
     - A clearing burst at start-up that gets SLVERR leaves old valid entries, READY still rises, and a later rebuild maps a page to two ways or software must clear again and lose the writes made since.
     - high
     - Retry a failed clearing burst, and if it fails again keep READY low with a status bit (INIT_FAILED) until the next core reset. The bursts now go one at a time, each after the B of the one before, so the failed one is written again on its own.
     - directed test ``r3_3_clear_errors`` in bench ``apb``; the scoreboard's check of the clear order in every run
     - fixed (STATUS.INIT_FAILED, Kairouan-PTE interface, section Start-up and the frame table)
   * - R3-4
     - A table beat that gets SLVERR during a rebuild starts its four frames empty, so a durable dirty page there reads its older flash copy, and its entry stays valid for a later rebuild.
     - high
     - Retry the beat, and if it fails again stop the rebuild with READY low and INIT_FAILED set, leaving DRAM untouched. The rebuild reads one burst at a time, drops the rest of a burst after a failed beat and reads again from that beat to the end of its quarter.
     - directed test ``r3_4_rebuild_errors`` in bench ``apb``; the scoreboard's check of the rebuild reads in every run
     - fixed
   * - R3-5
     - AXI does not say whether a write answered SLVERR took effect. A recording write with SLVERR that did land leaves a valid entry behind a fetch that fails for good, and a later fetch of the page records it in a second way.
     - high
     - After SLVERR an entry holds its old or its new value. A fetch that fails for good writes its entry invalid and keeps the way out of use until that write has OKAY. A retry after a recording write with SLVERR clears the entry again before its fill.
     - directed test ``r3_5_recording_write_error`` in the bench run ``murphi_case_b``, with the DRAM slave letting a write answered with SLVERR land
     - fixed
   * - R3-6
     - A writeback whose flash write succeeded fails for good when its table clear gets SLVERR, with SLVERR answers and a stall until software releases it.
     - medium
     - Retry the clearing write up to three times before failing the writeback. The frame table unit does this for every invalidating write it serves, so a clean eviction and a release get the same retries.
     - directed test ``r3_6_entry_clear_retry`` in bench ``apb``; ``power_table_errors`` for the writeback that fails at the fourth attempt
     - fixed
   * - R3-7
     - RELEASE is not safe to repeat. An APB reset between the core taking a RELEASE and its acknowledge leaves software unsure, and a repeated write releases the next failed page, whose frame software has not copied.
     - high
     - RELEASE carries the page number and acts only when it equals FAILED_PAGE. The interface says, for each core register write, whether an abandoned handshake may have taken effect.
     - directed test ``r3_7_repeated_release`` in the bench run ``murphi_case_a``
     - fixed
   * - R3-8
     - A failed writeback that holds its frame stops every host write. Writes to the fetch's page park until the parked-data rows are full, host W stops behind them, and a persistence read then stops the reads, until software writes RELEASE.
     - medium
     - When the victim's writeback fails for good, the way is rewritten invalid with wb_inflight kept, and the fetch goes frameless and chooses another way.
     - none yet
     - open
   * - R3-9
     - Software cannot tell that a start-up clear was interrupted by a power loss, and a rebuild after it maps random entries.
     - medium
     - A marker word in the spare 16 KiB is cleared before a clear and written after its last B, and a rebuild checks it first.
     - none yet
     - open
   * - R3-10
     - The rebuild does not check for two valid entries of one tag in a set, and the plan does not define a two-way hit.
     - medium
     - The rebuild compares each tag with those of its set already read and stops with INIT_FAILED on a duplicate.
     - none yet
     - open
   * - R3-11
     - The documents do not say that an OKAY B from DRAM means the write survives a core reset or a power loss.
     - medium
     - Add the rule to the DRAM port's obligations in the interface.
     - text only (Kairouan-PTE interface, section DRAM AXI4 master); the bench's DRAM slave stores a burst at its W beats or at its B, never after
     - fixed in the interface text
   * - R3-12
     - The W arbiter rule grants table writes only while a fill or writeback runs, which leaves out the start-up clear and the release.
     - low
     - Grant ID 3 writes during the start-up clear and whenever the frame table unit holds a request.
     - text only (Kairouan-PTE plan, section Latency and throughput)
     - fixed in the plan text; the RTL already grants a table write whenever the frame table unit has one
   * - R3-13
     - The interface puts the fill's clearing write in the cycle of the flash read command, which cannot always hold while another table write waits for its B.
     - low
     - State only that the fill's AW waits for the B of the clearing write.
     - text only (Kairouan-PTE interface, section DRAM write order); the scoreboard checks that a fill follows the B of its clearing write
     - fixed in the interface and plan text
   * - R3-14
     - After a release answered SLVERR the order of FAILED_PAGE is unclear.
     - low
     - The entry counts as the newest failed writeback.
     - text only (Kairouan-PTE interface, section DRAM write order)
     - fixed in the interface text; the RTL already queues the entry behind the other failed writebacks
   * - R3-15
     - RELEASE discards writes that were reported durable, and the table of reads after a reset has no row for a reset between the release write and its B.
     - low
     - Name RELEASE as the one exception to durability, and add the row.
     - text only (Kairouan-PTE interface, sections Reads after a reset and Errors); ``power_held_frame`` covers a power loss after the release's B
     - fixed in the interface text
   * - R3-16
     - DRAM_BASE can still be written after READY, and a writeback in flight then clears an entry in the wrong table.
     - low
     - Take DRAM_BASE writes only until INIT, and ignore them until the next core reset.
     - directed test ``r3_16_base_after_init`` in bench ``apb``; ``apb`` itself checks a write after INIT
     - fixed

Protocol models
---------------

The Murphi models (Kairouan-PTE protocol models) found five more cases in which the plan's rules deadlock or reorder. Each fix is a rule of the Kairouan-PTE plan, section Ordering.

.. list-table::
   :header-rows: 1
   :widths: 10 34 7 32 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - overlap
     - A plain read of a cold page is looked up between two pieces of an earlier write to that page and parks between them. After the fill it waits for the DRAM B of the second piece, which replays after it.
     - high
     - The host port holds a read, and every read behind it, while an earlier write to its page has a piece that has not passed cycle 3.
     - bench ``murphi_overlap``, ``make model``
   * - frameless set, pipeline
     - Requests to a set already in cycles 1 and 2 when a miss goes frameless at cycle 3 escape the hold at cycle 1, and case R2-3 deadlocks again.
     - high
     - A host request that reaches cycle 3 while its set has a frameless fetch entry is cancelled and returns to the host port.
     - bench ``murphi_case_b_pipeline``, ``make model``
   * - write head
     - A hit write whose data sits behind a parked write's data on host W takes the DRAM W slot ahead of the replay that would free the parked-data rows, so neither moves.
     - high
     - A write piece is looked up only when its first beat is at the head of host W.
     - bench ``murphi_write_head``, ``make model``
   * - error order
     - An SLVERR answer of a failed fetch is sent ahead of an earlier read of the same ID that is still in flight in DRAM.
     - medium
     - An SLVERR answer keeps its place among the reads of its ID.
     - bench ``murphi_error_order``, ``make model``
   * - wb_inflight kept
     - A failed fetch invalidates a way whose dirty victim has not been read out, clearing wb_inflight, and a second miss refills the frame before the writeback reads it.
     - high
     - The invalidation keeps wb_inflight.
     - bench ``murphi_wb_inflight``, ``make model``
