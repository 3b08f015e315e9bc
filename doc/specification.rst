Orsay-EQ specification
======================

Orsay-EQ is the timing-recovery and adaptive-equalizer block for the SC-QAM
downstream channels of a DOCSIS 3.1 cable modem. One instance takes eight
channels from the channelizer at about 2.4 samples per symbol, already
gain-controlled and carrier-corrected, and returns one decision per symbol to
the framer and one carrier phase error per symbol to the channelizer. The eight
channels share one pipeline clocked by ``core_clk`` at 1.0 GHz. The block is
implemented flat as ``orsay_eq`` in ASAP7, and the chip carries four instances.
A lower-cost part, ``orsay_eq_l2``, has two equalizer lanes in place of three
and serves up to seven Annex B channels. Both parts are built from the same
RTL, and a section below gives what differs.

This document is the reference for the RTL, the reference model in ``model/``
and the testbench. Ports, registers and reset behaviour are in
``interface.rst``. The review findings and the tests that cover them are in
``design_review.rst``.

Sizing
------

One channel-symbol needs 48 complex tap operations: 24 T/2-spaced feedforward
(FF) taps and 24 decision-feedback (DFE) taps. The taps are spread over
``LANES`` equalizer lanes, each of which does one filter MAC and one LMS update
per cycle, so one pass through the lanes takes ``P = 48 / LANES`` cycles.

======  ======  ============  ======  ==================================
LANES   P       peak rate     macros  words per channel and lane (R)
======  ======  ============  ======  ==================================
2       24      41.7 Msym/s   8       R = 12 history, 12 coefficient
3       16      62.5 Msym/s   8       R = 8 history, 8 coefficient
4       12      83.3 Msym/s   10      R = 6 history, 6 coefficient
======  ======  ============  ======  ==================================

``R = P / 2`` is the number of FF taps (and of DFE taps) held by one lane.
The RTL accepts ``LANES`` of 2, 3 and 4 and stops elaboration on any other
value. The product ``orsay_eq`` has three lanes and carries eight Annex A
channels (8 x 6.952 = 55.6 Msym/s). Two lanes need 96 coefficient and 96
history words per lane, more than one ``fakeregfile_64x64`` and one
``fakeram7_64x28`` hold, so at two lanes each lane has a ``fakeregfile_128x64``
and two ``fakeram7_64x28`` banks (section `Two-lane part`_). Every counter,
field and address whose range follows P or R is ``$clog2`` of that range wide,
so three lanes keep the widths given in this document and two lanes get a
5-bit slot count, 7-bit coefficient addresses and a bank bit.

Planned size
~~~~~~~~~~~~

The first estimate of the block was about 48,000 standard cells beside the
eight macros. The measured size at ``LANES = 3`` replaces it as the planned
size: 58,399 cells (53,670 without buffers and tie cells) and 7,499.4 um² of
cell area after synthesis (run ``synth-1``). The sign-off limits hold the cell
count under a ceiling of 96,000, twice the first estimate, because synthesis
settings alone (the adder mapping, the ABC script, the threshold-voltage mix)
move the count by about half; the ceiling bounds the block, and the planned
size above is the figure that the floorplan and the power budget use.

The two-lane part was planned at about 49,000 cells, the three-lane count less
one lane. Its first synthesis gives 52,271 cells (47,798 without buffers and
ties) and 6,631.6 um² of cell area (run ``synth-2``), which is now its planned
size, under the ceiling of 98,000 in its limits.

Channel processing
------------------

Every channel is processed by the same arithmetic, and its results depend only
on its own sample sequence and its own configuration. Starvation, back-pressure
and the interleaving of channels change when a result appears, never its value.
The reference model in ``model/orsay_model.py`` implements this section one
channel at a time, and the RTL is bit-exact against it.

Notation
~~~~~~~~

* ``rnd(v, s)`` is ``(v + 2**(s-1)) >> s`` for ``s >= 1`` and ``v`` for
  ``s = 0``, with an arithmetic shift. It rounds to nearest with ties towards
  plus infinity.
* ``rnd_even(v, s)`` rounds ``v / 2**s`` to nearest with ties to even, and is ``v``
  for ``s = 0``. It is used where the rounded value is accumulated (the loop
  filter and the LMS update), because a tie that always goes up adds a small
  bias on every update, and an accumulator integrates it.
* ``sgn(v)`` is -1, 0 or +1.
* ``satN(v)`` clamps ``v`` to the N-bit two's complement range.
* ``>>`` on a signed value is an arithmetic shift (floor).
* Complex values are written ``a = a_i + j a_q``. Every rail is processed
  alike.

Input samples
~~~~~~~~~~~~~

Samples arrive as 10-bit two's complement I and Q. The channelizer scales a
256-QAM constellation to the levels 16 x (2k - 15), k = 0..15 (at most 240),
and a 64-QAM constellation to 32 x (2k - 7), k = 0..7 (at most 224). The outer
points sit 6 dB below full scale because the pulse-shaped signal and its echoes
peak well above them. With the outer points near full scale, about one sample
in ten of a 256-QAM channel would clip, and about 3% of the decisions would be
wrong even on a clean channel. Samples of a channel are numbered from its
start (see `Channel start`_).

Resampler
~~~~~~~~~

Each channel has a timing NCO ``tau`` of 24 bits: 4 integer bits and 20
fraction bits, in units of input samples, modulo 16. The integer part
``ws = tau[23:20]`` is the ring index of the first sample of the symbol's
window, and the channel's configured ``STEP`` (samples per symbol, 2.20
unsigned) gives the half step ``h = STEP >> 1``.

For symbol n two T/2 samples are interpolated:

* ``A`` at ``tau``: samples ``ws .. ws+7``, phase ``pA = tau[19:15]``;
* ``B`` at ``tau + h``: samples ``ws + offB .. ws + offB + 7`` with
  ``offB = (tau[19:0] + h) >> 20``, phase ``pB = (tau[19:0] + h)[19:15]``.

Each output is ``sat10(rnd(sum(H[p][k] * s[i+k], k = 0..7), 11))``, where
``H`` is the 32-phase, 8-tap table of 12-bit coefficients (2048 is unity) made
by ``model/gen_table.py``, and ``i`` is the window start. The interpolation
point of phase p lies at ``i + 3 + p/32``.

Each row of ``H`` is a sinc with a Kaiser window (beta 5.5), cut off at 0.95 of
the input Nyquist frequency and rounded so that its taps sum to exactly 2048.
The cutoff keeps every tap within 12 bits (the largest is 1940), and the
interpolation error of the rounded table stays below -44 dB over the occupied
band of a channel at 2.4 samples per symbol. No table row sums to more than 8191 in magnitude (the
largest is 3280), so the 24-bit accumulator cannot overflow. The same script
writes ``rtl/resampler_table.v``, a combinational module ``resampler_table``
that returns ``H[phase][2 pair]`` on ``tap_even`` and ``H[phase][2 pair + 1]``
on ``tap_odd``, two taps per cycle.

Regressors
~~~~~~~~~~

The FF regressor of symbol n has 24 T/2 samples, newest first:
``x_n[0] = B(n)``, ``x_n[1] = A(n)`` and ``x_n[k] = x_{n-1}[k-2]`` for
``k >= 2``. The DFE regressor holds 24 decision values, newest first:
``d_n[0] = dv(n-1)`` and ``d_n[k] = d_{n-1}[k-1]``. At a channel start both
regressors are zero, so entries that do not exist yet count as zero.

Decision values ``dv`` are in input-sample units (the same scale as ``x``):
``16 x (2k - 15)`` for 256-QAM and ``32 x (2k - 7)`` for 64-QAM, for the level
code k of each rail.

Filter
~~~~~~

Coefficients are 16 bits per rail, with 16384 as unity, and only their top 12
bits ``c12 = c >> 4`` enter the filter. Every tap contributes the complex
product of ``c12`` and its operand (``x_n[k]`` or ``d_n[k]``):

* ``p_i = c12_i * o_i - c12_q * o_q``
* ``p_q = c12_i * o_q + c12_q * o_i``

The 48 products are summed in 24-bit accumulators, modulo ``2**24``, in any
order. The equalizer output is ``y = sat12(rnd(acc, 8))`` per rail, with
``acc`` read as a signed 24-bit value. A unity tap therefore gives ``y = 4x``,
which puts 256-QAM levels at 64 x (2k - 15) and 64-QAM levels at
128 x (2k - 7).

The coefficients used in pass n are those stored after pass n-1 (see `LMS
update`_), so ``y(n)`` uses the updates up to the error of symbol n-2.

Slicer
~~~~~~

Per rail, from the 12-bit ``y``:

=========  =====================================  ======================  =====================
mode       level code k                           level in y units (dy)   dv (x units)
=========  =====================================  ======================  =====================
256-QAM    ``clamp((y + 1024) >> 7, 0, 15)``      ``128k - 960``          ``32k - 240``
64-QAM     ``clamp((y + 1024) >> 8, 0, 7)``       ``256k - 896``          ``64k - 224``
=========  =====================================  ======================  =====================

The error is ``e = dy - y`` (13 bits), and the rounded error is
``e8 = sat8(rnd(e, 1))``, in units of two y LSBs. A decision boundary therefore
lies at ``|e8| = 32`` for 256-QAM and at 64 for 64-QAM.

Stop-and-go gating applies while the channel is not locked. Per rail, the
Sato error is ``es = gamma x sgn(y) - y`` with ``sgn(0) = +1`` and
``gamma`` = 680 (256-QAM) or 672 (64-QAM). The rail's ``e8`` is kept where
``e < 0`` equals ``es < 0`` and is replaced by 0 otherwise. Once locked, the
full ``e8`` is used. The value kept is the symbol's stored error ``eu(n)``.

The carrier phase error is
``perr = sat10(rnd(y_q * dv_i - y_i * dv_q, 9))``, sent for every symbol.

MSE monitor and lock
~~~~~~~~~~~~~~~~~~~~

Each channel keeps ``mse`` (16 bits unsigned), ``lock`` (1 bit) and ``count``,
the number of symbols decided since the channel started (8 bits, saturating at
255). For symbol n, with the ungated ``e8``:

1. ``pw = e8_i**2 + e8_q**2``;
2. ``mse = mse + ((pw - mse) >> 5)``;
3. ``count = min(count + 1, 255)``;
4. if ``count >= SETTLE`` and ``mse > RESTART_THR``, the channel restarts
   acquisition (an MSE restart, see `Channel start`_), unless its adaptation
   is frozen when the symbol is decided (see `Adaptation freeze`_);
5. otherwise, if ``count >= SETTLE`` and ``mse < LOCK_THR``, ``lock`` is set.

``lock`` is cleared only by a channel start. ``dec_lock`` of symbol n is the
lock state before step 5, which is also the state that chose the gating of its
error.

Timing loop
~~~~~~~~~~~

The Mueller-Muller timing error of symbol n uses the equalizer output and the
decision value of this symbol and of the previous one (zero before the first):

``te = y_i(n) dv_i(n-1) + y_q(n) dv_q(n-1) - y_i(n-1) dv_i(n) - y_q(n-1) dv_q(n)``

A proportional-integral loop filter with power-of-two gains ``KP`` and ``KI``
then moves the NCO:

* ``integ = clamp(integ + rnd_even(te, KI), -2**21, 2**21 - 1)``
* ``v = clamp(rnd_even(te, KP) + integ, -2**19, 2**19 - 1)``
* ``tau' = (tau + STEP + v) mod 2**24``
* ``adv = (tau'[23:20] - tau[23:20]) mod 16``

``adv`` samples leave the ring, so the window of the next symbol starts
``adv`` samples later. A positive ``te`` means that the symbol was sampled
early, and the loop then lengthens the next step. Because ``STEP`` is below 4
samples and ``|v|`` below half a sample, ``adv`` is at most 5 and never exceeds
the 8 samples that the window of ``A`` already held.

LMS update
~~~~~~~~~~

In pass n >= 1 every coefficient is updated with the previous symbol's stored
error ``eu(n-1)`` and the previous regressor entry ``o = x_{n-1}[k]`` (FF) or
``o = d_{n-1}[k]`` (DFE):

* ``g_i = eu_i * o_i + eu_q * o_q``
* ``g_q = eu_q * o_i - eu_i * o_q``
* ``c' = sat16(cl + rnd_even(g, m))`` per rail,

with ``MU = MU_FF`` for FF taps and ``MU_FB`` for DFE taps, ``m = min(MU, 11)``,
and ``cl`` the leaked coefficient below. A step size of 11 or less updates its
taps in every pass. A step size above 11 updates them with ``m = 11`` in every
pass n that is a multiple of ``2**(MU - 11)`` and holds them in the others:
``c' = c``, with neither an update nor a leak. Its taps therefore move by
``g / 2**MU`` per pass on average, as the step size says, and its rounding
stays that of a shift of 11 (see `Coefficient leakage`_). Pass 0, the first
pass after a start, performs no update and writes the initial coefficients:
FF tap 6 at ``16384 + j0`` (the reference tap), every other tap zero.

Coefficient leakage
~~~~~~~~~~~~~~~~~~~

While the decisions are right, a post-cursor added to the FF response and
subtracted in the DFE taps leaves every output unchanged. So does any FF
response outside the signal band, which the T/2 taps can hold between
``(1 + alpha) / 2T`` and ``1 / T``. The error does not see these directions,
so the update has no restoring force along them, and the coefficients walk
along them with the rounding noise. On a clean channel the DFE taps then grow
until a wrong decision, fed back through them, makes the channel restart.
Every channel therefore leaks its coefficients towards their initial values.

Each channel counts its passes from its start in a 15-bit pass counter, which
wraps and which a channel start clears (it is not ``count``, which stops at
255). In pass n the FF taps leak when n is a multiple of ``2**MU_FF``, and the
DFE taps when n is a multiple of ``2**max(MU_FB - 4, 0)``, at every step size.
Up to MU_FF 10 the reference tap (FF tap 6) leaks with the other FF taps. Above
MU_FF 10 it leaks twice as often, when n is a multiple of ``2**(MU_FF - 1)``,
which is once in 1,024 update passes at every step size from 11 to 15. Every
period of a leak or of a held pass divides ``2**15``, so the wrap changes none
of them: at MU_FF 15 the FF taps leak in passes 32768, 65536 and so on, where
the counter reads 0, and these are ordinary passes, not pass 0. A leak pass of
a step size above 11 is one of its update passes. A tap that leaks first moves
each rail one LSB towards its initial value ``c0``: ``cl = c - sgn(c - c0)``,
with ``c0 = 16384`` on the I rail of the reference tap and 0 on every other
rail. Otherwise ``cl = c``. Pass 0 updates nothing, so it never leaks, and a
frozen symbol does not leak (see `Adaptation freeze`_). A coefficient at its
initial value does not move, and ``cl`` never leaves the 16-bit range. With the
reset gains the FF taps leak every 1,024 passes and the DFE taps every 128.

Where noise spreads ``g`` over several units of ``2**m``, the update moves a
coefficient by ``g / 2**MU`` per pass on average, so a tap that leaks every
``2**(MU - s)`` passes settles where its mean gradient is ``2**s``. Because
``g = -4096 d(pw)/dc``, the leak then acts like a penalty of ``2**(s - 12)`` per
LSB of ``|c - c0|`` added to the mse, whatever MU is: ``2**-12`` for the FF
taps, ``2**-11`` for the reference tap above MU_FF 10 and ``2**-8`` for the DFE
taps. The DFE leak holds the direction that trades an FF post-cursor against
the DFE taps, the FF leak holds the FF response outside the signal band, and
the reference tap's leak holds its delay (see below). The FF and DFE leaks are
as weak as the model allows. With the DFE taps leaking every ``2**(MU_FB - 2)``
passes, clean channels still drifted over 50 million symbols, and with no FF
leak their FF response rippled more and more. The cost of the leak is the mse
that the penalty adds on a channel that needs its coefficients away from
``c0``. In the model (``make long-run``, run ``long-1``) it is 10 to 12% with
white noise at 37 dB SNR, 3% at 31 dB, 2% at 28 dB and 5 to 8% on channels with
micro-reflections at 32 to 38 dB. The cost is therefore largest where the
margin is largest, and 0.1 dB or less near the SNR at which 256-QAM starts to
make errors.

The rounding, however, gives zero for ``|g| <= 2**(m-1)``. On a clean channel
most right decisions fall in that dead zone, the mean move is then smaller
than ``g / 2**m``, and a tap settles only where its gradient is larger than
``2**s``, so the leak pulls harder than the penalty above says. The dead zone
grows with the shift, which is why no update shifts by more than 11. With a
shift of 12, a DFE tap that holds an echo of 0.08 at 10 symbols settled where
its gradient was three to fourteen times ``2**s`` at 37 to 45 dB SNR, and at
MU_FB 12 to 15 the echo then moved from the DFE taps into the last FF taps
within a few million symbols, taking the FF main response three taps earlier
and the sampling instant 1.5 symbols earlier (``runs/long-2.rst``). A shift of
11 keeps the echo in its DFE tap only while the FF response stays where it is.
A shift of MU itself above 12 would be worse again: its taps move only on large
errors, and without a leak they drift along the directions above as release
1.6's did.

The FF response can also move as a whole. Delaying it by one tap and sampling
half a symbol earlier gives the same outputs, so the error does not see this
direction either, and the timing loop follows whatever delay the FF taps take.
On a clean channel at MU_FF 11 and above most FF gradients fall in the dead zone
of the shift of 11, so only the FF leak, one LSB every ``2**MU_FF`` passes,
held the delay. In release 1.7 a clean channel with the echo above walked at
MU_FF 11 and 12 until, after tens to hundreds of millions of symbols, its FF
response and sampling instant had moved by 2 to 6 symbols. Where the response
moved earlier, the echo passed from its DFE tap into the last FF taps, and the
channel made bursts of about 2,000 wrong decisions without noise or a restart.
At the reset MU_FF of 10 the same channels held.

Above MU_FF 10 the reference tap therefore leaks once in 1,024 update passes,
as often per update as at the reset MU_FF of 10. Its I rail carries most of the
main response and loses the most when the response moves, so its leak pulls the
delay back to tap 6. It is also the most strongly observed tap, so on a noisy
channel the faster leak costs little mse. Leaking it every 1,024 passes at
every MU_FF above 10 held the delay as well, but at MU 13/13 and 15/15 it
raised the mse of a 37 dB channel by 8% and 6% over no leak (release 1.7: 4%
and 0.5%), and the rule above gives 4% and 1% (``runs/long-3.rst``). On a
cleaner channel the noise pulls that tap less against its penalty: with the
echo at 43 dB, after 100 million symbols, MU_FF 12 and 15 end 16% and 9% above
release 1.7's mse and 5% and 15% above that of the reset gains. Rounding with a
uniform dither in place of ties to even removes the dead zone, and in the model
it kept the echo in its DFE tap, but with release 1.7's leak the FF response
and instant still walked by up to 3.3 symbols in 300 million symbols, so it was
not taken.

Below the reset MU_FF the FF response walks too, the other way. At MU_FF 8 and
9 a clean channel with the echo above locked and then let its FF response and
sampling instant move late by 1.7 to 5.5 symbols within 100 million symbols,
without a wrong decision. A reference leak twice as fast halved that walk but
did not stop it, so the interface gives MU_FF 10 to 15 as the usable range.

Channel start
~~~~~~~~~~~~~

A channel start puts one channel into a known state. It is taken when
software enables a channel (``CHAN_EN`` bit from 0 to 1) and on an MSE
restart. It clears ``eu``, ``y(n-1)``, ``dv(n-1)``, ``integ``, ``mse``,
``lock``, ``count`` and the pass counter, and empties both regressors, so the
next symbol is pass 0 of the channel.

* An enable start empties the channel's sample ring and sets ``tau = 0``.
  Sample 0 is the first sample of the channel that leaves the input FIFO for
  the ring after the start is applied, so samples already in the FIFO count.
* An MSE restart keeps ``tau`` as updated by the symbol that triggered it, and
  keeps the samples already in the ring, so the next window follows from the
  sample sequence alone and not from the time at which samples arrived.

A start requested while a symbol of the channel is in flight waits until that
symbol has retired and made all its state writes, and the channel is not
eligible meanwhile. An MSE restart is applied by the retiring symbol itself.
A core reset clears the state of every channel, and every channel starts
disabled.

Adaptation freeze
~~~~~~~~~~~~~~~~~

A freeze bit per channel (``FREEZE``, see the interface) lets software read a
channel's 48 coefficient pairs as one consistent set while the channel keeps
running. Every part from release 1.3 on has it. Release 1.2 and earlier have
no such bit, and their ``CONFIG`` bit 16 reads 0.

While the bit of channel c is set, every symbol of c that issues carries
``eu = 0`` on both rails in its broadcast and no leak, so its pass writes
every coefficient back unchanged (``c' = sat16(c + rnd_even(0, m)) = c``). The freeze
acts at the issue, because the next pass of a channel can issue any time later
under input starvation or a stall. The stored error itself, the filter, the
decisions, the phase error, the timing loop and the MSE monitor go on as
before. A symbol that issued before the bit was set completes with its own
error.

The settled bit of channel c reads 1 while the freeze bit is set and every
symbol of c in flight issued with it set, so no symbol that issued with the
bit clear can still move a coefficient. It rises with the write when no symbol
of c that issued with the bit clear is in flight, and otherwise when that
symbol retires, and it falls with the freeze bit. Software therefore needs no
fixed wait:

1. read ``CONFIG`` and go on only if bit 16 is set;
2. set bit c of ``FREEZE``;
3. poll ``FREEZE`` until bit 8+c is set;
4. make the 48 readbacks (24 FF and 24 DFE taps) with ``RB_CMD`` and
   ``RB_DATA``;
5. clear bit c.

A symbol that is in flight when the bit is cleared completes frozen, and
adaptation resumes with the next symbol of c that issues, from the frozen
coefficients and the latest stored error (for taps whose step size is above
11, with their next update pass).

An MSE restart of a frozen channel is not taken: a symbol that is decided
while the bit is set skips step 4 of the MSE monitor, whenever it issued, and
step 5 applies to it. ``mse``, ``count`` and ``lock`` are updated as usual,
and the channel restarts with the first symbol decided after the bit is
cleared if ``mse`` is then still above ``RESTART_THR``. An enable start is still taken: pass 0 writes the initial
coefficients, which then stay until the bit is cleared. A core reset clears
``FREEZE``. A fabric reset alone keeps it, so a frozen channel stays frozen.

Pipeline
--------

Units
~~~~~

================  ==================  ==================================================
unit              module              job
================  ==================  ==================================================
input buffer      ``input_buffer``    ``cin_*`` into a 4-entry FIFO, then into the
                                      resampler history; drops samples of disabled
                                      channels and holds those with a full ring or a
                                      pending start
scheduler         ``scheduler``       slot counter, channel choice, per-channel ring and
                                      head state, global stall register
resampler         ``resampler``       two T/2 samples per symbol, two taps per cycle
lanes             ``eq_lane``         one complex MAC and one complex LMS update per cycle
combiner          ``lane_combiner``   sum of the lane partial sums, round and saturate
slicer            ``slicer``          decisions, error, stop-and-go, phase error, MSE
timing loop       ``timing_loop``     Mueller-Muller error, PI filter, NCO update
output FIFO       ``decision_fifo``   8 entries to ``dec_*``
registers         ``ahb_slave``,      AHB-Lite slave on ``hclk``, handshake crossing,
                  ``reg_file``        registers and posted coefficient readback on
                                      ``core_clk``
================  ==================  ==================================================

Slots and issue
~~~~~~~~~~~~~~~

The scheduler divides time into slots of P cycles and issues at most one
channel-symbol at each slot boundary. A channel is eligible when it is enabled,
has no start pending, has no symbol in flight, and its ring holds at least
``offB + 8`` samples from ``ws`` on. The eligible channels are served
round-robin, starting after the channel issued last. A slot with no eligible
channel stays empty and travels down the pipeline as a bubble.

The issue broadcasts the slot to every unit: channel number, start flag
(pass 0), symbol count, the stored decision and the stored error (the error
zero while its adaptation is frozen), mode and step sizes. A symbol is in
flight from its issue until the timing loop has stored its decision, error,
MSE, integrator and NCO update. This time sets how often a lone channel can
issue, which `Lone-channel interval`_ derives for both lane counts.

Resampler history
~~~~~~~~~~~~~~~~~

Each channel has a 16-sample ring. Even ring indices are in one
``fakeram7_64x21``, odd ones in the other, at address ``chan x 8 + (r >> 1)``
with I in bits 19:10 and Q in bits 9:0. A sample is written at ring index
``ws + avail``, where ``avail`` is the count of samples held from ``ws`` on,
and only while ``avail < 16``. ``avail`` falls by ``adv`` at each NCO update.
The resampler reads both macros in the first eight cycles of a slot (one even
and one odd sample per cycle), and the input buffer writes in the other eight.

Lane history and coefficients
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane j holds FF and DFE taps ``j R .. j R + R - 1``. Its ``fakeram7_64x28``
holds, per channel, R words at ``chan x 8 + slot``: sample I in 27:18, sample Q
in 17:8, decision code I in 7:4 and decision code Q in 3:0. The sample ring
and the decision ring have separate heads (``sh`` and ``dh``, modulo R), kept
per channel beside the lanes and shared by all of them. Local delay m of the
samples is in slot ``(sh - m) mod R``, and of the decisions in
``(dh - m) mod R``. Each pass moves ``sh`` by 2 and ``dh`` by 1.

In a pass a lane reads its R words of the channel, uses the old entries for the
update and the shifted ones for the filter, forwards its two oldest samples and
its oldest decision to lane j+1, and writes the two samples and the decision
it receives into the slots that have just been freed. Lane 0 receives ``B(n)``,
``A(n)`` and the channel's stored decision. A decision that is not valid yet
(delay ``k >= count``) is read as zero, since the 4-bit code has no zero level.

Its ``fakeregfile_64x64`` holds R words per channel at ``chan x 8 + p``: FF
local taps ``2p`` and ``2p + 1`` for ``p < R/2``, and DFE local taps
``2(p - R/2)`` and ``2(p - R/2) + 1`` above. The even tap is in bits 63:32
(I 63:48, Q 47:32) and the odd one in 31:0 (I 31:16, Q 15:0). Each word is read
once and written once per pass, and a coefficient readback uses a read cycle
that the pass leaves free.

Pass 0 of a channel reads nothing: every history operand is zero, every
coefficient is its initial value, and the lane writes all R history words and
all R coefficient words of the channel. Nothing left in a macro by power-up,
scan shift or an earlier use of the channel can reach a result.

Global stall
~~~~~~~~~~~~

The stall is one register in the scheduler. It is set for the next cycle when
the decision FIFO will be full after the current cycle, and it reaches every
pipeline clock-gate enable and every macro enable in the next cycle. Every core
pipeline stage advances on the same enable, so no stage needs a skid buffer.
Every valid that leaves the stalled region (``perr_valid``, the FIFO write,
every macro write) is qualified by the stall, so a held stage never repeats an
output. A starved input only empties slots. It never stalls, since a stall
would freeze the symbol that a lone channel waits for.

Decision latency
~~~~~~~~~~~~~~~~

Decision latency counts from the last lane read of a pass to the decision in
the ``dec_*`` output register, with the FIFO empty and no stall. It is at most
12 cycles.

Two-lane part
-------------

``orsay_eq_l2`` is ``orsay_eq`` with ``LANES = 2`` behind a wrapper of the
same name, with the same ports, registers, clocks, modes and formats, and with
FREEZE in its RTL. Software tells the parts apart by ``CONFIG`` (bits 7:0 give
the lane count, bit 16 is 1 on both parts that have FREEZE). Every result of a
channel is the same on both parts: the lanes' 24-bit partial sums add modulo
2\ :sup:`24` and y is rounded and saturated once, in the combiner, so the lane
split never changes a value, and the reference model takes no lane count.

========================  ======================  =======================
item                      ``orsay_eq``            ``orsay_eq_l2``
========================  ======================  =======================
lanes, pass P             3, 16 cycles            2, 24 cycles
taps of lane j            8j to 8j + 7            12j to 12j + 11
peak rate                 62.5 Msym/s             41.7 Msym/s
rate goal, 8 channels     55.6 Msym/s             37.53 Msym/s
                          (eight Annex A)         (seven Annex B 256-QAM)
coefficient macro         ``fakeregfile_64x64``   ``fakeregfile_128x64``
history macros per lane   one ``fakeram7_64x28``  two ``fakeram7_64x28``
``CONFIG`` 7:0            3                       2
========================  ======================  =======================

The rate goal of the two-lane part is seven Annex B 256-QAM channels at
5.360537 Msym/s each. The part still has eight channel contexts, and the
workload that measures it runs all eight.

Memories at two lanes
~~~~~~~~~~~~~~~~~~~~~

Lane j's ``fakeregfile_128x64`` holds the 12 coefficient words of each channel
at ``chan x 16 + p``, p from 0 to 11 (96 of 128 words), with the word layout of
the three-lane part: FF local taps ``2p`` and ``2p + 1`` for ``p < 6``, DFE
local taps ``2(p - 6)`` and ``2(p - 6) + 1`` above.

Lane j's history is split over two ``fakeram7_64x28`` banks. Bank 0 holds
channels 0 to 3 and bank 1 channels 4 to 7, each channel's 12 words at
``chan[1:0] x 16 + slot``, slot from 0 to 11 (48 of 64 words per bank), with
the word layout of the three-lane part. A pass reads and writes only the bank
of its channel, and the other bank is not enabled. The resampler's two
``fakeram7_64x21`` are as in the three-lane part, and the input buffer writes
them in the 16 cycles of a slot that the resampler leaves free.

In a pass each lane reads its 12 history words and 12 coefficient words,
writes at most three history words and the 12 coefficient words, and a
coefficient readback takes one of the 12 free read cycles. Pass 0 of a channel
writes all 12 history words (in the channel's bank) and all 12 coefficient
words of each lane, which fits the pass.

Lone-channel interval
~~~~~~~~~~~~~~~~~~~~~

A symbol stays in flight from the slot boundary at which its resampler reads
start until the timing loop stores its results. The resampler hands the pass
to lane 0 14 cycles after the boundary, a lane takes P + 9 cycles from the
pass to its partial sum, each further lane works one cycle later, the combiner
and slicer take 3 cycles and the timing loop 10 more. The results are stored
``P + LANES + 35`` cycles after the boundary (61 at two lanes, 54 at three).
The channel can be picked again at the first pick cycle (slot cycle P - 2)
that comes at least 2 cycles after that, and it issues at the boundary after
the pick. With its ring full, a lone channel therefore issues every ``k P``
cycles with ``k = ceil((P + LANES + 39) / P)``:

=====  ==  =======================  ========================
LANES  P   interval                 rate of a lone channel
=====  ==  =======================  ========================
2      24  3 slots, 72 cycles       13.9 Msym/s
3      16  4 slots, 64 cycles       15.6 Msym/s
=====  ==  =======================  ========================

Both are about twice the fastest DOCSIS symbol rate (6.952 Msym/s). A channel
whose ring is still filling issues later, at the first pick after its samples
are in.

Decision latency is counted as in the three-lane part, from the last lane read
of a pass to the decision in the ``dec_*`` output register, and is at most 12
cycles on both parts.
