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
Cell areas are in the records.

=== ==================================================== ========= ============== ======== ========= ================== ======== =======================
Run Change                                               Stage     WNS (ns)       TNS      Hold (ns) Overflow           DRC      Record
=== ==================================================== ========= ============== ======== ========= ================== ======== =======================
R01 first synthesis, 6 to 8 lanes                        synthesis -1.23          -78.8    not run   not run            -        r01_first_synthesis.rst
R02 engine multiplies re-split                           synthesis -0.64          not read not run   not run            -        r01_first_synthesis.rst
R03 first full flow, six lanes                           final     +0.270         0        +0.072    0                  0        r04_clock_tree.rst
R04 tree without buffer distance, root gates grouped     final     +0.434         0        +0.061    0                  0        r04_clock_tree.rst
R05 unit regions, three tries                            final     -1.50 to +0.01 not read not read  561 to 5,787 edges not read placement_regions.rst
R06 first full sign-off                                  sign-off  +0.223         not read -2.323    0                  0        r06_signoff_first.rst
R07 gated always-on registers, scan_out gated, crossings sign-off  +0.310         not read -0.684    0                  0        r07_signoff_second.rst
R08 outline frozen, GDS with fill, register gates        sign-off  +0.211         0        +0.055    0                  0        r08_signoff_final.rst
=== ==================================================== ========= ============== ======== ========= ================== ======== =======================
