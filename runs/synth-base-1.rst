synth-base-1: first synthesis and the MMT depth
===============================================

The first synthesis of the full RTL (commit f0e3642, ``MMT_DEPTH`` 32, flow settings of the first flow commit) gave 94,578 cells and 26,151 um2 with the 13 macros, about twice the plan's 48,000 cells.

::

      94578 2.62E+04 cells
      Chip area for module '\pte': 26151.339140
      of which used for sequential elements: 5437.231920 (20.79%)

We then synthesized the same RTL at the two ends of the allowed range with plain Yosys and the LVT slow-corner Liberty, without scan or clock gating, to see how much the depth moves the count.

.. list-table::
   :header-rows: 1

   * - MMT_DEPTH
     - cells
     - cell area (um2, macros excluded)
   * - 16
     - 89,217
     - 11,730
   * - 32
     - 97,473
     - 12,844
   * - 48
     - 107,751
     - 14,119

Each MMT entry costs about 600 cells, and the design without the entries is about 80,000 cells, so no depth in the range comes near 48,000. The cause is the register count. The design has about 18,600 flops against the plan's 12,000. The MMT alone holds 9,900 of them: 64 park descriptors, the 2,048 strobe flops beside the parked-data macro and a 28-bit page, frame and state for each entry. The 256-bit skid buffers on the host, DRAM and flash streams add about 3,000 more, and ASAP7 maps each generic cell to about 1.3 library cells.

We keep ``MMT_DEPTH`` at 32. The planned size is corrected to the measured figure (85,405 cells at synthesis on commit 5801f80, see place-base-1), which lies within the specification's locked planned size of 96,000 cells. At depth 16 the design would still be 89,000 cells, and it would also admit only 11 outstanding misses, because the host port keeps entries in reserve for requests still in the pipeline. That is below the 16 that the range promises.

Not checked here: the counts at 16 and 48 were not taken through the ORFS flow, and the bench was run at 48 (all twelve runs pass) but not recorded at 16, where the tables run fails on the 16-entry check.
