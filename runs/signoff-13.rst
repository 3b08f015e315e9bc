signoff-13: release 1.5 of the two-lane part
============================================

After ``signoff-12`` failed the two-lane part's ``port_buffers`` item, the
stitch stage wires the scan outputs' AND gates behind ``scan_en``'s port
buffer (``eb83ad7``), and the part was laid out again from the scan stitch
with everything before it unchanged. The sign-off half of ``make signoff``
for this part (``make signoff-release``) ran in a clean checkout of
``047f9c9`` with the development build's stages copied in; ``make gds``
there started no stage.

Verdict
-------

::

    SIGNOFF PASS orsay_eq_l2: 29 passed; not applicable: frozen, antenna, levels, faults, record
    own-final: 7 passed, 0 open, 0 failed (views 25 of 25, output hold within 1.61 ps)

The lock check passed at the root. ``make signoff-release`` took 32 minutes. ``record`` wrote 17 figures to
``runs/signoff.csv``. The ``rtl`` check proved 62 of 62 outputs, 7,129 of
7,131 next states and 500 of 500 macro inputs, with the slicer squarers'
two ``partial_high[11]`` bits on 64 random runs of 20,000 cycles.

Layout
------

Slack at SS and hold at FF as the flow reads them:

=====================  ======================
stage                  ``orsay_eq_l2``
=====================  ======================
clock tree, repair     +17.5 ps / +8.5 ps
global route           +15.6 ps / +8.0 ps
routed, before ECO     +15.1 ps / -1.8 ps
routed, after ECO      +4.7 ps / +5.0 ps
=====================  ======================

Utilization after global route was 58% (8,820 um2 of cells). The ECO stage
mended the hold misses and took setup from +15.1 to +4.7 ps on lane 1's
history word, as in ``signoff-12``; the setup margin stays a few
picoseconds.

Figures
-------

===================================  ==============================
figure                               value
===================================  ==============================
setup at SS, func / shift            +4.7 ps / +750.8 ps
hold at FF, both modes               +6.5 ps
clock slew at TT                     39.5 ps
clock insertion / skew at SS (own)   308.0 ps / 55.5 ps
IR drop VDD / VSS                    1.04% / 1.03%
cells at synthesis / placed          52,415 / 56,669
SLVT share                           9.6%
throughput / lone interval           41.18 Msym/s / 72 cycles
decision latency (own)               9 cycles
mutants, all / control               28 of 30 / 16 of 20 (the six survivors of ``doc/verification.rst``)
coverage, lines / branches           100% / 99.7%
power on the workload                48.6 mW (36.2 mW in macros)
gate simulation                      24 of 24
DRC                                  0 judged markers in 36 of 176 windows
===================================  ==============================

Not checked
-----------

* DRC was judged only in the windows of the signoff command's own draw.
* Paths into and out of the macros, their power and the drop rest on the
  macros' typical-only views; the 2.4 mW of each ``fakeregfile_128x64`` is
  assumed.
