drc-1: more DRC windows on the release 1.1 database
===================================================

The signoff command's ``drc`` check runs the deck on a drawn sample of 41 of
the die's 204 windows (its note: ``--seed draws others``). On the final
database of ``signoff-5`` (the clone at ``16f0526``), the check was run again
twelve times with other draws, each in a folder of its own::

    signoff run signoff/orsay_eq.toml --only drc --seed N -j 3 --out build/signoff_drcN    (N = 2 to 13)

(seeds 2 to 5 at ``-j 4``). Every one gave ``PASS drc 3 of 3 items passed``
and ``SIGNOFF PARTIAL``, as a run with ``--only`` does; each left between
144,100 and 151,231 markers in the 16 or 17 rules that stock blocks break too,
which the command does not judge, as in the sign-off run (148,797).

``flow/drc_windows.py`` reads the window layouts that the runs left in their
folders and counts the distinct windows, each known by the extent of its M6
and M7 grid shapes::

    drc_windows: 41 distinct windows over 1 runs        (signoff-5 alone)
    drc_windows: 176 distinct windows over 13 runs      (signoff-5 and seeds 2 to 13)

It stops on a folder without window layouts or a window without M6 or M7
shapes. It was seen stopping on a folder of the flow, which holds no window
layouts, and, in a first version that keyed windows by their shapes on layer
21 (V1), on a window over a macro that has none.

Result: no judged marker in 176 of the 204 windows. The other 28 windows were
not checked by any run.
