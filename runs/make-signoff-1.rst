make-signoff-1: make signoff from a clean clone, first part
============================================================

``make signoff`` in a fresh clone of d3b8c81 with an empty build folder, in the environment that CI
uses (``env -i``, an empty HOME, the machine's PATH). Both revisions run as two chains after the
base's floorplan, and the detailed router holds the build's memory lock alone. The run was stopped
twice and resumed from its results, and it has not reached its end, so it signs nothing off. The
clone was brought to a63ff3f while synthesis ran (the ECO's timing session, whose peak is 4.0 GB, no
longer waits for the lock) and to d0a2943 after the second stop. Both change only the Makefiles, which
no stage depends on.

Repeatability
-------------

Up to detailed routing the run gives the same databases as the runs that the README's figures come
from: the flow's stage hashes are equal at the floorplan, global placement, the clock tree, global
routing and detailed routing, for the base (route-base-5) and for the final revision
(route-final-1). The base's detailed routing also repeats its violation counts iteration by
iteration, ending at 0::

   [INFO DRT-0199]   Number of violations = 30070.
   [INFO DRT-0199]   Number of violations = 3509.
   ...
   [INFO DRT-0199]   Number of violations = 0.

The base's first ECO pass differs from route-eco-1, which was made before the ECO read the flow's
constraints after the sign-off parasitics. On the parasitics of this run's ``--only parasitics`` run
(11 min at one job) it swaps 1,198 cells and adds 603 (599 hold buffers, three buffers that split one
net of 99 loads, one slew buffer), and its own view then reads setup +1.3 ps and hold +10.0 ps at the
slow and fast corners::

   ECO after the threshold-voltage swaps: 1198 cells swapped, setup 1.3441470212846234 hold -18.910165176033235 slew 99 capacitance 0
   ECO: 603 cells added, 603 cells new, resized or moved
   ECO after the repair: setup 1.3441470212846234 ps, hold 10.000361689846187 ps, 0 slew and 0 capacitance violations (new nets without parasitics)

Stops
-----

1. The disk filled while the base's final report wrote its database (``Error: close for
   .../base/6_final.odb failed: basic_ios::clear: iostream error``), and the final revision's
   router lost its log. The results of earlier runs were removed from the build cache and the run
   was started again in the same folder: the base kept its routed database and went on from the
   final report, and the final revision's detailed routing started again from its global routing.
2. The base's chain then stopped at its first stamp, ``No rule to make target
   '/results/asap7/pte/base/6_final.gds'``: the stamp rules' prerequisites are expanded when make
   reads them, before flow/flow.mk set the flow's work folder. d0a2943 sets it first, and the base's
   chain was resumed beside the final revision's.

Memory
------

Detailed routing at 8 threads took 1 h 31 min for the base (peak 38.7 GB) and 1 h 57 min for the
final revision (peak 40.0 GB). With the base's final report, parasitics run and ECO beside the final
revision's router, the lowest free memory logged was 6.8 GB of 47, and the base's ECO router waited
on the lock until the final revision's had ended.

After the first part
--------------------

The run went on in the same clone (read from its logs before they were lost, see End):

- The base's ECO routing from the start ended with 0 violations in 2 h 02 min at a peak of 38.6 GB.
- The base's swap-only second pass on the parasitics of that layout swapped 111 cells and read in
  its own view setup +11.7 ps at the slow corner and hold +4.6 ps at the fast corner, with no slew
  violation. The hand-off views of that layout (views_base_eco_eco) were written. The recorded
  whole run on it was waiting for the memory lock held by the final revision's router.
- The final revision's first ECO pass added 754 cells, as in route-final-2, and its ECO routing
  from the start was running.

End
---

The run did not reach its end. The machine was replaced between two sessions and its build cache,
which held every result and log of the run, was lost; no whole sign-off run was made on its layouts,
and none of its figures enters the README's tables. ``make signoff`` was started again from a clean
clone (make-signoff-2).
