place-base-2: MMT restructured, scan outputs gated
=================================================

This run is the CI run of commit 10247b5 from a clean checkout (``.ci/run``, 31 minutes with other jobs on the machine). Against place-base-1 it has two changes. The MMT compares the page against every entry at cycle 2, allocates by one-hot selects and registers the start, retry and replay candidates before their page mux, and the host port decides admission a cycle ahead. Each ``scan_out`` is gated by ``test_mode`` at its pin, because the last flop of a chain had failed the 500 ps func port budget by 310 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - place-base-1
     - place-base-2
   * - func WNS, slow corner
     - -334.9 ps
     - -152.7 ps
   * - func TNS
     - -385 ns
     - -1.3 ns
   * - cells at synthesis
     - 85,405
     - 84,702
   * - utilization over the L core, placed
     - 51.10%
     - 50.46%

::

   Startpoint: _147624_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: ar_held$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by clk)
                            -152.7   slack (VIOLATED)
                             -36.8   slack (VIOLATED)   s_axi_awaddr[5] to epoch_add_valid
                             -26.6   slack (VIOLATED)   u_lookup.grant_update to u_mmt.page_equal[18]

One path is left far out. The host read hold (``ar_held``) compares the AR head's page against every write slot in flight and then ANDs a dozen hold terms in series, 22 cells deep. The other misses are within 40 ps. Everything else in the CI run passed: lock, design, bench, the early sign-off (lock, taps, exceptions, constrained, sdc), the floorplan and scan check and its four bad inputs, and the four-state reset check. The mutants check caught 24 of 30 (bar 26) and 19 of 20 in control logic (bar 14), and stays open.

Not run: ``repair_timing`` after placement, hold, global routing and the 20 um port-register check.
