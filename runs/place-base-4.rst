place-base-4: clock gates on 16 flops or more
=============================================

The RTL of commit 70a4146 registers the head of the W router's disposition store and picks the directory set without waiting for the cycle-1 arbiter, which removes the two path groups of place-base-3. Synthesis now gates only enables of 16 flops or more (see cts-trial-1), which brings the netlist to 89,409 cells.

Placed func WNS at the slow corner went the wrong way, to -142.5 ps with TNS -56.1 ns. The worst paths all start at the second stage of the core reset synchronizer, which reaches about 14,000 flops through their synchronous reset. The flops that lost their clock gates take the reset in front of D, and electrical repair built a chain of small buffers for it that is nearly a period long.

::

   Startpoint: u_core_reset_sync.stage2_q$_DFF_PN0_
   Endpoint: u_flash_if.wr_skid_q[144]$_SDFFE_PN0P_
      39   26.7  120.9  138.1  693.3 ^ place16499/Y (BUFx3_ASAP7_75t_L)
      89   55.7  147.7  101.9  795.3 ^ place16497/Y (BUFx5_ASAP7_75t_L)
      46   28.1  120.4   93.5  888.8 ^ place16496/Y (BUFx3_ASAP7_75t_L)
      48   28.9  181.3  115.9 1004.7 ^ place16494/Y (BUFx2_ASAP7_75t_L)
                                -142.5   slack (VIOLATED)

The flow had no timing repair before the tree. Replicating the reset register in the RTL does not survive synthesis, which merges registers with equal inputs, so place-base-5 adds a setup repair at the end of placement instead. This run was stopped at the start of the tree.
