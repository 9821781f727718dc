ci-prefetch-1: CI with the final revision's bench
=================================================

``make test`` now also applies the final revision's RTL and bench patches to copies of the base and
runs ``signoff run signoff/pte_prefetch.toml --only lock,design,bench,mutants`` at 10 jobs, beside
the placed checks of its second phase. Before, no CI target read either patch, so a landing that
stopped a patch from applying or broke a prefetch test passed CI.

Three dry runs of commit 36bd366 were made from clean clones in CI's environment (``env -i``, an
empty HOME, .ci/run), while the placement and clock tree stages of make signoff ran beside them.
Two clones carried one damage each, made in the clone before the run:

* bad patch: one context line of eco/prefetch.patch renamed (``way_dirty`` to ``way_dirty_q``);
* bad test: the expected flash read count of page P + 3 in ``test_prefetch_stream`` set to 1.

.. list-table::
   :header-rows: 1

   * - clone
     - exit of .ci/run
     - time
     - first failure
   * - clean
     - 0
     - 1,000 s
     - none
   * - bad patch
     - 2
     - 1,268 s
     - ``FAIL: eco/prefetch.patch does not apply to the base``
   * - bad test
     - 2
     - 1,409 s
     - ``FAIL bench 15 of 16 items passed``, then ``failed: bench, mutants``

From the clean run::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 145 s
   PASS  mutants      2 of 2 items passed, 392 s
   SIGNOFF PARTIAL pte_prefetch (not signed off): 4 passed; ...

From the bad patch::

   patching file rtl/pte.sv
   Hunk #1 FAILED at 353.
   1 out of 18 hunks FAILED -- saving rejects to file rtl/pte.sv.rej
   FAIL: eco/prefetch.patch does not apply to the base
   make: *** [Makefile:25: test] Error 2

From the bad test::

   fail run/test=misses,prefetch_stream,prefetch_off,prefetch_full_table,prefetch_under_misses: BENCH FAIL: 141412.0 ns cycle 141412: stream not yet at P + 2: page 000052b was read 0 times from flash, expected 1, ...
   SIGNOFF FAIL pte_prefetch (not signed off): 2 passed; failed: bench, mutants; ...
   make: *** [Makefile:25: test] Error 2

The final revision's bench and mutants took 145 s and 392 s of the clean run. The damaged runs
took longer because both ran side by side with each other and with make signoff's detailed
routing. No dry run was made on an idle machine.
