drc-3: DRC windows over the release 1.3 patch
=============================================

The signoff command runs the deck on a drawn sample of 41 of the die's 204
windows of 10 um. The freeze patch's wires cross 51 windows, which
``eco/freeze/patch_windows.py`` finds from the ECO database's DEF and the
touched nets; the sign-off run ``signoff-9`` checked 13 of them. To find
seeds that reach the others, the check was started with seeds from 101 on
the ECO database of commit ``e271ea0`` (``build/freeze/eco``, the database of
``signoff-9``: the same ``6_final.odb`` and ``6_final.gds`` by checksum) and
each run stopped once it had written its window layouts, before the deck ran.
108 samples completed (seeds 101 to 211, the last few stopped unfinished).
The first 41 (seeds 101 to 141) reached every window but one (x 90 to 100 um,
y 0 to 10 um, on the south edge); of the later ones, seeds 146, 152 and 180
reached it. A greedy cover over the samples picked five seeds that, with the
sign-off run's own draw, reach all 51 windows.

The check then ran in full with each, in a folder of its own::

    signoff run signoff/orsay_eq_freeze.toml --only drc --seed N -j 3 --out build/signoff/fz_drcN

    N = 101 106 121 146 149

Every run gave ``PASS drc 3 of 3 items passed`` with no judged marker
(``drc_violations`` 0) and ``SIGNOFF PARTIAL``, as a run with ``--only``
does; each left between 146,907 and 152,460 markers in the rules that stock
blocks break too, which the command does not judge. ``patch_windows.py`` over
the sign-off run's folder and the five gave::

    window x  30- 40 um, y  20- 30 um:   1 patch nets, checked by seed 121, seed 106
    window x  30- 40 um, y  40- 50 um:   1 patch nets, checked by seed 121, seed 101, seed 146
    window x  40- 50 um, y   0- 10 um:   6 patch nets, checked by signoff-9, seed 101
    window x  40- 50 um, y  10- 20 um:   5 patch nets, checked by seed 149, seed 101, seed 146
    window x  40- 50 um, y  20- 30 um:  18 patch nets, checked by seed 101
    window x  40- 50 um, y  30- 40 um:  25 patch nets, checked by seed 121
    window x  40- 50 um, y  40- 50 um:  11 patch nets, checked by seed 101
    window x  40- 50 um, y  50- 60 um:   4 patch nets, checked by signoff-9, seed 149, seed 121
    window x  40- 50 um, y  60- 70 um:   1 patch nets, checked by signoff-9, seed 149, seed 121, seed 121, seed 106, seed 146, seed 146
    window x  50- 60 um, y   0- 10 um:  11 patch nets, checked by seed 149, seed 146
    window x  50- 60 um, y  10- 20 um:  10 patch nets, checked by seed 149
    window x  50- 60 um, y  20- 30 um:  18 patch nets, checked by seed 149
    window x  50- 60 um, y  30- 40 um:  26 patch nets, checked by seed 149
    window x  50- 60 um, y  40- 50 um:  21 patch nets, checked by seed 149, seed 106
    window x  50- 60 um, y  50- 60 um:   7 patch nets, checked by seed 101, seed 106
    window x  50- 60 um, y  60- 70 um:   4 patch nets, checked by seed 149, seed 101, seed 106, seed 106
    window x  60- 70 um, y   0- 10 um:  25 patch nets, checked by signoff-9, seed 101
    window x  60- 70 um, y  10- 20 um:  18 patch nets, checked by signoff-9
    window x  60- 70 um, y  20- 30 um:  36 patch nets, checked by seed 149
    window x  60- 70 um, y  30- 40 um:  44 patch nets, checked by seed 121, seed 106, seed 146
    window x  60- 70 um, y  40- 50 um:  43 patch nets, checked by seed 101, seed 146
    window x  60- 70 um, y  50- 60 um:  16 patch nets, checked by seed 149, seed 101
    window x  60- 70 um, y  60- 70 um:  14 patch nets, checked by seed 121
    window x  70- 80 um, y   0- 10 um:  37 patch nets, checked by signoff-9
    window x  70- 80 um, y  10- 20 um:  28 patch nets, checked by seed 149, seed 146
    window x  70- 80 um, y  20- 30 um:  48 patch nets, checked by seed 121
    window x  70- 80 um, y  30- 40 um:  42 patch nets, checked by seed 106, seed 146
    window x  70- 80 um, y  40- 50 um:  57 patch nets, checked by seed 149, seed 121
    window x  70- 80 um, y  50- 60 um:  21 patch nets, checked by seed 149, seed 101, seed 106, seed 146
    window x  70- 80 um, y  60- 70 um:  20 patch nets, checked by signoff-9, seed 106
    window x  70- 80 um, y  70- 80 um:   1 patch nets, checked by signoff-9
    window x  70- 80 um, y  80- 90 um:   1 patch nets, checked by seed 121
    window x  80- 90 um, y   0- 10 um:  18 patch nets, checked by seed 101, seed 106
    window x  80- 90 um, y  10- 20 um:  10 patch nets, checked by signoff-9
    window x  80- 90 um, y  20- 30 um:  24 patch nets, checked by seed 121
    window x  80- 90 um, y  30- 40 um:  32 patch nets, checked by signoff-9, seed 149, seed 121
    window x  80- 90 um, y  40- 50 um:  47 patch nets, checked by seed 106
    window x  80- 90 um, y  50- 60 um:  12 patch nets, checked by seed 149
    window x  80- 90 um, y  60- 70 um:  12 patch nets, checked by seed 121, seed 146
    window x  90-100 um, y   0- 10 um:   5 patch nets, checked by seed 146
    window x  90-100 um, y  10- 20 um:   5 patch nets, checked by signoff-9, seed 121
    window x  90-100 um, y  20- 30 um:  14 patch nets, checked by seed 121
    window x  90-100 um, y  30- 40 um:  16 patch nets, checked by seed 149, seed 121, seed 101
    window x  90-100 um, y  40- 50 um:  17 patch nets, checked by seed 149
    window x  90-100 um, y  50- 60 um:   3 patch nets, checked by seed 149, seed 101
    window x  90-100 um, y  60- 70 um:   1 patch nets, checked by signoff-9, /var/cache/orsay_eq/rel13_build/signoff/orsay_eq_freeze, seed 106, seed 146
    window x 100-110 um, y   0- 10 um:   5 patch nets, checked by seed 106
    window x 100-110 um, y  10- 20 um:   1 patch nets, checked by seed 149, seed 146
    window x 100-110 um, y  20- 30 um:   9 patch nets, checked by seed 121
    window x 100-110 um, y  30- 40 um:  14 patch nets, checked by seed 149, seed 146
    window x 100-110 um, y  40- 50 um:  16 patch nets, checked by signoff-9
    patch_windows: the patch crosses 51 windows, 51 checked, 0 not

Over seed 149 alone it lists 30 windows unchecked and exits 1, as it must.

Result: no judged marker in any of the 51 windows that the patch's wires
cross. The other windows hold release 1.2's layout, which ``drc-2`` drew on
the release 1.2 database (200 of 204); they were not drawn again on the
release 1.3 database beyond ``signoff-9``'s own sample. The sampling took
about 160 core-minutes of mostly single-threaded layout export and was not a
check of anything.
