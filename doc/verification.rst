Kairouan-PTE verification
=========================

The top-level testbench ``pte_tb`` checks the block at its ports, against the Kairouan-PTE interface and nothing else. It was written from the interface, the plan and the design review without reading the RTL, so that it checks the RTL independently. The block stands once as ``dut`` with its default parameters. The bench uses no DPI, writes no files and never looks inside ``dut``.

Bench
-----

Around ``dut`` sit a host AXI master, a DRAM AXI slave, a flash back end, an APB master and a scoreboard. The scoreboard watches every port and asks the reference model, the package ``pte_model``, what each response may be.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``model/pte_model.sv``
     - reference model: register map, burst rule, DRAM address and frame table address, CRC-32C, flash page contents, the image of the region with the writes still open on each 32-byte beat, the image saved at a core reset for a rebuild, persistence epochs
   * - ``tb/pte_tb_pkg.sv``
     - bench state shared by the modules: knobs, stimulus queues, flash fault plans, the random generator, error reporting
   * - ``tb/pte_host_master.sv``
     - host AXI master: several IDs, bursts of 1 to 128 beats, strobes, persistence reads, an AW and an AR presented in the same cycle on request, R and B back-pressure
   * - ``tb/pte_dram_slave.sv``
     - DRAM slave: memory image kept across both resets, as protected DRAM keeps it, IDs 0 to 3, latency, back-pressure on every channel, R beats interleaved across IDs, B and R out of order across IDs, SLVERR on a chosen B or R beat (or the one after a given number of bursts) and on chosen frame table beats (their R beat, or a write burst that covers them), the B of fills or of frame table writes held on request, and on request a write burst that lands only when its B is sent, so that a reset before the B loses it whole
   * - ``tb/pte_flash_backend.sv``
     - flash back end: page image with its stored CRC-32C, kept across both resets, latency, 128 read beats and then a completion, write commands with 128 data beats, a page written only when its good completion is taken, error status, corrupted stored CRC or data
   * - ``tb/pte_scoreboard.sv``
     - port checks, listed below
   * - ``tb/pte_tb.sv``, ``tb/pte_tb_tests.svh``
     - clocks, resets, APB master, helpers and the tests
   * - ``tb/pte_tb_directed.svh``
     - directed tests, each aimed at one behaviour that the broader tests missed, the tests of review cases R2-1 and R2-4 to R2-6 and the order of frame table writes
   * - ``tb/pte_tb_power.svh``
     - power loss and resets at each step of a fill, a writeback, a rebuild and a held frame, with a watcher that starts a reset on a handshake at the DRAM or flash port, and the tests of review cases R3-3, R3-4, R3-6 and R3-16
   * - ``tb/runs.txt``, ``tb/run_bench.sh``
     - the list of runs with their plusargs, and the script that builds the bench and runs them
   * - ``tb/open_runs.txt``
     - runs of open review cases, which fail on this revision and stay out of the sign-off runs; empty at present

``clk`` runs at the period given by ``+period_ns`` and ``apb_pclk`` at 10 ns, with a phase offset that follows the run's name and seed. Every bench module is reset by ``rst_n``, as the controller around the block must be. The random generator is the bench's own, so a run repeats exactly for a given seed.

The model
~~~~~~~~~

The model keeps, for every 32-byte beat of the region that has been touched, a base value and the list of writes still open on it, in acceptance order. A beat never written reads as its flash page. A read beat is accepted when it equals the base with every write that must be seen applied, followed by any prefix of the writes that may be seen. A write must be seen when its host B came before the read's AR handshake, and may be seen when it was accepted before the beat returned. This is the interface's rule that the outcome is free, per beat, between a read and a write whose B has not been sent. Where two misses meet on one page, a test marks its reads as exact, and then every write accepted in an earlier cycle must be seen. A write is folded into the base once its B has been sent, it has its DRAM B and no open read was accepted before that B.

A core reset empties the image and saves it. When software then clears the frame table, every page reads as its flash copy. When software rebuilds from the table (INIT.RESTORE), the model takes the saved image back (``model_restore``): on each beat, every write that had its DRAM B before the reset is applied, and every write that had not may be present or absent. At the same point the bench reads the frame table out of the DRAM slave's memory and gives it to the scoreboard, which then knows which frame holds which page. Writes dropped by a failed fetch, writes to a page held by a failed writeback and writes that fail the burst check never enter the image. A write piece that gets DRAM SLVERR is not stored by the DRAM slave and is lost in the model too. A test that releases a failed page, or that lets a fetch fail, returns that page to its flash copy.

A persistence read closes an epoch, made of the writes accepted after the previous persistence read (a write in the same cycle as the read belongs to the next epoch). It must return SLVERR on every beat when a write of its epoch got DRAM SLVERR or was dropped.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - checks
   * - host R
     - data against the model, RRESP (OKAY, SLVERR with zero data, SLVERR on the beat that DRAM marked, SLVERR on a persistence read whose epoch failed), reads of one ID in acceptance order, no interleaving of bursts, RLAST on the last beat, a persistence read completes only after every write accepted before it has its DRAM B, and persistence reads complete in acceptance order
   * - host B
     - acceptance order, BID, BRESP (SLVERR for the burst check and for a held page, OKAY otherwise, also for writes that fail later), not before the write's last W beat
   * - DRAM AR, AW, W
     - INCR, size 5, at most 128 beats, inside one frame of the 8 MiB above DRAM_BASE or one quarter of the frame table, IDs as specified, WLAST on the last beat, a host read keeps its length, a host write keeps its length up to 32 beats and goes in pieces of at most 32 beats above that
   * - frame table (DRAM ID 3)
     - before READY only: 128-beat clearing bursts of zeros with every strobe, in quarter order, each after the B of the one before and a burst answered SLVERR once more, or reads one at a time, each from the first table beat not yet read without SLVERR to the end of its quarter; after READY only one-beat entry writes with the strobes of exactly one 8-byte entry and its unused bits zero; a fill only once its frame's entry has been cleared (B received), by a clearing write that came after the last record of the entry and after any clearing write of it that got SLVERR; host reads and writes, replays included, only to a frame whose entry names their page; an entry names a page only after that page's fill has its DRAM B, and never a page that another entry of the set names; the entry of a frame under writeback is cleared only after the writeback's good flash completion or a RELEASE, and the frame is not filled before; FETCH_COUNT counts a fetch at the B of its recording write and WRITEBACK_COUNT a writeback at the B of its clearing write
   * - DRAM, against the frames
     - a fill is one frame of a page whose flash read completed with good status and CRC, and carries that page's data; host reads and writes reach only a frame that holds their page after its fill has its DRAM B; a writeback read never meets a host write in flight on its frame; a fill never meets an access in flight on its frame; a host read is never issued before the DRAM B of a posted write to its page; a write never reaches DRAM ahead of an older write to the same beats; DRAM W beats equal the host's data and strobes
   * - flash
     - at most one read and one write command open, write data only after its command is accepted, 128 beats with the last marked, the write's CRC matches its data, its data equals the frame that was read out, which must equal the model's image, and a page is never fetched while its writeback is open
   * - reset
     - every ready and valid output of the host, DRAM and flash ports is low at each clock edge while ``rst_n`` is low, and ``apb_pready``, ``apb_pslverr`` and ``irq`` while ``apb_presetn`` is low; the host port is not ready before the 259th edge after ``rst_n`` rises (two synchronizer stages, 256 sweep cycles and the output register), STATUS.READY reads 0 for the first 256 cycles, and no APB access completes before the fourth ``apb_pclk`` edge after ``apb_presetn`` rises
   * - every channel
     - a valid output holds its payload until it is taken
   * - APB
     - PSLVERR as specified, APB registers answer without wait states, register values checked by the tests
   * - counters
     - at the end of most tests, FETCH_COUNT, WRITEBACK_COUNT, CRC_ERROR_COUNT, FLASH_ERROR_COUNT, DRAM_ERROR_COUNT and IRQ_STATUS bits 2 to 4 equal what the ports showed since the last core reset, and STATUS shows no MMT entry in use

A watchdog ends a run with BENCH FAIL when host traffic is open and nothing moves for 30,000 cycles, or when the run passes 400,000 cycles. A run stops after eight errors. Its last line is BENCH PASS only when no check failed.

Runs
----

Each line of ``tb/runs.txt`` is one run. A run names one test or several, separated by commas, and each test starts with both resets and the software start of the Kairouan-PTE interface, section Start-up and the frame table, with a clear (``start_block``). Five runs also carry the directed tests of their area, which the bench adds behind the run's own test so that the list of sign-off runs keeps its names (``with_directed`` in ``tb/pte_tb_directed.svh``). A run that names several tests takes the directed tests of each of them, so the final revision's runs that chain its prefetch tests behind ``misses`` and ``ordering`` carry those runs' directed tests too. An earlier version of the expansion matched only a run of one name, so in the final revision's bench of route-final-3 those two chained runs left out six directed tests. The three protocol-case runs name the tests of review cases R2-4 to R2-6, R3-5 and R3-7 and ``failed_writeback_queue`` in their own lists. A directed test can be run alone by its name, for example ``+test=slot_reuse``. The cycles are those of the RTL with the frame table (commit a754dd7). Its runs were made with an ``-O0`` build of the same bench in a scratch folder, because the ``-Os`` build of ``tb/run_bench.sh`` was killed in the compiler (cc1plus, after 55 minutes on the shared machine) and was started again. The seconds are therefore still those of the revision before the frame table, for the RTL build with Verilator 5.046 and ``+period_ns=1``, taken from the unmutated runs of the sign-off mutants check. The runs now take about 11% more cycles in all, most of it in ``resets``.

.. list-table::
   :header-rows: 1

   * - run
     - covers
     - findings and cases
     - cycles
     - seconds
   * - ``+test=workload``
     - sustained hits of 8 to 128 beats on host R and W at once with a DRAM that never stalls, measured over 8,000 cycles of steady traffic; uncontended hit latency; prints both figures and fails below 990 beats per 1,000 cycles or above 6 cycles
     - DR-11
     - 21,400
     - 0.6
   * - ``+test=misses``
     - cold misses and hits with MISS_COUNT, HIT_COUNT and FETCH_COUNT, two misses to one page in one cycle and in consecutive cycles, a write followed by a read of a pending page, writes that arrive while parked writes of their page replay, twelve misses to one set in flight together, dirty victims with WRITEBACK_COUNT, a dirty page requested again while its writeback is open; then the directed tests ``page_bits``, ``alternate_misses`` and ``writeback_positions`` (see Mutants)
     - DR-01, DR-02, DR-03
     - 203,600
     - 4.9
   * - ``+test=ordering``
     - same-ID reads behind a parked read, behind a persistence read and behind a read over a posted write, forty posted writes with DRAM B held (the posted-write tracker fills) followed by reads and a persistence read of them, read after posted write with strobes, a persistence read and a write accepted in one cycle (the read must complete while the write's fetch is stalled), a persistence read after a 128-beat write to a cold page, persistence reads of several IDs; then the directed tests ``slot_reuse``, ``persistence_parked`` and ``parked_read_after_write``
     - DR-02, DR-04, DR-06
     - 21,600
     - 0.6
   * - ``+test=errors``
     - stored CRC mismatch and corrupted data then success, flash error status, DRAM SLVERR on a read beat, on a posted write (closing persistence read SLVERR) and on a fill, exhausted fetch (parked reads SLVERR, parked writes dropped, closing persistence read SLVERR, a later request fetches again), exhausted writeback (SLVERR until RELEASE, FAILED_PAGE, STATUS), DRAM SLVERR on a writeback read, DRAM SLVERR on a host read beat and a writeback read beat in neighbouring cycles, two failed writebacks held at once and released oldest first, IRQ_STATUS, IRQ_ENABLE, ``irq`` and the error counters; then the directed tests ``dram_error_pair``, ``request_after_failed_fetch``, ``writeback_retry_alone`` and ``request_during_failing_writeback``
     - DR-06, DR-07
     - 247,200
     - 5.5 (estimate)
   * - ``+test=tables``
     - MMT full at 11 entries in STATUS (16 less the admission reserve of 5), park list full, parked data full (each with the flash stalled, then released), parked data full on a page whose fetch fails, AWLEN 127 to a pending page, 48 dirty pages of six sets evicted together with slow flash writes, a writeback read held behind host reads at a stalled DRAM AR, every way of a set busy with reads or with writes in flight followed by a miss and same-ID hits; then the directed test ``frameless_positions``
     - DR-01, DR-03
     - 223,400
     - 5.8 (estimate)
   * - ``+test=resets +verilator+rand+reset+2 +verilator+seed+11``
     - both resets at 40 ns from a random start state, the core reset alone in mid-traffic at eight phases of the clock and once for 300 ns, an access in the first cycle after each reset, PSLVERR during a core reset, the APB reset alone in mid-traffic, an APB access started during the APB reset, both resets overlapping in four orders, and each reset swept across an APB-to-core register transfer (core reset in 0.9 ns steps, APB reset in 1.9 ns steps); then the directed tests ``r2_1_persist_across_reset`` and ``table_write_order`` and the power-loss tests
     - DR-10, murphi_reset, R2-1
     - 93,700
     - 2.5 (estimate)
   * - ``+test=apb,r3_3_clear_errors,r3_4_rebuild_errors,r3_6_entry_clear_retry,r3_16_base_after_init``
     - every register's reset value, read and write masks before INIT, read-only writes ignored, PSLVERR on unmapped addresses, W1C, back-to-back accesses, a DRAM_BASE write after INIT ignored, ``irq`` against IRQ_ENABLE, PSLVERR and ``irq`` during a core reset, IRQ_ENABLE and ``irq`` in an APB reset; then the tests of review cases R3-3, R3-4, R3-6 and R3-16 (see Review cases R3-3 to R3-16)
     - R3-3, R3-4, R3-6, R3-16
     - 67,900
     - 5.2 at ``-O0`` (0.8 for ``apb`` alone)
   * - ``+test=random +seed=1 +verilator+rand+reset+2 +verilator+seed+5``
     - 450 random requests over 30 pages, three sets overflowing their ways, 4% outside the burst rule, 8% persistence reads, random latency and back-pressure everywhere, from a random start state
     - DR-01, DR-02, DR-04
     - 62,500
     - 1.8
   * - ``+test=random +seed=2 +verilator+rand+reset+2 +verilator+seed+6``
     - as above over four crowded pages with mostly long bursts
     - DR-02, DR-04
     - 28,100
     - 1.2
   * - ``+test=murphi_case_a,murphi_overlap,murphi_write_head,close_window_writes,r2_5_base_across_resets,r3_7_repeated_release``
     - persistence read of a cold page one cycle after a 128-beat write to it; a read sent between the pieces of a write to a cold page; three parked pieces ahead of a hit write; a write to a page sent at 8 delays after the recording write of its fetch, across the close of its MMT entry, with the entry at each position from 0 to 8 (see Mutants); the tests of review cases R2-5 and R3-7 (see below)
     - DR-02, DR-03, protocol cases, R2-5, R3-7
     - 155,800
     - 13.4 (``-O0`` build)
   * - ``+test=murphi_case_b,murphi_case_b_pipeline,park_list_threshold,r2_4_retry_at_full_table,r3_5_recording_write_error``
     - eight ID-0 reads in flight on the eight ways of a set, a miss to the set, then eight ID-0 hits, sent after the miss has gone frameless and on the cycles right behind it, once more with writes to the set behind the hits; reads of their own IDs parked one at a time on a page whose flash data is held, where the host port must stop at 62 of the 64 park descriptors; the tests of review cases R2-4 and R3-5 (see below)
     - DR-01, DR-04, protocol cases, R2-4, R3-5
     - 53,200
     - 4.6 (``-O0`` build)
   * - ``+test=murphi_error_order,murphi_wb_inflight,fill_clear_error,failed_writeback_queue,r2_6_fetch_behind_failed_writeback``
     - an exhausted fetch answered behind an earlier read of its ID; a failed fetch whose dirty victim has not been read out; DRAM SLVERR on the clearing write of a fill, into an empty way and over a clean victim, which must fail the attempt so that the page is read from flash twice and the entry cleared again before the fill; five failed writebacks held at once (see Mutants); the test of review case R2-6 (see below)
     - DR-06, DR-07, protocol cases, R2-6
     - 65,500
     - 5.4 (``-O0`` build)

The twelve runs take about 23 seconds together, one run at a time, as timed in the sign-off mutants check on a loaded machine, before the frame table. With the frame table RTL and the power-loss tests behind ``resets`` they take 1.14 million cycles, of which the power-loss tests are 175,000. One pass of all twelve took 41.1 seconds on a scratch build whose bench initial block was compiled without optimization, on a machine at a load of about 9.5, with 11.7 seconds in ``resets``. That is above the 40 seconds that the runs must stay under, so the sign-off bench check must time them before this lands. The sign-off bench check has not timed them yet. At the earlier rate of the sign-off check (850,000 cycles in 19.9 seconds) the twelve runs would take about 27 seconds. With the tests of review cases R2-4 to R2-6, R3-5 and R3-7 and ``failed_writeback_queue`` in the protocol-case runs, the twelve runs take 977,000 cycles, of which those six tests take 96,000. One pass, one run at a time, took 78.7 seconds on an ``-O0`` build in a scratch folder at a load of about 12.7, with 22.9 seconds in ``resets``. Every run passed. The ``-Os`` build of ``tb/run_bench.sh`` was killed in the compiler once more (cc1plus on ``Vpte_tb___024root__0.cpp``, after about 57 minutes), so the runs have no ``-Os`` time from it on this revision. The sign-off bench check (``signoff run signoff/pte.toml --only lock,design,bench``) built its own bench on commit 5cfd28f and passed all twelve runs in 11.8 seconds of simulation together.

The three tests added for the mutants of the 16-entry draw (``close_window_writes``, ``park_list_threshold`` and ``fill_clear_error``) add 109,000, 3,500 and 5,800 cycles to the last three runs. The sign-off bench check passed all twelve runs with the first version of ``close_window_writes`` (10,000 cycles, the entry only at position 0), and the binary it built ran the twelve one after another in 13.2 seconds on a machine at a load of about 15. The seconds of the last two rows are from that pass. The present version passed on a scratch build of the same bench and has not been timed by the sign-off bench check, so its row is estimated at the same rate.

Every high and medium finding of the design review has a run. DR-05 belongs to the final revision with prefetch, which this bench does not cover yet. DR-08, DR-09 and DR-12 are physical design findings.

The protocol-model counterexamples are tests of the same name. For ``murphi_wb_inflight`` the RTL holds the failed fetch until its victim has been read out, so a second fetch of the page cannot overtake the writeback, and the test then checks the victim's flash write and data. The case ``murphi_reset`` is the loss of a persisted write across a core reset. The model expects that loss (every page reads its flash copy after a reset), and the ``resets`` run reads written pages after each core reset.

Mutants
-------

The sign-off mutants check plants one single-bit fault at a time in the RTL and counts it caught when a run fails or hangs (``signoff run signoff/pte.toml -j 8 --only mutants``). The first draw left survivors that the broad tests could not reach, so we added the directed tests below. Most of them sweep a position or a timing instead of aiming at one bit, because a fault in one MMT entry or one access slot only shows when that entry or slot is in use.

.. list-table::
   :header-rows: 1

   * - directed test
     - run
     - what it does
   * - ``page_bits``
     - ``misses``
     - pages with each page-number bit set in turn and with all of them set, written, evicted to flash and fetched again
   * - ``alternate_misses``
     - ``misses``
     - misses from host AW and host AR in alternate cycles, so that new MMT entries are written in consecutive cycles, with the flash stalled
   * - ``writeback_positions``
     - ``misses``
     - a write miss to a set of dirty pages after 0 to 10 other misses, so that the fetch and writeback entries of the eviction take each position from 0 to 11, the last pair at the admission limit (the host port admits no miss while more than 10 entries are in use, so positions 12 to 15 never hold a host miss's entries)
   * - ``slot_reuse``
     - ``ordering``
     - posted writes to cold pages with their DRAM B held fill the access slots straight after a reset, then every page is read twice
   * - ``persistence_parked``
     - ``ordering``
     - a plain read and then a persistence read parked on two fetches, with a persistence hit behind them that must complete last
   * - ``parked_read_after_write``
     - ``ordering``
     - a read parked after the host B of a parked write to the same beats, with that write's DRAM B held after the fill
   * - ``dram_error_pair``
     - ``errors``
     - DRAM SLVERR on the last beat of a writeback read and on the host read beat right behind it, both counted in DRAM_ERROR_COUNT
   * - ``request_after_failed_fetch``
     - ``errors``
     - a write and a read to a page while its exhausted fetch still answers sixteen parked reads, after 0 to 7 other misses, which must start a new fetch and keep the write (the host port takes the sixteen reads only while at most 8 entries are in use, so the failed entry reaches positions 0 to 7)
   * - ``writeback_retry_alone``
     - ``errors``
     - a dirty victim whose flash write fails twice, so that it is resent right behind its own resend while no fetch waits for the flash
   * - ``failed_writeback_queue``
     - ``murphi_error_order``
     - five failed writebacks held at once, each shown once in FAILED_PAGE and released in turn; each also holds the fetch that chose its frame, so the five take 10 of the 16 MMT entries, and the host port admits no sixth miss
   * - ``frameless_positions``
     - ``tables``
     - a miss without a frame behind eight write misses to its set, which lands at position 8 and takes the table to its admission limit; with 16 entries the host port takes no such miss behind more than 8 entries, and ``murphi_case_b`` puts one at position 0 with the ways busy instead
   * - ``request_during_failing_writeback``
     - ``errors``
     - a read and a write to a dirty victim while its writeback retries and then fails for good, once with a frame for the new fetch and once without, added for coverage (see Coverage)
   * - ``r2_1_persist_across_reset``
     - ``resets``
     - the test of review case R2-1 (see Review case R2-1)
   * - ``table_write_order``
     - ``resets``
     - a miss with the DRAM B of frame table writes held, first the write that clears the frame's entry and then the one that records the page, so that a fill or a replay that does not wait for them reaches DRAM early

The draw follows the RTL text, so the draws below moved as the RTL changed between runs. The bar is 26 of 30 over all modules and 14 of 20 in control logic. A mutant that the proof could not settle counts as a survivor, and in some runs the proof of the two directory mutants noted below did not finish.

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - all modules
     - control logic
   * - default draw
     - before the directed tests
     - 23 of 30 (1 equivalent)
     - 19 of 20 (1 equivalent)
   * - default draw
     - with the first five directed tests
     - 26 of 30 (1 equivalent)
     - 19 of 20 (1 equivalent)
   * - ``--seed 2``
     - with the first five directed tests
     - 22 of 30 (2 equivalent)
     - 19 of 20 (1 equivalent)
   * - default draw, later RTL
     - with nine directed tests
     - 27 of 30
     - 18 of 20
   * - ``--seed 2``, later RTL
     - ten directed tests
     - 23 of 30 (2 equivalent)
     - 19 of 20 (1 equivalent)
   * - ``--seed 2``, later RTL
     - ten directed tests, two of them sharpened
     - 25 of 30 (2 equivalent)
     - 19 of 20 (1 equivalent)
   * - ``--seed 2``, later RTL
     - all eleven directed tests
     - 26 of 30 (2 equivalent)
     - 19 of 20 (1 equivalent)
   * - default draw, later RTL
     - all eleven directed tests
     - 27 of 30
     - 18 of 20
   * - default draw, later RTL
     - with the coverage tests added
     - 27 of 30
     - 18 of 20

Every draw above was made with a 32-entry MMT.

With 16 entries and the frame table, the default draw caught 23 of 30 over all modules and 18 of 20 in control logic. Two of the seven survivors, the RELEASE of a failed entry and ``wait_failed``, sit in logic whose directed tests are listed misses (``failed_writeback_queue`` and ``r2_6_fetch_behind_failed_writeback``). For the other five we read the change from the check's report, applied it by hand to a scratch copy of the RTL under ``build/``, selectable at run time, and ran the new test on that copy and on the design. The report does not say which entry's compare the AW set hold mutant hits. The check's mutated netlist shows that it is entry 8, which no test put a closing fetch entry in, so the test now places the entry at every position from 0 to 8.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - mutant
     - test (run)
     - result
   * - ``pte_mmt.sv``, the set compare of entry 8 in ``aw_set_held`` stuck at 0, so the host port does not hold a write for the set of entry 8
     - ``close_window_writes`` (``murphi_case_a`` line)
     - Passes on the design. On the copy, at position 8, the write sent 8 cycles after the recording write's B parks on the closing entry and is lost (``DRAM read for host read addr 0004e2f000 issued before the DRAM B of posted write seq 135``, then ``host R ID 3 addr 0004e2f000 beat 2: data 0392a844..., expected 139129a1...``), and at the next delay the assertion ``pending_has_entry`` of ``pte_lookup`` stops the run. The first version of the test, with the entry always at position 0, failed the same way on a copy with the compare stuck for every entry but passed the check's own mutant.
   * - ``pte_fetch_engine.sv``, ``cleared_q`` held at 1 in every cycle without a table write done, so a failed clearing write no longer fails the fetch attempt
     - ``fill_clear_error`` (``murphi_error_order`` line), and the scoreboard's rule that a fill follows a good clearing write of its entry
     - Passes on the design. On the copy both rounds fail, first at the scoreboard (``DRAM fill of frame 720 with no good clearing write of its table entry since the last record or failed clear``), then in the test (``page 0001e5a read 1 times from flash after a failed clearing write, expected 2``). The check's own mutant fails the same way in its run.
   * - ``pte_host_if.sv``, the descriptor margin of ``ar_descriptors_needed`` 3 turned into 1
     - ``park_list_threshold`` (``murphi_case_b`` line)
     - Passes on the design, with 62 reads parked. On the copy: ``host port took 64 reads parked on one page, expected 62 of the 64 descriptors``. The check's own mutant fails the same way in its run.
   * - ``pte_directory.sv``, ``way_valid[6]`` held at 0 in every cycle without a directory read
     - none, equivalent
     - All twelve sign-off runs pass on the copy (with the first version of ``close_window_writes``), as the argument below expects.
   * - ``pte_mmt.sv``, ``e_valid[1]`` stuck at 1 in ``close_direct_vector``
     - none, equivalent
     - All twelve sign-off runs pass on the copy (with the first version of ``close_window_writes``), as the argument below expects.

The way-valid mutant cannot change an output. ``way_valid`` is read only at cycle 3, by a host request or a frameless retry, and each of them read the directory in cycle 1, so the register was loaded in the cycle before and holds the value just read. The mutant only clears the register in the cycles after, when nothing reads it. The close mutant cannot change an output either. ``e_closing`` of an entry is set only while the entry is a valid fetch entry, a new entry starts with it clear, and the two paths that free a fetch entry (the closing directory update and the direct close) clear it in the same cycle. A writeback entry never closes. ``e_closing[1]`` therefore implies ``e_valid[1]``, and forcing the valid term to 1 in that AND changes nothing. The proof of the check did not settle either within its time, so both stay survivors of the draw.

With the three tests, ``signoff run signoff/pte.toml -j 4 --only lock,design,mutants`` gives::

   PASS all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   PASS control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The survivors left are the two equivalent mutants above, the RELEASE of a failed entry and ``wait_failed`` over all modules, and ``read_q`` in the way tag and ``cpl_head_taken`` in control logic. That run did not repeat the bench check. Its own unmutated runs, on the netlist it mutates, passed all twelve in 17.0 seconds together, 2.3 of them in the ``murphi_case_a`` line. The bench check of the run before it passed 16 of 16 items with the first version of ``close_window_writes``.

These survivors have no test, for the reasons given.

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - ``pte_mmt.sv``, ``e_valid[1]`` stuck at 1 in ``close_direct_vector``
     - No input reaches it (see the table above).
   * - ``pte_flash_if.sv``, ``cpl_head_taken`` inverted
     - Each engine is ready for its completion from its command on, so the completion still goes to it once. The head is then freed one cycle late, which only shows as ``fl_cpl_ready`` low for a cycle when two completions meet, and the interface does not bound that back-pressure.
   * - ``pte_directory.sv``, ``way_valid[6]`` and ``read_q`` in the way tag
     - Proved equivalent in the first runs. In a run where the proof does not finish in time they count as survivors. The way-valid mutant of the 16-entry draw is argued above.
   * - ``pte_mmt.sv``, bit 2 of ``alloc_wb_link`` lost in the write of one entry's ``e_link`` (seed 2)
     - As we read it, the fault sits in one entry's write port, and it shows only when that entry is the writeback entry of an eviction whose fetch entry has bit 2 set in its index. ``writeback_positions`` puts the pair at positions 0 to 11 (0 to 23 when the MMT had 32 entries), and the host port admits no more while the MMT is that full, so the entry it needs is not reached.
   * - ``pte_mmt.sv``, a constant bit of ``e_close_timer`` at allocation (seed 2)
     - An entry then closes a cycle sooner. This only matters for a request that reaches cycle 3 in exactly that cycle, and no test hits that cycle yet.
   * - ``pte_order.sv``, ``slot_write`` dropped from ``overlap_frame_hit`` (seed 2, control)
     - With this fault the replayed read of ``parked_read_after_write`` still waited for the replayed write's DRAM B, so another rule holds it there. We found no case in which only this check holds a read.
   * - ``pte_order.sv``, bit 11 of ``slot_write`` never written (seed 2)
     - The bit has no reset. It shows only when it starts at 0 and slot 11 then holds a posted write with a read of its page behind it. Most sign-off runs start from all ones, where the slot only looks like a write and delays a read.
   * - ``pte_flash_if.sv``, bit 123 of ``rd_skid_q`` (seed 2)
     - The fetch engine takes flash read data in every cycle of a page, so the read skid buffer never fills.

The final revision's draw
~~~~~~~~~~~~~~~~~~~~~~~~~

The final revision's mutants check draws from the patched RTL under ``build/prefetch/rtl``. In the whole run of route-final-3 it caught 25 of 30 over all modules (83.3%, under the bar) and 17 of 20 in control logic. The five survivors over all modules were the way-valid and close mutants (the same two as in the base's draw, argued above), bit 10 of the access slots' valid vector forced in the read-done clear of ``pte_order``, ``e_has_frame`` of entry 8 inverted when a probe writes it, and the RELEASE of a failed writeback in entry 15.

The slot mutant was left by the bench, not by the RTL. The final revision's runs chain its prefetch tests behind ``misses`` and ``ordering``, and the expansion of a run into its directed tests then matched no name, so ``slot_reuse`` and five other directed tests were not run there. With each test of a chain expanded, ``slot_reuse`` catches the mutant: after the first read completes, slot 10 stays valid with the posted write it last held, and the later read of that page waits for it until the watchdog ends the run (``no progress for 30000 cycles: 1 reads and 0 writes open``, run ``ordering,prefetch_merge,dr05_evicted_before_probe,dr05_hit_never_parks``).

The other two sit in MMT entries that the allocation rules never give that role, as we read the RTL:

* ``e_wb_failed`` of entry 15 matters only when entry 15 holds a writeback. The lookup's fetch entry takes the lowest free entry and its writeback entry the lowest or the second lowest (``first_free_vector``, ``second_free_vector`` in ``pte_mmt``), and the host port admits no miss while more than 10 entries are in use, so a writeback entry stays at entry 11 or below. The prefetch entries take the highest free entry, and only while the admission count shows 8 free. The base's draw has the same mutant (the RELEASE of a failed entry above), and in the base no entry above 11 is ever allocated.
* ``probe_vector`` of an entry needs ``e_unprobed``, which only a prefetch entry has. A prefetch entry takes the highest free entry, so entry 8 holds one only when entries 9 to 15 are all in use at the moment the prefetch is admitted with 8 free in the count. No test reaches that, and we found no sequence of requests that does.

We first wrote two directed tests on a wrong reading of the MMT, that its free entries are handed out in the order they were freed: sixteen rounds of an exhausted writeback, meant to put the failed writeback in every entry, and a stream of 18 prefetched pages, meant to put a prefetch entry in every entry, with a check that each set keeps 8 usable ways. Both passed on the design, and a mutants check with them (``signoff run signoff/pte_prefetch.toml -j 7 --only lock,design,bench,mutants``, on the bench that also expands chained runs) caught 26 of 30 over all modules and 17 of 20 in control logic, with the same two mutants left. Since allocation takes the lowest free entries, both tests only repeated at entries 0 and 1 and at entry 15 what other tests already do, and they were taken out. The whole run of route-final-4 was made on the bench without them (see runs/route-final-4.rst).

Coverage
--------

The sign-off coverage check builds the bench with Verilator line coverage, runs the twelve sign-off runs and adds them up. It counts every line of the RTL and both arms of every branch, with each module counted once whatever its number of instances. It leaves out constant functions by itself. A plain Verilator report counts them, which is why ``pte_crc32c`` looks low there (its fold and shift matrices come from constant functions) while the check finds it complete. The bar is 90% of lines and 90% of branches.

.. list-table:: Coverage of the sign-off runs
   :header-rows: 1

   * - bench
     - lines
     - branches
   * - before the coverage work
     - 98.34% (1478 of 1503)
     - 97.95% (668 of 682)
   * - with the new stimulus
     - 98.80% (1485 of 1503)
     - 98.68% (673 of 682)
   * - with the new stimulus and the exclusions below
     - 99.73% (1480 of 1484)
     - 99.70% (670 of 672)

The last row is what ``signoff run signoff/pte.toml --only coverage --out build/cov/signoff -j 4`` reports. With the 16-entry MMT, ``signoff run signoff/pte.toml --only lock,design,bench,coverage`` gives the same 99.73% of lines (1480 of 1484) and 99.70% of branches (670 of 672), with the same four lines and two branches of the engines' ``read_inflight_q`` left, and the bench passes 16 of 16 items in 10.1 s of simulation. The lock check did not apply there, since that run had no locked limits beside it. The first two rows come from the same command with the exclusions taken out of the configuration, the first on the bench before these changes. The check writes every point it did not reach to ``coverage/uncovered.txt`` in its output folder. It gives no figures per module, so the tables here list the points instead.

We reached the missing points with more stimulus in the existing runs, without adding a run.

.. list-table::
   :header-rows: 1

   * - stimulus
     - run
     - point reached
   * - two core-register accesses back to back, with no idle cycle between them (``apb_back_to_back`` in ``tb/pte_tb.sv``)
     - ``apb``
     - ``pte_apb_regs``, a core access that waits for the acknowledge of the previous one to fall before it raises its request
   * - ``request_during_failing_writeback``
     - ``errors``
     - ``pte_mmt``, a fetch that waits for a writeback which then fails for good, and the direct close of a failed entry that never had a frame
   * - parked data full on a page whose fetch fails
     - ``tables``
     - ``pte_free_list`` (parked data rows), a take and a give in the same cycle with one free entry left, because dropped rows are freed while later write beats take them
   * - a write miss to a set of dirty pages while DRAM AR is stalled and full of host reads
     - ``tables``
     - ``pte_wb_engine``, the writeback waiting in READ_ADDRESS for its AR

The additions lengthen the ``errors`` run by about 22,000 cycles and the ``tables`` run by about 6,000. The sign-off bench check then timed the twelve runs at 19.9 seconds together.

The remaining points cannot be reached from the ports. Three of them are excluded in ``signoff/pte.toml`` with these reasons. An exclusion takes out the whole line it matches, so the arms that the runs do reach on those lines leave the count as well.

.. list-table::
   :header-rows: 1

   * - module and code
     - reason
   * - ``pte_flash_if``, read skid entry (``rd_skid_valid_q``)
     - The fetch engine is ready for read data from its command until the last beat and takes a beat in every cycle, so the entry never fills.
   * - ``pte_flash_if``, completion skid entry (``cpl_skid_valid_q``)
     - Each engine is ready for its one completion from its command on, and a completion with an unknown opcode is dropped at once, so the head is always taken.
   * - ``pte_reset_sync``, the ``test_mode`` arm
     - ``test_mode`` is held at 0 in the functional bench. The scan shift simulation of the placed netlist holds it at 1.

Two more points cannot be reached either, but stay counted as missed. In ``pte_fetch_engine`` (line 328) and ``pte_wb_engine`` (line 352), no beat can arrive from the page buffer while the output queue moves its skid entry to the head, because a buffer read is issued only when the two-entry queue has room for it. An exclusion matches on the text of a line, and ``if (read_inflight_q) begin`` also stands on reachable lines of both modules, so we did not exclude them.

Assertions
~~~~~~~~~~

The RTL carries 36 concurrent assertions (50 after elaboration, since the FIFOs and free lists have several instances). Verilator 5.046 compiles assertions by default, without ``--assert``, so the sign-off bench, the coverage build and ``tb/run_bench.sh`` already evaluate them. A failed assertion prints an ``%Error`` and stops the run, which the sign-off bench check counts as a failure. None fires in the twelve runs. To see that they are live, we built the bench once from a copy of the RTL with the free list's head update pointing at the wrong entry, and the ``ordering`` run stopped on ``head_register`` at 459 ns. The mutants check reads the RTL through Yosys without assertions, so they play no part there.

To see that they are live, we broke the design under two of them in scratch copies of the RTL. The first copy pointed the free list's head update at the wrong entry, and the ``ordering`` run stopped on ``head_register`` at 459 ns. The second, built with ``--assert``, let the victim choice in ``pte_lookup`` ignore the frame-busy tracker (``~effective_busy`` dropped from ``candidate``), and ``+test=murphi_case_b`` stopped at 3,044 ns with::

   %Error: pte_lookup.sv:672: Assertion failed in pte_tb.dut.u_lookup.victim_not_busy: 'assert' failed.

Running
-------

Each test of the bench runs in a process of its own (``PTE_TEST_PROCESS`` in ``tb/pte_tb.sv``): the run's process names the test by its number, raises one event, and waits until the test's process has ended, in the same time step. Verilator copies every task into the process that calls it, and while one initial block called every test, the bench's C++ held one function of 540,000 lines (a 52 MB file, compiled without optimization as start-up code), whose compilation took about 15 of the 16 minutes of the sign-off bench check in a CI dry run of commit 674cc55. With a process per test the largest file is 5 MB, and the same build (Verilator's own make at four jobs, ``-O1``) took 2 min 30 s on the machine while a layout run used eight cores beside it. The test processes wait on one event and then compare the number, since a separate wait expression for each test was visited in every evaluation of the model and made the runs up to 1.9 times slower. Built from the same sources with both dispatches, the twelve sign-off runs printed the same logs line for line, apart from their run times, and all passed. The final revision's bench patch adds its seven tests the same way, and its sign-off bench (``make prefetch-bench``) passed its 16 runs on the changed bench. ``tb/run_bench.sh``, whose ``-Os`` build had twice been killed in the compiler after about 55 minutes, built and ran the twelve runs in 4 min 17 s at commit a4c5775, beside the same layout run, and every run passed (28.9 s of runs).

``tb/run_bench.sh`` builds the bench with Verilator (``--binary --timing --assert -j 4``) from ``rtl/*.sv``, the macro models in ``tb/macros`` and the kit's clock-gate cell, runs every line of ``tb/runs.txt`` with ``+period_ns=1`` and prints each run's time and last line, then the figures. An argument selects runs by pattern, for example ``tb/run_bench.sh random``. Logs go to ``build/tb/logs``. A single run is repeated with the built binary, for example ``build/tb/obj/Vpte_tb +test=misses +period_ns=1 +trace``, where ``+trace`` prints every transfer. A watchdog stop lists the open requests. A failing run prints its first ten BENCH FAIL lines. ``tb/run_bench.sh --open`` runs the lines of ``tb/open_runs.txt`` instead, with logs in ``build/tb/open_logs``, and exits non-zero when one of them fails. The random test also takes ``+requests=N`` (450 by default), and ``+host_rready_pct=N``, ``+dram_ready_pct=N`` and ``+flash_latency=N`` to push one knob to an extreme.

.. list-table:: Figures of the workload run
   :header-rows: 1

   * - figure
     - limit
     - measured
   * - ``hit_beats_per_kcycle``
     - at least 990
     - 1000
   * - ``hit_ar_latency_cycles``
     - at most 6
     - 5

Review case R2-1
----------------

Review case R2-1 has its own test, ``r2_1_persist_across_reset``, which runs behind the ``resets`` run. It writes 8 beats to a hot page with 70% strobes, waits for the DRAM B, and reads them with a persistence read, which returns OKAY. A core reset of 40 ns then resets the block and the bench modules with it. The DRAM slave keeps its memory, the frame table included, and the flash keeps the old page. After the reset the test writes the same DRAM_BASE and INIT with RESTORE set, and reads the 8 beats again. It expects the persisted data and says which copy came back. Before the frame table, the test was kept in ``tb/open_runs.txt`` and printed::

   BENCH FAIL: 1683.5 ns cycle 1683: R2-1: after a core reset, 8 of 8 beats of page 000152c read the older flash copy and 0 neither copy, instead of the persisted write (beat 8 reads 273bfa3c272b7ab8..., expected d8eb2faf8559ec7c...)

It passes on the RTL with the frame table, and ``tb/open_runs.txt`` is now empty.

To see that the frame table checks fail on a bad design, we built the bench (at ``-O0``, in a scratch folder) from copies of the RTL with one write-order rule broken each. The first RTL with the frame table gave clean victims no entry of their own, and the ``misses`` and ``tables`` runs stopped on the duplicate-entry check (see Faults found).

.. list-table::
   :header-rows: 1

   * - rule broken
     - run
     - first failures
   * - the fill does not wait for the clearing write (``pte_fetch_engine``)
     - ``table_write_order``
     - a fill had its DRAM B while the clearing write of its table entry waited; DRAM read of frame 376 before its table entry names page 0001f2f
   * - the fetch reports done at the fill's B, before the recording write's B
     - ``table_write_order``
     - DRAM read of frame 376 before its table entry names page 0001f2f; DRAM write to frame 376 before its table entry names page 0001f2f
   * - a dirty victim's frame is free at once, as before the frame table (``pte_mmt``)
     - ``misses``
     - DRAM fill of frame 726 before the writeback of page 0001e5a from it has a good flash completion or a release

The first two survive the ``misses`` and ``random`` runs, because there the clearing write has its B long before the flash read ends, which is why ``table_write_order`` holds the table's B. The tests of a reset in each phase of a fill, an eviction and a writeback follow in the next section.

Persistence across resets
-------------------------

The tests of ``tb/pte_tb_power.svh`` check the rule of the Kairouan-PTE plan, section Persistence across resets: after a start with RESTORE, every read returns every write that had its DRAM B before the reset, whatever the block was doing when it came. They run behind ``resets``, together with ``r2_1_persist_across_reset`` and ``table_write_order``.

A power loss is both resets at their minimum length of 40 ns, asserted 0.37 ns after the clock edge of a chosen handshake at the DRAM or flash port, or a given number of cycles later. A watcher in the bench counts the handshakes of each edge (fill beats, writeback beats, flash beats, table writes by their entry, their B) and starts the reset from the one the test names, so the bench never looks inside the block. After the reset the test runs the software start (STATUS until it answers, DRAM_BASE, INIT with START and RESTORE, STATUS until READY) and reads the pages back. The model allows, on each beat, the newest data of the writes with a DRAM B, plus the newer writes that had not drained, and nothing else.

Two knobs of the DRAM slave make the order of the block's writes visible. With ``dram_commit_at_b`` a burst lands in memory only when its B is sent, so a write whose B had not come is lost in the power loss, which is the harsher of the two outcomes the interface allows. ``dram_hold_id3_b`` and ``dram_hold_fill_b`` hold the B of table writes or of fills, so that a step of the block that does not wait for that B runs ahead in the time the test gives it before the reset.

.. list-table::
   :header-rows: 1

   * - test
     - what it checks
     - seen to fail with
     - result
   * - ``power_fill``
     - a fill of a cold page into a frame that holds a clean page, with a write parked on the fill and a persistence read behind it, and a power loss at eight steps: at the miss's AW, before the clearing write; 500 cycles after the flash read command, which goes with the fill's clearing write, with the B of table writes held from the command on; at flash read beat 64; at fill beat 64 with the half-written frame in DRAM; 100 cycles after the last fill beat with the fill's B held; at the fill's B; 300 cycles after the recording write with its B held; 40 cycles after the recording write's B. Every clean page, the cold page and two dirty pages are read back, and a dirty page must come back from its frame without a flash read.
     - ``fill_before_clear_b``, ``record_before_fill_b``; ``done_before_record_b`` survived
     - passes
   * - ``power_eviction``
     - a miss that evicts a dirty page of a full set, and a power loss in its writeback: read-out beat 64, flash write beat 64, 150 cycles after the last flash write beat with the completion still out, at the completion, 300 cycles after the clearing write's AW with its B held while the victim is requested again, and 20 cycles after the clearing write's B. The victim and the miss are read back whole after each restart. At the end every page of the set is evicted, so a page that a restore did not mark dirty loses its data, and all 14 pages are read from flash.
     - ``clear_at_readout``
     - passes
   * - ``power_core_apb``
     - the core reset alone at fill beat 64 and at flash write beat 64 (IRQ_ENABLE must keep its value), then the APB reset alone at flash write beat 64 of a writeback with a fill behind it: the traffic drains, READY stays 1, DRAM_BASE and FETCH_COUNT keep their values, IRQ_ENABLE reads 0, and the pages and a persistence read come back right
     - ``clear_at_readout``
     - passes
   * - ``power_rebuild``
     - a power loss at beat 200 of a rebuild, and a core reset alone at its second table read, each followed by a whole start with RESTORE and a read of 18 written pages
     - not run
     - passes
   * - ``power_first_start``
     - random frame table and frame contents in DRAM, with 11 entries marked valid over random frames, then a power-up with INIT without RESTORE: the table reads zero afterwards, and the 11 pages that the random entries name read their flash copies, each a miss
     - not run
     - passes
   * - ``power_table_errors``
     - DRAM SLVERR on the clearing and then on the recording write of a fill: DRAM_ERROR_COUNT and DRAM_WRITE_ERROR once, FETCH_COUNT once, the parked write kept, and after a power loss the page comes back hot; then SLVERR on all four attempts of the clearing write of a writeback whose flash write completed: the writeback fails for good (FAILED_PAGE, WB_FAILED, no WRITEBACK_COUNT), the miss that chose its frame waits, the victim answers SLVERR, and after RELEASE it comes back whole from flash
     - not run
     - passes
   * - ``power_held_frame``
     - a writeback that fails four times holds its frame: FAILED_PAGE and its way, the frame still holds the victim's data, the miss that chose it waits, the victim answers SLVERR. Then a power loss before RELEASE (the victim comes back hot and dirty, FAILED_PAGE and WB_FAILED read 0, and a second eviction writes it to flash), and after the release's table write and the fill behind it (the victim reads its older flash copy, the miss its data)
     - ``failed_writeback_clears_entry``
     - passes

Each mutant is one change in a copy of the RTL under ``build/``, built with the same bench and run on ``resets``:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - first failure on ``resets``
   * - ``fill_before_clear_b``
     - the fetch engine starts the fill without waiting for the B of its clearing write
     - ``power_fill`` passed with the test as first written, whose step 2 held the B of the first table write after the miss. In this RTL that is the write that clears the clean victim's entry, and the MMT starts the fetch only after its B, so the fill never reached the mutated check. Step 2 now holds the B from the flash read command on, which is the fill's own clearing write. The rerun with that step passed as well, so ``power_fill`` has not been seen to fail on this rule, and the cause was not found in the time given. ``table_write_order`` fails on the same change (section Review case R2-1).
   * - ``record_before_fill_b``
     - the recording write goes out with the last fill beat instead of after the fill's B
     - ``power_fill`` fails at step 5 (fill beats in, fill B held): the scoreboard's order check (``table entry of frame 514 names page 0002840 before that page's fill has its DRAM B``), then the read-back after the restart (``host R ID 10 addr 0002840000 beat 0: data d288e1ef..., expected 8218c9a7...``), the cold page mapped to a frame that still held the clean victim
   * - ``done_before_record_b``
     - the fetch engine reports done at the fill's B instead of at the recording write's B
     - survived ``power_fill``. The trace of step 7 shows no replay of the parked write while the recording write's B is held, so another condition in this RTL still holds the replays. Not analysed further.
   * - ``clear_at_readout``
     - the writeback clears its entry right after the read-out and reports done at the flash completion
     - ``power_eviction`` and ``power_core_apb`` fail at the first eviction, on the scoreboard's order check (``table entry of frame 640 cleared before the writeback of page 0000150 has a good flash completion``). Both runs reach the limit of eight errors during that eviction, before the power loss, so their read-back was not reached with this mutant
   * - ``failed_writeback_clears_entry``
     - a writeback that fails four times clears its entry as a good one does
     - ``power_held_frame`` fails in its first round: the scoreboard's order check (``table entry of frame 960 cleared before the writeback of page 0000178 has a good flash completion``), then the read-back after the power loss before RELEASE (``host R ID 0 addr 0000178000 beat 4: data a0ec4846..., expected f398af5b...``), the victim's older flash copy
   * - ``table_error_ignored``, ``frame_free_at_readout``, ``rebuild_clean``, ``no_clear_on_start``, ``init_kept_over_reset``
     - a fill that ignores SLVERR on its table writes; a dirty victim's frame freed at the read-out; a rebuild that marks its pages clean; a start without RESTORE that rebuilds; the INIT latch kept over a core reset
     - prepared, not built within the time given to this work, so ``power_table_errors``, ``power_rebuild`` and ``power_first_start`` have not yet been seen to fail

The first failure of most mutants comes from the scoreboard's checks of the table write order, which every run carries. The power-loss tests add the failure that matters to the host, a read after the restart that returns neither the newest durable data nor a newer write.

Review cases R2-4 to R2-6
-------------------------

The second reading of the plan left three cases open, and each has a directed test. We wrote the tests from the interface and the plan and read the RTL only where one failed. Each was seen to fail once on a faulty design. For R2-6 that was the RTL before its fix. R2-4 and R2-5 passed on the design as it stood, so we planted one fault in a scratch copy of the RTL under ``build/`` for each.

On the RTL merged with the frame table and 16 MMT entries, the three tests and ``failed_writeback_queue`` failed and were kept in ``tb/open_runs.txt`` as listed misses. In each of them the test, not the RTL, had assumed the earlier design, so we refitted the tests and kept the case each one answers:

* ``r2_5_base_across_resets`` took only the 8 MiB of frames above the base as its window and counted the frame table's writes as outside (``R2-5: 22 of 45 DRAM addresses before any reset lie outside the window at 23400000, the first 23c074c0``). The window now takes in the frame table at DRAM_BASE + 0x80_4000.
* ``r2_4_retry_at_full_table`` made five ways of each of three sets fetch-pending, which needs 15 MMT entries. The host port stopped at 11, and the nine reads meant to keep the other ways busy waited behind the cold misses (``R2-4: 0 of the 9 reads that keep the ways busy reached DRAM``). Busy ways take no entry, but the DRAM port keeps at most 14 host reads open, so the test now uses two sets, each with six busy ways and two fetch-pending ones.
* ``r2_6_fetch_behind_failed_writeback`` waited for eight fills, and the watchdog stopped it with one read open. A writeback that fails for good now keeps its frame until RELEASE, so the miss that took the victim's frame waits with its read parked. The test now expects the other fills before RELEASE and the last one after it. In its second round the eight fetch-pending misses and the frameless fetch also kept the host port from taking the read of the victim, so that round now keeps seven ways busy with reads held at DRAM R, as ``request_during_failing_writeback`` does. The test also no longer expects way 0 in FAILED_PAGE, since the interface leaves the way to the block.
* ``failed_writeback_queue`` held nine failed writebacks at once. Each one now holds the fetch that chose its frame too, so nine would need 18 entries, and the test hung with seven reads open. With the host port's limit five can be held, and the test now holds five.

.. list-table::
   :header-rows: 1
   :widths: 18 40 14 28

   * - test
     - what it checks
     - result
     - how it was seen to fail
   * - ``r2_4_retry_at_full_table``
     - In each of two sets, six dirty ways are busy with reads held at DRAM R and two ways are fetch-pending with the flash held, so one more miss per set waits without a frame. Cold misses then fill the MMT until the host port stops (8 entries in use, with 2 more counted for the frameless entries), and the busy reads are released together, so both retries want a writeback entry at the admission limit. STATUS must never show more than 16 entries and must rise by the new writeback entries, exactly one dirty page of each set must reach flash, each frameless miss must be fetched once, and every page must read back exactly.
     - passes as designed (peak of 10 entries)
     - A copy in which a retry takes a dirty victim without allocating its writeback entry (``alloc_wb_valid`` gated with ``!stage3.retry``) hangs, and the watchdog reports ``no progress for 30000 cycles: 2 reads and 0 writes open``.
   * - ``r2_5_base_across_resets``
     - Hits, a write, cold misses and a dirty eviction at DRAM_BASE 0x2340_0000, then an APB reset alone in mid-traffic, a core reset alone in mid-traffic with DRAM_BASE left unwritten, a second core reset with the base 0x0A00_0000, and an APB reset while that base is in use. Every DRAM AR and AW address must lie in the frames or the frame table above the base that the interface promises (the old one after an APB reset, 0 after a core reset), and DRAM_BASE must read the same.
     - passes as designed
     - A copy in which the core reset leaves DRAM_BASE as it was (``pte_apb_regs``) fails with ``DRAM AW address 23c04000 outside the frames and the frame table above DRAM_BASE 00000000``, from the clear after the core reset.
   * - ``r2_6_fetch_behind_failed_writeback``
     - A dirty victim's flash write fails four times at 1,500 cycles each. While it retries, reads, a write and then a persistence read of another page arrive, once while the new fetch of the victim has a frame and once while it has none. The write's B must be OKAY, every beat of the parked reads SLVERR with zero data, every beat of the persistence read SLVERR, the page never read from flash, IRQ_STATUS.WB_FAILED and FETCH_FAILED set with ``irq`` high, STATUS.WB_FAILED with two MMT entries (the failed writeback and the fetch that waits for its frame), and FAILED_PAGE the victim. A later read must get SLVERR with zero data and a later write a B with SLVERR that leaves its epoch clean. After RELEASE the waiting fetch must fill, and the page must be fetched exactly once and read its older flash copy.
     - failed, fixed in commit 4b3752c
     - The RTL before the fix failed in both rounds with ``R2-6: IRQ_STATUS reads 00000001, expected WB_FAILED and FETCH_FAILED set``, and so does the merged RTL with ``wait_failed`` taken out of the event.
   * - ``failed_writeback_queue``
     - Five misses to a set of dirty pages whose flash writes fail four times. STATUS must show WB_FAILED and 10 entries, FAILED_PAGE must show each failed page once, oldest first, as each is released, and every page must read back, the released ones from flash.
     - passes
     - A copy whose queue of failed writebacks holds two (``u_failed`` with a depth of 2) stops on the assertion ``push_when_full`` of that queue.

The cause of R2-6 sat in the top level. ``event_fetch_failed`` of the register file was driven only by the fetch engine's exhausted fetch (``fetch_done_valid && fetch_done_error``). A fetch entry that waits for a writeback is failed inside the MMT when that writeback reports its final error, without passing through the fetch engine, so it answered its requests correctly but raised no interrupt bit. The MMT now reports such an entry on ``wait_failed``, also when it is allocated in the cycle of the error, and the top level ORs it into the event. The prefetch patch in ``eco/`` was remade against the new base, and there ``wait_failed`` also covers a probe that starts to wait in the cycle of the error.

.. list-table::
   :header-rows: 1

   * - test
     - on the merged RTL, before the refit
     - after the refit
   * - ``r2_4_retry_at_full_table``
     - BENCH FAIL, 0 of 9 busy reads at DRAM, host port stopped at 11 entries
     - BENCH PASS, stopped at 8 entries, peak 10
   * - ``r2_5_base_across_resets``
     - BENCH FAIL, 22 of 45 addresses outside before any reset
     - BENCH PASS
   * - ``r2_6_fetch_behind_failed_writeback``
     - BENCH FAIL, watchdog with 1 read open
     - BENCH PASS
   * - ``failed_writeback_queue``
     - BENCH FAIL, watchdog with 7 reads open
     - BENCH PASS

The admission's reservation for frameless entries still cannot be shown failing by the bench. With 16 entries the host port stops at about 10 entries in use, and a retry adds one writeback entry. Outnumbering the reserve would take six or more frameless sets, or 48 ways that are fetch-pending or busy at once, while the MMT holds at most 16 fetch-pending ways and the DRAM port at most 14 busy reads. The rule stays in the plan as the reason the retry never finds the table full.

Review cases R3-5 and R3-7
--------------------------

The third reading of the plan found R3-5 and R3-7 in the frame table's error paths, and each has a directed test in a protocol-case run.

.. list-table::
   :header-rows: 1
   :widths: 18 40 14 28

   * - test
     - what it checks
     - result
     - how it was seen to fail
   * - ``r3_5_recording_write_error``
     - A read misses while the DRAM slave answers the next four recording writes (table writes that set VALID) with SLVERR and still lets them land (``dram_fail_table_valid`` and ``dram_error_lands``, knobs of the slave model alone). The first clearing write after the fourth attempt gets SLVERR as well. Before the read is answered, the bench must have seen 5 table writes with SLVERR and 5 with OKAY (a clear for each attempt and the repeated clear after the last), and no table entry of the set may name the page. FETCH_FAILED must be set. A second read must fetch the page again, with exactly one entry naming it.
     - passes
     - A copy whose fetch engine reports the failure at once, without writing the entry invalid, fails with ``R3-5: 1 table entries still name page 00009ae after its fetch failed for good``. The second read then records the page in another way, and the scoreboard stops on ``table entries of frames 1393 and 1392 both name page 00009ae``, which is the failing case of the review.
   * - ``r3_7_repeated_release``
     - Two misses evict dirty pages whose flash writes fail for good. Software writes the value read from FAILED_PAGE to RELEASE, an APB reset follows, and the same write is made again. FAILED_PAGE must then show the second failed page. A write naming another page and the old form (bit 0 alone) must release nothing, the value of FAILED_PAGE must release the second page, and every page must read back exactly.
     - passes
     - A copy whose RELEASE ignores the page number fails with ``R3-7: FAILED_PAGE reads 00000000 after the release of page 00000ac was written twice``, with the scoreboard's ``table entry of frame 1377 cleared before the writeback of page 00001ac has a good flash completion`` and reads of that page returning its older flash copy.

The RTL for R3-5 is in ``pte_fetch_engine``. A retry that follows a recording write with SLVERR clears the entry again before its fill, and a fetch that fails for good goes to a state in which it writes the entry invalid, one cycle after each failed write, until the write has OKAY. Only then does it report the failure to the MMT, so the way stays fetch-pending until then. The RTL for R3-7 is one compare in ``pte_apb_regs``: the release pulse needs bit 31 set, FAILED_PAGE valid and bits [27:0] equal to its page. Software's release in the bench (``release_failed``) reads FAILED_PAGE and writes the value back.

The planted faults of both sections were built together in one scratch copy of the RTL (six faults, ``-O0``), and each of the six tests was run alone on it. Each failed with the message of its own fault.

Review cases R3-3 to R3-16
--------------------------

The third reading of the plan found faults in the start-up of the frame table and in its table writes. Four of them changed the RTL, and each has a directed test in ``tb/pte_tb_power.svh`` behind the ``apb`` run. A knob of the DRAM slave (``dram_fail_table_beats``) answers SLVERR at chosen table beats, once for each time a beat is listed, on its R beat or on a write burst that covers it. Each test was seen to fail on the RTL before the fix, built with the new bench in a scratch folder under ``build/``.

.. list-table::
   :header-rows: 1
   :widths: 18 40 14 28

   * - test (run)
     - what it checks
     - result
     - how it was seen to fail
   * - ``r3_3_clear_errors`` (``apb``)
     - A random table with about half its entries valid, then a start without RESTORE whose third clearing burst gets SLVERR once: READY, the whole table zero, DRAM_WRITE_ERROR, and the pages that the random entries named are misses. Then the second burst gets SLVERR twice: STATUS reads INIT_FAILED with READY 0, a host read is not accepted, a second INIT is ignored and DRAM sees no access for 2,000 cycles. A core reset and a clear without faults bring the block up with the table zero.
     - passes
     - The RTL before the fix fails with ``R3-3: 128 frame table beats are not zero after a clear whose third burst failed once``, after the scoreboard's new order check (``DRAM table clear AW at beat 128 with 0 quarters cleared and a burst open``).
   * - ``r3_4_rebuild_errors`` (``apb``)
     - Sixteen dirty pages in sets 63 and 100, whose ways 4 to 7 have their entries in table beats 127 and 201, the last beat of a quarter and one inside the next. A rebuild in which each of the two beats gets SLVERR once must bring every page back from its frame with no flash read, and set DRAM_READ_ERROR. A rebuild in which beat 201 gets SLVERR twice must stop with INIT_FAILED, READY 0 and the table unchanged, accept no host read and ignore a second INIT. A later rebuild without faults brings every page back.
     - passes
     - The RTL before the fix fails on the scoreboard's new order check (``DRAM table AR at beat 128 with 0 beats read``), and, with the error limit of a scratch copy raised to 60, on the read-back of the dirty pages: ``host R ID 4 addr 000053f400 beat 4: data f6ae1764f6be97e0..., expected dfaec52a9b219a13...``, a page of set 63 that came back as its older flash copy.
   * - ``r3_6_entry_clear_retry`` (``apb``)
     - The clearing write of a dirty victim's writeback gets SLVERR three times after a good flash completion: the writeback completes (WRITEBACK_COUNT, no WB_FAILED, no FAILED_PAGE), DRAM_ERROR_COUNT rises by 3, and the miss behind it and the victim read back right. Then the clear-only write of a clean victim gets SLVERR three times, and the fill behind it waits for the fourth attempt. ``power_table_errors`` now gives the writeback four SLVERR and expects it to fail for good.
     - passes
     - The RTL before the fix holds the page as a failed writeback, and the miss that chose its frame never completes (``traffic did not complete in 20000 cycles: 1 reads and 0 writes open``).
   * - ``r3_16_base_after_init`` (``apb``)
     - Two DRAM_BASE writes before INIT (the second is kept), one after READY, one during a dirty victim's flash write, whose clearing write must still reach the table at the first base, and after a core reset one between the INIT of a rebuild and READY. Every write after INIT must leave DRAM_BASE as it was, and every DRAM address must stay above the base that was taken.
     - passes
     - The RTL before the fix fails with ``register 008 reads 15000000, expected 14000000`` and ``DRAM AW address 15805d00 outside the frames and the frame table above DRAM_BASE 14000000``.

The twelve runs pass with these tests in ``signoff run signoff/pte.toml --only lock,design,bench`` (16 of 16 bench items, 12.0 s of simulation in its ``-O1`` build). The ``-Os`` build of ``tb/run_bench.sh`` was killed twice on the shared machine, so the times in the table above come from an ``-O0`` build of the same sources, in which all twelve runs pass in 82 s.

The ``apb`` run itself now checks the register masks of DRAM_BASE before INIT and a write after INIT that is ignored, and the ``resets`` run sweeps the APB reset across DRAM_BASE writes before INIT.

Faults found
------------

While the RTL was brought up, the bench stopped on these faults, and each has since been fixed in the RTL.

.. list-table::
   :header-rows: 1

   * - run
     - symptom
   * - ``random``
     - flash write data offered before the write command was accepted
   * - ``random``
     - parked requests never replayed after their fill, so posted writes never reached DRAM and the host port stopped
   * - ``random``, ``misses``
     - a hit write overtook the last replayed piece of an older parked write to the same beats, so the older data stayed
   * - ``resets``
     - FAILED_PAGE not cleared by the core reset (seen from a random start state)
   * - ``misses``, ``tables``
     - two frame table entries named one page: a clean page evicted by a fetch that waited was fetched again into another way and recorded before the first fetch cleared the old entry (the check on duplicate entries); clean victims now get a clear-only writeback entry that a new fetch of the page waits for

What is not covered
-------------------

* The final revision (prefetch, CTRL.PREFETCH_EN, DR-05) and the scan ports. ``test_mode`` and ``scan_en`` are held at 0.
* The order in which the block accepts a second persistence read is not checked, only the order of completion.
* A held frame stalls later reads of the parked read's host ID, so the tests of failed writebacks give the evicting reads IDs of their own. The stall itself is not checked.
* A reset in each phase of a fill, an eviction and a writeback followed by a rebuild. The bench rebuilds after a reset only where every write had drained (``resets`` and ``r2_1_persist_across_reset``). DRAM SLVERR on frame table accesses is injected only in ``power_table_errors``, ``r3_3_clear_errors``, ``r3_4_rebuild_errors``, ``r3_6_entry_clear_retry`` and ``r3_5_recording_write_error``, and DRAM_BASE is not changed between a reset and the rebuild.
* Which way a miss takes, and HIT_COUNT for pending hits, which the interface leaves open. Counters are checked where the count is certain.
* DRAM_BASE ignores writes after INIT, so its value cannot change while pages are hot. ``r3_16_base_after_init`` writes it after INIT, during a writeback and during a rebuild.
* ``irq`` is checked three ``apb_pclk`` cycles after the APB access that changed its cause, which bounds the crossing only from the access, not from the core event itself.
* Requests to a page during the retries of a writeback that then succeeds. Only the case where the writeback fails for good is tested.
* The DRAM slave never returns an ID that the block did not issue.
* The admission's reservation for frameless entries, which no bench case can push to failure (see Review cases R2-4 to R2-6).
* The final revision's bench has not been run on the refitted tests, the R3-5 and R3-7 tests or the changed RELEASE. Its patch still applies without offset or fuzz.
* A fetch whose invalidating write keeps getting SLVERR holds the fetch engine for as long as that lasts, and no test keeps the DRAM failing. Only one failed invalidating write is injected.
* A power loss is taken at one cycle of each step of a fill, a writeback, a rebuild and a release, not swept across every cycle, and only on the DRAM slave's two outcomes for a write without its B (landed at its W beats, or lost whole). A write that lands in part is not modelled.
* A reset during the start-up clear is not tested. An INIT write after the first is tested only after INIT_FAILED.
* Verilator has two states, so unknown values are not seen. Gate-level runs from random starts cover part of that.

Netlists and the whole sign-off run
-----------------------------------

The whole sign-off run on the routed layout (runs record signoff-base-2) took the bench to the synthesized and the final netlists as well. The gate-level bench passed on both, from three random starts and from all ones (gatesim, 24 of 24), the final netlist was proved equal to the synthesized one (equiv, 6 of 6), and bench, coverage and mutants passed again (90% of the 30 mutants and 90% of the 20 in control logic).

The rtl check, which compares the final netlist with the RTL by proof and over random cycles, failed on that layout: 4 outputs, 12,482 register next states and 18 macro inputs differ, and 929 RTL registers have no partner. The cause was in synthesis. Coarse synthesis merged the words of register arrays into wider words, and each flop took the merged word's name, so that the RTL's u_mmt.e_close_timer[9][1] became u_mmt.e_close_timer[1][9] and was compared with the wrong RTL register. Everything fed by a wrongly paired register then differed. The synthesis script now maps register arrays to flops one word at a time before coarse synthesis (commit 771ba00). On that commit's synthesized netlist the rtl check passes every item, with 64 of 59,554 compare points (the CRC terms) resting on 20,000 random cycles (scratch run rtl-synth-2, described in signoff-base-2). The routed layout predates the fix, so the item stays in signoff/pending until a layout is rebuilt.

The final revision has its own bench, described in the Kairouan-PTE final revision (prefetch). On the merged base it failed the same three runs of ``signoff run signoff/pte_prefetch.toml --only lock,design,bench`` as the base bench, in the base tests that are now listed misses, and it was not run again after they moved. Its coverage, mutants and gate-level runs have not been made.

Outline of the two revisions
----------------------------

The final revision must be able to replace the base in the controller without a change around it, so its routed layout keeps the base's outline, macro places and pins. ``make check-outline`` compares the routed databases of the two revisions (``6_final.odb`` of the variants base and prefetch) and their LEF views with ``scripts/compare_outline.tcl``. In the databases it compares the die polygon and its box, the core polygon and its box, the placement blockages and obstructions that belong to no instance, the master, location, orientation and status of every macro, and every top-level pin by name with its direction, signal type and the layer and rectangle of each shape. The L is made by the polygon die and core of the floorplan, which also leaves system-reserved blockages and obstructions over the notch, and by the notch's placement blockage from the macro script, so all of them are compared. In the LEF views it compares SIZE, ORIGIN, the obstructions and every pin's direction, use, shape and port rectangles with their layers. A different top module or macro name (``pte`` against ``pte_prefetch``) is only noted, while pin names must match exactly. Each difference is printed as a FAIL line, and a summary line follows. The check exits with 1 on any difference and with 2 when it cannot run, which covers a missing or unreadable file, a database without pin shapes and a LEF line in a PIN section that it does not parse (an antenna statement among them).

Note that the LEF view from ``write_abstract_lef`` does not carry the L. Its obstructions cover the whole square, so the notch is compared in the databases only.

``make check-outline-cases`` compares the base with a damaged copy of itself. A Tcl case changes the second database in memory and an awk case rewrites the second LEF text as it is read. A case passes when the check exits with 1 and prints the line named after ``expect:``. Every case below was rejected on the routed base of route-base-2.

.. list-table::
   :header-rows: 1

   * - case
     - damage
     - line printed
   * - ``pin_moved_track.tcl``
     - ``apb_paddr[1]`` one M4 track (48 nm) up the west edge
     - ``FAIL database pin apb_paddr[1] shape moved: M4 (0 2.736 0.2 2.76) in base, M4 (0 2.784 0.2 2.808) in final``
   * - ``pin_other_layer.tcl``
     - the same pin on M6 in place
     - ``FAIL database pin apb_paddr[1] layer M4 in base, M6 in final``
   * - ``die_square.tcl``
     - the die set to its bounding box
     - ``FAIL database die polygon (0 0) (274 0) (274 137) (137 137) (137 274) (0 274) in base, (0 0) (274 0) (274 274) (0 274) in final``, and the notch's system-reserved blockage and 30 obstructions only in base
   * - ``lef_pin_moved_track.awk``
     - ``apb_paddr[1]`` one M4 track up in the LEF
     - ``FAIL lef pin apb_paddr[1] shape moved: M4 (0 2.736 0.2 2.76) in base, M4 (0 2.784 0.2 2.808) in final``
   * - ``lef_pin_other_layer.awk``
     - the same pin on M6 in the LEF
     - ``FAIL lef pin apb_paddr[1] layer M4 in base, M6 in final``

We also ran the check on existing layouts, one thread, about 8 seconds and 0.6 GB a run.

.. list-table::
   :header-rows: 1

   * - databases, LEF views
     - result
   * - routed base of route-base-2 (S = 274 um) against itself, its LEF view against itself
     - PASS, no difference
   * - the same base against the database after global routing of cts-base-2 (S = 275.5 um), LEF against itself
     - FAIL with 2,196 differences: die and core polygons and boxes, 30 blockage and 60 obstruction lines, 13 macros and 2,089 of 2,113 pins (the 24 at the south end of the west edge and the west end of the south edge kept their places)
   * - database of cts-base-2 against the final revision's floorplan at S = 275.5 um (outline-final-1), LEF against itself
     - PASS, no difference, with the top module named ``pte`` in both
   * - a missing final database, a file that is no database, the synthesized database (pins without shapes), an empty LEF, a LEF with an antenna line or a short RECT in a pin, a case with a Tcl error
     - status 2, FAIL cannot run

The check has not been run on the two revisions' routed layouts, because the final revision has not been routed yet and has no LEF view.
