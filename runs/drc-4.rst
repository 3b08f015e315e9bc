drc-4: DRC draws on the release 1.4 candidate
=============================================

The signoff command's deck runs on a drawn sample of the die's windows. On the
``orsay_eq_l2`` database of ``signoff-11`` (commit ``8c196bc``), seven more
draws ran beside it, each ``signoff run signoff/orsay_eq_l2.toml --only drc
--seed N -j 2`` with an ``--out`` of its own, seeds 2 to 8. Every one passed::

    PASS  drc          3 of 3 items passed

``flow/drc_windows.py`` counts the distinct windows that the sign-off draw
and the seven draws checked together::

    drc_windows: 138 distinct windows over 8 runs

Each draw checks 36 windows. The die of 155.358 by 105.030 um has 176 windows
of 10 um, so 38 windows were not checked by any draw. No seed was chosen to
reach them; that is the next step, as ``drc-2`` did on the product.
