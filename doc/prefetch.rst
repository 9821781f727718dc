Kairouan-PTE final revision (prefetch)
======================================

The final revision adds sequential prefetch to the base design. Eight stream trackers in ``pte_prefetch`` watch the host misses, and when a host request lands on the page after one that a tracker holds, the tracker asks the MMT for the page after that. The request enters the MMT as a third requester beside the lookup's fetch and writeback entries. It takes an entry that has no frame yet, and a probe through the lookup pipeline later decides whether the page is fetched at all. The revision adds no port, reads 2 in ID[7:0] and starts with prefetch off.

The revision is a patch on the base RTL, built by the targets of ``eco/eco.mk``. ``eco/prefetch.patch`` changes ``pte.sv``, ``pte_lookup.sv``, ``pte_mmt.sv`` and ``pte_directory.sv``, and ``eco/rtl/pte_prefetch.sv`` is the one new module. ``make prefetch-rtl`` copies ``rtl/`` to ``build/prefetch/rtl``, applies the patch and adds the new module, and it fails if a hunk needs an offset or fuzz, since that means the base has moved under the patch.

Operation
---------

Streams
~~~~~~~

The lookup reports three kinds of host request at cycle 3 to the trackers: a miss that allocates a fetch entry, a request that parks on a fetch entry (a pending hit, or a miss that merges), and the first hit on a prefetched page. Each tracker holds one page number. Take a host stream over pages 0x1234 and up, with no tracker holding any of them. The miss to 0x1234 takes a tracker in round-robin order. The miss to 0x1235 then finds that tracker, which moves on to 0x1235 and asks for 0x1236. When the host reaches 0x1236, its first hit reports the page, the tracker moves on again and 0x1237 is asked for, so the prefetcher stays one page ahead of the host. Page numbers wrap, so a stream at 0xFFF_FFFF asks for page 0. An event on the page that a tracker already holds changes nothing, so the many requests that pend on one page count once. A request that the MMT has not taken yet is replaced by a newer one.

The requests never wait, and none is retried. A prefetch is a hint, and a dropped one only means that the host misses on that page as it does in the base revision.

The third requester
~~~~~~~~~~~~~~~~~~~

The MMT takes one prefetch request every two cycles. In the first cycle the page is compared with every entry, the same way the lookup compares its next request a cycle ahead, and the result is registered. A fetch entry that the lookup allocates in that cycle is compared by its new page. In the second cycle the request is dropped when it matches any entry, fetch or writeback, when the lookup's host request at cycle 3 is to the same page, or when the table is too full. Otherwise it takes the highest free entry, while the lookup takes the lowest one or two, so the three never meet. The lookup's own compare sees a prefetch entry written in the same cycle through a bypass, as it sees its own allocations.

A prefetch entry needs 8 free entries in the admission count that the lookup uses (``entries_free``), and while it may take one the lookup keeps two more entries back for host requests. The count lags the table by a cycle and already leaves room for what cycle 3 took in the cycle before (Kairouan-PTE plan, section Misses and the MMT). Take a prefetch decided in cycle t. The host requests in cycles 1 to 3 at t were admitted on counts that could not know of it, and each may still take a fetch entry and a writeback entry. The 8 cover those six, the prefetch entry and the writeback entry that its probe may take. The host requests admitted in the next two cycles are decided on counts that do not show the new entry yet either, so the MMT raises ``prefetch_reserve`` in cycle t and, if the prefetch took its entry, in cycle t+1, and the lookup then asks for two more entries than usual. From t+2 on the count shows the entry, and shows it twice while it has no frame.

With 16 entries the count shows 14 when the table is empty, so a prefetch is taken while up to 6 entries are in use, for example two misses that confirm a stream and four other misses, or six host misses while the host hits a prefetched page. The first rule we used asked for 12 free entries and nothing of the lookup, because it also had to cover the two host requests admitted after the prefetch. At 16 entries that would allow a prefetch only while at most 2 entries are in use, so a stream would no longer be prefetched beside any other miss. The reserve costs host admission two entries for two cycles per prefetch request, and only when the table is nearly full.

Entries and probes
~~~~~~~~~~~~~~~~~~

A new prefetch entry is unprobed and holds no frame. It counts as frameless in the admission count, because its probe may allocate a writeback entry, but it does not hold its set in the host port, since its probe needs no released way. The probe shares the request register of the frameless retries and enters the lookup through the retry slot, which is granted ahead of replays and host requests. It reads the directory and runs the checks of a host miss at cycle 3.

.. list-table::
   :header-rows: 1

   * - probe finds
     - result
   * - the page hot (valid and not fetch-pending)
     - the entry is dropped, and its list is empty because a hit never parks
   * - the page held by a failed writeback
     - the entry is dropped, so the page is never fetched from flash
   * - a writeback entry of the page
     - the entry takes its victim way and waits until that writeback entry is done before it starts
   * - neither, with a way free to take
     - the victim is chosen and the directory written as for a host miss, with a writeback entry for any valid victim (clear-only when it is clean)
   * - neither, with no way free
     - the entry becomes an ordinary frameless entry, holds its set and retries when a way is released

A host miss that finds an unprobed entry of its page parks on it and does the probe's work in the same cycle, and the probe that is still on its way is then ignored. The lookup learns that the entry is still unprobed from the MMT at cycle 3, in the same way as for the match itself. A host request that hits never parks, even when an unprobed entry of its page exists, and the probe then drops the entry.

Once probed, a prefetch entry is fetched, filled and closed like any fetch entry. If no host request parked on it, the closing directory write sets bit 24 of the entry, the spare bit that the Kairouan-PTE plan (section Units and memories) keeps for this mark, which marks the page as prefetched. The first host hit on a marked page reports it to the trackers and clears the mark through the directory update slot, in the same write that sets the dirty bit for a first write. Any later hit is an ordinary hit. A failed prefetch fetch is handled as any failed fetch, with no list to answer.

Frame table
~~~~~~~~~~~

A prefetch fill keeps the write order of every fill in the frame table (Kairouan-PTE plan, section Persistence across resets). Its frame's entry is cleared with the flash read command, and the page is recorded after the fill, so a prefetched page survives a core reset like any other hot page. The rebuild writes bit 24 as zero. A prefetched page that the host had not reached before the reset therefore comes back as an ordinary dirty page, and its first hit moves no stream.

In the base, every valid victim takes a writeback entry, and a clean victim's entry only clears its table entry. A probe that finds such a clear-only entry of its page waits for it like any writeback entry, so a page is never recorded in two frames. A prefetch entry is written with the clear-only flag clear, because the slot it takes may last have held a clear-only entry. The 8 free entries already count a writeback entry for the probe, so clean victims change nothing in the admission rule.

When the writeback that a probed entry waits for fails for good, the entry fails and FETCH_FAILED is raised, as for a host fetch (Kairouan-PTE design review, R2-6). This also holds when the probe starts to wait in the cycle of the error. The failed writeback keeps its frame until RELEASE, and a later probe of that page drops its entry.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - field
     - final revision
   * - ID (0x000)
     - [7:0] revision
     - 2, so ID reads 0x5054_4502
   * - CTRL (0x004)
     - [0] PREFETCH_EN
     - read and write, reset to 0 by ``apb_presetn`` and kept through a core reset alone, passed to the core through a ``pte_sync``

While PREFETCH_EN is 0 the trackers are cleared and no request is made. Entries already in the MMT go on to their end.

Changes by unit
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - module
     - change
   * - ``pte_prefetch``
     - new: event register, eight trackers with compares against the event page and the page before it, request register
   * - ``pte_mmt``
     - prefetch compare and allocation, ``prefetch_reserve`` for host admission, unprobed and prefetch-only flags per entry, clear-only flag cleared on a prefetch entry, probe through the retry request, probe results, ``wait_failed`` for a probe that waits, match of an unprobed entry for the lookup, the mark in the closing directory write
   * - ``pte_lookup``
     - two more entries kept back in admission while ``prefetch_reserve`` is set, probe request in the pipeline, probe checks and host-miss merge at cycle 3, the mark bit through the cycle-3 bypasses, mark cleared on the first hit, stream events
   * - ``pte_directory``
     - bit 24 of each way registered beside the other state bits
   * - ``pte``
     - ``pte_prefetch`` connected, ``pte_apb_regs`` with REVISION 2

Timing
~~~~~~

We kept every added path between registers at the depth of what the base already has. The prefetch compare runs a cycle ahead from registered pages, and the allocation only combines registered match bits, valid bits and the admission count. The highest free entry is found from the registered valid bits in parallel. ``prefetch_reserve`` is the OR of two registers, so the admission compare in the lookup gains only one more term in its threshold. At cycle 3 the probe adds two terms to the victim allocation and the unprobed match, which is one AND and an OR over the registered match bits, as ``match_fetch`` is. The trackers compare registered event pages with registered tracker pages and write the request register in the same cycle, 16 compares of 28 bits. None of this has been through placement yet.

Testbench
---------

The final revision is tested by the base testbench with a patch, ``eco/prefetch_bench.patch``, and one new file of tests, ``eco/tb/pte_prefetch_tests.svh``. The patch sets ID_VALUE to the revision-2 value in a copy of the reference model, adds the plusarg ``+prefetch`` which sets CTRL[0] after each start, and names the new tests in ``run_directed``. ``make prefetch-sources`` writes the patched copies to ``build/prefetch/tb`` and ``build/prefetch/model``. The design file ``designs/pte_prefetch.json`` names these copies, so they must be made before ``signoff run signoff/pte_prefetch.toml`` (``make prefetch-bench`` does both).

Nothing in the scoreboard changes for prefetch. A prefetch fill is a fill of a page that was read from flash with good status and CRC, and the existing checks already fail any flash read of a page whose writeback is still open and any read that returns other data than the model's.

The bench keeps the base limit of twelve runs (``designs/pte_prefetch.json``): the base's twelve, of which the first random run turns prefetch on, with the new tests chained behind ``misses`` (``prefetch_stream``, ``prefetch_off``, ``prefetch_full_table``, ``prefetch_under_misses``) and behind ``ordering`` (``prefetch_merge`` and the two DR-05 tests). Each test of a chained run takes its own directed tests, so those two runs also carry the base's directed tests of misses and ordering.

.. list-table::
   :header-rows: 1

   * - test
     - what it checks
   * - ``prefetch_stream``
     - Two misses fetch the third page with no host request for it, and MISS_COUNT counts only the two. The first hit on the prefetched page counts as a hit and fetches the next page, and a second hit does not. A first write to a prefetched page also moves the stream on. Four pages read back to back come from flash once each, and the fifth is fetched ahead. A longer burst would hold more than 6 of the 16 entries when its last page asks for the next one, and that request is then dropped.
   * - ``prefetch_off``
     - Nothing is prefetched after both resets. CTRL[0] set by software is kept through a core reset alone, and prefetch goes on. An APB reset alone clears it, and prefetch stops.
   * - ``prefetch_full_table``
     - With 4 misses held besides the two that confirm the stream, STATUS shows the prefetch entry and the page is fetched after the release. With 5 the request is dropped.
   * - ``prefetch_under_misses``
     - Four rounds, each with a new stream. The first prefetched page of the stream is hit while 6 other misses are held at the flash, STATUS shows the entry that this hit asks for beside the 6, and after the release that page is fetched and hit. The test prints how many of these pages were prefetched and then hit, and fails unless all were.
   * - ``prefetch_merge``
     - The host reaches the requested page 0 to 15 cycles after the stream is confirmed, with reads and writes, and at some gaps its miss merges into the unprobed entry. Each page is read from flash once, and the stream moves on.
   * - ``dr05_evicted_before_probe``
     - The first case of DR-05. The requested page is hot and dirty, and a miss to its set evicts it 0 to 15 cycles after the stream is confirmed, while the other seven ways are busy with reads held at DRAM R. Busy ways take no MMT entry, so the prefetch still finds its 8 free entries (with the seven ways held by misses, as in the 32-entry bench, it would not). The flash write of that writeback takes 4,000 cycles, so a fetch that did not wait for it would read the page long before it completes. Depending on the gap the probe waits for the writeback entry, drops the entry of a hot page, or finds no way and retries later. The page is never read from flash before its writeback completes, and it reads back with the written data.
   * - ``dr05_hit_never_parks``
     - The second case of DR-05. The requested page is hot, and a read or write hits it 0 to 15 cycles after the stream is confirmed. At some gaps the hit meets the unprobed entry and does not park on it. Every request completes, and the page is never fetched again.

We checked on a private build of the RTL with display statements (not committed) that the gaps reach the cases they aim at. Over the six tests the host miss merged into an unprobed entry 4 times and the stale probe was then ignored 4 times, the probe waited for a writeback entry 6 times, found no way 6 times and dropped a hot page 26 times, and a host hit met an unprobed entry 4 times. On a further private build we removed each DR-05 rule in turn. Without the probe's wait for the writeback entry, ``dr05_evicted_before_probe`` fails with a flash read of the page before its writeback completes. With a hit allowed to park on an unprobed entry, ``dr05_hit_never_parks`` fails on the MMT assertion ``probe_drop_empty``, and with assertions off on a lost write and stale read data. These counts and the two failing builds are from the bench with a 32-entry MMT, in which the seven ways of ``dr05_evicted_before_probe`` waited on held flash reads. They have not been taken again for the 16-entry bench.

The rule of 8 free entries was checked on a bad input as well. On a private copy of the patched RTL with the former rule (12 free entries, ``prefetch_reserve`` tied low), ``prefetch_under_misses`` fails in every round:

::

   BENCH FAIL: 2058.8 ns cycle 2059: round 0: 6 MMT entries in use with 6 misses held, expected 7
   [18639] 0 of 4 pages prefetched with 6 host misses outstanding were then hit
   BENCH FAIL: 18638.8 ns cycle 18639: a stream was not prefetched while host misses were outstanding

Results
~~~~~~~

The bench of the final revision has been run as part of its whole sign-off runs. In the whole run of route-final-4 (``signoff run signoff/pte_prefetch.toml -D layout=prefetch_eco_eco --record``) all twelve runs pass in 24.2 s of simulation together, with 1,000 beats per 1,000 cycles and a hit latency of 5 cycles in the workload run, as in the base revision, and ``4 of 4 pages prefetched with 6 host misses outstanding were then hit`` in ``prefetch_under_misses``. The same run gives 99.5% of lines and 99.4% of branches of the patched RTL, catches 26 of the 30 mutants that sign-off draws from it (86.7%) and 17 of 20 in control logic, and passes gate-level simulation of all twelve runs on the synthesis and the final netlists. The survivors, and why two of them sit in MMT entries that the allocation rules never give that role, are in the Kairouan-PTE verification, section Mutants.

Before the base bench's review-case tests were refitted to the frame table and the 16-entry MMT, ``make prefetch-bench`` failed three runs here, in the same base tests as the base bench. In the whole runs of route-final-3 the bench passed, but the two runs that chain the prefetch tests behind ``misses`` and ``ordering`` left out those runs' six directed tests, and the mutants check caught 25 of 30 (83.3%). Each test of a chained run now takes its directed tests.

Protocol model
~~~~~~~~~~~~~~

``model/murphi/pte_prefetch.m`` models one directory set of two ways, three pages, three MMT entries, three host requests and two prefetch requests, with page data as version numbers in DRAM frames and in flash. Each step of the lookup is one atomic rule, so the model checks the rules of this revision and not the cycles of the pipeline, and it leaves out the ordering trackers, errors and retries of failed fetches. It starts with page 0 hot and dirty, the setting of DR-05. Every host read, on a hit or when it replays, must return the latest version written, and a probe that drops its entry must find the list empty. ``make prefetch-model`` runs it with ``eco/run_prefetch_model.sh`` in about two seconds.

.. list-table::
   :header-rows: 1

   * - run
     - constant
     - result
     - states
   * - ``prefetch``
     - as designed
     - no error
     - 278,950
   * - ``no_merge``
     - MERGE_PROBES false
     - no error
     - 298,160
   * - ``probe_skips_writeback``
     - PROBE_WB_CHECK false
     - replayed read returns stale data (DR-05, first case)
     - 8,533
   * - ``hit_parks``
     - HIT_NEVER_PARKS false
     - a dropped prefetch entry had parked requests (DR-05, second case)
     - 475

The merge of a host miss into an unprobed entry is therefore not needed for safety. It saves the probe's trip through the lookup.

Size
----

Both revisions were synthesized with the project's flow (``make synth``, flow variant ``prefetch`` for the final revision) from the same commit of the flow scripts and the base RTL. The area at synthesis counts the 13 macros by their Liberty area (5 x 1,517.4 + 8 x 688.0 = 13,091 um2).

.. list-table::
   :header-rows: 1

   * - revision
     - cells
     - flops
     - standard-cell area (um2)
     - area with macros (um2)
   * - base
     - 89,409
     - 18,875
     - 12,498
     - 25,589
   * - final
     - 96,081
     - 19,356
     - 13,296
     - 26,387
   * - difference
     - +6,672 (+7.5%)
     - +481
     - +798 (+6.4%)
     - +798

The plan expected about 8% more logic, and the final revision stays within the locked planned size of 96,000 cells times the 1.5 that the size check allows.

These figures are for a 32-entry MMT. With 16 entries, on the same flow, the base synthesizes to 80,788 cells (24,385 um2 with the macros) and the final revision to 84,276 cells (24,861 um2), 4.3% more cells and 4.2% more cell area. The prefetch adds less here because its flags and compares are kept per entry.

Not done
--------

The final revision is not signed off: its whole run of route-final-4 ends SIGNOFF OPEN on the clock tree's port skew (up to 97.6 ps from the mean at the slow corner against 50) and one pin over the slew limit (321.5 ps against 320), both on the sign-off pending list. No test drops a probe on a page held by a failed writeback, and the protocol model leaves that case out as well. The counts of the cases that the DR-05 tests reach were taken on the 32-entry bench and not again on the 16-entry one.
