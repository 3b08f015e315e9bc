signoff-18: release 1.7 of the two-lane part
============================================

The two-lane part (``orsay_eq_l2``) was laid out again from synthesis on the
release 1.7 RTL of the root (see ``signoff-17.rst`` for the change), with the
flow of ``signoff-16``. The sign-off half of ``make signoff`` for this part
(``make signoff-release``) ran in a clean checkout of ``3b0c47c`` with the
development build's stages copied in; ``make gds`` and ``make handoff``
started no stage. It took 39 minutes beside ``signoff-17``.

Verdict
-------

::

    SIGNOFF PASS orsay_eq_l2: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    own-final: 7 passed, 0 open, 0 failed

Layout
------

=====================  ======================  ======================
stage                  ``signoff-16``          ``signoff-18``
=====================  ======================  ======================
global route           +14.3 ps / +10.0 ps     +13.7 ps / +9.5 ps
routed, before ECO     +24.5 ps / +3.3 ps      +13.0 ps / -4.0 ps
routed, after ECO      +21.6 ps / +5.2 ps      +9.4 ps / +4.3 ps
=====================  ======================  ======================

Global route had no overflow (23.0% of the routing resource), and detailed
routing and the ECO's route ended with no violation. The worst setup path
after the ECO runs from a history macro's read data to a lane's access
register (``u_history.u_access_data``), which the change did not touch.

Figures
-------

===================================  ==============================  ==============================
figure                               ``signoff-16`` (release 1.6)    ``signoff-18`` (release 1.7)
===================================  ==============================  ==============================
setup at SS, func / shift            +21.6 ps / +738.6 ps            +9.4 ps / +748.3 ps
hold at FF, both modes               +6.6 ps                         +6.3 ps
clock slew at TT                     28.6 ps                         27.4 ps
clock insertion / skew at SS (own)   280.3 ps / 35.5 ps              307.1 ps / 57.7 ps
stall paths, setup SS / hold FF      +191.7 ps / +33.4 ps            +53.2 ps / +37.4 ps
IR drop VDD / VSS                    1.04% / 1.03%                   1.04% / 1.03%
cells at synthesis / counted         53,424 / 57,311                 54,283 / 58,617
throughput / lone interval           41.18 Msym/s / 72 cycles        41.18 Msym/s / 72 cycles
decision latency (own)               9 cycles                        9 cycles
mutants, all / control               28 of 30 / 16 of 20             28 of 30 / 15 of 20
line / branch coverage               100% / 99.7%                    100% / 99.7%
power on the workload                48.5 mW                         48.8 mW (36.2 mW in macros)
gate simulation                      24 of 24                        24 of 24
views against flat timing (own)      25 of 25, output hold within    25 of 25, output hold within
                                     1.35 ps                         1.19 ps
DRC                                  0 judged in 36 of 176 windows   0 judged in 36 of 176 windows
===================================  ==============================  ==============================

The clock tree's insertion rose by 27 ps and its skew by 22 ps with the new
placement; both are within the limits (350 and 80 ps). The RTL benches took
34.3 s in all, near the 40 s that the signoff command asks the runs to stay
under, because the ``leak`` run is longer.

Mutants
-------

Seven mutants survived (two of all, five of control). Six lie in logic that
release 1.7 did not change and that ``signoff-16`` also left: a lane
history's shared decision select, a constant in a lane's reset branch, the
AHB slave's ready, a history sample enable, the input buffer's history write
and a lane's write enable. The seventh is new: the capture of lane 0's FF
hold flag (``product_hold_ff``) on every cycle instead of at the pass's first
tap. It is equivalent. The FF taps are the first R of a lane's 2R taps (R
is 12 here), the last of them leaves the multiply stage R + 6 cycles after
the lane's pass register was loaded, and that register takes the next pass
one slot of 2R cycles later, so every FF tap sees the same flag either way. The same mutation made
by hand in a scratch copy of the tree passed every bench run, as expected.
The DFE flag, whose taps do overlap the next pass, was not drawn.

Not checked
-----------

* DRC was judged only in the windows of the signoff command's own draw.
* The drop and power are estimates: the macros have typical-only views, and
  the 2.4 mW of each ``fakeregfile_128x64`` is assumed.
* Pin positions moved along their edges with the new netlist.
