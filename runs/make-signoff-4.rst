make-signoff-4: make signoff from a clean clone, fourth run
===========================================================

``make signoff`` in a fresh clone of a32cf1d with an empty build folder, in CI's environment
(``env -i``, an empty HOME, the machine's PATH), started after the build cache of make-signoff-3 was
lost with the machine. While the base's detailed routing ran, the clone was brought to 00c4f1d (the
shift clocks timed as synchronous, record shift-clocks-1), which changes no input of a layout stage.
The run has not reached its end, so it signs nothing off.

Reached
-------

Both revisions' detailed routing again gives the databases of route-base-5 and route-final-1, with
0 violations::

   5_2_route                       6514          37983 fac05de2d20bd52eded0
   5_2_route                       6467          39002 e8136968cdeaa387f478

Detailed routing took 1 h 48 min for the base (peak 38.9 GB) and 1 h 48 min for the final revision
(peak 39.9 GB), one after the other on the build's memory lock. The base's parasitics run
(``signoff run --only parasitics``, with the new shift constraints) passed, and its shift-mode
timing is in record shift-clocks-1. The base's ECO routing from the start and the final revision's
parasitics run were running when work stopped.
