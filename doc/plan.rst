Kairouan-PTE plan
=================

Kairouan-PTE keeps the hot pages of the controller's persistent memory region in power-loss-protected DRAM and the rest in flash. The host reads and writes the region through a 256-bit AXI4 slave. Every request is looked up in an eight-way directory of 2,048 frames. A hit goes straight to DRAM at the frame's address. A miss parks in the miss-merge table (MMT) while the fetch engine brings the page in from flash, and a dirty victim is first written back to flash by the writeback engine. The block is one flat level in ASAP7 at 1.0 GHz, with 80,788 cells in the base revision at synthesis with a 16-entry MMT (the plan's estimate was 48,000), about 4% more in the final revision with prefetch, and 13 SRAM macros.

This document is the specification of the design inside the ports, with its floorplan and clocking. What is visible at the ports and registers is specified in the Kairouan-PTE interface, and where the two documents touch, that one wins. Unless said otherwise, the timing figures below are for the slow corner (SS, 0.63 V, 100 C) with LVT cells, taken from the kit's Liberty.

Addresses and frames
--------------------

A page is 4 KiB, or 128 beats of 32 bytes. The page number is host address bits [39:12]. Its low eight bits [19:12] select the set and the upper twenty bits [39:20] are the tag. A frame is a 4 KiB slot of DRAM, named ``{set, way}`` (11 bits, 0 to 2047). A hit to way 5 of set 0x3A, for example, uses frame 0x1D5, at DRAM address ``DRAM_BASE + 0x1D5 * 4096`` plus the host address bits [11:0]. A frame therefore never moves between sets, and the directory needs no separate frame pointer.

Units and memories
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - module (instance)
     - contents
   * - host port
     - ``pte_host_if`` (``u_host_if``)
     - AXI4 slave registers and skid buffers, burst checks, splitting of write bursts into pieces of at most 32 beats, posted B responses in acceptance order, admission to the lookup
   * - lookup pipeline
     - ``pte_lookup`` (``u_lookup``)
     - arbiter over updates, host AR, host AW pieces and replays, then directory read, hit decision, victim choice and directory writes
   * - directory
     - ``pte_directory`` (``u_directory``)
     - eight ways ``u_way[0..7]`` (``pte_sram_256x64``), one entry per set and way: tag (20 bits), valid, dirty, fetch_pending, wb_inflight, a spare bit for the prefetch mark and the rest zero, with the per-way compare beside each macro
   * - miss-merge table
     - ``pte_mmt`` (``u_mmt``)
     - ``MMT_DEPTH`` entries (fetch or writeback, page number, frame, state, park list head and tail), one-cycle compare-and-allocate, 64 park descriptors, parked write data in ``u_park_data`` (``pte_sram_64x256``) with the strobes of each row in registers beside it
   * - ordering
     - ``pte_order`` (``u_order``)
     - posted-write tracker, frame-busy tracker, persistence epochs with their error flags, reads held for ordering, same-ID order of host reads
   * - DRAM port
     - ``pte_dram_if`` (``u_dram_if``)
     - AR arbiter (host reads on ID 0, writeback reads on ID 1, frame table reads on ID 3), AW and W arbiter by whole bursts (host pieces and replays on ID 0, fetch fills on ID 2, frame table writes on ID 3), R and B routing by ID
   * - frame table
     - ``pte_frame_table`` (``u_frame_table``)
     - start-up clear of the frame table or rebuild of the directory from it, one table write at a time for the two engines
   * - writeback engine
     - ``pte_wb_engine`` (``u_wb_engine``)
     - DRAM read of the victim frame into page buffer ``u_buffer[0..1]``, CRC-32C, flash write command and data, retries, table entry cleared after the flash completion
   * - fetch engine
     - ``pte_fetch_engine`` (``u_fetch_engine``)
     - flash read into page buffer ``u_buffer[0..1]``, CRC-32C check against the completion, retries, table entry cleared, DRAM fill of the frame, table entry recorded, completion to the MMT
   * - flash port
     - ``pte_flash_if`` (``u_flash_if``)
     - command arbiter between the engines, read data to the fetch engine, write data from the writeback engine, completions routed by opcode
   * - CRC
     - ``pte_crc32c`` (``u_crc`` in each engine)
     - 256 bits a beat in two pipeline stages (beat fold, then state update)
   * - registers
     - ``pte_apb_regs`` (``u_apb_regs``)
     - APB3 register file on ``apb_pclk``, core values reached by a request and acknowledge handshake, counters, interrupt
   * - wrappers
     - ``pte_sram_256x64``, ``pte_sram_64x256``, ``pte_clock_gate``, ``pte_sync``, ``pte_reset_sync``
     - every macro, clock gate and synchronizer is instantiated through these
   * - prefetch (final revision)
     - ``pte_prefetch``
     - eight stream trackers, the third requester into the MMT

The 13 macros are listed below. Both masters are single-port memories with all signal pins on their west edge on M4, a clock-to-output of 0.218 ns and 0.050 ns of setup and hold. They have a typical view only, so every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - instances
     - master
     - size (um)
     - use
   * - ``u_directory/u_way[0..7]/u_macro``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - one directory way each, 256 sets
   * - ``u_mmt/u_park_data/u_macro``
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 64 rows of parked write data
   * - ``u_wb_engine/u_buffer[0..1]/u_macro``
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - writeback page buffer, beats 0 to 63 and 64 to 127
   * - ``u_fetch_engine/u_buffer[0..1]/u_macro``
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - fetch page buffer, beats 0 to 63 and 64 to 127

Their area is 8 x 702.2 + 5 x 1,556.1 = 13,398 um2 by the LEF outlines, which is the 13,400 um2 used below. The kit's model of ``fakeram_256x64`` ORs a write into the old contents, so the bench uses its own macro models with plain write behaviour. The 64x256 macro has no write mask, so the parked-data store keeps 32 strobe bits for each of its 64 rows in registers (2,048 flops) and replays them with the data.

Lookup pipeline
---------------

The lookup runs over the five cycles after the host address handshake, which is cycle 0. One request enters per cycle. The table shows what each kind of request does in each cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - hit
     - pending hit
     - miss
     - replay
     - update
   * - 1
     - the arbiter picks it and sends the set index to all eight ways
     - as a hit
     - as a hit
     - the arbiter picks it with its frame, without a directory read
     - wins the slot and writes one way of one set
   * - 2
     - each way's tag is compared beside its macro, and the hit vector and way states are registered
     - the tag matches a way marked fetch_pending
     - no valid way matches
     - carried through
     - done
   * - 3
     - hit decided and ordering checked, with updates to the same set from older requests bypassed in
     - parks on the fetch entry's list and leaves the pipeline
     - allocates a fetch entry, chooses the victim (with a writeback entry if dirty), parks on its new entry and leaves
     - ordering checks as for a hit
     -
   * - 4
     - DRAM request registered at the DRAM port
     -
     -
     - as a hit
     -
   * - 5
     - ``m_axi_arvalid`` or ``m_axi_awvalid`` rises
     -
     -
     - as a hit
     -

A read that the ordering rules would hold never enters the lookup. The host port keeps it before cycle 1 while any of these holds: a parked read of its host ID exists or a read of that ID is in cycles 2 or 3, its page has a write piece in flight to DRAM without its DRAM B, its set is held for a frameless fetch entry, or it is a persistence read whose writes have not all drained. The head of host AR is issued on trust and cancelled at cycle 2 when one of these is found, and every later read waits behind a held one, whatever its ID. A persistence read is held until every earlier write has its DRAM B, which is stronger than the rule in the next section needs. Nothing waits at cycle 3, so replays and updates keep flowing. The lookup never stalls at cycle 3 on a resource that only a fill or a replay frees. A request that cannot go on either leaves the pipeline as a parked descriptor or is held before cycle 1 in the host port.

The directory macros are single-port, so every directory write (a new allocation, the dirty bit on the first write to a clean page, fetch_pending cleared after a fill, the reset sweep) takes the cycle-1 slot, and the lookup behind it waits one cycle. Updates always win the slot, so fills are never starved by host traffic.

Read data returns from DRAM R through a register at each end to host R, one beat per cycle. Write data goes from host W to DRAM W in pieces of at most 32 beats, and each piece is looked up on its own. DRAM W is granted to a host piece only when its first beat is at the head of host W. Host writes are posted. B is returned, in acceptance order, once the last piece has passed to the DRAM port or to the parked-data store.

Misses and the MMT
------------------

A miss to a page with no MMT entry allocates a fetch entry and picks a victim way that is neither fetch_pending nor wb_inflight nor busy in the frame-busy tracker. The victim is an invalid way if the set has one, otherwise the next eligible way in round-robin order from a pointer that moves on at every allocation, so a dirty page is evicted in its turn. The directory entry is written with the new tag and fetch_pending. A frame is therefore reused only when no access to its old page is in flight or held. If the victim is valid, a writeback entry with the old page number is allocated in the same cycle and wb_inflight is set. For a dirty victim the entry is a writeback to flash, and for a clean one it only clears the frame's table entry. The fetch starts only after that entry has completed, the flash write and the table entry included (section Persistence across resets).

A miss to a page that has a writeback entry allocates a fetch entry that starts only after that writeback is done (its flash completion and the clearing of its table entry), so a re-fetch never reads stale flash. A request to a page with a fetch entry parks on that entry's list. This covers a pending hit and a miss to the same page in the same or the following cycle, before the directory write has landed. A request that hits a valid way that is not fetch_pending never parks.

When every way of the set is excluded, the miss becomes a fetch entry without a frame and retries its victim choice through the lookup when a way of the set is released. While a set has such an entry, new host requests to that set are held in the host port before cycle 1 (Kairouan-PTE design review, R2-3). Without this hold the set can deadlock. Later reads of the miss's host ID that hit the set are held behind the miss by the same-ID rule, each keeps its way busy while held, and the miss never gets a frame.

Each request is broadcast to the comparator of every entry. The match, the choice of a free entry and the write of the new entry settle in one cycle, so back-to-back misses to one page merge. In the base revision two requesters share that cycle (the lookup's fetch entry and its victim's writeback entry). The free-entry choice only depends on registered valid bits, so the first and second free entries are found in parallel with the compare.

To fit the cycle, the page compare itself starts at cycle 2, where the request's page is already known, and its result is registered per entry (``page_equal``). An entry written in cycle 2 is compared by its new page through a bypass, and the writeback entry's page, which comes from the victim's tag, is written a cycle late with the same bypass. Cycle 3 then only combines the registered match bits with the entry states and drives one-hot write enables, so back-to-back misses to one page still merge and the decision still settles in cycle 3 (measured at synthesis with +89 ps of slack, commit 00d6e3b).

The MMT has 16 entries (``MMT_DEPTH``). The Kairouan-PTE requirements (section Design) accept 16 to 48 entries once trial synthesis gives the area, and no depth in that range brings the netlist near the estimated 48,000 cells (89,217, 97,473 and 107,751 cells at 16, 32 and 48 entries in the trial of runs record synth-base-1), so we take 16, the accepted depth nearest the estimate. It also gives the shortest MMT loop (section MMT loop). The fetch engine serves one page at a time, so the depth sets how many misses can wait for it, not how fast they are served.

The host port admits a host request to the lookup only while the MMT has two free entries and the park list one free descriptor, counting those reserved by requests already in the pipeline. The admission is decided a cycle ahead from registered counts, so it keeps two more entries and one more descriptor in reserve for the request decided in the previous cycle. A request therefore never waits at cycle 3 for an entry. Replays and updates are admitted whatever the occupancy. The host port stops accepting while the tables are full.

The reserve follows from the pipeline and not from the depth. A host request takes at most two entries at cycle 3, a fetch entry and a writeback entry for a valid victim. The count that admission reads (``entries_free``) is the number of free entries less two, registered a cycle late, so the two leave room for what cycle 3 took in the cycle before. A fetch entry without a frame counts twice in it, because its retry may still take a writeback entry. Admission for the next cycle then needs two entries for the new request and two for the request now in cycle 3, which is 4 in the count, plus 2 for a host request in cycle 2 and 2 for one granted in the same cycle. An idle pipeline therefore admits a request while at most N - 6 entries are in use, and back-to-back requests while at most N - 10 are counted. The host port itself takes a new read only while the count shows 6, and 2 more for each read already in its queue, and a new write only while it shows 6. With misses that find an invalid way and take one entry each, the port therefore stops at N - 7 entries in use for requests that come one at a time, reads back to back take the table to N - 5, and writes back to back take it to N - 4, because the write rule does not count the writes already in the port's queue. That is 9, 11 and 12 entries at an ``MMT_DEPTH`` of 16, and 25, 27 and 28 at 32. Misses with dirty victims take two entries each and fill the table at 6 to 8 outstanding misses. The park list keeps its 64 descriptors and its reserve of one descriptor for each host request in the pipeline, as before. The host port counts the park list the same way. It takes a new read only while 3 descriptors are free, and 1 more for each read already in its queue, and a new write only while 3 are free, so reads parked one at a time on a page under fetch stop at 62 of the 64 descriptors.

.. list-table::
   :header-rows: 1

   * - MMT_DEPTH
     - outstanding misses to invalid ways when full, one at a time
     - outstanding misses to invalid ways when full, reads back to back
     - outstanding misses to invalid ways when full, writes back to back
     - outstanding misses when full, dirty victims
   * - 16
     - 9
     - 11
     - 12
     - 6 to 8
   * - 32
     - 25
     - 27
     - 28
     - 14 to 16

A fetch entry without a frame counts twice in that admission count, once for itself and once for the writeback entry that its retry will need if the victim it finally takes is dirty (Kairouan-PTE design review, R2-4). The retry is admitted whatever the occupancy, like a replay, and allocates that writeback entry at cycle 3 in the same way as a miss, so it never waits and never finds the table full. For example, with three sets frameless and the host port stopped at its limit, at least three entries stay free for the three writebacks that the retries start when the busy ways are released.

A write piece parks its descriptor at once and its beats as parked-data rows become free. Host W is held at the piece's first beat until then. Rows are freed by replays, which never wait for host W, so a 128-beat write to a page being fetched drains in four pieces through 64 rows.

When a fill completes (all 128 beats have their DRAM B, and then the table write that records the page has its B, section Persistence across resets), the parked requests replay in arrival order. The MMT registers its choice of the next fetch, writeback, retry, replay or directory update before it reads the entry, so each leaves one cycle after the entry becomes ready, and one list replays at most one request every three cycles. A replay re-enters the lookup arbiter with its frame, skips the directory compare and passes the cycle-3 ordering checks like a hit. It is issued to DRAM only when nothing can hold it afterwards. Replayed writes and host write pieces share DRAM ID 0 and are granted in acceptance order. New requests to the page keep parking until the list is empty, and fetch_pending is then cleared through the update slot.

Ordering
--------

Four trackers in ``pte_order`` decide at cycle 3 whether a request may go to DRAM.

The posted-write tracker holds each write piece that has its host B and no DRAM B yet, with its frame and beat range. A read that overlaps such a write waits for that DRAM B, so a read accepted after a write's B always returns the new data.

The frame-busy tracker counts the accesses issued or held on each frame and not yet answered. The victim choice skips a busy way, so a frame is never refilled under an access to its old page.

Persistence epochs order persistence reads (``s_axi_aruser[0]`` = 1) behind writes. Each write is counted in the epoch that is open when its AW is accepted, parked writes included. A persistence read closes the open epoch and is issued to DRAM only after every write of the closed epochs has its DRAM B. Two epoch counters serve one persistence read at a time, and a second one waits for the first. A posted write that later fails (DRAM SLVERR, or dropped after a failed fetch) counts as drained and sets its epoch's error flag, and the persistence read that closes that epoch returns SLVERR.

A persistence read, with every read behind it, is held in the host port until every piece of each write accepted before it has passed cycle 3 (Kairouan-PTE design review, R2-2). Without this rule a 128-beat write to a cold page, followed one cycle later by a persistence read to that page, leaves the park list as piece 1, the read, then pieces 2 to 4. The read then waits for pieces that can only replay after it, and the block deadlocks.

Host reads go to DRAM on ID 0 in acceptance order for each host ID. A read that is held for any reason (parked, persistence epoch, overlap) holds every later read of its host ID until its own AR is issued. Reads of different host IDs may pass each other before issue.

The protocol models (Kairouan-PTE protocol models) found five more cases in which the plan's rules alone deadlock or reorder, and the following rules close them.

- A read, with every read behind it, is also held in the host port while a write to the same page accepted before it still has a piece that has not passed cycle 3. Otherwise a read looked up between two pieces of one write parks between them and waits for the DRAM B of a piece that replays after it.
- A host request that reaches cycle 3 while its set has a fetch entry without a frame is cancelled and returns to the host port untouched, ahead of the requests held there. The hold at cycle 1 alone misses the requests already in cycles 1 and 2.
- A host write piece is picked in cycle 1 only when its first beat is at the head of host W. Otherwise a hit write whose data sits behind a parked write's data can take the DRAM W slot ahead of the replay that would free the parked-data rows.
- An SLVERR answer that needs no DRAM read (failed fetch, failed writeback page, burst check) keeps its place among the reads of its host ID, like any held read.
- Invalidating a way after a failed fetch clears valid, dirty and fetch_pending and keeps wb_inflight, so the way is not refilled before the writeback has read out the old page.

These rules make host reads wait on the lookup of earlier writes, so the host must send the write data of an accepted burst without waiting for read data (Kairouan-PTE interface, Host obligations).

Engines
-------

The writeback engine reads the victim frame from DRAM on ID 1 as one 128-beat burst into its page buffer, computing the CRC-32C on the way. It then sends the write command with the CRC and the 128 data beats. The page stays in the buffer until the flash completion, so a retry never reads DRAM again. After a good completion the engine clears the frame's table entry and waits for its B. Only then does it report the writeback done, which frees the frame for the fill and lets a new fetch of the same page start.

The fetch engine asks for the frame's table entry to be cleared with its first read command. It collects the 128 beats into its page buffer and checks the CRC against the completion's stored CRC. The DRAM fill (one 128-beat burst on ID 2) starts only after the completion arrived with good status and a matching CRC, and after the clearing write has its B. When the fill has its DRAM B, the engine records the page in the table entry, and when that write has its B, it reports the fetch done and the MMT starts the replays.

Each engine has one operation in flight, so the flash back end sees at most one read and one write command outstanding. The MMT starts a fetch only when its frame is free and its page has no unfinished writeback. A frame with a dirty victim is free once the victim's writeback is done.

Each CRC unit folds a 256-bit beat into a 32-bit term in its first stage, so each term bit is an XOR of about 128 data bits (seven levels of XOR2). The second stage multiplies the 32-bit state by the matrix of a 256-bit shift and adds the term. At about 43 ps an XOR2 level, the first stage takes about 300 ps, and the rest of the 970 ps is left for spreading the 256 data bits over the tree, which is where these trees are wire-bound. Each CRC unit therefore sits in the engine channel next to its engine's data register.

Errors and retries
------------------

A fetch attempt fails on a CRC mismatch, an error status or a DRAM SLVERR on the fill or on one of its table writes. It is retried up to three times (four attempts). After the fourth failure the parked reads are answered with SLVERR, the parked writes are dropped and flag their persistence epochs, and the way is invalidated. A later request to the page starts a new fetch.

AXI does not say whether a write answered with SLVERR took effect, so after an SLVERR a table entry holds either its old or its new value. A recording write with SLVERR may therefore have left the entry valid, although the fetch goes on to fail. The retry clears the entry again before its fill. A fetch that fails for good writes the entry of its frame invalid, and repeats that write until it has OKAY, before it reports the failure. Until then its way stays fetch-pending, so no other page is filled into the frame and no later fetch of the page can record it in a second way (Kairouan-PTE design review, R3-5). Without this, a rebuild after such a second record would map one page to two ways.

A fetch that waits for the writeback of its own page (a request that came back while the dirty copy was going out) fails with that writeback when it fails for good. It answers its parked reads with SLVERR, drops its parked writes and marks their epochs failed, and invalidates its way, as after four failed attempts. It also sets IRQ_STATUS.FETCH_FAILED, next to the WB_FAILED of the writeback, so that software sees the failed reads as well as the held page (Kairouan-PTE design review, R2-6). It never reads the page from flash, because the flash copy is the stale one.

A writeback with an error status is resent from its buffer up to three times. A DRAM SLVERR on the read-out fails it at once. A SLVERR on the table write that clears its entry only sends that write again, up to three times, and the writeback fails when the fourth attempt gets SLVERR as well. By then flash holds the page, and writing an entry invalid twice does no harm, so failing at the first SLVERR would only hold the page and stall its requests until software releases it (Kairouan-PTE design review, R3-6). An exhausted writeback stays in the MMT in a failed state with its page number, raises the interrupt and answers every later request to that page with SLVERR until software releases it over APB. Otherwise a re-fetch would return the stale flash copy with a good CRC. The failed entry counts as used in the admission check, and the register view is given in the Kairouan-PTE interface, section Errors.

The failed writeback also keeps its frame. The frame still holds the only good copy of the page and the table entry still names it, so the data survives a reset and software can read it from DRAM. The fetch that chose the frame waits, with its parked requests, until software writes RELEASE. The write carries the page number, and the block acts on it only while FAILED_PAGE shows that page (Kairouan-PTE design review, R3-7). An APB reset can abandon the write after the core has taken it, and software that repeats it then releases nothing, where a bare release bit would release the next failed page before its frame has been copied. The entry then turns into a clear-only writeback entry: the frame table unit clears the table entry, and its done frees the frame. Until then a request to the page counts as a request to a page under writeback, so a new fetch of it waits for the clearing write. If the frame were handed to the fill at once, as before, a reset after the fill would find neither the page's data nor a table entry for it.

The price is that the parked requests wait for software. A parked read holds every later read of its host ID, and a held read holds the host port's AR queue behind it, so a host that issues another read on that ID stalls its reads until the release. The interrupt WB_FAILED tells software to act. A fetch could instead give up the frame and choose another victim, but that needs the directory entry of the frame rewritten under the fetch and a frameless retry, and we kept the simpler hold.

Persistence across resets
-------------------------

A write that a persistence read has reported durable must be returned by every later read after a core reset, after a power loss (``rst_n`` and ``apb_presetn`` together) and after a reset in the middle of any fill, eviction or writeback. DRAM is power-loss protected and keeps its contents through both resets, and so does flash. Every register of the block is lost. The directory's macros are volatile as well.

Before this rule, only the directory knew which frame held which page. The reset sweep cleared it, so the next read of a hot page missed and fetched the older flash copy. A dirty victim's newest data was also lost when a reset hit between its read-out and its flash completion, because the fill could overwrite the frame as soon as the read-out was done.

Frame table
~~~~~~~~~~~

We keep a frame table in protected DRAM, 16 KiB above the 8 MiB frame region. It has one 8-byte entry for each of the 2,048 frames, with the tag of the page in the frame and a valid bit, 16 KiB in all. Four entries share a 32-byte beat, so a single entry is written as a one-beat burst with eight byte strobes. The address, entry format and write bursts are given in the Kairouan-PTE interface, section Start-up and the frame table. The table holds one invariant:

   A valid entry means that its frame holds a whole copy of its page, at least as new as the copy in flash.

Every ordering rule below follows from it. Host writes to a hot page never touch the table, because they only make the frame's copy newer.

.. list-table::
   :header-rows: 1

   * - rule
     - failing case without it
   * - a fill clears the frame's entry, and its AW waits for that write's B
     - A clean page V sits in frame f. P's fill overwrites half of f and the core is reset. The rebuilt directory maps V to f, whose data is half P's.
   * - the new tag is written after the fill's B, and the fetch reports done only after that write's B
     - A parked write to P replays into f, gets its DRAM B and is reported durable. The core is reset before the entry is written, and P reads its flash copy.
   * - a dirty victim's frame is not filled before its flash completion
     - The writeback of V has read f out and the fill of P starts. The core is reset before the flash write of V completes. V's newest data was in the page buffer only.
   * - the writeback clears the entry after its flash completion, and reports done only after that write's B
     - V is written back from f, and a new miss to V fetches it into f2 of the same set and records V there. A reset before the fill of f clears its entry rebuilds V in two ways, so two ways match.
   * - a clean victim's entry is cleared by its own MMT entry, and a new fetch of the page waits for it
     - Clean V in f is evicted by P, whose fetch waits behind others. A new miss to V fetches it into f2 and records it before P's fetch clears f. A reset then rebuilds V in two ways. The bench found this case on the first version of the RTL.
   * - a writeback that fails for good keeps its frame and entry until RELEASE
     - V's writeback fails four times, and P's fill then overwrites f. A reset finds V in neither DRAM nor flash.

Clearing the entry at the read-out instead of after the completion would open the third case again, so the writeback keeps its entry valid for its whole run. During that run the directory already shows P, fetch_pending, in f. A reset then rebuilds V in f, and P's requests were never answered. The fetch engine asks for the table write that clears a fill's frame with its first flash read command. The write can wait behind another table write, and only the fill's AW waits for its B. It normally has that B long before the 128 flash beats are in, so it adds nothing to a fetch. The write that records the tag adds one DRAM write round trip to every miss, and a dirty victim now adds its whole flash write to the miss that evicts it.

A reset between a table write's AW and its B leaves the entry either old or new. Both states satisfy the invariant, because the frame's data does not change until the write has its B.

The table records no dirty bit, so every page rebuilt from it is marked dirty and is written back when it is evicted. Recording the dirty bit would need a table write ahead of the first write to every clean page, and that write could not count as drained until the table write had its B. That puts a DRAM round trip on the write path of hits for a saving of one flash write per page after a reset.

Start-up and rebuild
~~~~~~~~~~~~~~~~~~~~

DRAM_BASE is a core register, so after a core reset the block cannot find its table until software has written it again. A software step is therefore needed at every start, and we let software choose the start there. After writing DRAM_BASE, software writes INIT with RESTORE set to rebuild, or clear to clear the table. The firmware knows whether the power-loss protection kept DRAM (a core reset alone, or a power loss with the protection intact) and the block does not. A signature word checked by the hardware would still need DRAM_BASE first, and after a first power-up it can match DRAM's random contents by chance. The host port stays closed until the rebuild or clear is done, and STATUS.READY shows it. The register view and the sequence are in the Kairouan-PTE interface, section Start-up and the frame table.

The frame table unit (``pte_frame_table``) waits for the directory sweep and for INIT. A clear writes the 16 KiB of zeros as four 128-beat bursts on ID 3, each after the B of the one before. A rebuild reads the table as four 128-beat bursts on ID 3, one at a time, and writes each entry into its directory way as valid and dirty, or as zero when the entry is invalid. The rebuild uses the sweep's own write port into the macros, one way a cycle. The eight macros share one write data bus, so writing a whole set at once would need eight 25-bit multiplexers for per-way data. One way a cycle costs 2,048 cycles, about 2 us at start-up. The unit holds R ready low for the three cycles after each beat. After the start it serves table writes one at a time, each a one-beat burst on ID 3, for the fetch engine, the writeback engine and the MMT's clear-only writeback entries, and routes the B back to the one that asked. The clear-only entries go to the unit straight from the MMT, not through the writeback engine, so that a clean eviction does not wait behind a dirty writeback's flash write.

A start must not go on past a table access that failed. A clearing burst answered SLVERR can leave old valid entries, and a later rebuild would then map a page into two ways (Kairouan-PTE design review, R3-3). A table beat answered SLVERR in a rebuild would start its four frames empty, so a durable dirty page in one of them would read its older flash copy, while its entry stays valid for the next rebuild (R3-4). The unit therefore tries each such access once more. A failed clearing burst is written again before the next one starts. After a failed rebuild beat the unit takes the rest of that burst and drops it, and then reads again from the failed beat to the end of its 4 KiB quarter. For example, a SLVERR on beat 201 (the second beat of set 100) is followed by a read of beats 201 to 255 with ARLEN 54. Each table beat has two attempts, so a beat that first fails in a read again gets its own read again from that beat. If the second attempt also gets SLVERR, the unit stops. READY stays low and STATUS.INIT_FAILED is set until the next core reset, and later INIT writes are ignored. A stopped rebuild has written nothing to DRAM, so software can reset the core and rebuild again. Every SLVERR is also reported as a DRAM read or write error.

In the engines, the fill's own table writes with SLVERR fail the fetch attempt, as a SLVERR on the fill does, and the fetch engine retries the whole attempt. The unit sends an invalidating table write of the writeback engine or of a clear-only entry again after SLVERR, up to three times, and reports the error only with the fourth (see the section Errors and retries).

DRAM traffic
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - operation
     - DRAM traffic before
     - with the frame table
   * - hit (read burst or write piece)
     - 1 AR or 1 AW, its beats
     - unchanged
   * - fill
     - 1 AW, 128 W beats, 1 B
     - 3 AW, 130 W beats, 3 B on IDs 2 and 3
   * - writeback
     - 1 AR, 128 R beats
     - 1 AR, 128 R beats, 1 AW, 1 W beat, 1 B on ID 3
   * - eviction of a clean page, release of a failed writeback
     - none
     - 1 AW, 1 W beat, 1 B on ID 3
   * - start-up clear
     - none
     - 4 AW, 512 W beats, 4 B on ID 3
   * - start-up rebuild
     - none
     - 4 AR, 512 R beats on ID 3

The flash port moves at most one page in and one page out every 128 cycles. A miss with a dirty victim therefore adds 3 AW and 3 W beats to the 256 page beats it moves, about 1.2%, and a miss with a clean victim 3 AW and 3 W beats to 128. The table traffic takes at most 3 of every 128 W cycles while misses stream. Hits add nothing, so the hit figures in the section Latency and throughput hold unchanged, and the workload run measures them again. The unit itself is about 180 flops: the start state, a 512-beat counter and the beat counter of the read in flight, the 84 bits of one table beat during a rebuild and the entry being written. The MMT gains one flag per entry and a start register for clear-only entries.

Resets and clocking
-------------------

``clk`` drives nearly every register and all 13 macros. ``apb_pclk`` drives only the register file. Core values cross to the register file by a four-phase request and acknowledge handshake, with ``pte_sync`` on each direction and address and data held stable while they cross. Each crossing is bounded by ``set_max_delay`` of one core period. The interrupt status bits cross as levels through one ``pte_sync`` each.

DRAM_BASE is held in a register of the core domain, in ``pte_apb_regs`` on ``clk``, and the DRAM port reads it directly, with no copy in the APB domain. An APB reset therefore leaves the base in use untouched, and a core reset clears it to 0 together with the directory (Kairouan-PTE design review, R2-5). The register takes writes only until the first INIT write with START after a core reset and ignores them from then on. A change of base under traffic would send the clearing write of a writeback in flight to a table at the new address (Kairouan-PTE design review, R3-16).

Both resets are asserted asynchronously and released through ``pte_reset_sync``. ASAP7 scan flops have no asynchronous reset, so every functional register resets synchronously from the synchronizer's output. Only the two synchronizer flops of each reset are asynchronous, and they stay off the scan chains. ``test_mode`` bypasses each synchronizer to its reset pin. Each ready and valid output is ANDed after its register with the synchronized reset, whose first stage clears at once, so no port accepts or offers a transfer in the cycle in which a reset is asserted.

The minimum reset length follows from the slowest crossing it must clear. A core reset has to reach the APB domain through a two-flop ``pte_sync`` so that the register file abandons a handshake in progress. A level there is seen after at most three ``apb_pclk`` periods (up to one period before the first stage samples it, then two stages). One more period of margin gives four periods, the 40 ns of the Kairouan-PTE interface, section Clocks and resets. In core cycles that is 40 cycles, far more than the five-stage lookup pipeline and the ``clk`` synchronizer need. After the core reset is released, the directory sweep invalidates the 256 sets, one set a cycle. The host port then stays closed until software has written INIT and the frame table unit has cleared the table or rebuilt the directory from it (section Persistence across resets). Dirty pages are not written back by a reset. They stay in their frames, and a rebuild finds them there again.

The clock tree is rooted at the ``clk`` pin on the notch's south edge, at the inner corner, next to the hub. The SRAM clock pins are disconnected before clock tree synthesis and hung on the register tree after it, each on the leaf net of the buffer nearest its pin, so the macros are clocked with their neighbouring registers. Clock wires are estimated on M5 (19 ohm/um against the platform's average of 51), and the tree is built from BUFx12 to a clock-pin slew of 60 ps at the slow corner, the sign-off bound at the typical one. The constraints are read again once the tree stands, so that the port budgets follow its mean arrival, and timing is repaired after that. The tree builder alone leaves overloaded leaf nets and long leaf wires (292 ps at a leaf buffer's input in cts-base-1), so a hook splits every tree net whose slew exceeds 48 ps into location clusters behind new buffers, sizes up close drivers, clock gates included, and repeats long wires, root first, before the constraints are read again. It added 198 buffers in cts-base-2. The global routes lay leaf wires on the lower layers as well as M5, so on them the flow holds the same 48 ps aim again (flow/grt_clock_slew.tcl, ahead of the hold repair): a tree net with a pin over it at either corner has its driver sized up (BUFx12 to BUFx16f to BUFx24, a clock gate one drive up), and one whose driver has no larger size is split in two behind new tree buffers, for up to three rounds; after each round the timer's network is built again and the constraints read again, so that the next round reads the changed slews. The hook could also pad early leaves towards the latest sinks, which is switched off because it cost 5,419 clock buffers and 74 ps on the gate enables (cts-trial-3).

Clock gates come from ``pte_clock_gate`` and from synthesis on register enables, and their test enable is driven by ``scan_en``. Synthesis gates an enable only when it holds 16 flops or more. The tree builder clocks every gate from a shallow tree of its own, so a gate's clock pin arrives about 80 ps ahead of the registers that launch its enable, and the ICGx1 gating check needs 60 to 80 ps of setup on top. For a register of a few bits that costs more slack than the saved clock power is worth (runs record cts-trial-1).

The flow's own SDC is the functional one with ``scan_en`` left free, so that the shift paths get hold repair. It drops the setup check from ``scan_en``, which switches only in shift mode, where sign-off times its paths to the SE pins and the clock gates' test enables for setup and hold against the 10 ns clocks.

Scan
----

Two modes are timed. In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift``, ``test_mode`` is 1 and both clocks run at 100 MHz with 2 ns on every port. The tester drives both clocks in phase from one timing set, so the shift constraints time a path between them as a synchronous 10 ns path, and leave out hold between them, since each chain lies within one clock and no path between the clocks is captured into a chain. ``scan_en`` is left free and counts from both clocks, so that its paths to the SE pins and test enables of each domain are timed for setup and hold against that domain's clock, and for setup against the other. The scan ports stand in the RTL with ``scan_out`` tied low, so both revisions have the same ports, and the chains are stitched by location after placement, each within one clock domain. No chain ends on a synchronizer's first stage.

We expect about 100 flops on ``apb_pclk`` in the register file (control and interrupt enables, the handshake's address, write and read data, the synchronizers), and they form chain 15. The counts are estimates until the first synthesis. The other 11,900 or so flops of the base revision are spread over chains 0 to 14, about 800 each, and about 860 each in the final revision. At 100 MHz a load of the longest chain takes 800 x 10 ns = 8 us. The kit's scan flop has only an inverted output, so every chain inverts at each flop, and the shift test must allow for it.

Final revision
--------------

``pte_prefetch`` watches host misses and pending hits. A miss to page P+1 where a tracker holds P confirms a stream, and the tracker asks for P+2. The request is a third requester in the compare-and-allocate cycle, merges with any entry for its page, and is dropped unless the admission count shows 8 free entries, which with 16 entries leaves room for it while 6 are in use. The two host admissions that follow keep two more entries back, because their count does not show the new entry yet. Without both rules a prefetch could take an entry that an admitted host request counts on, and that request would then wait at cycle 3. The rule is derived in the Kairouan-PTE final revision (prefetch), section The third requester. A new prefetch entry holds no frame and is unprobed. Its probe goes through the lookup and runs every cycle-3 check of a miss: a hot page drops the entry (its list is empty, because a hit never parks), a writeback entry of the page makes it wait for that flash completion, and the victim is chosen there. A host miss that merges into an unprobed entry becomes its probe. The spare directory bit marks a prefetched page until the first host access, which reports the hit to the trackers. Prefetch is enabled by CTRL[0], which resets to off.

The final revision adds no port and keeps the base outline, pins and macro places. It is the prefetch patch in ``eco/`` applied to a copy of the RTL and built from the base's floorplan database.

Floorplan
---------

Outline
~~~~~~~

The outline is a square of side S without its north-east quarter, which holds the DRAM controller. With a core margin m on every edge, the notch's edges included, the core is an L of area

.. math::

   A_{core} = (S - 2m)^2 - (S/2)^2 = \tfrac{3}{4}S^2 - 4mS + 4m^2

Utilization is counted as OpenROAD counts it, cells, taps and macros over the core, but over the L rather than its bounding box. The macros count in both revisions. S is set so that the final revision starts at 52%:

.. math::

   \tfrac{3}{4}S^2 - 4mS + 4m^2 = \frac{A_{cells,final} + A_{taps} + 13{,}398}{0.52}

Until the first synthesis gives the measured cell area, we use the estimate below. The flops are 12,000 ``DFFHQNx1`` (0.2916 um2), the CRC XOR cells 7,000 ``XOR2x2`` (0.1604 um2, since the platform bars the xp sizes), and the other 29,000 cells average 0.10 um2 (a two-input gate or small buffer is 0.073 to 0.087 um2, an AO22 0.131 um2).

.. list-table::
   :header-rows: 1

   * - quantity
     - estimate
   * - base cell area
     - 12,000 x 0.2916 + 7,000 x 0.1604 + 29,000 x 0.10 = 7,520 um2 (0.157 um2 a cell)
   * - final cell area
     - 1.08 x 7,520 = 8,120 um2
   * - taps
     - about 6,200 at 25 um along the rows plus end caps, about 8,900 x 0.029 = 260 um2
   * - core for 52% in the final
     - (8,120 + 260 + 13,398) / 0.52 = 41,880 um2
   * - S, with m = 2 um
     - 241.7 um, rounded up to the row and site grid by the floorplan script
   * - base start
     - (7,520 + 260 + 13,398) / 41,880 = 50.6%

The measured figures replace the estimate (run place-base-1 in runs/, commit 5801f80). Synthesis gives 85,405 cells and about 12,100 um2 of cells, with 18,623 flops, so the estimate of 48,000 cells was low by a factor of 1.8 (runs/synth-base-1 gives the cause). The floorplan uses S = 274 um and a core margin of 2.16 um, for an L core of 53,913 um2. The base then starts at 50.32% (27,128 um2 of cells, taps and macros) and is at 51.10% after placement. With the later RTL and synthesis of run place-base-5 (89,409 cells, clock gates only on 16 flops or more) it is at 51.21% after placement. S is fixed at RTL freeze from the final revision's synthesized area, so that the final starts at 52%.

Every figure of this section so far is for a 32-entry MMT. With 16 entries the base synthesizes to 80,788 cells and 24,385 um2 with the macros (11,294 um2 of cells, 17,347 flops), against 90,517 cells and 25,709 um2 (12,618 um2 of cells, 18,850 flops) at 32 entries on the same commit of the flow (``make synth``, runs record synth-base-2). The first outline, S = 275.5 um, was derived at 32 entries from run outline-final-1 (final 51.99%, base 50.46%), and the locked limits keep its bounding box as the ceiling for any later outline.

At the second RTL freeze (16 entries, the frame table and its error handling, commit bb3cc63) the base synthesizes to 81,161 cells and the final revision to 85,007 cells, 4.7% more. At their floorplan stage the base has 12,672 um2 of cells and the final 13,208 um2, beside 224 um2 of taps and end caps and 13,398 um2 of macros. Solving the equation above for the final revision gives an L core of 51,600 um2 and S = 268.1 um, and the floorplan stage of both revisions at that side (run outline-final-2) gives:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - side S
     - 268.1 um
   * - die, bounding box
     - 268.1 x 268.1 um (71,878 um2, within the 75,901 um2 of the first outline), L-shaped die 53,908 um2
   * - core, bounding box
     - 2.16 to 265.896 um in x and 2.16 to 265.68 um in y
   * - L core
     - 51,551 um2
   * - final revision at its start
     - 52.05%
   * - base revision at its start
     - 51.01%

The requirement's 48% for the base is its cell area alone scaled from the final's (52% / 1.08 = 48.1%). With the same 13,400 um2 of macros in both revisions it cannot hold at the same time as 52% for the final, so the base's start near 51% is derived and stated, not targeted.

Regions
~~~~~~~

The regions follow the data flow. Positions are given at S = 242 um, with the origin at the south-west corner, and the floorplan script computes them from S.

.. list-table::
   :header-rows: 1

   * - region
     - place
     - holds
   * - west pin strip
     - x 2 to 22, full height of the west edge
     - host and APB port registers
   * - directory
     - left column, x 22 to 72, y 32 to 210
     - two columns of four ways facing a 16.6 um channel with the per-way compare
   * - hub
     - inner corner, west of the notch, about x 80 to 121 and y 110 to 170
     - lookup pipeline, MMT entries, ordering, next to the DRAM AR and AW pins
   * - NW arm
     - north of the hub, east of the directory
     - host read path and DRAM R ingress, with host R crossing the directory on M6
   * - SW quarter
     - south of the hub, east of and below the directory
     - host write path, parked-data macro between host W and the hub, APB registers near the lower west edge
   * - SE arm
     - x 121 to 240, y 2 to 119
     - writeback buffers at its west end, fetch buffers against the east edge, both engines and CRC units in the channel between them, DRAM W port registers in a strip under the notch's south edge, flash port registers in a strip along the south edge

Host W runs from the lower west edge across the SW quarter to the notch's south edge, so it turns the inner corner. DRAM R to host R runs straight west across the NW arm, with a register at each end. DRAM R to the writeback engine runs down the east side of the hub and turns the corner the other way. The macros block M1 to M4 only, so both host buses cross the directory on M6.

Macro places
~~~~~~~~~~~~

Macros are placed by script from queries on their masters, on the manufacturing grid. Each faces its pins to the logic it serves, and its pin side gets a halo for the hold buffers on its M4 pins. The kit's macro pins need about 50 ps of hold at every corner, about five buffers an input. For a directory way that is 74 inputs x 5 x 0.073 um2 = 27 um2 along a 42 um edge, and for a 64x256 macro 264 inputs, or 96 um2 along 46.8 um, so halos of 5 um and 8 um hold them with room to spare (27 / (42 x 5) is 13% of the halo, and 96 / (46.8 x 8) is 26%).

.. list-table::
   :header-rows: 1

   * - instances
     - place at S = 242 um (lower-left, um)
     - orientation
     - pins face
   * - ``u_directory/u_way[0..3]``
     - west column at x 22.0, y 32.5, 77.5, 122.5, 167.5
     - MY
     - east, into the channel
   * - ``u_directory/u_way[4..7]``
     - east column at x 55.3, same y
     - R0
     - west, into the channel
   * - ``u_mmt/u_park_data``
     - about (78, 58)
     - MY
     - east, toward the hub and DRAM W
   * - ``u_wb_engine/u_buffer[0..1]``
     - x 123.0, y 14.0 and 63.8
     - MY
     - east, into the engine channel
   * - ``u_fetch_engine/u_buffer[0..1]``
     - x 206.7, y 14.0 and 63.8
     - R0
     - west, into the engine channel

The engine channel between the two buffer columns is 206.7 - 156.3 = 50.4 um wide. The two stacked buffers reach y = 110.6, which leaves the strip y 111 to 119 for the DRAM W port registers (about 350 flops and buffers, under 200 um2) and y 2 to 14 for the flash port registers.

Pins
~~~~

Pins are placed by interface on the edges below. On the vertical edges they alternate between M4 and M6, and on the horizontal edges between M5 and M7. The busiest stretch is the lower half of the west edge, with 450 pins in about 118 um, 0.26 um a pin, which is 0.52 um a pin on each of M4 and M6.

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces
     - pins
     - length (um)
   * - west, upper half
     - host AR and R
     - 333
     - 119
   * - west, lower half
     - host AW, W and B (366), APB with ``apb_pclk``, ``apb_presetn`` and ``irq`` (84)
     - 450
     - 118
   * - notch west edge
     - DRAM AR at its south end, DRAM R above it
     - 316
     - 119
   * - notch south edge
     - DRAM AW at its west end, then W and B, with ``clk`` and ``rst_n`` at the inner corner
     - 352
     - 119
   * - south, middle third
     - flash command and write data, beside the writeback buffers
     - 325
     - 80
   * - south, east third
     - flash read data and completion, beside the fetch buffers
     - 301
     - 80
   * - south, west end
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 34
     - 40

The total is 2,111 pins. The north edge of the NW arm and the east edge of the SE arm carry no pins.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails on every row, M5 and M6 straps over the core, an M5 macro grid over each macro's M4 supply pins, and M7 straps up to an M8 and M9 mesh. M8 and M9 carry power only. The block is fed over its M9 straps, which are its supply pins, and vias use cut pitches that keep the deck's spacing.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of each net (um)
     - drop at 4 uA/um2 (mV)
   * - M1 and M2 rails
     - horizontal
     - 0.018
     - 0.54
     - 0.22
   * - V2 to V4 stack to M5
     -
     - one cut
     -
     - 0.54
   * - M5
     - vertical
     - 0.12
     - 5.4
     - 1.22 (V5 0.69)
   * - M6
     - horizontal
     - 0.288
     - 10.8
     - 3.32 (V6 0.96)
   * - M7
     - vertical
     - 0.544
     - 21.6
     - 0.93 (V7 0.48)
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - 0.53 (V8 0.12)
   * - M9
     - vertical
     - 1.6
     - 21.6
     - fed along its length

The drop budget is 2% of 0.7 V, or 14 mV on each net. The current is estimated as follows. The macros draw 8 x 3 mW + 5 x 5 mW = 49 mW (estimates from abstract models). For the standard cells we take 40 mW at 1 GHz and 0.7 V. About 15 mW of it is the clock (0.84 fJ a cycle into each of 12,000 flops from the scan flop's Liberty, plus half again for the tree), 5 mW the data of the flops (2 fJ a transition, activity 0.2), and 12 mW the logic (1.5 fJ a transition, activity 0.5 in the CRC trees and 0.15 elsewhere), rounded up for ports and wide buses. The total of 89 mW is 127 mA, or 3.0 uA/um2 over the 41,880 um2 core. The directory column is the densest region, with about 26 mW (its macros and compare logic) in 50 x 180 um, or 4.1 uA/um2, so the grid is sized for a uniform 4 uA/um2.

Each layer is a set of straps of resistance r per um, each collecting the current of a strip as wide as its own pitch p and fed by the layer above every L um, so its worst drop is J p r L^2 / 8. The kit's technology LEF gives no resistance, so the sheet resistances are the larger of the platform's RC table and its extraction rules: M1 1.27, M2 0.83, M5 0.46, M6 0.38, M7 0.40, M8 0.34 and M9 0.36 ohm a square, with 17.2 ohm for a V2 or V3 cut, 11.8 for V4 and V5, 8.2 for V6 and V7, and 6.3 for V8, and we count 4, 8, 16 and 50 cuts at each V5, V6, V7 and V8 crossing. For M6, for example, r = 0.38 / 0.288 = 1.32 ohm/um, p = 10.8 um and L = 21.6 um give 4 uA/um2 x 10.8 x 1.32 x 21.6^2 / 8 = 3.3 mV. The layers and vias add up to 9.0 mV, 1.3% of 0.7 V, at the directory's density, and to about 4.5 mV over ordinary logic. M8 carries no signals, so we halve its pitch at no cost in tracks, which takes the sum from 12.9 to 9.0 mV. That is why M8 is denser than M7. The straps take about 8% of the M5 tracks, 7% of M6 and 6% of M7.

Note that the drop along the M9 straps themselves depends on how the chip feeds them, and counts toward the chip's share of its own limit.

Budgets
-------

The core clock has a period of 1.0 ns with 30 ps of setup and 8 ps of hold uncertainty, 5% OCV on cells and nets and 10% on the typical-only macros. Setup is met at the slow corner and hold at both. At most 35% of the cells may be SLVT, and LVT is unrestricted.

Directory read cycle
~~~~~~~~~~~~~~~~~~~~

The cycle-2 path starts at the macro clock and ends at the hit register beside each way.

.. list-table::
   :header-rows: 1

   * - step
     - ps
   * - macro clock-to-output, 218 ps with the 10% derate for a typical-only view
     - 240
   * - 15 um of M4 to the compare (20.3 ohm/um, 0.19 fF/um)
     - 1
   * - XNOR2x2, then two levels of AND5x1 over 20 tag bits and valid, with 5% OCV
     - 126
   * - setup of the hit register
     - 11
   * - total
     - 377

Against 1,000 - 30 = 970 ps this leaves about 590 ps, from which the skew between a macro clock pin and its hit register (on the same tree, a few tens of ps) is taken. The set index reaches the farthest way, about 150 um from the hub, in 68 ps clock-to-output, about 110 ps of buffered M6 and 55 ps of derated macro setup, or about 240 ps with OCV.

Buffered wire
~~~~~~~~~~~~~

A ``BUFx4`` (LVT, slow corner) driving M4 with the next buffer as load is fastest with repeaters every 130 um, at 0.90 ps/um. On M6 (11.9 ohm/um, 0.18 fF/um) it is 0.71 ps/um every 170 um. Without repeaters 20 um of M4 into a 5 fF load costs under 3 ps.

MMT loop
~~~~~~~~

The loop runs from an entry register through the broadcast, the compare, the decision and the write of the new entry. A page number bit drives one XNOR in each of ``MMT_DEPTH`` comparators, so the broadcast and the OR of all matches each take log4 of the depth levels (two at 16, three at 32 and 48).

.. list-table::
   :header-rows: 1

   * - step
     - depth 16 (ps)
     - depth 32 to 48 (ps)
   * - clock-to-output of the request register
     - 80
     - 80
   * - broadcast through BUFx4 levels
     - 82
     - 112
   * - 28-bit compare (XNOR2, AND4, AND4, AND2)
     - 139
     - 136
   * - any-match over all entries (OR4 levels)
     - 90
     - 135
   * - allocate enable to every entry (BUFx4 levels, AND2)
     - 118
     - 155
   * - data mux (AO22) and setup
     - 48
     - 48
   * - total with 5% OCV
     - 581
     - 696

The free-entry choice runs beside the compare from registered valid bits and is not on this path. The loop fits the 970 ps with about 390 ps to spare at depth 16 and 270 ps at 48, so any ``MMT_DEPTH`` from 16 to 48 closes, and the 16 we use has the most margin. The third requester of the final revision adds its own compares in parallel and a compare of the requesters' pages with each other, which is shorter than the compare against the entries.

Port budgets
~~~~~~~~~~~~

Signoff counts the port delays from the mean clock arrival at the registers, so the tree's insertion delay cancels. An input has the period less the outside delay, 30 ps of uncertainty, the port register's setup (26 ps for ``SDFHx1``), the input buffer (32 ps) and about 65 ps of hold buffers that the fast corner needs behind a zero minimum input delay. An output has the period less the outside delay, the uncertainty, clock-to-output (69 ps), the reset AND of handshake outputs (30 ps) and the output buffer into 5 fF (41 ps).

.. list-table::
   :header-rows: 1

   * - interface
     - outside (ps)
     - left for the wire (ps)
     - buffered M4 it would allow (um)
   * - host AXI
     - 500
     - 320
     - 360
   * - flash
     - 450
     - 370
     - 415
   * - DRAM AXI
     - 400
     - 420
     - 470

The budgets alone would allow a port register a few hundred um from its pin. We still place every port register within about 20 um of its pin, in the pin strips. At that distance the wire is unbuffered and costs under 3 ps, so nearly all of the figures above stays as margin, for port clock skew and for hold buffers beyond our estimate. It also keeps every long path of the block, such as DRAM R to host R across the NW arm (about 120 um, or 110 ps), between two registers with a full cycle.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

An uncontended hit raises ``m_axi_arvalid`` in cycle 5, against the limit of 6 cycles in the Kairouan-PTE interface, section Reads. The spare cycle can take one more register stage in the hub if layout needs it. The workload run prints the measured latency as ``FIGURE hit_ar_latency_cycles`` and the throughput below as ``FIGURE hit_beats_per_kcycle``.

Each burst or write piece needs one lookup, and the lookup takes one request a cycle. Host R and host W streaming at once in bursts of L beats need two lookups every L cycles, plus at most one dirty-bit update for each write to a clean page. Single-beat bursts would need two lookups a cycle, which caps each channel at 500 beats per 1,000 cycles. At L = 8 at most 3 of every 8 slots are used, and the pipeline, five cycles deep, looks up the next burst while the current one is still streaming. Updates, replays and same-set holds then fit in the free slots without a gap on the data channels, so the throughput claim of the Kairouan-PTE interface, section Throughput, is made for bursts of 8 to 128 beats.

The frame table adds no DRAM traffic to a hit, so neither figure changes. Its reads use a third input of the AR arbiter, which is taken only before the host port opens. That input adds one 2:1 multiplexer in front of the AR port register and no register stage, so an uncontended hit still raises ``m_axi_arvalid`` in cycle 5. Its writes are a fourth source of the AW and W arbiter, which grants a table write whenever the frame table unit has one. The start-up clear, the releases and the clean evictions go out this way, as do the engines' table writes. The table's own traffic is counted in the section Persistence across resets.


Slack and utilization of each revision
--------------------------------------

The slack, utilization and sign-off figures of the delivered layouts of both revisions are kept in one place, the project's front page Kairouan-PTE, section Targets and results, with the run that made each figure. The table that scripts/revision_table.py writes from a whole sign-off run's report and the layout checks' logs is given there for the final revision's delivered layout (run make-signoff-5); the base's delivered layout has no such table, since the reports of its run (gate-swap-1) were lost with the machine's build folder.
