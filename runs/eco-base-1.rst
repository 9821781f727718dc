eco-base-1: the first timing ECO on the routed layout
=====================================================

This is the ECO stage of flow/eco_timing.tcl (commit 40090cf) on the routed layout of route-base-2, with the parasitics that signoff-base-2 extracted for the slow and fast corners, six threads, run in the variant base_eco as ``make eco`` does. Read with those parasitics, the session's timing equals the sign-off's to the picosecond::

   worst slack max -90.86
   worst slack min -42.72

The repair worked in four steps on the database with its filler cells removed and global routing opened for incremental work. Buffers went onto the 16 scan_out ports, which the chains had left unbuffered. repair_design found 17 nets over their slew limit and inserted 19 buffers. Hold repair found 1,092 endpoints and inserted 1,411 hold buffers (+0.3% of area). Setup repair worked on 213 endpoints, resized 215 instances (25 up, 190 to a faster Vt) and swapped pins on 9. Afterwards the same session reads::

   worst slack max 0.08
   worst slack min 2.44

The new buffers' nets carry no extracted parasitics in that session, so both figures are estimates until the layout is extracted again. Legalization moved only the 1,640 new and resized cells, at most 18.3 um, with every other cell locked.

The wires of 3,304 nets, every net on a new, resized or moved cell, were destroyed and routed again. A first try of the stage had stopped at check_placement, because resized cells were locked in place with the rest and overlapped their neighbours. The script now locks only the cells whose master and place are unchanged.

Detailed routing then stopped 28 minutes into its first pass, at 70% of the die with 3,096 violations and 41.7 GB::

   [ERROR DRT-1231] Pin u_mmt.e_wb_failed\[21\]$_SDFF_PN0_/SE does not have access point
   Error: eco_timing.tcl, 101 DRT-1231

That flop was not touched by the ECO. A new or moved neighbour took the place where the router reached its scan-enable pin, and the pin's old wire no longer fits. So the routed ECO layout was not made, and neither the final stage nor a sign-off run followed. The script now also destroys the signal wires of every cell within 0.25 um of a changed cell (about 15 nets a changed cell, by a scratch count on this layout), and on a stop of the router destroys those within 0.5 um and then 1 um and routes again. It also counted the removed filler cells against the new ones in its message, which is corrected. A second try with these changes (the script of commit f8b8cba, twelve threads) repeated the repair to the same figures, rerouted 12,930 nets (the 1,640 changed cells and their neighbours within 0.25 um) and passed the first routing pass without a stop::

   [INFO DRT-0199]   Number of violations = 25670.
   [INFO DRT-0267] cpu time = 04:26:23, elapsed time = 00:25:11, memory = 41864.20 (MB), peak = 45724.59 (MB)

The second pass had reached 90% of the die with 7,983 violations after about 30 minutes when the second try was stopped at the end of the session, so no routed ECO layout exists yet. Its peak of 45.7 GB is close to the machine's 47 GB. With this many nets open again the ECO route costs nearly as much as the first route did, so the next ECO should reach further than the 0.25 um only after a stop, and run at eight threads.
