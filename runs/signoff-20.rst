signoff-20: release 1.8 of the two-lane part
============================================

The two-lane part (``orsay_eq_l2``) was laid out again from synthesis on the
release 1.8 RTL of the root, whose reference tap leaks twice as often as the
other FF taps above MU_FF 10 (``runs/long-3.rst``). The change adds one flag
to the issue word and to every lane's pass word and a mask in the scheduler.
The flow is that of ``signoff-18``. The sign-off half of ``make signoff`` for
this part (``make signoff-release``) ran in a clean checkout of ``27eb6ce``
with the development build's stages copied in; ``make gds`` and ``make
handoff`` started no stage. It took 52 minutes beside ``signoff-19`` and the
model's ``steps``.

Verdict
-------

::

    SIGNOFF PASS orsay_eq_l2: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    own-final: 7 passed, 0 open, 0 failed

Layout
------

=====================  ======================  ======================
stage                  ``signoff-18``          ``signoff-20``
=====================  ======================  ======================
global route           +13.7 ps / +9.5 ps      +14.6 ps / +10.0 ps
routed, before ECO     +13.0 ps / -4.0 ps      +12.2 ps / -8.7 ps
routed, after ECO      +9.4 ps / +4.3 ps       +8.4 ps / +5.7 ps
=====================  ======================  ======================

Setup at the slow corner and hold at the fast one, as the flow's reports give
them. Global route had no overflow (22.4% of the routing resource), and
detailed routing and the ECO's route ended with no violation. The worst setup
paths after global route end at the scheduler's issue register, which the
change widened by one bit.

Figures
-------

===================================  ==============================  ==============================
figure                               ``signoff-18`` (release 1.7)    ``signoff-20`` (release 1.8)
===================================  ==============================  ==============================
setup at SS, func / shift            +9.4 ps / +748.3 ps             +8.4 ps / +765.9 ps
hold at FF, both modes               +6.3 ps                         +6.1 ps
clock slew at TT                     27.4 ps                         35.0 ps
clock insertion / skew at SS (own)   307.1 ps / 57.7 ps              309.2 ps / 51.8 ps
stall paths, setup SS / hold FF      +53.2 ps / +37.4 ps             +133.4 ps / +37.6 ps
IR drop VDD / VSS                    1.04% / 1.03%                   1.04% / 1.03%
cells at synthesis / counted         54,283 / 58,617                 54,410 / 58,687
SLVT share                           9.3%                            11.6%
throughput / lone interval           41.18 Msym/s / 72 cycles        41.18 Msym/s / 72 cycles
decision latency (own)               9 cycles                        9 cycles
mutants, all / control               28 of 30 / 15 of 20             28 of 30 / 15 of 20
line / branch coverage               100% / 99.7%                    100% / 99.7%
power on the workload                48.8 mW (36.2 mW in macros)     48.9 mW (36.2 mW in macros)
gate simulation                      24 of 24                        24 of 24
views against flat timing (own)      25 of 25, output hold within    25 of 25, output hold within
                                     1.19 ps                         1.09 ps
DRC                                  0 judged in 36 of 176 windows   0 judged in 36 of 176 windows
RTL benches in all                   34.3 s                          31.5 s
===================================  ==============================  ==============================

Mutants
-------

The same seven mutants survived as in ``signoff-18``: a lane history's shared
decision select, a constant in a lane's reset branch, the AHB slave's ready, a
history sample enable, the input buffer's history write, a lane's write enable
and the capture of lane 0's FF hold flag on every cycle. The last is
equivalent, as ``signoff-18`` argues, and none lies in the logic that release
1.8 changed.

Not checked
-----------

* DRC was judged only in the windows of the signoff command's own draw.
* The drop and power are estimates: the macros have typical-only views, and
  the 2.4 mW of each ``fakeregfile_128x64`` is assumed.
* Pin positions moved along their edges with the new netlist.
