Kairouan-PTE integration notes
==============================

Kairouan-PTE is a flat hard block shaped as an L, a square of side S without its north-east quarter. The DRAM controller is meant to sit in that quarter, with the DRAM AXI pins on the notch's two inner edges. Host AXI and APB come in on the west edge and the flash back end on the south edge. The pins, registers and visible behaviour are specified in the Kairouan-PTE interface, and the floorplan, clocking and budgets in the Kairouan-PTE plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - what the chip provides
   * - ``clk``
     - 1.0 GHz core clock, on the notch's south edge at the inner corner
   * - ``apb_pclk``
     - 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - core reset, active low, asserted asynchronously and released inside through a synchronizer on ``clk``
   * - ``apb_presetn``
     - APB reset, active low, asserted asynchronously and released inside through a synchronizer on ``apb_pclk``

Each reset must be held low for at least four ``apb_pclk`` periods (40 ns), alone or together, in any order. After ``rst_n`` is released the block sweeps its directory for about 260 ``clk`` cycles, and the host port accepts nothing until STATUS.READY reads 1.

A core reset abandons every transfer in flight on the host, DRAM and flash ports, and nothing accepted before it is answered after it. The host AXI master, the slave side of the DRAM port and the flash back end must therefore be reset with ``rst_n``, so that no response to a transfer from before the reset arrives after it. The APB port keeps working during a core reset, and accesses to core registers complete with PSLVERR.

The port budgets belong to the chip. Signals outside the block may take up to 500 ps on host AXI, 400 ps on DRAM AXI, 450 ps on the flash streams and 4 ns on APB and ``irq`` (against ``apb_pclk``), counted from the mean clock arrival at the block's registers. The block was timed with a ``BUFx4`` driving each input and 5 fF on each output.

DRAM region
-----------

The block owns 8 MiB + 32 KiB of DRAM from the address in DRAM_BASE, which holds its 2,048 frames of 4 KiB and its frame table. DRAM_BASE is 4 KiB aligned and at most 0xFF7F_8000, so that the region ends at or below 4 GiB. The block's DRAM addresses wrap at 4 GiB, so a larger base puts part of the region at the bottom of DRAM. Software writes DRAM_BASE after every release of ``rst_n``, before INIT, and later writes are ignored until the next core reset. The region must be power-loss protected, and nothing else may write it.

The DRAM controller sees IDs 0 (host reads and writes), 1 (writeback reads), 2 (fetch fills) and 3 (frame table reads and writes). It may answer different IDs in any order and interleave R beats of IDs 0 and 1, but must keep AXI order within an ID. Bursts are INCR, 32 bytes a beat, at most 128 beats, and never cross a frame. ``m_axi_rready`` follows the host's R back-pressure, so a host that stalls R also stalls writeback reads.

Flash back end
--------------

The back end must do the following:

- Accept commands on ``fl_cmd`` with the opcode in [63:60] (1 read page, 2 write page), the page number in [59:32] and, for a write, the page's CRC-32C in [31:0].
- Store that CRC with the page and return it in the read completion.
- Send 128 read beats for each read command, in command order, with ``fl_rd_last`` on the last, and send all 128 even when the status is an error.
- Send a read's completion after its last data beat.
- Take the 128 write beats that follow each accepted write command.
- Put the opcode of the completed command in completion bits [39:36] and a status in [35:32], where 0 means good.

The block keeps at most one read and one write command outstanding, and the two completions may come in either order. A read completion whose CRC does not match the data, or any error status, makes the block retry the command up to three times.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - port delays
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.0 GHz, ``apb_pclk`` 100 MHz
     - as above
   * - ``shift``
     - 1
     - 1 while shifting
     - both 100 MHz, in phase
     - 2 ns on every port

In ``func`` both test inputs must be tied or driven to 0. In ``shift`` the tester drives both clocks in phase from one timing set, and ``scan_en`` within the 2 ns port budget of each; the shift constraints time ``scan_en``'s paths to every SE pin and clock-gate test enable against the clock of its load, and a path between the clocks as a synchronous 10 ns path. In test, ``test_mode`` bypasses both reset synchronizers, so the resets act directly. The block has 16 chains, 0 to 14 on ``clk`` (about 800 flops each) and 15 on ``apb_pclk`` (about 100). The kit's scan flop has only an inverted output, so data inverts at every flop of a chain, and the test program needs each chain's order from the stitched netlist.

Revisions
---------

Two revisions are delivered in the same outline, with identical pin positions and macro places, so the chip floorplan takes either without change. The base revision reads 1 in ID[7:0]. The final revision adds sequential prefetch, reads 2 in ID[7:0], and starts with prefetch off until software sets CTRL[0]. Both have the same ports.

Power
-----

The block's supply pins are its M9 straps, and M8 and M9 carry power only. Signals use M1 to M7. The block's own static drop is held to 2% of 0.7 V from those straps, with the SRAMs counted at 3 mW per directory macro and 5 mW per 64x256 macro, which are estimates from abstract models. The chip's drop down to the straps comes on top.

Start-up
--------

The block keeps a frame table in the power-loss-protected DRAM, 8 MiB + 16 KiB above DRAM_BASE. After every release of ``rst_n`` the host port stays closed until firmware has written DRAM_BASE and INIT, and STATUS.READY shows when it opens. When the table cannot be cleared or read, STATUS.INIT_FAILED rises instead and the port stays closed until the next core reset. Firmware sets INIT.RESTORE after a core reset or a power loss in which the DRAM kept its contents, so that writes reported durable by persistence reads are found again, and clears it at the first power-up. The sequence is given in the Kairouan-PTE interface, section Start-up and the frame table. A writeback that fails for good holds its frame until firmware writes RELEASE, and reads of the host ID that waits on it stall until then, so the WB_FAILED interrupt must be served. Firmware releases the page by writing the value it read from FAILED_PAGE to RELEASE. A core register write that an APB reset abandoned may already have acted, and the Kairouan-PTE interface, section Reset of the APB domain alone, says for each register whether the write may simply be repeated.

Hand-off views
--------------

``make views`` writes the views for chip integration into build/flow/views_base: the GDS, an abstract LEF, a Liberty timing model for each of the slow, fast and typical corners, the netlist, the SPEF and the two mode constraints. Each Liberty model is written in an OpenROAD session of its own with only that corner's libraries loaded, because a session with several corners gives the fast model the slow clock-to-output delays and hides hold misses at the top. The models are written from the functional constraints without the port drivers, which would otherwise be counted into every arc. As a read of the base's second-pass views of the earlier layout of run route-eco-5, the clock-to-output arc of s_axi_rvalid at the smallest load and input slew is 641 ps in the slow model, 497 ps in the typical one and 414 ps in the fast one, the clock tree's insertion delay included, so the fast model does not carry the slow delays.

The delivered layouts of both revisions lie in the frozen outline, S = 268.1 um (die bounding box 268.1 x 268.1 um), with the pins on the same edges: the base's layout base_eco_eco of run gate-swap-1 and the final revision's prefetch_eco_eco of run make-signoff-5. make signoff writes their views into build/flow/views_base_eco_eco and build/flow/views_prefetch_eco_eco. The base's layout misses hold at the fast corner on one scan input (-7.8 ps), so its views are not for integration until a layout that meets it is delivered; the final revision's meets setup and hold at sign-off in both modes at every corner, with 0.2 ps of hold slack at the fast corner. The project's outline comparison found no difference between the two revisions' routed databases and LEF views on the earlier layouts of route-eco-5 and route-final-4 (die, core, blockages, obstructions, the 13 macros and all 2,113 pins); it has not run on the delivered layouts.

Open items
----------

Neither revision is signed off. The items below are open at the frozen RTL, each with its figures in the sign-off pending list and the run records:

* Hold on the base: -7.8 ps at the fast corner from scan_in[1] into the first register of scan chain 1, in both modes (gate-swap-1). The final revision meets hold by 0.2 ps at the fast corner (make-signoff-5). A chip should check the hold of its block inputs in its own flat timing, with the block's views, and keep its own margin there: flat timing can read hold inside a block a few picoseconds worse than the block's own run.
* Clock skew at the port registers: up to 88.2 ps (base, gate-swap-1) and 96.9 ps (final revision, make-signoff-5) from the mean clock arrival at the slow corner, against 50 ps. The port budgets above count from the mean arrival, so a chip that uses them must allow for that offset at the late ports (the flash read data and CRC terms on the base, the DRAM write skid on the final revision) until the tree is rebuilt.
* Data slew over 320 ps on the base: 119 pins at the fast corner, up to 410.8 ps, all loads of one placement buffer (gate-swap-1). The final revision has none.
* Design review findings R3-8, R3-9 and R3-10 (medium), in the Kairouan-PTE design review.
* Clock-pin slew on the final revision: the clock pin of u_lookup.stage2[13] reads 60.0 ps against the 60 ps clock-path limit at the slow corner (make-signoff-5, the project's own check); a chip that times the block flat should expect that pin at the limit.
* IR drop and power are estimates resting on the typical-only SRAM models: base VDD 0.93%, VSS 1.57%, 119.8 mW (gate-swap-1); final revision VDD 0.98%, VSS 1.18%, 121.3 mW (make-signoff-5).
* The base's whole sign-off run ends SIGNOFF FAIL on its hold miss, with clocks and electrical open (gate-swap-1); the final revision's ends SIGNOFF OPEN, with clocks open on port skew (make-signoff-5). Neither revision is signed off.
