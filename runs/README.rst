Runs
====

Each row is one run of the flow or of ``signoff`` that decided something. The
commit is the one whose files the run read. Slack is at SS with the functional
constraints, 5% derates and uncertainty; before the clock tree the clocks are
ideal. Area is standard-cell area without taps and macros.

=============  =========  ====================  ==============  ===========  =============  ==========  =====  =============
run            commit     stage reached         core WNS        core TNS     hold           overflow    DRC    area (um2)
=============  =========  ====================  ==============  ===========  =============  ==========  =====  =============
synth-1        bd3469d    synthesis             n/a             n/a          n/a            n/a         n/a    7,499
synth-1 (4)    bd3469d    synthesis, 4 lanes    n/a             n/a          n/a            n/a         n/a    8,638
place-1        bd3469d    detailed placement    +29.0 ps        0            n/a            n/a         n/a    7,945
route-1        3a7d751    clock tree, repair    -43.0 ps (1)    -2,573 ps    +7.7 ps FF     n/a         n/a    about 8,650
route-1        3a7d751    global route          -76.2 ps        -7,590 ps    +11.4 ps SS    0           n/a    about 8,650
route-1        3a7d751    detailed route (2)    n/a             n/a          n/a            0           16     about 8,650
route-2        5d3c507    clock tree, repair    +4.8 ps         0            +8.1 ps FF     n/a         n/a    n/a
route-2        5d3c507    global route          +0.3 ps         0            +10.0 ps FF    0           n/a    9,668
route-2        5d3c507    detailed route (3)    +0.8 ps         0            -2.9 ps FF     0           0      n/a
signoff-1      afae0f7    sign-off (4)          -1.9 ps         -3.2 ps      +2.6 ps FF     0           317    8,521
signoff-2      69dfe6b    global route          -16.4 ps        -30.0 ps     +10.0 ps FF    0           n/a    n/a
signoff-2      69dfe6b    sign-off (4)          -15.3 ps        -62.4 ps     +3.2 ps FF     0           14     8,520
select-1       a49c7bf    global route (5)      +3.6 ps         0            +10.0 ps FF    0           n/a    about 9,825
grid-1         5f41470    placement (6)         n/a             n/a          n/a            0           0      n/a
eco-2          5f41470    ECO, routed (7)       +3.1 ps         0            +5.4 ps FF     0           0      n/a
signoff-3      e53d4ea    global route          +9.7 ps         0            +10.0 ps FF    0           n/a    n/a
signoff-3      e53d4ea    sign-off (4)          +20.0 ps        0            +4.7 ps FF     0           0      8,662
signoff-4      3fe5aad    global route          +6.9 ps         0            +10.0 ps FF    0           n/a    n/a
signoff-4      3fe5aad    ECO, routed (7)       +35.3 ps        0            +5.5 ps FF     0           0      n/a
signoff-4      3fe5aad    sign-off (4)          +35.3 ps        0            +6.2 ps FF     0           0      8,440
signoff-5      16f0526    global route          +13.7 ps        0            +10.0 ps FF    0           n/a    n/a
signoff-5      16f0526    ECO, routed (7)       +14.6 ps        0            +4.7 ps FF     0           0      n/a
signoff-5      16f0526    sign-off (4)          +14.6 ps        0            +5.6 ps FF     0           0      8,596
place-2        a421f48    detailed placement    +66.5 ps (8)    0            +21.1 ps (8)   n/a         n/a    9,144 (8)
signoff-6      00887f4    global route          +15.6 ps        0            +9.8 ps FF     0           n/a    n/a
signoff-6      00887f4    ECO, routed (7)       +36.9 ps        0            +4.2 ps FF     0           0      n/a
signoff-6      00887f4    sign-off (4)          +36.9 ps        0            +5.5 ps FF     0           0      8,699
signoff-7      425cc94    global route          +15.6 ps        0            +9.8 ps FF     0           n/a    n/a
signoff-7      425cc94    ECO, routed (7)       +36.9 ps        0            +4.2 ps FF     0           0      n/a
signoff-7      425cc94    sign-off (4)          +36.9 ps        0            +5.5 ps FF     0           0      8,699
=============  =========  ====================  ==============  ===========  =============  ==========  =====  =============

(1) All paths that miss after the tree start at ``scan_en``, which the flow leaves free; the worst
core_clk path to a D pin is at -0.1 ps. (2) Stopped after the 4th iteration with 16 violations on M5.
Insertion delay 349 to 453 ps and skew 104 ps at SS over 7,940 sinks (limits 350 and 80).
(3) Slack from the signoff command's timing checks on the final database (``--only``), setup at SS.
(4) ``make signoff`` from a clean checkout; slack and DRC markers as the signoff command reads them
(in ``signoff-1`` and ``signoff-2`` all in the power grid). Area is the placed cell area without fill and taps.
(5) The select-stage coefficient, placed and globally routed in a folder of its own with the signoff-2
flow, repair at a setup margin of 0; area is the design area after global routing.
(6) Eleven grids on the rebuilt signoff-2 placement, judged by the flow's drop analysis and the deck on
25 um windows; overflow is that of global routing with the chosen grid.
(7) The ECO stage on the routed database, slack in the stage's own extracted view (``eco-2``: the
rebuilt signoff-2 database).
(8) The fanout limit of 16 on the signoff-5 floorplan database at 4 threads, ideal clocks; hold with
ideal clocks; area is the design area of the resize report.

Runs of the two-lane part ``orsay_eq_l2`` and of the move of the release tree:

================  =========  ====================  ==============  ===========  =============  ==========  =====  =============
run               commit     stage reached         core WNS        core TNS     hold           overflow    DRC    area (um2)
================  =========  ====================  ==============  ===========  =============  ==========  =====  =============
move-1            fed62f3    release 1.2 and 1.3   n/a             n/a          n/a            n/a         n/a    n/a
                             DEFs, 17 of 17 equal
synth-2           0cfe71a    synthesis             n/a             n/a          n/a            n/a         n/a    6,632
l2-route-1 (9)    70fe52e    detailed placement    +46.8 ps        0            +21.2 ps (8)   0 (trial)   n/a    n/a
l2-route-1 (9)    70fe52e    global route          -141.9 ps (10)  -2,799 ps    n/a            0           n/a    n/a
l2-route-1        526ab44    detailed placement    +44.0 ps        0            n/a            0 (trial)   n/a    7,264
l2-route-1        526ab44    global route          +13.3 ps        0            +10.0 ps FF    0           n/a    n/a
l2-route-1        526ab44    ECO, routed (7)       +12.4 ps        0            +5.1 ps FF     0           0      n/a
signoff-11        8c196bc    sign-off (4)          +12.4 ps        0            +6.9 ps FF     0           0      7,703
signoff-12 (11)   b4f8a75    global route          +28.6 ps        0            +10.0 ps FF    0           n/a    9,956
signoff-12 (11)   b4f8a75    ECO, routed (7)       +38.4 ps        0            +1.4 ps FF     0           0      n/a
signoff-12 (11)   b4f8a75    sign-off (4)          +38.4 ps        0            +5.1 ps FF     0           0      8,802
signoff-12        b4f8a75    global route          +14.1 ps        0            +7.0 ps FF     0           n/a    8,818
signoff-12        b4f8a75    ECO, routed (7)       +5.6 ps         0            +5.1 ps FF     0           0      n/a
signoff-12        b4f8a75    sign-off (4)          +5.6 ps         0            +6.6 ps FF     0           0      7,724
signoff-13        047f9c9    sign-off (4)          +4.7 ps         0            +6.5 ps FF     0           0      7,726
signoff-14 (11)   82428b1    global route          +26.3 ps        0            +10.0 ps FF    0           n/a    9,957
signoff-14 (11)   82428b1    ECO, routed (7)       +28.8 ps        0            +0.2 ps FF     0           0      n/a
signoff-14 (11)   82428b1    sign-off (4)          +28.8 ps        0            +3.9 ps FF     0           0      8,804
signoff-15 (11)   da21100    global route          +20.2 ps        0            +9.8 ps FF     0           n/a    n/a
signoff-15 (11)   da21100    ECO, routed (7)       +18.6 ps        0            +3.9 ps FF     0           0      n/a
signoff-15 (11)   da21100    sign-off (4)          +18.6 ps        0            +5.0 ps FF     0           0      8,947
signoff-16        da21100    global route          +14.3 ps        0            +10.0 ps FF    0           n/a    n/a
signoff-16        da21100    ECO, routed (7)       +21.6 ps        0            +5.2 ps FF     0           0      n/a
signoff-16        da21100    sign-off (4)          +21.6 ps        0            +6.6 ps FF     0           0      7,840
signoff-17 (11)   3b0c47c    global route          +13.5 ps        0            +10.0 ps FF    0           n/a    n/a
signoff-17 (11)   3b0c47c    ECO, routed (7)       +18.0 ps        0            +4.8 ps FF     0           0      n/a
signoff-17 (11)   3b0c47c    sign-off (4)          +18.0 ps        0            +6.3 ps FF     0           0      8,955
signoff-18        3b0c47c    global route          +13.7 ps        0            +9.5 ps FF     0           n/a    n/a
signoff-18        3b0c47c    ECO, routed (7)       +9.4 ps         0            +4.3 ps FF     0           0      n/a
signoff-18        3b0c47c    sign-off (4)          +9.4 ps         0            +6.3 ps FF     0           0      7,967
signoff-19 (11)   27eb6ce    global route          +15.6 ps        0            +10.0 ps FF    0           n/a    n/a
signoff-19 (11)   27eb6ce    ECO, routed (7)       +13.0 ps        0            +4.2 ps FF     0           0      n/a
signoff-19 (11)   27eb6ce    sign-off (4)          +13.0 ps        0            +5.3 ps FF     0           0      8,984
signoff-20        27eb6ce    global route          +14.6 ps        0            +10.0 ps FF    0           n/a    n/a
signoff-20        27eb6ce    ECO, routed (7)       +8.4 ps         0            +5.7 ps FF     0           0      n/a
signoff-20        27eb6ce    sign-off (4)          +8.4 ps         0            +6.1 ps FF     0           0      7,962
signoff-21 (11)   3013ecd    ECO, routed (7)       +17.4 ps        0            +4.1 ps FF     0           0      n/a
signoff-21 (11)   3013ecd    sign-off (4)          +17.4 ps        0            +4.8 ps FF     0           0      8,984
================  =========  ====================  ==============  ===========  =============  ==========  =====  =============

(9) The first floorplan, lane stacks facing inward. (10) Before repair. (11) The product,
``orsay_eq``, release 1.5 (``signoff-14``: with the regrouped clock leaves), release 1.6
(``signoff-15``), release 1.7 (``signoff-17``) and release 1.8 (``signoff-19``, failed on slew,
and ``signoff-21`` after the ECO's slew repair); the other ``signoff-12``, ``signoff-13``,
``signoff-16``, ``signoff-18`` and ``signoff-20`` rows are ``orsay_eq_l2``.

Records: ``route-2.rst`` (clock tree, repair at global route, clean detailed routing),
``signoff-1.rst`` (first whole sign-off), ``eco-1.rst`` (ECO on the routed database, failed),
``signoff-2.rst`` (whole sign-off with the new power grid), ``grid-1.rst`` (grids compared on the
placed database), ``eco-2.rst`` (the ECO stage on the routed database), ``signoff-3.rst`` (whole
sign-off with the select-stage coefficient, the wide-strap grid and the ECO stage),
``signoff-4.rst`` (release 1.0, which missed the locked die area), ``signoff-5.rst`` (release 1.1,
SIGNOFF PASS), ``place-2.rst`` (the fanout limit), ``signoff-6.rst`` (the first database with spare
cells, failed on their names and supplies), ``signoff-7.rst`` (release 1.2, SIGNOFF PASS, and a second
build that equals it), with ``drop-VDD.png`` and ``drop-VSS.png`` drawn from its voltage files,
``freeze-1.rst`` (the rounds of mapping the release 1.3 freeze onto spares), ``signoff-8.rst``
(release 1.3 on an earlier mapping, not signed off: setup and slew on the FREEZE read data),
``signoff-9.rst`` (release 1.3, SIGNOFF PASS at ``orsay_eq_freeze`` beside release 1.2's) and
``signoff-10.rst`` (``make signoff`` from scratch in a clean checkout: both levels SIGNOFF PASS, the
same databases and figures), ``signoff-11.rst`` (release 1.4 candidate, FAIL on ``rtl``),
``signoff-12.rst`` (release 1.5, both parts: the product FAIL on clock slew, the two-lane part FAIL
on ``scan_en``'s port buffer), ``signoff-13.rst`` (release 1.5 of the two-lane part, SIGNOFF PASS) and
``signoff-14.rst`` (release 1.5 of the product with regrouped clock leaves, SIGNOFF PASS),
``long-1.rst`` (clean channels over 50 million symbols in the model: release 1.5 fails, the choice of
the leak, release 1.6 passes), ``signoff-15.rst`` and ``signoff-16.rst`` (release 1.6 of the product
and of the two-lane part, both SIGNOFF PASS), ``long-2.rst`` (step sizes 12 to 15 over 200 million
symbols: release 1.6 fails, the first form of release 1.7 and its design review, release 1.7 with 5
listed misses of 154), ``signoff-17.rst`` and ``signoff-18.rst`` (release 1.7 of the product and of
the two-lane part, both SIGNOFF PASS), ``long-3.rst`` (a clean channel with an echo over 1 billion
symbols: release 1.7 fails at MU_FF 11 and 12, the first form of release 1.8 and its cost, release
1.8 with 4 listed misses of 35, and ``steps`` again), ``signoff-19.rst`` (release 1.8 of the product,
FAIL on slew), ``signoff-20.rst`` (release 1.8 of the two-lane part, SIGNOFF PASS) and
``signoff-21.rst`` (release 1.8 of the product after the ECO's slew repair, SIGNOFF PASS).
``signoff.csv`` holds the figures that the last whole runs recorded (``--record``): ``signoff-21``
for ``orsay_eq``, ``signoff-20`` for ``orsay_eq_l2`` and ``signoff-9`` for ``orsay_eq_freeze`` (release
1.3, kept as recorded), against which later runs are compared.
``layout-l2.png`` is the final GDS of ``orsay_eq_l2`` in ``signoff-20``, drawn by ``flow/layout_image.py``
(``make layout-image``); ``layout.png`` is the product's final GDS in ``signoff-21``, drawn by the release tree's copy of it
(``make layout-image``); ``patch-1.3.png`` is the release 1.3 patch on the database of ``signoff-9``,
drawn by ``eco/freeze/patch_image.py`` (``make freeze-patch-image`` at ``b170095``); ``placement.png`` is the placed
design of ``place-1``.

``signoff`` runs on the RTL:

===========  =======  ===============================  ==============================================
run          commit   checks                           result
===========  =======  ===============================  ==============================================
bench-1      93b427a  lock, design, bench              pass, 10 runs, 60.83 Msym/s, 13 s of simulation
mutants-1    93b427a  mutants, coverage                coverage 99.3% lines, 98.3% branches; mutants
                                                       could not run (see ``mutants-1.rst``)
mutants-2    958cd2d  lock, design, bench, mutants     24 of 30 and 17 of 20 caught (bar 26 and 14)
bench-2      6f430ba  lock, design, bench, mutants,    pass, 11 runs, 60.83 Msym/s, 20 s of simulation;
                      coverage                         28 of 30 and 18 of 20 mutants caught; 99.7% lines,
                                                       99.2% branches
bench-3      aa7c9ee  lock, design, bench, mutants,    pass, 12 runs with ``stall_sweep``, 17.1 s of
                      coverage                         simulation; 29 of 30 and 19 of 20 mutants caught;
                                                       99.66% lines, 99.33% branches
long-1       a3ede20  ``make long-run``, model only    fail as intended: 10 of 10 streams restart
                                                       after lock within 50 million symbols
long-1       018b572  ``make long-run``, model only    pass, 10 of 10 streams; sweep 72 of 72 lock;
                                                       leak cost measured (``long-1.rst``)
===========  =======  ===============================  ==============================================

Records: ``synth-1.rst`` (size and lane count), ``place-1.rst``, ``route-1.rst``,
``mutants-1.rst``.

``signoff`` runs on a final database:

===========  =======  ===============================  ==============================================
run          commit   checks                           result
===========  =======  ===============================  ==============================================
drc-1        16f0526  drc, seeds 2 to 13, on the       pass in all twelve; with ``signoff-5``'s draw
                      ``signoff-5`` database           176 of the 204 windows checked, 28 never
drc-2        2585b3f  drc, 26 chosen seeds, on the     pass in all 26; with ``signoff-7``'s draw
                      ``signoff-7`` database           200 of the 204 windows checked, 4 never
drc-3        e271ea0  drc, 5 chosen seeds, on the      pass in all five; with ``signoff-9``'s draw
                      ``signoff-9`` ECO database       all 51 windows that the patch crosses checked
drc-4        8c196bc  drc, seeds 2 to 8, on the        pass in all seven; with ``signoff-11``'s draw
                      ``signoff-11`` database          138 of the 176 windows checked, 38 never
===========  =======  ===============================  ==============================================

Records: ``drc-1.rst``, ``drc-2.rst``, ``drc-3.rst``, ``drc-4.rst``.
