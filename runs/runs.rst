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
(2,629,360 um2; 1,955,578 um2 for the compact die of R13 and its trials,
2,020,037 um2 for that of R14, 2,041,069 um2 for revisions A0 and A1 of
R15), as the sign-off reports them.

==== ==================================================== ========= ============== ======== ========= ================== ======== =============== ===== =======================
Run  Change                                               Stage     WNS (ns)       TNS      Hold (ns) Overflow           DRC      Cell area (um2) Util. Record
==== ==================================================== ========= ============== ======== ========= ================== ======== =============== ===== =======================
R01  first synthesis, 6 to 8 lanes                        synthesis -1.23          -78.8    not run   not run            -        no layout       -     r01_first_synthesis.rst
R02  engine multiplies re-split                           synthesis -0.64          not read not run   not run            -        no layout       -     r01_first_synthesis.rst
R03  first full flow, six lanes                           final     +0.270         0        +0.072    0                  0        934,489         53.7% r04_clock_tree.rst
R04  tree without buffer distance, root gates grouped     final     +0.434         0        +0.061    0                  0        903,720         52.5% r04_clock_tree.rst
R05  unit regions, three tries                            final     -1.50 to +0.01 not read not read  561 to 5,787 edges not read not recorded    -     placement_regions.rst
R06  first full sign-off                                  sign-off  +0.223         not read -2.323    0                  0        934,489         53.7% r06_signoff_first.rst
R07  gated always-on registers, scan_out gated, crossings sign-off  +0.310         not read -0.684    0                  0        910,455         52.8% r07_signoff_second.rst
R08  outline frozen, GDS with fill, register gates        sign-off  +0.211         0        +0.055    0                  0        908,334         52.7% r08_signoff_final.rst
R09  idle power and virus IR, R08 layout                  power     as R08         -        as R08    -                  -        908,334         52.7% r09_power_and_ir.rst
R10  clean checkout, present limits, release              sign-off  +0.211         0        +0.055    0                  0        908,334         52.7% r10_signoff_clean.rst
R11  release 1.0, commit b7a1b3a                          sign-off  +0.211         0        +0.055    0                  0        908,334         52.7% r11_release.rst
R12  release 1.1, BIST result ECO on R11, commit 785774b  sign-off  +0.212         0        +0.053    0                  0        911,056         52.8% r12_eco.rst
T13a compact die trial: stack south-west, 160 um          global    +0.27          0        not read  9                  -        911,010         71.1% r13_compact.rst
T13b compact die trial: stack south-west, soft channel    global    +0.25          0        not read  22                 -        910,666         71.0% r13_compact.rst
T13c compact die trial: stack south-east, 160 um          global    +0.26          0        not read  0                  -        912,509         71.1% r13_compact.rst
T13d compact die trial: as T13a, 40 um keep-outs          global    +0.45          0        not read  1                  -        905,792         70.8% r13_compact.rst
T13e compact die, first sign-off (density failed)         sign-off  +0.246         0        +0.055    0                  0        912,525         71.1% r13_compact.rst
R13  release 1.2, compact die, commit 7ae601e             sign-off  +0.246         0        +0.055    0                  0        912,525         71.1% r13_compact.rst
T14a stuck-at patterns on R13 netlist: 91.71%             patterns  as R13         as R13   as R13    as R13             as R13   912,525         71.1% r14_patterns.rst
T14b compact die with memory bypass, work build           sign-off  +0.141         0        +0.015    0                  0        954,534         70.9% r14_patterns.rst
R14  release 1.3, bypass and patterns, 5cd5b9d            sign-off  +0.141         0        +0.015    0                  0        954,534         70.9% r14_patterns.rst
T15a spare groups in release 1.3's 2,148 um die           sign-off  -0.034         -0.05    +0.058    0                  0        not read        -     r15_revisions.rst
T15b spare groups, outline with spares, 2,155 um          sign-off  +0.124         0        +0.070    0                  0        971,588         71.0% r15_revisions.rst
R15a release 1.4, revision A0, e7e05e1                    sign-off  +0.124         0        +0.070    0                  0        971,588         71.0% r15_revisions.rst
R15b release 1.4, revision A1 (metal only), e7e05e1       sign-off  +0.124         0        +0.070    rerouted only      0        971,588         71.0% r15_revisions.rst
R16a A1 --release: FAIL, frozen read release 1.0's DEF    sign-off  +0.124         0        +0.070    as R15b            0        971,588         71.0% r16_a1_handoff.rst
R16b kit DRC with extra rules on A1's GDS, 4,438 markers  DRC       as R15b        as R15b  as R15b   as R15b            as R15b  971,588         71.0% r16_a1_handoff.rst
R16c A1 --release again, nothing rebuilt: PASS (31)       sign-off  +0.124         0        +0.070    as R15b            0        971,588         71.0% r16_a1_handoff.rst
T16a B0 outline trials t1 to t11, global route            global    +0.12..+0.42   0        not read  none short         -        932,770 (t11)   -     r16_b0.rst
T16b B0 without the area change, first sign-off           sign-off  +0.230         0        +0.056    0                  density  967,884         76.8% r16_b0.rst
R16w release 1.5, revision B0, work build, 5a2bcbc        sign-off  +0.128         0        +0.081    0                  0        932,798         74.9% r16_b0.rst
R16  release 1.5, five dies, clean, 3c5465d               sign-off  +0.128 (B0)    0        +0.081    0                  0        932,798         74.9% r16_b0.rst
R16m B0 streamed with the mended fill, work build         sign-off  +0.128         0        +0.081    0                  0        932,798         74.9% r16_b0.rst
T17a B0, tree aiming at 0.15 ns, to the power ratio       sign-off  +0.210         0        +0.056    0                  0        919,924         74.3% r17_release.rst
T17b B0, tree aiming at 0.12 ns, to the power ratio       final     +0.18          0        not read  0                  0        923,952         -     r17_release.rst
R17w B0 at 0.15 ns, work build, files of 4f1331e          sign-off  +0.210         0        +0.056    0                  0        919,924         74.3% r17_release.rst
R17x kit DRC with extra rules on R17w's GDS               DRC       as R17w        as R17w  as R17w   as R17w            as R17w  919,924         74.3% r17_release.rst
R17  release 1.5, five dies, clean, 4f1331e               sign-off  +0.210 (B0)    0        +0.056    0                  0        919,924         74.3% r17_release.rst
T18a C0, accumulator gate and middle bits, power ratio    final     not read       0        not read  0                  0        -               -     r18_release.rst
T18b T18a with the root gates at the sinks' centre        final     not read       0        not read  0                  0        -               -     r18_release.rst
T18c T18a, nested root gates, FIFO registers gated        final     not read       0        not read  0                  0        -               -     r18_release.rst
T18d T18c with the lane's gates beside its own            final     not read       0        not read  0                  0        -               -     r18_release.rst
T18e C0, tree hold margin 0.13 ns, routed hold repair     route     -              -        -         -                  -        -               -     r18_release.rst
T18f C0, routed hold repair, functional mode              sign-off  +0.153         0        +0.047    0                  0        928,301         -     r18_release.rst
T18g C0, routed hold repair, shift mode, inputs aimed     sign-off  +0.183         0        +0.090    0                  0        929,040         -     r18_release.rst
R18w C0, work build, sign-off with --record               sign-off  +0.183         0        +0.090    0                  0        929,036         74.7% r18_release.rst
R18x kit DRC with extra rules on R18w's GDS               DRC       as R18w        as R18w  as R18w   as R18w            as R18w  929,036         74.7% r18_release.rst
R18  release 1.6, six dies, clean, 92abf1f                sign-off  +0.183 (C0)    0        +0.090    0                  0        929,036         74.7% r18_release.rst
R18r C0 at the release bars, R18's clone                  sign-off  +0.183         0        +0.090    0                  0        929,036         74.7% r18_release.rst
R19  release 1.6, six dies, clean, 6cc8455, B0 failed     sign-off  +0.183 (C0)    0        +0.090    0                  0        929,036         74.7% r19_release.rst
R19b B0 at the release bars, R19's clone, 824a0ac         sign-off  +0.210         0        +0.056    0                  0        919,924         74.3% r19_release.rst
R19r C0 at the release bars, R19's clone, 9119931         sign-off  +0.183         0        +0.090    0                  0        929,036         74.7% r19_release.rst
R20b ring reset bench on B0's RTL: overtaken answers      RTL sim   -              -        -         -                  -        -               -     r20_release.rst
R20w B1, first metal forms: fanout 9, mutant 26 open      sign-off  +0.210         0        +0.056    0 (ECO nets)       0        919,924         74.3% r20_release.rst
R20w C0, first RTL form, 2,102 um die by the rule         floorplan -              -        -         -                  -        -               -     r20_release.rst
R20w C0 in B0's die, first form: bench lines, record      sign-off  +0.155         0        +0.102    0                  0        929,010         74.7% r20_release.rst
R20d B1, final change, sign-off with --record             sign-off  +0.210         0        +0.056    0 (ECO nets)       0        919,924         74.3% r20_release.rst
R20d C0, final RTL, sign-off with --record                sign-off  +0.244         0        +0.086    0                  0        928,976         74.7% r20_release.rst
R20f interface figures on B1's RTL                        RTL sim   -              -        -         -                  -        -               -     r20_release.rst
R20  release 1.7, seven dies, clean, f09048f, B0 B1 fail  sign-off  +0.210 (B1)    0        +0.056    0 (ECO nets)       0        919,924         74.3% r20_release.rst
R21b write bench on B1's RTL and routed netlist           RTL sim   -              -        -         -                  -        -               -     r21_release.rst
R21w B2, COMMIT as the top state bit, proof undecided     ECO       +0.359 (GR)    0        +0.101    0 (ECO nets)       -        -               -     r21_release.rst
R21w C0 from B2's base, work sign-off, record fails       sign-off  +0.259         0        +0.105    0                  0        931,234         74.9% r21_release.rst
R21d B2, final change, sign-off with --record             sign-off  +0.210         0        +0.056    0 (ECO nets)       0        919,924         74.3% r21_release.rst
R21d C0, timing, power, bench, size, routing, --record    sign-off  +0.259         0        +0.105    -                  -        -               -     r21_release.rst
R21f interface figures on B2's RTL                        RTL sim   -              -        -         -                  -        -               -     r21_release.rst
R21  release 1.8, eight dies, clean, 784e5d9, B2 fails    sign-off  +0.210 (B2)    0        +0.056    0 (ECO nets)       0        919,924         74.3% r21_release.rst
R22  release 1.8 again, eight dies, 1b07dd0, B2 C0 fail   sign-off  +0.210 (B2)    0        +0.056    0 (ECO nets)       0        919,924         74.3% r22_release.rst
R22r C0 at the release bars, R22's clone, 1b07dd0         sign-off  +0.259         0        +0.105    0                  0        931,234         74.9% r22_release.rst
R22c C0 at the standard bars, tool: row, 0e78152          sign-off  +0.259         0        +0.105    0                  0        931,234         74.9% r22_release.rst
R22b B2 at the release bars again, 0e78152                sign-off  +0.210         0        +0.056    0 (ECO nets)       0        919,924         74.3% r22_release.rst
==== ==================================================== ========= ============== ======== ========= ================== ======== =============== ===== =======================

The areas of R06 to R08 are the sign-off reports' own figures. R03 and R04
recorded no area, so the flow was run again at their commits (``8b52c52``
and ``1176e56``) on a fresh build at the same thread count. Those reruns
gave the recorded setup slack again (+0.27 and +0.43 ns), and the areas are
theirs. R03 and R06 are one layout, which is why their areas agree. The
region runs of R05 recorded no area, and their script was changed after
them, so a rerun would not repeat them.
