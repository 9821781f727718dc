Protocol models
===============

Cache ordering and replay are a main job of Kairouan-PTE, so we model-check them in two Murphi models before the RTL is written. The message model (``model/murphi/pte_messages.m``) treats every unit as a process that exchanges messages, with the lookup as one atomic step. The pipeline model (``model/murphi/pte_pipeline.m``) follows the lookup cycle by cycle, with the directory port, the MMT compare-and-allocate, the park lists, the ordering trackers and the parked-data rows. Both are written from the Kairouan-PTE architecture plan (sections Units and memories, Operation and Final revision) and from the protocol findings DR-01 to DR-07 of the design review of that plan.

``make model`` builds both with Rumur (Debian package ``rumur``), compiles the generated checkers with ``gcc -O2 -mcx16``, runs every variant below on four threads with a limit of five minutes each, and fails unless each run gives its expected result. It runs outside CI and writes its logs and a summary table to ``build/model``.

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

A run that finds its counterexample stops there, so its state count changes a little from run to run.

The messages run takes the longest, about 100 seconds on four threads. With four requests or with a second flash error it runs past five minutes, so we keep three requests and one error.

Decisions
---------

The models had to settle points that the plan leaves open. Each is a rule of the specification.

* Acceptance order is the order of the host port. A read and a later write to the same address are not ordered, so the read can return either version, and the message model checks only that a read is never older than the last write accepted before it.
* A second persistence read is not accepted (``s_axi_arready`` stays low) until the first has completed, so two epoch counters are enough.
* Cycle 1 is given to an update, then a replay, then a frameless retry, then host AR or AW. Only one replay of an MMT entry is in the pipeline at a time, and a replay that fails a cycle-3 check stays at the head of its list and is tried again.
* Every directory write reaches cycle 3 through the bypass, including the fill, fetch_pending and wb_inflight updates from the engines. A lookup that read its set before an engine update must not decide on the old entry.
* In the pipeline model the victim is the lowest eligible way. The message model allows any eligible way.
* Fills win the DRAM W arbiter over host and replayed bursts. Host and replayed bursts keep acceptance order among themselves.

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
   This one is recorded and left open. A write to Y completes, a persistence read returns OKAY, and the core is reset. The reset sweep invalidates the directory without writing back dirty pages, so the next read of Y misses and returns the older flash copy. The design does not prevent this. The model resets only when the block is idle, and the check is expected to fail.

What the models leave out
-------------------------

* Prefetch (the final revision and DR-05) is not modelled. Its unprobed entries need a third MMT requester in the pipeline model.
* Only one set is modelled, so every request meets the set-wide rules of case B. Requests to other sets are not checked against those rules.
* The pipeline model abstracts beats. A piece moves in one step, parked-data rows are counted in pieces, and data values are checked only in the message model.
* The pipeline model has no flash errors and no reset. The message model allows one flash error and no retries. A retry that then succeeds is only a slower completion, and the plan's three retries are not checked one by one.
* DRAM SLVERR and CRC mismatches are not modelled apart from flash error status.
* Writes are sent on host ID 0 only, because host B is ordered across all IDs.
* The write-head rule and the read holds make host AR wait for host W data. The interface specification must state that the host sends the write data of an accepted write without waiting for read data, or the block can hang with a compliant host.
