Protocol models
===============

Cache ordering and replay are a main job of Kairouan-PTE, so we model-check them in Murphi models before the RTL is written. The message model (``model/murphi/pte_messages.m``) treats every unit as a process that exchanges messages, with the lookup as one atomic step. The pipeline model (``model/murphi/pte_pipeline.m``) follows the lookup cycle by cycle, with the directory port, the MMT compare-and-allocate, the park lists, the ordering trackers and the parked-data rows. Both are written from the Kairouan-PTE architecture plan (sections Units and memories, Operation and Final revision) and from the protocol findings DR-01 to DR-07 of the design review of that plan. The power loss model (``model/murphi/pte_power_loss.m``) adds the frame table and a power loss at any step to the message model. It is written from the Kairouan-PTE plan, sections Misses and the MMT, Engines, Errors and retries and Persistence across resets, and from the Kairouan-PTE interface, section Start-up and the frame table.

``make model`` builds the models with Rumur (Debian package ``rumur``), compiles the generated checkers with ``gcc -O2 -mcx16``, runs every variant below on four threads with a limit of five minutes and 8 GiB of virtual memory each (``ulimit -v``), and fails unless each run gives its expected result. It runs outside CI and writes its logs and a summary table to ``build/model``.

Message model
-------------

The host issues up to three requests, each a read, a persistence read or a write to one of three pages, on host ID 0 or 1. All three pages map to one set of two ways, and two of them start hot (clean or dirty, four start states). The lookup takes a request in one step and decides hit, pending hit or miss against the directory and the MMT, with any eligible way as the victim, so every replacement policy is covered. DRAM is three in-order channels (host reads on one DRAM ID, writeback reads on another, host and replayed writes in order) plus one fill write per fetch entry, so R and B return in any order across IDs and in order within one. Flash completes each command with good or error status.

Every message is checked against the state of its receiver, and one that the receiver does not expect is an error. Data values are version numbers, one per write, and each frame and flash page carries the version it holds.

.. list-table:: Message model checks
   :header-rows: 1

   * - Check
     - Kind
   * - A read or write reaches DRAM only on a frame that holds its page
     - ownership, assertion at DRAM
   * - The writeback reads a frame before the fill writes it, and a fill never hits a frame with an access in flight
     - ownership, assertion at the fill
   * - No two valid ways hold one page, and every fetch_pending way has its fetch entry
     - ownership, invariant
   * - A host read returns a version no older than the last write taken before it, or a write reported durable
     - data, assertion at host R
   * - A fetch never reads flash older than the last writeback of the page
     - data, assertion at the flash completion
   * - A write never overwrites a newer version in DRAM
     - order, assertion at DRAM
   * - Host reads of one ID complete in acceptance order, SLVERR answers included
     - order, assertion at host R
   * - A persistence read completes only after every earlier write has its DRAM B
     - order, assertion at host R
   * - Every request completes
     - deadlock, Rumur liveness (from every state the idle state stays reachable)

Pipeline model
--------------

The pipeline model has the same set of two ways and three pages, three MMT entries, two park descriptors, parked-data rows for one 32-beat piece, and two epoch counters. Every rule firing is one clock cycle. Host requests are accepted in order into the AR or AW side of the host port, and a write is split into pieces (a 128-beat write is four pieces). In cycle 1 the update slot wins, then a replay, then a retry of a frameless victim choice, then the head of host AR or host AW, chosen freely. Cycles 2 and 3 carry the lookup to its decision, and the DRAM port queues stand for cycles 4 and 5. In each cycle at most one outside event happens (a DRAM R or B, a writeback read, a fill B, or a flash completion), so every order of responses is explored.

The stalls and bypasses are only those of the plan: updates bypassed into cycle 3, host admission only with two free MMT entries and one free park descriptor after reservations, replays and updates admitted at any occupancy, a replay that would be held staying at the head of its list, and no wait at cycle 3. The frame-busy tracker counts held and issued accesses, the posted-write tracker covers writes with B sent and no DRAM B, and the same-ID rule holds a read behind any earlier read of its ID that has no AR yet. The checks are the ownership and order checks of the message model, host B in acceptance order, and a progress invariant. The progress invariant fails when 24 cycles pass with nothing outstanding at DRAM or flash, nothing left to send and requests still open. The small runs also check Rumur liveness.

Power loss model
----------------

The power loss model keeps the lookup of the message model as one atomic step, with the same MMT entries, park lists, victim choice and read holds. Host IDs and read order are left to the message model, so every request here uses one ID and reads may return in any order.

DRAM keeps the frames and the frame table through a power loss, and flash keeps its pages. Each frame holds one version of one page, or is torn when a fill was cut short. The table has one entry (valid and tag) for each way. Everything else is lost: the requests, the directory, the MMT, both engines and every DRAM or flash transfer in flight. The power loss step then rebuilds the directory from the table, as a start with RESTORE = 1 does, and every valid entry becomes a valid, dirty way. We fold the rebuild into the power loss step because the host port stays closed and DRAM does not change until READY. A core reset alone behaves the same in the model.

Each engine runs one operation at a time, and the frame table unit has one table write outstanding. Every DRAM write is an AW step and a B step, and its data lands with the B, so a power loss between the two leaves the old contents. A fill has one more step, in which part of its beats have landed and the frame is torn.

.. list-table:: Steps of the power loss model
   :header-rows: 1

   * - Operation
     - Steps, in order
   * - fill of frame f with page P
     - clearing write AW to f with the flash read command, flash completion and clearing write B in either order, fill AW, part of the beats landed, fill B, record AW, record B, replays, fetch_pending cleared
   * - writeback of dirty page V from f
     - DRAM read-out, flash completion, clearing write AW, clearing write B, which frees f
   * - writeback that fails for good
     - holds f and its table entry until RELEASE, then a clearing write through the writeback engine, whose B frees f
   * - power loss
     - at any step, followed by the rebuild

The host sends up to three requests, each a read, a persistence read or a write to one of three pages, all in one set of two ways. Pages 0 and 1 start hot and recorded in the table, each clean or dirty, and page 2 is in flash only. A dirty start page holds a write that had its DRAM B. The model has four MMT entries and two park descriptors. With three entries the admission check never lets a miss meet the writeback of its own page, because the dirty victim's writeback and the fetch that evicted it hold two entries until the writeback is done. One flash error is allowed, and because retries are not modelled it fails the fetch or writeback for good. A miss may take any eligible way, and the engines start queued operations in any order, which stands for traffic to other sets.

A write counts as durable at its DRAM B, as the Kairouan-PTE interface defines it in section Reads after a reset. That is stronger than the report of a persistence read, which the model checks separately. When software writes RELEASE for a failed writeback, it gives up the page's earlier writes (Kairouan-PTE interface, section Errors), so the model stops checking them from there.

.. list-table:: Power loss model checks
   :header-rows: 1

   * - Check
     - Kind
   * - A read returns a version no older than the last durable write of its page, or than the last write accepted before it since the last power loss
     - data, assertion at host R
   * - A power loss now would rebuild no page in two ways
     - ownership, invariant on the table
   * - A valid table entry's frame holds a whole copy of its page, at least as new as flash
     - data, invariant on the table and frames
   * - A power loss now would find every durable write, in the frame of the page's valid entry or in flash when there is none
     - data, invariant on the table, frames and flash
   * - A persistence read completes only after every earlier write has its DRAM B
     - order, assertion at host R
   * - No two valid ways hold one page, every fetch_pending way has its fetch entry, and DRAM is read or written only on a frame that holds the page
     - ownership, invariant and assertions
   * - Every request completes
     - deadlock, Rumur's stuck-state check

The three table invariants check each state as if the power failed there, so their counterexamples stop one step before the power loss. Run ``power_loss_reads`` switches them off and finds the plan fault below through the power loss step and the directory instead, which shows that the power loss step itself exposes it.

A rule that can fire at any time makes the power stay on from then on, and the workload ends in an idle rule. Any other state with no rule to fire is a deadlock, which Rumur's stuck-state check reports. The model has no cycle without a power loss, so a request that never completes always ends in such a state.

Sizes and results
-----------------

Each run is one model with a few constants changed by ``model/murphi/run_models.sh``. A run named ``_plan`` uses the rules of the plan alone and is expected to find the counterexample that the adopted rule removes. ``make model`` fails if such a run finds nothing.

.. list-table:: Runs of ``make model`` (four threads)
   :header-rows: 1

   * - Run
     - Workload
     - Expected
     - States
     - Seconds
   * - messages
     - any 3 requests, one flash error
     - pass
     - 4,316,238
     - 99
   * - messages_reset
     - core reset between requests
     - persisted write lost
     - 1,494,500
     - 10
   * - messages_error_order
     - SLVERR answered at once
     - same-ID order broken
     - 663
     - 0
   * - messages_wb_inflight
     - invalidation clears wb_inflight
     - fill before writeback read
     - 99,672
     - 0
   * - pipeline
     - any 3 requests, progress invariant
     - pass
     - 736,542
     - 27
   * - pipeline_liveness
     - any 2 requests, liveness
     - pass
     - 26,571
     - 3
   * - case_a
     - case A, adopted rule
     - pass
     - 700
     - 1
   * - case_a_plan
     - case A, plan rules
     - deadlock
     - 1,025
     - 0
   * - case_b
     - case B, six MMT entries, adopted rules
     - pass
     - 2,214
     - 0
   * - case_b_plan
     - case B, plan rules
     - deadlock
     - 2,590
     - 0
   * - case_b_pipeline
     - case B, host-port hold only
     - deadlock
     - 2,177
     - 0
   * - overlap
     - read between write pieces, adopted rule
     - pass
     - 540
     - 0
   * - overlap_plan
     - read between write pieces, plan rules
     - deadlock
     - 749
     - 0
   * - write_head
     - hit write behind parked writes, adopted rule
     - pass
     - 520
     - 0
   * - write_head_plan
     - hit write behind parked writes, plan rules
     - deadlock
     - 609
     - 0
   * - power_loss
     - any 3 requests, one flash error, power loss at any step, proposed rule
     - pass
     - 10,621,788
     - 152
   * - power_loss_plan
     - any 2 requests, plan rules
     - page in two table entries
     - 35,513
     - 1
   * - power_loss_reads
     - as power_loss_plan, table invariants off
     - page in two ways after the rebuild
     - 44,020
     - 0
   * - power_loss_abort
     - three ways, abort clearing write left out
     - page in two table entries
     - 3,151,125
     - 55
   * - power_fill_clear to power_wb_failed
     - any 2 requests, one frame table rule removed each
     - see section Persistence across resets
     - 2,289 to 65,155
     - 0

A run that finds its counterexample stops there, so its state count changes a little from run to run.

The power_loss run takes the longest, about 150 seconds on four threads with 0.6 GB resident, and the messages run about 100 seconds. With four requests or with a second flash error the messages run goes past five minutes, so we keep three requests and one error. The whole of ``make model`` takes about ten minutes.

Decisions
---------

The models had to settle points that the plan leaves open. Each is a rule of the specification.

* Acceptance order is the order of the host port. A read and a later write to the same address are not ordered, so the read can return either version, and the message model checks only that a read is never older than the last write accepted before it.
* A second persistence read enters the lookup only once the first has been passed to the DRAM port at cycle 3 of its lookup (of its replay, if it parked), before the first's DRAM AR. ``s_axi_arready`` stays low until the first has left the host port, which it does only after its writes have drained, so two epoch counters are enough.
* Cycle 1 is given to an update, then a replay, then a frameless retry, then host AR or AW. Only one replay of an MMT entry is in the pipeline at a time, and a replay that fails a cycle-3 check stays at the head of its list and is tried again.
* Every directory write reaches cycle 3 through the bypass, including the fill, fetch_pending and wb_inflight updates from the engines. A lookup that read its set before an engine update must not decide on the old entry.
* In the pipeline model the victim is the lowest eligible way. The message model allows any eligible way.
* Fills win the DRAM W arbiter over host and replayed bursts. Host and replayed bursts keep acceptance order among themselves.
* A fetch that waits for the writeback of its own page fails when that writeback fails for good, as the Kairouan-PTE interface, section Errors, states. Its parked reads get SLVERR and its parked writes are dropped.
* The frame table unit has one table write outstanding, so table writes land in the order in which they are issued. The power loss model relies on this. The writeback's wait for the B of its clearing write (fourth row of the table in the plan) then adds nothing to the table's safety, because the only table write that could record the page in another way is issued after that B anyway. A run with the writeback done at its clearing write's AW found no error.

The counterexamples below led to further rules. Cases A and B were expected from a second reading of the plan. The other five were found by the models.

.. list-table:: Rules adopted from the counterexamples
   :header-rows: 1

   * - Test
     - Rule
   * - murphi_case_a
     - The host port holds a persistence read, and every read behind it, until every piece of each write accepted before it has passed cycle 3.
   * - murphi_overlap
     - The host port holds a read, and every read behind it, while a write to the same page accepted before it has a piece that has not passed cycle 3.
   * - murphi_case_b
     - While a set has a fetch entry without a frame, new host requests to that set are held before cycle 1.
   * - murphi_case_b_pipeline
     - A host request that reaches cycle 3 while its set has a fetch entry without a frame goes back to the host port untouched, ahead of the requests held there.
   * - murphi_write_head
     - A write piece is picked in cycle 1 only when its first beat is at the head of host W.
   * - murphi_error_order
     - An SLVERR answer to a read waits behind every earlier read of its host ID, and holds later reads of that ID until it is sent.
   * - murphi_wb_inflight
     - Invalidating a way after a failed fetch clears valid, dirty and fetch_pending, and leaves wb_inflight to the writeback.

Counterexamples
---------------

Each counterexample becomes a directed test of the same name in the testbench. Unless stated, pages X and Y share a set, Y is hot, X is cold, and requests use host ID 0.

murphi_case_a
   The host writes 128 beats to X, and one cycle later sends a persistence read of X. The arbiter takes piece 1, then the read, then pieces 2 to 4. Piece 1 misses and the read parks behind it. After the fill, piece 1 replays, and the read reaches the head of the list but must wait for the DRAM B of pieces 2 to 4, which park behind it. Nothing moves again. With the rule, the read is looked up after piece 4, parks behind it, and returns OKAY after the DRAM B of all four pieces. The test checks that order and that host B comes before the persistence read's R.

murphi_overlap
   The host writes 64 beats (two pieces) to X and sends a plain read of X between the two pieces, with at least three park descriptors free. Piece 1, the read and piece 2 all park, so host B is sent and the write counts as posted. After the fill, the replayed read overlaps the posted write and waits for the DRAM B of piece 2, which sits behind it in the list. The general pipeline run found the same hang with a 128-beat write whose page was evicted between pieces. With the rule, the read completes after both pieces and returns the new data.

murphi_case_b
   Ways 0 and 1 of a set hold Y and Z. Two reads of Y and Z are in flight with DRAM R delayed, then a read of X misses. Every way is busy, so X parks as a fetch entry without a frame. Reads of Y and Z follow, hit, and are held behind X by the same-ID rule, and the frame-busy tracker counts them, so neither way is released. With the rule, the later reads wait in the host port until X has a frame, and all five reads return in order.

murphi_case_b_pipeline
   This is case B with the MMT nearly empty (six entries in the model), so three host lookups can be in the pipeline at once. The reads of Y and Z are picked in the two cycles after X, so they are already past cycle 1 when X goes frameless at cycle 3. The host-port hold alone does not stop them, and the same deadlock follows. The test sends X, Y and Z on back-to-back cycles while the first reads of Y and Z are delayed at DRAM R.

murphi_write_head
   Three single-piece writes are sent: W1 to X, W2 to X, then W3 to Y, with parked-data rows for one piece and three park descriptors free. W1 parks and its data fills the rows. W2 parks and host W is held at its first beat. W3 hits and is queued at DRAM W, but its data is behind W2's on host W. After the fill, W1's replay is queued behind W3, so the rows are never freed. With the rule, W3 is picked only after W2's data has moved into the rows. In the RTL, with rows for two pieces, the test needs three parked pieces ahead of the hit write.

murphi_error_order
   A read of Y (ID 0) is in flight with DRAM R delayed. A read of X (ID 0) misses and every flash read of X ends in error status until the retries are used up. The parked read of X was answered with SLVERR at once, ahead of the data for Y. The test checks that R for Y comes first, then the SLVERR for X, and that a third ID-0 read of Y, sent after the failure, returns last.

murphi_wb_inflight
   Both ways hold dirty pages. A read of X picks dirty victim V, which gets a writeback entry, and the flash read of X fails for good before the writeback has read the frame. If the invalidation also clears wb_inflight, a second read of X allocates a new fetch that takes the same way, and its fill overwrites V's data before the writeback reads it. The test delays the writeback's DRAM read, injects the flash errors, and checks the flash write data of V.

murphi_reset
   A write to Y completes, a persistence read returns OKAY, and the core is reset. The reset sweep invalidates the directory without writing back dirty pages, so the next read of Y misses and returns the older flash copy. The message model resets only when the block is idle and has no frame table, so its check is expected to fail. The frame table of the plan closes this case, and the power loss model checks it at every step (section Persistence across resets below).

Persistence across resets
-------------------------

The power loss model finds one fault in the rules of the Kairouan-PTE plan, section Persistence across resets. A clean victim leaves the directory when a miss takes its way, but its table entry stays valid until the fetch that took the way starts and clears it. Nothing stops a new fetch of the victim page from starting first and recording the page in another way. A power loss then rebuilds the page in two ways. We propose the following rule, which the plan does not yet contain.

   A clean victim's page counts as a page under writeback until the clearing write of the fetch that took its frame has its B, so a new fetch of that page waits for that B. A fetch that fails before it has started, because the writeback of its own page failed for good, still sends that clearing write, and its way stays out of the victim choice until the write has its B.

The MMT can keep the victim's page in the fetch entry and compare a miss against it as against a writeback entry's page. It can also allocate a writeback entry with nothing to write beside the fetch entry, as it does for a dirty victim. The admission check already reserves that entry, and the compare-and-allocate loop gains no comparator. The model keeps the page in the fetch entry. With the rule, run ``power_loss`` passes. Without it, run ``power_loss_plan`` finds murphi_clean_victim, and run ``power_loss_abort`` (three ways, with only the second sentence of the rule left out) finds murphi_abort_clear. The second sentence matters only with three or more ways, so the two-way runs cannot tell whether it is needed.

murphi_clean_victim
   Ways 0 and 1 hold clean pages A and B, both recorded in the table. A read of X misses and takes way 0, and its fetch waits because the fetch engine is busy. A read of A misses and takes way 1. A's fetch has no writeback to wait for, so it starts first, clears the entry of way 1, fills way 1 and records A there. The table now names A in ways 0 and 1. After a power loss the directory holds A twice, and after a later write to A in way 1 the two copies differ. The test keeps the fetch engine busy with a miss in another set while X and A miss, writes A once its fetch is done, resets the core after that write's B, and checks after the rebuild that a read of A returns the written data.

murphi_abort_clear
   Ways 0, 1 and 2 hold V (dirty), A and B (clean). A read of X takes way 0, and V's writeback starts. A read of V misses, takes way 1 and waits for that writeback. V's flash write fails for good, so the fetch of V fails before it has started, and way 1 is invalidated while its table entry still names A. A read of A takes way 2, and its fetch records A there. A is now in two table entries. The test injects flash errors on every attempt of V's writeback, resets the core after A's fetch is done, and checks after the rebuild that A hits in one way only and returns its latest data.

Each rule of the table in the plan, section Persistence across resets, was removed once, and every removal gives a counterexample. The second row has two parts, which were removed one at a time. Each run keeps the proposed rule and uses two requests.

.. list-table:: Frame table rules removed one at a time
   :header-rows: 1

   * - Run
     - Rule removed
     - Counterexample
   * - power_fill_clear
     - a fill's AW waits for the B of its clearing write
     - X's fill AW goes out while the clearing write of way 0 (clean page A) is still in flight, and part of the beats land. The table still names A in way 0, whose data is now partly X's.
   * - power_fill_record
     - the record write is sent after the fill's B
     - The record write for X goes out with the fill and lands first. The table names X in way 0, which still holds the old page.
   * - power_record_done
     - the fetch is done only after the record write's B
     - A write to cold page X parks, replays after the record AW and has its DRAM B. The record has not landed, so a power loss would find X in flash only and lose the durable write.
   * - power_wb_flash
     - a dirty victim's frame is not filled before its flash completion
     - The frame is freed at V's read-out, and X's fetch clears its entry. V's durable data is now in the page buffer only, and a power loss would return V's older flash copy.
   * - power_wb_clear
     - the writeback clears the entry after its flash completion
     - V's writeback is done at its flash completion without clearing the entry of way 0. A fetch of V that waited for it takes way 1 and records V there before X's fetch clears way 0, so V is in two entries.
   * - power_wb_failed
     - a writeback that fails for good keeps its frame and entry until RELEASE
     - V's flash write fails and way 0 is handed to X's fetch, whose clearing write removes V's entry. V's durable data is then only in a frame that the fill will overwrite.

What the models leave out
-------------------------

* Prefetch (the final revision and DR-05) is not modelled. Its unprobed entries need a third MMT requester in the pipeline model.
* Only one set is modelled, so every request meets the set-wide rules of case B. Requests to other sets are not checked against those rules.
* The pipeline model abstracts beats. A piece moves in one step, parked-data rows are counted in pieces, and data values are checked only in the message model.
* The pipeline model has no flash errors and no reset. The message model allows one flash error and no retries. A retry that then succeeds is only a slower completion, and the plan's three retries are not checked one by one.
* DRAM SLVERR and CRC mismatches are not modelled apart from flash error status.
* Writes are sent on host ID 0 only, because host B is ordered across all IDs.
* The power loss model has one set of two ways, and three ways only in the run that finds murphi_abort_clear. With the whole proposed rule, the three-way model was run by hand with ``--bound 16`` (11,804,163 states in 210 seconds) and found no error. That depth covers the 13 steps of murphi_abort_clear, but the run is not complete and is not part of ``make model``.
* It models no fetch or writeback retries, no CRC mismatch and no DRAM SLVERR, on the data or on a table write. A flash error fails the operation for good.
* It starts only with RESTORE = 1 and folds the rebuild into the power loss step. A start that clears the table, a reset during a clear, and a reset of the APB domain alone are not modelled.
* Host writes land in one step, although the interface leaves a write without its DRAM B free per beat. A flash write lands at its completion, and a power loss during a flash program is left to the flash back end.
* The prefetch of the final revision, with its unprobed entries, is not in the power loss model either.
* The write-head rule and the read holds make host AR wait for host W data. The interface specification must state that the host sends the write data of an accepted write without waiting for read data, or the block can hang with a compliant host.
