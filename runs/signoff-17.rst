signoff-17: release 1.7 of the product
======================================

Release 1.7 changes the LMS update at step sizes above 11 and lets every
step size leak (``runs/long-2.rst``), so the product (``orsay_eq``) was laid
out again from synthesis with the flow of ``signoff-15``. The new logic is a
15-bit pass counter (three bits more) with hold flags and step codes per
channel in the scheduler, and in every lane two hold flags and a clear of the
scaled gradient. The sign-off half of the product's ``make signoff`` ran in a
clean checkout of ``3b0c47c`` with the development build's stages and views
copied in; ``make gds`` and ``make handoff`` there started no stage. It took
40 minutes beside ``signoff-18``.

A first run of both parts on the first form of the change (a shift of 12,
commit ``3b4d0cd``) was stopped half-way, when the design review changed the
limit to 11 (DR-36); it recorded nothing.

Verdict
-------

::

    SIGNOFF PASS orsay_eq: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    own-final: 7 passed, 0 open, 0 failed

The lock check was not applicable, because the command found no lock folder
to compare the limits with in the clean checkout.

Layout
------

Slack at SS and hold at FF as the flow reads them:

=====================  ======================  ======================
stage                  ``signoff-15``          ``signoff-17``
=====================  ======================  ======================
global route           +20.2 ps / +9.8 ps      +13.5 ps / +10.0 ps
routed, before ECO     +21.5 ps / -3.8 ps      +19.2 ps / -5.2 ps
routed, after ECO      +18.6 ps / +3.9 ps      +18.0 ps / +4.8 ps
=====================  ======================  ======================

Global route had no overflow (22.5% of the routing resource), and detailed
routing and the ECO's route ended with no violation.

Figures
-------

===================================  ==============================  ==============================
figure                               ``signoff-15`` (release 1.6)    ``signoff-17`` (release 1.7)
===================================  ==============================  ==============================
setup at SS, func / shift            +18.6 ps / +764.8 ps            +18.0 ps / +772.4 ps
hold at FF, both modes               +5.0 ps                         +6.3 ps
clock slew at TT                     35.8 ps                         28.3 ps
clock insertion / skew at SS (own)   309.1 ps / 56.9 ps              307.1 ps / 56.0 ps
stall paths, setup SS / hold FF      +138.2 ps / +23.5 ps            +41.3 ps / +44.0 ps
IR drop VDD / VSS                    0.86% / 1.06%                   0.86% / 1.05%
cells at synthesis / counted         59,951 / 65,130                 60,143 / 65,326
SLVT share                           11.1%                           10.1%
throughput / lone interval           60.85 Msym/s / 64 cycles        60.85 Msym/s / 64 cycles
decision latency (own)               9 cycles                        9 cycles
mutants, all / control               27 of 30 / 19 of 20             28 of 30 / 19 of 20
line / branch coverage               99.7% / 99.2%                   99.7% / 99.2%
power on the workload                51.8 mW (37.1 mW in macros)     51.8 mW (37.2 mW in macros)
gate simulation                      24 of 24                        24 of 24
final netlist against the RTL        7 of 7                          7 of 7
views against flat timing (own)      25 of 25, output hold within    25 of 25, output hold within
                                     1.19 ps                         1.15 ps
DRC                                  0 judged in 41 of 204 windows   0 judged in 41 of 204 windows
===================================  ==============================  ==============================

The worst stall path now ends at the enable of a lane's coefficient register
clock gate (``u_update.u_coefficient_third``), 97 ps closer than in
``signoff-15``; it is a placement effect of the new netlist, and it is met.

Mutants
-------

Two of the 30 mutants and one of the 20 control mutants survived. The two lie
in logic that the earlier runs also left (``perr_valid``'s reset term and a
sample RAM's held address bit). The control survivor holds lane 2's
``load_partial`` (the gradient multiplier's partial products) on at every
``advance``. We read it as equivalent: a partial product loaded outside a
valid tap reaches the product register only with ``product_valid``, which
then is low, so it is overwritten before any use. The mutation made by hand
in a scratch copy of the product's tree, with lane 2's filter multiplier
held on in the same way, passed every bench run.

Not checked
-----------

* DRC was judged only in the windows of the signoff command's own draw.
* The drop and power are estimates: the macros have typical-only views.
* Pin positions moved along their edges with the new netlist.
