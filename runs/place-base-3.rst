place-base-3: host read hold and free list registered
=====================================================

This is the CI run of commit 9b42afe from a clean checkout (``.ci/run``, exit 0 after 42 minutes with other jobs on the machine), on the RTL of commit 00d6e3b. Against place-base-2 the AR queue head is a register, so the host read hold (``ar_held``) starts from flops, the burst check sits after the port registers, the parked-data free-list head is a register, and the fetch engine's beat registers lose their reset.

.. list-table::
   :header-rows: 1

   * - figure
     - place-base-2
     - place-base-3
   * - func WNS, slow corner
     - -152.7 ps
     - -63.9 ps
   * - func TNS
     - -1.3 ns
     - -5.1 ns
   * - cells at synthesis
     - 84,702
     - 83,797
   * - utilization over the L core, placed
     - 50.46%
     - 50.39%

::

   wns max -63.90
   tns max -5062.48
   Startpoint: _145391_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: _145052_ (rising clock gating-check end-point clocked by clk)
                             -63.9   slack (VIOLATED)

The worst endpoints are now the enables of clock gates that synthesis put on the MMT entry registers, whose gating check needs the enable before the clock edge, plus the cycle-3 decision into the entry state bits, which had 0 to 40 ps of margin at global placement. The target of -50 ps is missed by 14 ps. TNS grew because more endpoints sit just below zero, while the worst path moved by 89 ps. The next steps are duplicated cycle-3 decision registers and keeping clock gates off the entry registers that the decision enables.

Everything else in the CI run passed, including the mutants check (27 of 30 and 18 of 20). Not run: ``repair_timing`` after placement, hold, global routing and the 20 um port-register check.
