Kairouan-PTE interface
======================

Kairouan-PTE sits between the PCIe core and the controller's power-loss-protected DRAM, with the flash back end behind it. The host sees one 256-bit AXI4 slave that covers the persistent memory region. Pages that are hot live in DRAM frames, and the rest live in flash. This document gives what is visible at the block's ports and registers, fully enough to verify from. Section and limit names follow the Kairouan-PTE plan.

Conventions
-----------

All handshakes are AXI-style: a transfer takes place on a rising edge of its clock where valid and ready are both high. Valid never waits for ready, and once valid is high its payload is held until the transfer. Every port is registered next to its pin, and no data input reaches an output combinationally. The one exception is the reset: each ready and valid output is ANDed after its register with its domain's reset synchronizer, whose asynchronous first stage drops it as soon as the reset is asserted, and ``test_mode`` bypasses the synchronizers to the reset pins.

A page is 4 KiB. A page number is host address bits [39:12], the set is bits [19:12] and the tag bits [39:20]. A beat is 32 bytes, so a page is 128 beats. A frame is a page-sized slot of DRAM named by its set and directory way. Its number is ``set * 8 + way`` (0 to 2047).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 1.0 GHz; drives every register but the APB register file, and all 13 macros
   * - ``rst_n``
     - in
     - core reset, active low, asserted asynchronously, released through a two-stage synchronizer on ``clk``
   * - ``apb_pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - APB reset, active low, asserted asynchronously, released through a two-stage synchronizer on ``apb_pclk``

Normal operation
~~~~~~~~~~~~~~~~

After ``rst_n`` is released, the core sweeps the 256 directory sets (256 cycles) and invalidates every way. ``s_axi_awready`` and ``s_axi_arready`` then stay low until software has written INIT and the block has either cleared its frame table or rebuilt the directory from it (section Start-up and the frame table). The register STATUS.READY then reads 1. A host request that is presented before then simply waits.

Each reset must be held low for at least 40 ns (four ``apb_pclk`` periods). The other domain must see a reset of its partner to abandon a register handshake, and its two-stage synchronizer needs up to one period before the first sample and two periods of stages. One period is added as margin. Both resets may be asserted in any order and overlap in any way.

Reset of the core alone
~~~~~~~~~~~~~~~~~~~~~~~

While ``rst_n`` is low, every ready and valid output of the host, DRAM and flash ports is low, from the cycle in which ``rst_n`` falls (the output registers are ANDed with the synchronizer's asynchronous first stage). A core reset abandons every transaction in flight on those ports: nothing accepted before the reset is answered after it. The host AXI master, the DRAM port's slave and the flash back end must therefore be reset together with the core (they share ``rst_n`` in the controller), so that no response to a transfer issued before the reset arrives after it. Data already in DRAM stays there, the frame table included. Dirty pages are not written back. What a later read returns depends on the start that software chooses, as given in the section Start-up and the frame table.

The APB port keeps working during a core reset. An access to a core register (see the register table) completes with PSLVERR and no effect. An APB register (CTRL, IRQ_ENABLE) keeps its value. ``irq`` drops because every core status bit clears.

DRAM_BASE is a core register, so a core reset returns it to 0, and from the end of the sweep the block addresses DRAM from 0 (frame n at n * 4096) until software writes it again. The block never keeps the base from before the reset. Software that uses another base must therefore write DRAM_BASE after every core reset, before it writes INIT.

Reset of the APB domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``apb_presetn`` is low, ``apb_pready`` and ``apb_pslverr`` are low, so an access that starts then waits until the reset has ended and the domain has left its synchronizer. CTRL and IRQ_ENABLE return to 0 and ``irq`` is low. The core carries on with its traffic. A register handshake that the core had started is abandoned on both sides, and the core's own register values (DRAM_BASE, the counters, the error state) are kept. Traffic during and after the APB reset therefore goes to the same DRAM addresses as before it.

The core may have acted on a write whose handshake was abandoned, so software cannot tell from the access whether the write took effect. The table gives, for each core register that takes writes, what such a write may have done and what writing it again does.

.. list-table::
   :header-rows: 1

   * - register
     - abandoned write
     - the same write again
   * - DRAM_BASE
     - may have taken effect
     - writes the same value, no other effect
   * - IRQ_STATUS
     - may have cleared its bits
     - also clears any of those bits set since, so software reads IRQ_STATUS again first
   * - RELEASE
     - may have released the page
     - acts only if FAILED_PAGE still shows that page, that is, if the first write did not act
   * - INIT
     - may have started the clear or the rebuild
     - acts only if the first write did not, because only the first INIT after a release of ``rst_n`` is acted on

A write to a read-only core register has no effect either way. A core reset also abandons the handshake, but it returns every core register to its reset value, and software then runs the start sequence again.

Start-up and the frame table
----------------------------

The block keeps a frame table in DRAM, which names the page held in each frame. DRAM is power-loss protected, so the frames and the table outlive a core reset and a power loss, while every register of the block is lost. After each release of ``rst_n``, software tells the block whether to rebuild its directory from the table or to clear the table. A rebuilt block finds its hot pages in their frames again, dirty data included.

DRAM map
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - DRAM address
     - size
     - contents
   * - ``DRAM_BASE + 0x000_0000`` to ``DRAM_BASE + 0x07F_FFFF``
     - 8 MiB
     - frames 0 to 2047, frame f at ``DRAM_BASE + f * 4096``
   * - ``DRAM_BASE + 0x080_0000`` to ``DRAM_BASE + 0x080_3FFF``
     - 16 KiB
     - not accessed by the block
   * - ``DRAM_BASE + 0x080_4000`` to ``DRAM_BASE + 0x080_7FFF``
     - 16 KiB
     - frame table, the 8-byte entry of frame f at ``DRAM_BASE + 0x80_4000 + 8 * f``

The block uses no DRAM outside these 8 MiB + 32 KiB, and ``DRAM_BASE + 0x80_7FFF`` must not pass 0xFFFF_FFFF.

A table entry has the following fields. The block writes the unused bits as 0 and ignores them when it reads the table.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [19:0]
     - TAG
     - host address bits [39:20] of the page in the frame; the set is the frame number's bits [10:3]
   * - [20]
     - VALID
     - 1: the frame holds a whole copy of page {TAG, set} that is at least as new as its flash copy
   * - [63:21]
     -
     - 0

Table accesses use ID 3 on the DRAM port and are always INCR and size 5.

.. list-table::
   :header-rows: 1

   * - access
     - bursts
   * - entry write
     - one beat (AWLEN 0) at ``DRAM_BASE + 0x80_4000 + 32 * (f / 4)``, WSTRB = ``0xFF << (8 * (f % 4))``, the entry in each of the four 64-bit lanes of WDATA, of which only the strobed one is written
   * - clear
     - four writes of 128 beats at ``DRAM_BASE + 0x80_4000 + k * 4096`` (k = 0 to 3, in that order), all strobes set, zero data, each after the B of the one before; a burst answered SLVERR is written once more before the next
   * - rebuild
     - four reads of 128 beats at the same four addresses, in the same order, one at a time; after a beat answered SLVERR, the rest of its burst and then one read from that beat to the end of its 4 KiB quarter

Start sequence
~~~~~~~~~~~~~~

Software runs these steps after every release of ``rst_n``, whether after a power-up, a power loss or a core reset alone.

#. Read STATUS until the read completes without PSLVERR, which shows that the core has left its reset.
#. Write DRAM_BASE. For a rebuild it must be the value used before the reset.
#. Write INIT with START = 1 and RESTORE chosen as follows. RESTORE = 1 rebuilds the directory from the table, and is used whenever DRAM kept its contents (a core reset alone, or a power loss with the power-loss protection intact). RESTORE = 0 clears the table, so that every page starts in flash. It must be used at the first power-up and whenever the DRAM contents are in doubt, because a table of random contents maps random data into the region.
#. Read STATUS until READY or INIT_FAILED is 1. The host port opens when READY rises. INIT_FAILED shows that the table could not be cleared or read (see below), and the port then stays closed until the next core reset.

The block acts on INIT only after the directory sweep, so INIT may be written while the sweep still runs. Only the first INIT write with START = 1 after a release of ``rst_n`` is acted on. Later writes are ignored until the next core reset. DRAM_BASE takes writes only until that INIT write and ignores them from then until the next core reset, so the table cannot move while the block writes to it. A clear takes at least 512 cycles and a rebuild at least 2,048 cycles, each plus the DRAM latency of its bursts. A reset during a clear leaves the table partly cleared, and the next start must clear again. A reset during a rebuild changes nothing in DRAM, and the next start may rebuild again. A reset of the APB domain alone changes nothing here.

A rebuild makes every frame whose entry is valid hold its page again, marked dirty, so the page is written back to flash when it is evicted even if it equals its flash copy. A frame whose entry is invalid starts empty.

A table access answered SLVERR at start-up is made once more. A clearing burst is written again. For a rebuild beat, the block takes the rest of that burst without using it and then reads from that beat to the end of its quarter, so a SLVERR on beat 201 is followed by a read of beats 201 to 255 (ARLEN 54). Each table beat has two attempts, so a beat that first fails in a read again gets its own read again from that beat. Each SLVERR sets IRQ_STATUS.DRAM_WRITE_ERROR or DRAM_READ_ERROR. If the second attempt also gets SLVERR, the start stops: READY stays 0 and STATUS.INIT_FAILED reads 1 until the next core reset. A stopped rebuild has written nothing to DRAM, so software may reset the core and rebuild again. A stopped clear leaves the table partly cleared, so the next start must clear again.

DRAM write order
~~~~~~~~~~~~~~~~

The block keeps the table entry of a frame valid only while the frame holds a whole copy of its page that is at least as new as flash. To that end it orders its DRAM writes as follows. Each step begins only after the previous one, and "B" is the DRAM B response with OKAY.

.. list-table::
   :header-rows: 1

   * - operation
     - steps
   * - eviction of a clean page V from frame f (a miss)
     - #. The entry of f is written invalid (ID 3).
       #. After its B, the fill of f may begin (its own steps below), and so may a new fetch of V.
   * - fill of frame f with page P (a miss)
     - #. The entry of f is written invalid (ID 3). The flash read command may go before or after this write.
       #. After the B of step 1 and a good flash read, f is filled (ID 2, 128 beats).
       #. After the fill's B, the entry of f is written valid with P's tag (ID 3).
       #. After the B of step 3, the fetch is done (FETCH_COUNT). The requests parked on P are then replayed, their writes on ID 0, and later requests to P hit.
   * - writeback of dirty page V from frame f
     - #. f is read (ID 1) and V is written to flash, again after an error status.
       #. After a good completion, the entry of f is written invalid (ID 3).
       #. After the B of step 2, the writeback is done (WRITEBACK_COUNT). Only then may the fill of f begin, and only then may a new fetch of V begin.
   * - release of a failed writeback of V in frame f
     - #. After the RELEASE write, the entry of f is written invalid (ID 3).
       #. After its B, the fill of f may begin, and so may a new fetch of V.
   * - write to a hot page
     - no table write; the host write (ID 0) is durable at its B
   * - clear at start-up
     - the four clearing bursts, each after the B of the one before, then READY

After a write with SLVERR a table entry holds either its old or its new value, because AXI leaves open whether such a write took effect. A fill whose table write gets SLVERR fails that attempt as a SLVERR on the fill does (see DRAM AXI4 master). A retry writes the entry invalid again only after a table write of its own recorded the page or got SLVERR. A fetch that fails for good writes the entry of its frame invalid, again after each SLVERR, and answers its parked reads with SLVERR only after that write has OKAY. Until then the frame takes no other page. The table write of a writeback, of the eviction of a clean page and of a release is sent again after SLVERR, up to three times. A writeback whose fourth attempt also gets SLVERR fails as a SLVERR on its read-out does, and so does the eviction of a clean page. The page is then held as a failed writeback (see Errors) until RELEASE. A release whose fourth attempt gets SLVERR leaves the writeback failed, and it then counts as the newest failed writeback.

Reads after a reset
~~~~~~~~~~~~~~~~~~~

A write is durable once it has its DRAM B, which is the point at which a persistence read that waits for it may complete. After a start with RESTORE = 1, every read returns every durable write, whatever the block was doing when the reset came. The one exception is RELEASE. Software gives up the frame's copy of a failed writeback's page, and writes to that page that had reached only its frame are lost, even when a persistence read has reported them. In particular:

.. list-table::
   :header-rows: 1

   * - the reset came
     - a later read returns
   * - with no page move in flight
     - the data of every write that had its DRAM B
   * - during a fill of P, before the B of its step 3
     - P's flash copy; writes parked on the fill had not been written to DRAM and are lost, and no persistence read can have reported them
   * - during a fill of P, after the B of its step 3
     - P's flash copy with every replayed write that had its DRAM B
   * - during a writeback of V, before the B of its step 2
     - V's newest data, from its frame, and V is dirty again
   * - during a writeback of V, after the B of its step 2
     - V's newest data, from flash
   * - while a failed writeback of V held its frame
     - V's newest data, from its frame; FAILED_PAGE and STATUS.WB_FAILED read 0
   * - after the RELEASE write of failed page V, before the B of its table write
     - free: V's newest data from its frame, with V dirty again, or V's older flash copy
   * - after the RELEASE write of failed page V, after the B of its table write
     - V's older flash copy
   * - with a write accepted whose DRAM B had not arrived
     - free, per 32-byte beat: the old or the new data

After a start with RESTORE = 0, every page reads its flash copy, and data that was only in DRAM is lost.

Host AXI4 slave
---------------

.. list-table::
   :header-rows: 1

   * - channel
     - signals
     - notes
   * - AW
     - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awid[7:0]``, ``s_axi_awaddr[39:0]``, ``s_axi_awlen[7:0]``, ``s_axi_awsize[2:0]``, ``s_axi_awburst[1:0]``
     - write address
   * - W
     - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[255:0]``, ``s_axi_wstrb[31:0]``, ``s_axi_wlast``
     - write data in AW order (AXI4 has no WID)
   * - B
     - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bid[7:0]``, ``s_axi_bresp[1:0]``
     - one response per write burst, in acceptance order
   * - AR
     - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_arid[7:0]``, ``s_axi_araddr[39:0]``, ``s_axi_arlen[7:0]``, ``s_axi_arsize[2:0]``, ``s_axi_arburst[1:0]``, ``s_axi_aruser[0]``
     - ``s_axi_aruser[0]`` = 1 marks a persistence read
   * - R
     - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rid[7:0]``, ``s_axi_rdata[255:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rlast``
     - bursts are never interleaved with each other

Bursts
~~~~~~

A burst is served when it is INCR (burst 1), full width (size 5), starts on a 32-byte boundary and stays inside one 4 KiB page, so it has at most 128 beats (len 0 to 127). Any other burst fails the burst check. A read that fails it returns len + 1 beats of zero data with SLVERR, in its place among the reads of its ID. A write that fails it has all its beats accepted and dropped, and its B carries SLVERR. Nothing else about the block changes.

Write strobes are honoured on every path, parked writes included.

Reads
~~~~~

A read returns the data of the region at its address. Reads of one ID complete in acceptance order. Reads of different IDs may complete in any order, and the order between them is free. Every beat of one burst is sent before any beat of another.

A read whose page is hot and has no posted write in flight is an uncontended hit. Its DRAM AR (``m_axi_arvalid``) rises at most 6 cycles after the host AR handshake (the handshake is cycle 0), provided the DRAM port is idle.

``s_axi_rresp`` is OKAY (0) unless one of these applies, in which case it is SLVERR (2):

.. list-table::
   :header-rows: 1

   * - cause
     - beats with SLVERR
   * - burst check failed
     - all, with zero data
   * - DRAM returned SLVERR on a beat
     - that beat, with DRAM's data
   * - the page's fetch failed after three retries
     - all, with zero data
   * - the page is held by a failed writeback (see Errors)
     - all, with zero data
   * - persistence read closing an epoch in which a posted write failed
     - all, with DRAM's data

Writes
~~~~~~

Writes are posted. B is sent in acceptance order once the last beat has been passed on to DRAM or to the parked-data store, and is OKAY unless the burst check failed or the page is held by a failed writeback (SLVERR, data dropped). A posted write that fails later (DRAM SLVERR on its B, or dropped because its page's fetch failed) still has its OKAY. The failure is recorded in its persistence epoch, in IRQ_STATUS and in the error counters.

Persistence reads
~~~~~~~~~~~~~~~~~

A persistence read (``s_axi_aruser[0]`` = 1) is a normal read of its address that completes only after every write accepted before it has its DRAM B. Those writes then survive a core reset and a power loss (section Start-up and the frame table, Reads after a reset). "Before" means that the write's AW handshake took place in an earlier cycle than the read's AR handshake. A write whose AW handshake is in the same cycle as the persistence read's AR handshake counts as later. The read returns SLVERR on every beat if any write it waited for failed. Only one persistence read is served at a time. While one waits for its writes, ``s_axi_arready`` stays low, so every later read waits at the port, whatever its ID. A second persistence read can be accepted once the first has left the host port for the lookup, and it enters the lookup only after the first has been passed to the DRAM port at cycle 3 of its lookup (of its replay, if it parked), before the first's DRAM AR. A persistence read that fails the burst check still waits for the writes before it, and is then answered as the section Bursts gives. A write refused by the burst check belongs to no epoch. A write to a page held by a failed writeback is dropped and counts as drained without marking its epoch failed, because its own B already carried SLVERR.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read and posted write to one address, the write's B sent before the read's AR handshake
     - the read returns the written data
   * - read and write to one address, the read's AR handshake before the write's B
     - free: old or new data, per 32-byte beat
   * - two writes to one address
     - the later accepted write's data stays
   * - two misses to one page, in one cycle or in consecutive cycles
     - one fetch; both requests are parked on it and served in acceptance order (a write accepted first is seen by a read accepted after it)
   * - misses to several pages of one set
     - each takes a free way; with no free way (all ways fetch-pending, under writeback or busy with accesses) the miss waits without a frame, and new host requests to that set are held until it has taken the first way released
   * - persistence read and write accepted in the same cycle
     - the write is later; the read does not wait for it
   * - persistence read after a long write to a cold page
     - the read is held at the host port until every piece of every earlier write has been looked up, then waits for their DRAM B
   * - request to a page whose dirty copy is being written back
     - a new fetch of the page starts only after the writeback is done (flash completion and table entry cleared), so the data returned is the data last written
   * - request to a clean page just evicted
     - a new fetch of the page starts only after the table entry of its old frame is cleared
   * - request to the page whose fill waits for the frame of a failed writeback
     - parked until software writes RELEASE and the frame's table entry is cleared, then served as a miss
   * - same-ID reads, one of them held (parked, persistence, posted-write overlap)
     - every later read of that ID waits until the held read's DRAM AR is issued; responses stay in acceptance order
   * - read to a page with a posted write whose DRAM B has not returned
     - the read waits for that B
   * - read to a page with an earlier write still being split into pieces
     - the read, and every read behind it, is held at the host port until every piece of that write has been looked up
   * - write whose data is behind other writes' data on host W
     - a write piece is looked up only when its first beat is at the head of host W, so write pieces are looked up in W order
   * - reads of one ID where one is answered with SLVERR without DRAM (failed fetch, failed writeback page, burst check)
     - the SLVERR answer keeps its place in acceptance order among the reads of its ID
   * - request to a page held by a failed writeback
     - SLVERR, until software releases the page (RELEASE register)
   * - APB access to a core register while the core is in reset
     - PSLVERR, no effect
   * - host request while the core is in reset, sweeping, or waiting for INIT and its clear or rebuild
     - not accepted (ready low) until STATUS.READY is 1, which after INIT_FAILED takes a core reset and a new start

Host obligations
~~~~~~~~~~~~~~~~

The host must send the write data of every accepted write burst without waiting for read data or for B. Reads can be held behind the lookup of earlier writes (see the table above), so a host that holds W data until its reads return can stall the block. This is ordinary AXI4 practice, but it is a requirement here.

Throughput
~~~~~~~~~~

With hits only, bursts of 8 to 128 beats, host R and B always ready and a DRAM slave that never stalls, host R and host W each sustain at least 990 beats per 1,000 cycles at once. Single-beat bursts need one lookup each and reach at most 500 beats per 1,000 cycles on each channel.

DRAM AXI4 master
----------------

.. list-table::
   :header-rows: 1

   * - channel
     - signals
     - notes
   * - AW
     - ``m_axi_awvalid``, ``m_axi_awready``, ``m_axi_awid[3:0]``, ``m_axi_awaddr[31:0]``, ``m_axi_awlen[7:0]``, ``m_axi_awsize[2:0]``, ``m_axi_awburst[1:0]``
     - ID 0 host writes and replayed writes, ID 2 fetch fills, ID 3 frame table writes
   * - W
     - ``m_axi_wvalid``, ``m_axi_wready``, ``m_axi_wdata[255:0]``, ``m_axi_wstrb[31:0]``, ``m_axi_wlast``
     - in AW order, whole bursts
   * - B
     - ``m_axi_bvalid``, ``m_axi_bready``, ``m_axi_bid[3:0]``, ``m_axi_bresp[1:0]``
     - routed by ID
   * - AR
     - ``m_axi_arvalid``, ``m_axi_arready``, ``m_axi_arid[3:0]``, ``m_axi_araddr[31:0]``, ``m_axi_arlen[7:0]``, ``m_axi_arsize[2:0]``, ``m_axi_arburst[1:0]``
     - ID 0 host reads, ID 1 writeback reads, ID 3 frame table reads at start-up
   * - R
     - ``m_axi_rvalid``, ``m_axi_rready``, ``m_axi_rid[3:0]``, ``m_axi_rdata[255:0]``, ``m_axi_rresp[1:0]``, ``m_axi_rlast``
     - routed by ID

Every burst is INCR, size 5, at most 128 beats, and stays inside one frame or one 4 KiB quarter of the frame table. The address is ``DRAM_BASE + frame * 4096 + (host address bits [11:0])``, or a table address of the section Start-up and the frame table. A host burst keeps its length, except that a write longer than 32 beats is split into pieces of 32 beats from its first beat, the last taking the rest, each with its own AW. A fetch fill and a writeback read are one 128-beat burst each.

The slave may answer IDs 0 to 3 in any order relative to each other and may interleave R beats of IDs 0 and 1, but keeps AXI order within one ID. It answers a write with OKAY only once the written data will survive a core reset and a power loss. The block counts a write as durable at that B, and it orders its frame table writes by their B (section DRAM write order). ID 3 reads happen only before READY rises, when no other read is issued. ``m_axi_rready`` follows host R back-pressure, so a host that stalls R also stalls writeback reads. An ID that the block did not issue must not appear.

DRAM SLVERR is handled as follows: on a host read beat it is passed to the host; on a host or replayed write it marks the write failed (see Persistence reads); on a fetch fill it fails that fetch attempt, which is retried; on a writeback read it fails the writeback at once, as if its retries were exhausted; on a table access it acts as given in the section Start-up and the frame table. Every SLVERR on a B sets IRQ_STATUS.DRAM_WRITE_ERROR and every SLVERR on an R beat sets IRQ_STATUS.DRAM_READ_ERROR, table accesses included.

Flash back end
--------------

.. list-table::
   :header-rows: 1

   * - stream
     - signals
     - payload
   * - command
     - ``fl_cmd_valid``, ``fl_cmd_ready``, ``fl_cmd_data[63:0]``
     - [63:60] opcode (1 read page, 2 write page), [59:32] page number, [31:0] CRC-32C of the page for a write, 0 for a read
   * - write data
     - ``fl_wr_valid``, ``fl_wr_ready``, ``fl_wr_data[255:0]``, ``fl_wr_last``
     - 128 beats after each write command, ``fl_wr_last`` on the 128th
   * - read data
     - ``fl_rd_valid``, ``fl_rd_ready``, ``fl_rd_data[255:0]``, ``fl_rd_last``
     - 128 beats for each read command, in command order, ``fl_rd_last`` on the 128th
   * - completion
     - ``fl_cpl_valid``, ``fl_cpl_ready``, ``fl_cpl_data[39:0]``
     - [39:36] opcode of the command it completes, [35:32] status (0 good, any other value an error), [31:0] the CRC-32C stored with the page for a read, 0 for a write

The block has at most one read and one write command outstanding. A read's completion comes after its last data beat, and the back end sends all 128 beats even when the status is an error. A write command is accepted before its first data beat is offered. The order of a read's and a write's completions is free.

The CRC is CRC-32C (Castagnoli polynomial 0x1EDC6F41, reflected, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF) over the page's 4096 bytes in address order. Byte k of a beat is bits [8k+7:8k]. A fetch whose computed CRC differs from the completion's stored CRC, or whose completion status is an error, is retried up to three times (four attempts). A writeback whose completion status is an error is resent from its page buffer up to three times.

APB3 slave
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - APB3 control
   * - ``apb_paddr[11:0]``
     - in
     - byte address; bits [1:0] are ignored
   * - ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``
     - in, out
     - data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - an access to an APB register completes in its access phase with no wait; an access to a core register waits for the handshake to the core (about 3 ``apb_pclk`` cycles)
   * - ``irq``
     - out
     - level, from the APB domain: high while any bit of IRQ_STATUS is set whose IRQ_ENABLE bit is set

Registers
~~~~~~~~~

An access to an address not listed completes with PSLVERR. A write to a read-only register is ignored and completes with OKAY. Core registers live in the ``clk`` domain and are reached by a request and acknowledge handshake, so their accesses complete with PSLVERR while the core is in reset.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - domain
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - APB
     - 0x5054_4501 (0x5054_4502 with prefetch)
     - [31:8] block code 0x505445, [7:0] revision (1 base, 2 with prefetch)
   * - 0x004
     - CTRL
     - RW
     - APB
     - 0
     - [0] PREFETCH_EN (revision 2 only; reads 0 in revision 1)
   * - 0x008
     - DRAM_BASE
     - RW
     - core
     - 0
     - [31:12] DRAM address of frame 0; [11:0] read 0. Writes are taken after a release of ``rst_n`` until the first INIT write with START = 1, and ignored from then until the next core reset.
   * - 0x00C
     - STATUS
     - RO
     - core
     - 0
     - [0] READY (table cleared or directory rebuilt after INIT, host port open), [1] WB_FAILED (a failed writeback holds a page), [2] INIT_FAILED (the clear or rebuild stopped after a table access failed twice; set until the next core reset, with READY 0), [15:8] MMT entries in use
   * - 0x010
     - IRQ_STATUS
     - W1C
     - core
     - 0
     - [0] WB_FAILED, [1] FETCH_FAILED, [2] DRAM_WRITE_ERROR, [3] DRAM_READ_ERROR, [4] CRC_ERROR; each bit is set by its event and cleared by writing 1
   * - 0x014
     - IRQ_ENABLE
     - RW
     - APB
     - 0
     - the IRQ_STATUS bits
   * - 0x018
     - FAILED_PAGE
     - RO
     - core
     - 0
     - [31] VALID, [30:28] WAY, [27:0] page number of the oldest failed writeback; its data is in frame ``page[7:0] * 8 + WAY`` until RELEASE
   * - 0x01C
     - RELEASE
     - WO
     - core
     - 0
     - [31] RELEASE, [27:0] page number; a write with [31] = 1 releases the failed writeback shown in FAILED_PAGE only while FAILED_PAGE.VALID is 1 and its page equals [27:0], and any other write is ignored, so software writes back the value read from FAILED_PAGE; the frame's table entry is then cleared, and later requests to that page fetch it from flash; reads 0
   * - 0x020
     - INIT
     - WO
     - core
     - 0
     - [0] START, [1] RESTORE; the first write with START = 1 after a release of ``rst_n`` rebuilds the directory from the frame table (RESTORE = 1) or clears the table (RESTORE = 0), see Start-up and the frame table; reads 0
   * - 0x040
     - HIT_COUNT
     - RO
     - core
     - 0
     - read bursts and write pieces that hit a valid way that is not fetch-pending, wrapping (pending hits count in neither counter)
   * - 0x044
     - MISS_COUNT
     - RO
     - core
     - 0
     - fetch entries allocated by host misses, wrapping
   * - 0x048
     - FETCH_COUNT
     - RO
     - core
     - 0
     - fills completed, wrapping
   * - 0x04C
     - WRITEBACK_COUNT
     - RO
     - core
     - 0
     - writebacks completed to flash, wrapping
   * - 0x050
     - CRC_ERROR_COUNT
     - RO
     - core
     - 0
     - fetch attempts whose completion has good status and a CRC mismatch
   * - 0x054
     - FLASH_ERROR_COUNT
     - RO
     - core
     - 0
     - completions with an error status
   * - 0x058
     - DRAM_ERROR_COUNT
     - RO
     - core
     - 0
     - DRAM responses with SLVERR

IRQ_STATUS bits are set as follows: WB_FAILED when a writeback fails for good, FETCH_FAILED when a fetch fails for good (also when it fails with the writeback of its own page), DRAM_WRITE_ERROR on a DRAM B with SLVERR, DRAM_READ_ERROR on a DRAM R beat with SLVERR, CRC_ERROR on a fetch attempt whose completion has good status and a CRC mismatch. For a host read, DRAM_READ_ERROR and DRAM_ERROR_COUNT change when the beat is passed on toward host R, which host R back-pressure can delay. The level of each bit is passed to the APB domain through its own synchronizer, so ``irq`` follows a change within three ``apb_pclk`` cycles.

Errors
------

A fetch that still fails after three retries writes its frame's table entry invalid (see DRAM write order), then answers its parked reads with SLVERR, drops its parked writes (marking their persistence epochs failed) and invalidates the way. A later request to the page starts a new fetch. A fetch that waits for a writeback of its own page fails in the same way if that writeback fails for good. It sets IRQ_STATUS.FETCH_FAILED as well as WB_FAILED, and it never reads the page from flash. The page is then held by the failed writeback, so later requests to it are answered with SLVERR until RELEASE, and the first request after RELEASE fetches the older flash copy.

A writeback that still fails after three retries keeps its page number in the MMT in a failed state, sets IRQ_STATUS.WB_FAILED and STATUS.WB_FAILED, and shows the page in FAILED_PAGE. Every later request to that page is answered with SLVERR (reads with zero data, writes dropped) until software writes RELEASE with the value read from FAILED_PAGE. This keeps a re-fetch from returning the stale flash copy. The frame keeps the page's data and its table entry until RELEASE, so software can read the data at ``DRAM_BASE + (FAILED_PAGE[7:0] * 8 + FAILED_PAGE.WAY) * 4096``, and a core reset before RELEASE brings the page back as a dirty hot page. The page that chose the frame for its fill waits for it, and requests to that page stay parked until the release. A parked read holds every later read of its ID, and the reads behind those at the host port, so software must release promptly when WB_FAILED is raised. RELEASE clears the frame's table entry (see DRAM write order), and writes to the page that reached only its frame are lost with it (see Reads after a reset). Until that write has its B, a request to the failed page is treated as a request to a page under writeback, and afterwards it fetches the page from flash.

Test
----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``test_mode``
     - in
     - 1 in every test mode: bypasses the reset synchronizers to the reset pins
   * - ``scan_en``
     - in
     - 1 while shifting; holds every clock gate's test enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - chains 0 to 14 on ``clk``, chain 15 on ``apb_pclk``; ``scan_out`` is low until the chains are stitched after placement

In functional use ``test_mode`` and ``scan_en`` are held at 0.
