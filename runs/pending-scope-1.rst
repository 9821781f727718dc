pending-scope-1: pending rows that name their items
===================================================

The pending rows of the clock and electrical groups were written as ``pte:clocks:*``,
``pte:electrical:*`` and the same for ``pte_prefetch``, although each describes one item: the
port-register skew of ``clk`` and the data slew over 320 ps. A new failure anywhere else in those
groups (clock-pin slew, capacitance, fanout, port buffers) would then have been printed OPEN under a
reason that does not describe it. The rows now read ``pte:clocks:port_skew/*``,
``pte:electrical:slew/*`` and the same for ``pte_prefetch``.

The bad input is tests/cases/signoff/pending_scope.toml: the base configuration under its own name
with a clock-pin slew bar of 1 ps (``clock_slew_ps``, which a configuration may tighten) and a fanout
bar of 2. It was run with ``--only clocks,electrical -j 1`` on make-signoff-3's routed base before its
ECO (the database of route-base-5), once with the narrowed rows and once with the rows as they were
(signoff/pending of commit 0067376's parent), each from its own clone with its own ``--out``.

With the narrowed rows the run fails on the clock-pin slew, and only the items that the rows
describe stay open::

   OPEN  electrical   7 of 13 items passed, 721 s
   FAIL  clocks       11 of 16 items passed, 2919 s
           fail slew/func/TT: 49.295 ps (at most 1), fetch_start_frame[3]$_DFFE_PP_/CLK; 17555 of 17555 pins over
           fail port_skew/func/SS/clk: 0.086587 ns (at most 0.05), ... [open: port registers of clk ...]
   SIGNOFF FAIL pte (not signed off): 0 passed; failed: clocks; open: electrical; ...

The fanout bar produced no failure (``note: neither Liberty nor the SDC limits fanout``), so the
electrical group's only failures are the data slew items, which stay open as before.

With the rows as they were, the same run ends with exit 0, and the clock-pin slew failure is printed
open under the reason of the port-skew row::

   OPEN  electrical   7 of 13 items passed, 750 s
   OPEN  clocks       11 of 16 items passed, 3074 s
   SIGNOFF PARTIAL pte (not signed off): 0 passed; open: clocks, electrical; ...

Only the base configuration was run. The final revision's rows were narrowed the same way.
