signoff-15: release 1.6 of the product
======================================

Release 1.6 changes the adaptation arithmetic (``rnd_even`` in the LMS update
and the loop filter, coefficient leakage, ``runs/long-1.rst``), so the
product (``orsay_eq``) was laid out again from synthesis with the flow of
``signoff-14``. The new logic is a sticky bit and a round-up bit beside the
gradient shifter and in the loop filter, a plus-or-minus-one adder between
the coefficient's two move-only pipeline registers in every lane, and a
12-bit pass counter with two leak flags per channel in the scheduler. The
sign-off half of the product's ``make signoff`` ran in a clean checkout of
``da21100`` with the development build's stages and views copied in;
``make gds`` and ``make handoff`` there started no stage. It took 31 minutes
beside ``signoff-16``.

Verdict
-------

::

    SIGNOFF PASS orsay_eq: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    own-final: 7 passed, 0 open, 0 failed

The lock check was not applicable, because the command found no lock
folder to compare the limits with in the clean checkout.

Layout
------

Slack at SS and hold at FF as the flow reads them:

=====================  ======================  ======================
stage                  ``signoff-14``          ``signoff-15``
=====================  ======================  ======================
global route           +26.3 ps / +10.0 ps     +20.2 ps / +9.8 ps
routed, before ECO     +32.2 ps / -1.3 ps      +21.5 ps / -3.8 ps
routed, after ECO      +28.8 ps / +0.2 ps      +18.6 ps / +3.9 ps
=====================  ======================  ======================

Global route had no overflow; detailed routing ended with no violation after
five iterations, and so did the ECO's route. The clock tree stage regrouped
12 leaf nets and added 3 buffers. The worst path at global route ends at a
scheduler decision clock gate's enable, and the leak adder is not among the
worst paths at any stage.

Figures
-------

===================================  ==============================  ==============================
figure                               ``signoff-14`` (release 1.5)    ``signoff-15`` (release 1.6)
===================================  ==============================  ==============================
setup at SS, func / shift            +28.8 ps / +765.0 ps            +18.6 ps / +764.8 ps
hold at FF, both modes               +3.9 ps                         +5.0 ps
clock slew at TT                     34.1 ps                         35.8 ps
clock insertion / skew at SS (own)   314.2 ps / 64.9 ps              309.1 ps / 56.9 ps
stall paths, setup SS / hold FF      not recorded                    +138.2 ps / +23.5 ps
IR drop VDD / VSS                    0.89% / 0.97%                   0.86% / 1.06%
cells at synthesis / counted         59,071 / 64,209                 59,951 / 65,130
SLVT share                           11.7%                           11.1%
throughput / lone interval           60.85 Msym/s / 64 cycles        60.85 Msym/s / 64 cycles
decision latency (own)               9 cycles                        9 cycles
mutants, all / control               28 of 30 / 19 of 20             27 of 30 / 19 of 20
line / branch coverage               99.7% / 99.3%                   99.7% / 99.2%
power on the workload                51.8 mW (37.1 mW in macros)     51.8 mW (37.1 mW in macros)
gate simulation                      24 of 24                        24 of 24
final netlist against the RTL        7 of 7                          7 of 7 (2 of 8,192 next states
                                                                     on 64 random runs)
views against flat timing (own)      25 of 25                        25 of 25, output hold within
                                                                     1.19 ps
DRC                                  0 judged in 41 of 204 windows   0 judged in 41 of 204 windows
===================================  ==============================  ==============================

Mutants
-------

Three of the 30 mutants survived. Two lie in logic that the earlier runs
also left (``perr_valid``'s reset term and a sample RAM's held address bit).
The third is new: bit 8 of channel 7's pass counter inverted where the
counter is written. Worked through by hand, the flipped bit alternates from
write to write, so it lines up with the passes that can leak only after a
write of zero through that path, and then only FF leaks at MU_FF 9 or more
are moved. No bench run took channel 7 through an MSE restart and 512 more
passes at such a step size. The ``leak`` case was given such a channel after
this run (``24a8aa4``), so this run's bench did not include it. With the
mutation made by hand in scratch copies of both trees, the new ``burst,leak``
run fails at channel 7 symbol 448 and the other runs pass.

Not checked
-----------

* DRC was judged only in the windows of the signoff command's own draw.
* Paths into and out of the macros, their power and the drop rest on the
  macros' typical-only views.
* Pin positions moved along their edges with the new netlist (the abstract's
  pins are those of this layout, not of release 1.5's).
