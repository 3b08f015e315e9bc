signoff-10: release 1.3 built from scratch
==========================================

``make signoff`` in a clean checkout of commit ``32f01ae`` (a ``git clone``
with an empty build folder), which differs from the release 1.3 commit
``e271ea0`` only in records and a picture target. Nothing was copied in: the
run synthesized release 1.2 and went through the whole flow at the pinned 8
threads, wrote the release 1.2 views and signed release 1.2 off, then
synthesized the patched RTL, wired and routed the patch, wrote the release 1.3
views and signed release 1.3 off. It took 150 minutes, with a CI run beside
it for the first 20.

Result
------

::

    SIGNOFF PASS orsay_eq: 29 passed; not applicable: frozen, antenna, levels, faults, record
    own-final: 7 passed, 0 open, 0 failed
    SIGNOFF PASS orsay_eq_freeze: 30 passed; not applicable: antenna, levels, faults, record
    freeze-timing: func SS worst 10.6 ps / func FF worst 14.0 ps / shift SS worst 9024.8 ps /
                   shift FF worst 19.7 ps
    freeze-own-final: 7 passed, 0 failed

Every figure that the two runs record equals ``signoff-7``'s (``orsay_eq``)
and ``signoff-9``'s (``orsay_eq_freeze``): ``runs/signoff.csv`` in the
checkout was unchanged after both ``--record`` runs. The rebuilt databases
equal the development build's that ``signoff-9`` checked: the release 1.2
``6_final.def`` and ``5_3_eco.def``, the ECO database's ``6_final.def`` (the
patch's route, 335 nets in 806 s, no violation) and the release 1.3 timing
model at SS are the same files by checksum. The patched RTL's netlist differs
only in the source paths that Yosys writes into its attributes, and the GDS
in its date records.

This is the run that the release 1.3 criterion asks for, ``make signoff``
from a clean checkout with both levels signed off; ``signoff-9`` made the same
checks on the copied stages.
