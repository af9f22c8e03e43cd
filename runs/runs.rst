.. ============================================================================
.. runs.rst : table of layout and sign-off runs
.. ============================================================================

====================
Brubru-PTR run table
====================

1 Runs
======

Every run that decided something is listed in the following table, with
the stage it reached. Slack is the worst at the slow corner (setup) and over
both corners (hold), from the flow's own report unless the run is a
sign-off run. Overflow is global-route overflow, DRC the router's markers.
Cell area is the standard-cell area of the layout, fill and pads
excluded, and utilization is cells and macros over the core area
(2,629,360 um2; 1,955,578 um2 for the compact die of R13 and its trials),
as the sign-off reports them. The trials T13a compact die trial: stack south-west, 160 um          global    +0.27          0        not read  9                  -        911,010         71.1% r13_compact.rst
T13b compact die trial: stack south-west, soft channel    global    +0.25          0        not read  22                 -        910,666         71.0% r13_compact.rst
T13c compact die trial: stack south-east, 160 um          global    +0.26          0        not read  0                  -        912,509         71.1% r13_compact.rst
T13d compact die trial: as T13a, 40 um keep-outs          global    +0.45          0        not read  1                  -        905,792         70.8% r13_compact.rst
T13e compact die, first sign-off (density failed)         sign-off  +0.246         0        +0.055    0                  0        912,525         71.1% r13_compact.rst
R13  release 1.2, compact die, commit 7ae601e               sign-off  +0.246         0        +0.055    0                  0        912,525         71.1% r13_compact.rst
==== ==================================================== ========= ============== ======== ========= ================== ======== =============== ===== =======================

The areas of R06 to R08 are the sign-off reports' own figures. R03 and R04
recorded no area, so the flow was run again at their commits (``8b52c52``
and ``1176e56``) on a fresh build at the same thread count. Those reruns
gave the recorded setup slack again (+0.27 and +0.43 ns), and the areas are
theirs. R03 and R06 are one layout, which is why their areas agree. The
region runs of R05 recorded no area, and their script was changed after
them, so a rerun would not repeat them.
