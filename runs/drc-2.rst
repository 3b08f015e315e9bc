drc-2: DRC windows on the release 1.2 database
==============================================

The signoff command runs the deck on a drawn sample of 41 of the die's 204
windows of 10 um, and ``--seed`` draws another sample. The draw depends on
the seed and the die, and the die has not changed since release 1.1. To find
seeds that reach the windows which ``drc-1`` left out, we started the check
with seeds 14 to 182 on the ``signoff-5`` database and stopped each run as
soon as it had written its window layouts, before the deck ran. Those 166
samples and the default one reached 199 distinct windows, and a greedy cover
picked 23 seeds that reach all 199 together.

On the final database of ``signoff-7`` (the clone at ``2585b3f``) the check
then ran in full with each of those seeds, each in a folder of its own::

    signoff run signoff/orsay_eq.toml --only drc --seed N -j 3 --out build/signoff_drcN

    N = 15 18 26 33 47 48 49 53 56 82 83 88 93 99 105 109 112 116 124 131 132 147 168

Every run gave ``PASS drc 3 of 3 items passed`` and ``SIGNOFF PARTIAL``, as a
run with ``--only`` does. ``flow/drc_windows.py`` counted the windows that
they and the sign-off run's own draw had checked::

    drc_windows: 197 distinct windows over 24 runs

The draws on the new database did not reach exactly the windows that the
samples on the old one had: three windows on the die's edge were missing, so
the draw also depends on something in the database besides the seed and the
die. Seven windows were then unchecked, three of them over the lane macros
of lanes 1 and 2 and four at the edge. We sampled seeds 183 to 262 on the
``signoff-7`` database in the same way and ran the seeds that reached a
missing window in full:

=====  =====================  ==============================
seed   sampled window         full run
=====  =====================  ==============================
183    over lane 1's macros   PASS drc, 3 of 3 items
198    north-east corner      PASS drc, 3 of 3 items
258    over lane 2's macros   PASS drc, 3 of 3 items
=====  =====================  ==============================

(Seed 210 reached the same corner as 198.) With those three::

    drc_windows: 200 distinct windows over 27 runs

No run found a judged marker. Each left between 145,947 and 152,375 markers
in the rules that stock blocks break too, which the command does not judge,
as in the sign-off run.

Result: no judged marker in 200 of the 204 windows on the release 1.2
database. Four windows were not checked, because no sampled seed reached them
on this database: one near the north-west corner, one over the lane macros of
lanes 1 and 2 (north of the middle), and two on the south edge, one of them
the south-east corner. The two sampling rounds took about 80 core-minutes of
mostly single-threaded layout export and were not a check of anything.
