signoff-16: release 1.6 of the two-lane part
============================================

The two-lane part (``orsay_eq_l2``) was laid out again from synthesis on the
release 1.6 RTL of the root (see ``signoff-15.rst`` for the change), with the
flow of ``signoff-13``. The sign-off half of ``make signoff`` for this part
(``make signoff-release``) ran in a clean checkout of ``da21100`` with the
development build's stages copied in; ``make gds`` and ``make handoff``
started no stage. It took 31 minutes beside ``signoff-15``.

Verdict
-------

::

    SIGNOFF PASS orsay_eq_l2: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    own-final: 7 passed, 0 open, 0 failed

The lock check was not applicable, as in ``signoff-15``, and it was not
applicable in CI at ``018b572`` either.

Layout
------

=====================  ======================  ======================
stage                  ``signoff-12``/``-13``  ``signoff-16``
=====================  ======================  ======================
global route           +14.1 ps / +7.0 ps      +14.3 ps / +10.0 ps
routed, before ECO     not recorded            +24.5 ps / +3.3 ps
routed, after ECO      +5.6 ps / +5.1 ps       +21.6 ps / +5.2 ps
=====================  ======================  ======================

Global route had no overflow (21.9% of the routing resource), and detailed
routing and the ECO's route ended with no violation.

Figures
-------

===================================  ==============================  ==============================
figure                               ``signoff-13`` (release 1.5)    ``signoff-16`` (release 1.6)
===================================  ==============================  ==============================
setup at SS, func / shift            +4.7 ps / +750.8 ps             +21.6 ps / +738.6 ps
hold at FF, both modes               +6.5 ps                         +6.6 ps
clock slew at TT                     39.5 ps                         28.6 ps
clock insertion / skew at SS (own)   308.0 ps / 55.5 ps              280.3 ps / 35.5 ps
stall paths, setup SS / hold FF      not recorded                    +191.7 ps / +33.4 ps
IR drop VDD / VSS                    1.04% / 1.03%                   1.04% / 1.03%
cells at synthesis / counted         52,415 / 56,669                 53,424 / 57,311
SLVT share                           9.6%                            9.3%
throughput / lone interval           41.18 Msym/s / 72 cycles        41.18 Msym/s / 72 cycles
decision latency (own)               9 cycles                        9 cycles
mutants, all / control               28 of 30 / 16 of 20             28 of 30 / 16 of 20
line / branch coverage               100% / 99.7%                    100% / 99.7%
power on the workload                48.6 mW (36.2 mW in macros)     48.5 mW
gate simulation                      24 of 24                        24 of 24
views against flat timing (own)      25 of 25                        25 of 25, output hold within
                                                                     1.35 ps
DRC                                  0 judged in 36 windows          0 judged in 36 of 176 windows
===================================  ==============================  ==============================

The six surviving mutants (two of all, four of control) lie in logic that
release 1.6 did not change: a lane history's shared decision select, a
constant in a lane's reset branch, the AHB slave's ready, a history sample
enable, the input buffer's history write and a lane's write enable.

Not checked
-----------

* DRC was judged only in the windows of the signoff command's own draw.
* The drop and power are estimates: the macros have typical-only views, and
  the 2.4 mW of each ``fakeregfile_128x64`` is assumed.
* Pin positions moved along their edges with the new netlist.
