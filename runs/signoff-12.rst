signoff-12: release 1.5, first sign-off of both parts
=====================================================

Release 1.5 lays out both parts again with three repairs: the timing loop's
filter rounds its shifts, the AHB slave holds the address and direction that
the core sees from the rise of the request to the next one, and the shift
mode times ``scan_en``. The product (``orsay_eq``) now builds from its tree
with FREEZE in the RTL, as one layout, so release 1.3's change in metal is no
longer applied. ``make signoff`` ran in a clean checkout of ``b4f8a75``, with
the stages of the development build copied in and found up to date by
content (``make gds`` there started no stage). Both parts ran side by side,
40 minutes for the signoff command on each. The product's result stands for
release 1.5. The two-lane part failed one item, which was mended in its flow
and laid out again (``signoff-13``).

Verdicts
--------

::

    SIGNOFF FAIL orsay_eq (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, levels, faults, record
    own-final: 7 passed, 0 open, 0 failed
    SIGNOFF FAIL orsay_eq_l2 (not signed off): 27 passed; failed: rtl, electrical; not applicable: frozen, antenna, levels, faults, record
    own-final: 7 passed, 0 open, 0 failed

    FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 79.237 ps (at most 60), u_equalizer.lane[1].u_lane.u_filter.u_partial.slice[2].bits[135]$_DFF_P_/CLK; 46 of 8041 pins over
        fail slew/shift/TT: (the same)
    FAIL  electrical   12 of 13 items passed                        (orsay_eq_l2)
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    FAIL  rtl          7 of 8 items passed                          (orsay_eq_l2)
        fail pending/*: nothing fails under the pending row orsay_eq_l2:rtl: remove the row

Run inside ``release/1.2/`` the lock check finds no lock folder and is not
applicable; at the root it passed for the two-lane part.

Causes and fixes
----------------

Timing loop. With floor shifts (``te >> KI``) every update of the
integrator was biased by half an LSB, so it was steady only where the mean
timing error was about ``+2**(KI-1)``. The T/2 equalizer cancels any steady
timing error by moving its taps, so the error never settled there and the
sampling instant kept moving. On a clean 256-QAM stream with every register
at reset (roll-off 0.12, 2.4 samples per symbol, phase 0.3 symbol), measured
in the model from lock at symbol 160:

==============  ==========  ==========  ==========  ===========  ===============
loop shifts     20,000      60,000      100,000     150,000      MSE restart
==============  ==========  ==========  ==========  ===========  ===============
floor           -0.823      -2.470      -4.230      -8.393       symbol 120,203
rounded         +0.003      +0.032      +0.032      +0.054       none
==============  ==========  ==========  ==========  ===========  ===============

The RTL adds the rounding in the gains stage (the error shifted by one
place less, plus one, the last place dropped), so the pipeline and the
figures that follow from it keep their depth. With the repaired model, the
64-QAM thresholds of the interface (LOCK_THR 640, RESTART_THR 2400) were
checked again: 240 clean streams over the sampling phase (roll-off 0.18, no
noise) all locked, the last at symbol 1,759, and none restarted after lock.
With RESTART_THR 4800, 1 of 72 streams with a -2 degree carrier neither
locked nor restarted in 100,000 symbols (0 of 72 without the carrier
offset).

Dropped request. The slave loaded ``hs_addr`` and ``hs_write`` at every
accepted address phase, while a request that ``hresetn`` dropped could still
be in the core's synchronizer, so the core performed it with the next
access's address and direction and the old write data. They now load when
the request rises and hold until the next request, which the 7-cycle guard
keeps clear of any dropped one. The new bench test ``dropped_read`` runs the
failing sequence at ``hclk`` periods of 1.0 and 1.25 ns: on the old RTL
CHAN_EN read 0x56 after a refused access and running channels restarted
after a rewrite of CHAN_EN's own value; it passes now.

Scan enable. ``shift.sdc`` held ``scan_en`` at 1, so no mode timed it. It
is now free in the shift mode and timed from its 4 ns budget at the 10 ns
period, at every ``SE`` pin, clock-gate test enable and ``scan_out``. The
core-to-fabric bound of ``crossings.sdc`` now starts at the core registers,
since ``scan_en`` is the only other ``core_clk`` start that reaches ``hclk``
flops. The timing models are written from the shift mode and carry its arcs.

Register pairs. On the two-lane part, lane 1's pass valid is lane 0's
``kick[0]``, so lane 1 repeated lane 0's ``kick[1]`` and ``kick[2]``, and
synthesis kept one of each pair, once of each lane. The signoff command's
``rtl`` check paired neither (``signoff-11``). A later lane now takes its first
two stages from the lane before. The ``rtl`` check on the synthesized netlist
(a scratch configuration pointing ``files.odb`` at ``1_synth.odb``) failed 4
of 6 items on the old RTL (401 registers and 6 macro inputs, as in
``signoff-11``) and passed 7 of 7 in 146 s on the new one; the product's
synthesized netlist passed 7 of 7 too.

Layout
------

Both flows ran at 8 threads side by side, from synthesis for the two-lane
part and from the scan swap for the product (whose synthesis was already up
to date), after the constraint and flow edits had settled. An earlier pair of
runs was stopped because an edit to ``crossings.sdc`` during them left their
early stages' content stamps behind.

Slack at SS and hold at FF as the flow reads them on its own estimate or
extraction:

=====================  ======================  ======================
stage                  ``orsay_eq``            ``orsay_eq_l2`` (``b4f8a75``)
=====================  ======================  ======================
clock tree, repair     +25.7 ps / +7.9 ps      +17.5 ps / +8.5 ps
global route           +28.6 ps / +10.0 ps     +14.1 ps / +7.0 ps
routed, before ECO     +36.5 ps / +1.1 ps      +10.7 ps / -2.0 ps
routed, after ECO      +38.4 ps / +1.4 ps      +5.6 ps / +5.1 ps
=====================  ======================  ======================

Utilization after global route was 58% on both (9,956 and 8,818 um2 of
cells). Both routed with no violation. The two-lane part's ECO repaired its
hold miss and lost 5 ps of setup on lane 1's history word, which sign-off
read as +5.6 ps.

Two failures came out of the run:

* ``port_buffers`` on the two-lane part. The AND gates that hold the scan
  outputs at 0 were wired to the ``scan_en`` port's own net, past its buffer.
  Held by case analysis in both modes, the port was not judged before; timed
  in shift, it is. The stitch stage now wires them behind the buffer, and the
  two-lane part was laid out again from that stage (``signoff-13``). The
  product passed the same item, so its layout stays.
* Clock slew at TT on the product, 79.2 ps against 60 ps at 46 clock pins:
  the four leaf nets below the clock gate of lane 1's filter partial sums
  (slice 2) are each driven by a ``BUFx12`` at the west end of registers
  spread over 48 um (x from 80.0 to 128.5 um). Release 1.2's tree met
  36.3 ps. No repair has been made yet; it is open in the product's
  ``signoff/pending``.

The two-lane part's ``rtl`` check passed every item with the new lane
structure, and failed only because ``signoff/pending`` still listed it; the
row is removed.

Figures
-------

``orsay_eq`` (the product, release 1.5):

===================================  ==============================
figure                               value
===================================  ==============================
setup at SS, func / shift            +38.4 ps / +764.2 ps
hold at FF, both modes               +5.1 ps
clock slew at TT                     79.2 ps (limit 60), 46 pins over
clock insertion / skew at SS (own)   311.5 ps / 65.7 ps
IR drop VDD / VSS                    0.89% / 0.97%
cells at synthesis / placed          59,071 / 64,182
SLVT share                           11.7%
throughput / lone interval           60.85 Msym/s / 64 cycles
decision latency (own)               9 cycles
mutants, all / control               28 of 30 / 19 of 20
coverage, lines / branches           99.7% / 99.3%
power on the workload                51.8 mW (37.1 mW in macros)
gate simulation                      24 of 24
===================================  ==============================

Not checked
-----------

* DRC was judged only in the windows of the signoff command's own draw on
  each database; no further draws were made on the release 1.5 layouts.
* Paths into and out of the macros, their power and the drop rest on the
  macros' typical-only views (the signoff command's notes).
* The product's clock slew miss has no repair yet.
