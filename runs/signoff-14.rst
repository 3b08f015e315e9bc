signoff-14: release 1.5 of the product with regrouped clock leaves
==================================================================

``signoff-12`` failed the product (``orsay_eq``) on clock slew at TT only:
79.2 ps against 60 ps at 46 clock pins of lane 1's filter partial sums, whose
leaf buffers the tree builder had left beside their clock gate, 33 to 46 um
west of registers packed within 13 x 5 um. The product's clock tree stage
(``release/1.2/flow/cts.tcl``, ``3260c93``) now regroups every leaf net whose
farthest load lies more than 30 um from its buffer (``doc/physical.rst``,
Clock tree). The product was laid out again from synthesis with the same
inputs as ``signoff-12`` except that stage. The sign-off half of the
product's ``make signoff`` ran in a clean checkout of ``82428b1`` with the
development build's stages and views copied in; ``make gds`` and
``make handoff`` there started no stage.

Tree stage
----------

On the placed database a scratch session ran the tree builder as the stage
does and read every clock pin's slew at TT on placement parasitics with
clock wires on M5. Before regrouping the worst was 59.3 ps, on
``u_partial.slice[2].bits[135]``, the pin that ``signoff-12`` read at
79.2 ps after routing; the 21 pins over 50 ps were all in lane 1's partial
sums. The stage moved 17 leaf buffers (lane 1's partial sums, six leaves;
eight scheduler ``timing_clock`` leaves, two of them split in two; the input
buffer's, slicer's and one ungated leaf) and added 2. On the tree stage's
database the worst pin read 25.3 ps.

Verdict
-------

::

    SIGNOFF PASS orsay_eq: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    own-final: 7 passed, 0 open, 0 failed (views 25 of 25)

Run inside ``release/1.2/`` the lock check has no lock folder and is not
applicable; the locked limits are compared at the root (``make bench``).
``record`` wrote 17 figures to ``runs/signoff.csv``.

Layout
------

Slack at SS and hold at FF as the flow reads them:

=====================  ======================
stage                  ``orsay_eq``
=====================  ======================
clock tree, repair     +25.7 ps (setup)
global route           +26.3 ps / +10.0 ps
routed, before ECO     +32.2 ps / -1.3 ps
routed, after ECO      +28.8 ps / +0.2 ps
=====================  ======================

Global route had no overflow, at 58% utilization (9,957 um2 of cells);
detailed routing and the ECO's route ended with no violation.

Figures
-------

===================================  ==============================
figure                               value
===================================  ==============================
setup at SS, func / shift            +28.8 ps / +765.0 ps
hold at FF, both modes               +3.9 ps
clock slew at TT                     34.1 ps, no pin over 60 ps
clock insertion / skew at SS (own)   314.2 ps / 64.9 ps
IR drop VDD / VSS                    0.89% / 0.97%
cells at synthesis / placed          59,071 / 64,209
SLVT share                           11.7%
throughput / lone interval           60.85 Msym/s / 64 cycles
decision latency (own)               9 cycles
mutants, all / control               28 of 30 / 19 of 20
power on the workload                51.8 mW (37.1 mW in macros)
gate simulation                      24 of 24
DRC                                  0 judged markers in 41 of 204 windows
===================================  ==============================

Setup at SS fell from +38.4 ps (``signoff-12``) to +28.8 ps, on a path
from lane 1's history operand into lane 1's partial sums (slice 0), a gated
group whose leaves were regrouped (which leaf clocks that register was not
read); hold at FF from +5.1 to +3.9 ps.

Not checked
-----------

* DRC was judged only in the windows of the signoff command's own draw.
* Paths into and out of the macros, their power and the drop rest on the
  macros' typical-only views.
* The two-lane part's flow has no regrouping step and was not laid out
  again; its figures stay those of ``signoff-13``.
