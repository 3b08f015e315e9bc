long-3: the reference tap's leak (release 1.8)
==============================================

Release 1.7 held noisy channels at step sizes 12 to 15, but a clean channel
with an echo of 0.08 at 10 symbols (phase 0.7 rad) still walked at MU_FF 11
and 12. Most FF gradients of such a channel fall in the dead zone of the shift
of 11, so the FF leak alone holds the FF response's delay against the sampling
instant, and at one LSB every ``2**MU_FF`` passes it is too weak. We added
``echoes`` to ``model/long_run.py``: 35 clean streams of that channel, 1
billion symbols each, at MU_FF 11 to 15 with MU_FB 11 and at MU_FB equal to
MU_FF from 12 to 15 (three or four streams each, with seeds 1, 2, 3 and 1139,
first instants 0.1 to 0.6 symbol and roll-offs 0.12 to 0.18), and once each at
the reset gains, 8/11, 9/11, 10/8, 10/9 and 10/10. A stream fails when it does
not lock, restarts after its first lock, slips or makes a wrong decision in
lock, when its feedback energy leaves 3.2e-3 to 1.3e-2, when its instant lies
half a symbol from its value at the first lock or its FF centre 1.5 taps from
tap 6, or when, from symbol 10 million on, its instant moves by 0.2 symbol, its
FF centre by 0.25 tap or its mean pw by 5%.

On release 1.7's rule (``--reference-leak-from 16``, a model option for
experiments) the check fails as it should. ``python3 model/long_run.py echoes
--reference-leak-from 16 --only 11/11-a --symbols 100000000`` at ``27eb6ce``:

.. code-block:: text

   11/11-a  lock at 1712  wrong 2034 (2034)  fb energy min 3.69e-05  instant -0.404 / -2.994 (3.001)  FF centre 5.36 / 0.30 (5.85)  FAIL: feedback energy falls to 3.69e-05; sampling instant lies 2.997 T from its value at the first lock; ...

That stream locks at symbol 1,712 and holds until symbol 30 million. By symbol
50 million its instant has moved 1.8 symbols earlier and its feedback energy
has fallen from 6.1e-3 to 4e-5, as the echo left the DFE taps for the last FF
taps, and by symbol 60 million it has made 2,034 wrong decisions, with no noise
and no restart, and sits 3.0 symbols early.

The rule
--------

The first form (``e699820``) leaked the reference tap every 1,024 passes at
every MU_FF above 10. It held the clean echo streams, but it held the
reference tap at 16384 on noisy channels too, which costs mse at large MU_FF
(DR-42). ``bias`` on it gave +7.62% at 13/13 and +5.99% at 15/15 (37 dB) and
+6.27% and +5.50% at 31 dB, against +3.87%, +0.48% and +2.49% for release 1.7.
The final rule (``89af247``) leaks the reference tap every ``2**(MU_FF - 1)``
passes above MU_FF 10, once in 1,024 update passes at every step size from 11
to 15, as at the reset MU_FF of 10. Nothing changes at MU_FF 10 and below, so
``long``, ``sweep`` and the reset rows of ``bias`` give release 1.7's figures
again.

Clean echo streams
------------------

``python3 model/long_run.py echoes -j 6`` ran with the program of
``89af247`` beside both parts' flows and took 4,558 s. Its logs were judged
again with the judge of the commit that adds this record, which also fails on
a wrong decision shortly after lock. 31 of the 35 streams pass:

.. code-block:: text

   stream   lock at  restarts  wrong in lock  fb energy min / max  instant move  FF centre first / last (move)  mean pw first / last  result
   11/11-a     1655       1+0              0  5.98e-03 / 6.24e-03         0.031            6.01 / 6.01 (0.01)         10.80 / 10.80  pass
   11/11-d     1630       0+0              0  6.05e-03 / 6.25e-03         0.042            6.01 / 6.01 (0.01)         10.78 / 10.78  pass
   12/11-c     2472       1+0              0  6.04e-03 / 6.26e-03         0.027            6.00 / 6.00 (0.01)         10.22 / 10.22  pass
   15/11-c     1933       1+0              0  6.00e-03 / 6.25e-03         0.028            6.00 / 6.00 (0.01)          9.91 /  9.91  pass
   13/13-a     8011       0+0              0  6.04e-03 / 6.27e-03         0.030            6.00 / 6.00 (0.00)         11.11 / 11.08  pass
   14/14-a    11705       1+0              2  6.02e-03 / 6.22e-03         0.060            6.00 / 6.00 (0.01)         11.09 / 11.09  FAIL: 2 wrong decisions in lock, 0 after symbol 10000000
   15/15-b    33628       4+0              0  6.01e-03 / 6.26e-03         0.049            6.00 / 6.00 (0.01)         10.80 / 10.76  pass
   15/15-c    21283       1+0              4  6.05e-03 / 6.25e-03         0.027            6.00 / 6.00 (0.01)         10.53 / 10.45  FAIL: 4 wrong decisions in lock, 0 after symbol 10000000
   10/11-a     2094       1+0              0  5.93e-03 / 6.22e-03         0.039            6.03 / 6.03 (0.04)         10.38 / 10.37  pass
   8/11-a   6036594     911+0              0  6.09e-03 / 6.27e-03         1.101            9.42 / 9.47 (2.16)         10.78 / 10.76  FAIL: instant 1.743 T from its value at the first lock; FF centre 3.56 taps from tap 6; ...
   9/11-a    117718      11+0              0  6.03e-03 / 6.27e-03         1.436            9.37 / 9.46 (2.91)          9.21 /  9.17  FAIL: instant 1.757 T from its value at the first lock; FF centre 3.60 taps from tap 6; ...
   10/8-a      4352       3+0              0  5.94e-03 / 6.40e-03         0.057            6.04 / 6.04 (0.05)         12.45 / 12.49  pass
   ECHOES FAIL (4 of 35 streams fail)

Every one of the 27 streams at MU_FF 11 to 15 keeps the echo in its DFE tap
(feedback energy 6.0e-3 to 6.3e-3), its FF centre within 0.02 tap of tap 6 and
its instant within 0.06 symbol, with a flat mean pw of 9.9 to 11.2 and no
restart after lock. Two of them fail. At 14/14-a and 15/15-c the channel
passes LOCK_THR before its slow DFE has cancelled the echo and makes 2 and 4
wrong decisions before symbol 10 million, none later (DR-44, which release 1.7
shares). At MU_FF 8 and 9 the channel locks late (6.0 million and 118,000
symbols) and its FF response and instant then move 3.5 taps and 1.7 symbols
late within 60 million symbols and stay there (DR-45). The reset gains and
MU_FB 8 to 10 hold.

MU_FF 8 and 9
-------------

The walk at MU_FF 8 and 9 is not the dead zone's: it goes late, and a faster
reference leak does not stop it. Runs of 100 million symbols of the program
at ``89af247`` (``build/long_run/long_run --echo-delay 10 --echo-i 0.0612
--echo-q 0.0515 --sigma 0 --mu-fb 11`` with the seeds, instants and roll-offs
of streams a, b and c), FF centre and instant at the end:

=================================  ====================  ====================
stream                             release 1.8           reference leak twice
                                                         as fast (``--reference-leak-from 8``)
=================================  ====================  ====================
9/11-a (echoes, 1 billion)         9.46, +1.72 symbols   8.77, +1.33
9/11-b                             12.84, +3.41          8.82, +1.70
9/11-c                             16.99, +5.53          not run
8/11-a (echoes, 1 billion)         9.47, +1.70           8.71, +0.84
10/11-b                            6.05, +0.08           not run
=================================  ====================  ====================

The interface therefore gives MU_FF 10 to 15 as the usable range.

Step sizes 12 to 15
-------------------

``python3 model/long_run.py steps -j 6`` with the program of ``89af247`` took
4,323 s beside the sign-off runs. 153 of the 154 streams pass, and none
restarts or loses lock after its first lock:

.. code-block:: text

   stream          sigma  lock at  restarts  fb energy first / last (max)  FF ripple dB first / last  instant first / last (move)  FF centre first / last (move)  mean pw first / last  result
   64-15/11-s5       5.0      480       2+0  5.53e-04 / 6.12e-04 (4.25e-03)               0.758 / 0.743      -0.241 / -0.147 (0.237)             5.86 / 6.03 (0.40)       103.57 / 103.73  FAIL: feedback energy reaches 4.25e-03
   echo-12/11-s0     0.0     2399       0+0  6.13e-03 / 6.13e-03 (6.27e-03)               0.210 / 0.216      +0.009 / +0.009 (0.035)             6.00 / 6.00 (0.00)         10.84 / 10.87  pass
   STEPS FAIL (1 of 154 streams fail)

The one failure is a stream at sigma 5 (28 dB) that release 1.7 failed too,
with the same flat halves: its feedback energy peaks at one checkpoint (4.2e-3,
release 1.7 2.9e-3). The four other streams that release 1.7 failed now pass,
among them ``echo-12/11-s0``, the clean echo stream whose FF response had
moved 4.3 taps. The largest figures by kind of stream (the noise groups are
split by the larger of the two step sizes):

====================================  ===================  ===================  ===================
figure                                noise, MU 12         noise, MU 13 to 15   echo
====================================  ===================  ===================  ===================
streams                               30                   94                   30
restarts after lock                   0                    0                    0
feedback energy, largest              6.2e-4               4.2e-3               6.3e-3 (least 5.7e-3)
feedback energy, last half / first    1.15                 1.13                 1.00
FF ripple, largest / rise             1.04 / 0.06 dB       1.39 / 0.09 dB       0.51 / 0.06 dB
instant, move / from first lock       0.44 / 0.39 symbol   0.41 / 0.38 symbol   0.22 / 0.27 symbol
FF centre, move / from tap 6          0.71 / 0.98 tap      0.69 / 0.86 tap      0.33 / 0.64 tap
mean pw, last half / first            1.009                1.008                1.012
====================================  ===================  ===================  ===================

Release 1.7 gave 0.47, 0.58 and 2.35 symbols of instant move and 0.99, 0.98
and 4.29 taps of FF centre move for the same three kinds. First lock of the
streams without an echo at a step size above 12: 160 to 1,840 symbols, median
320 (at 12: 160 to 788, median 327), as in release 1.7.

Cost of the leak
----------------

``bias`` on the final rule (``89af247``) gives the reset rows of release 1.7
again and, at large step sizes:

=============  ======  ===========  =============  ============  ==============
stream         SNR dB  MU_FF/MU_FB  release 1.7 %  first form %  release 1.8 %
=============  ======  ===========  =============  ============  ==============
256-sigma-2    37.4    13/13        +3.87          +7.62         +3.58
256-sigma-2    37.4    15/15        +0.48          +5.99         +1.28
256-sigma-4    31.3    13/13        +2.49          +6.27         +2.19
256-sigma-4    31.3    15/15        not in long-2  +5.50         +0.32
=============  ======  ===========  =============  ============  ==============

The echo rows at MU_FF 12 to 15 and MU_FB 11 rise by -1.0 to +1.4% (first
form: -0.8 to +2.0%).

The rows ``echo-b`` 10/14 (without leak) and 10/15 still fail as they did in
release 1.7: neither locks within 400,000 symbols. ``bias`` averages symbols
500,000 to 2 million, before a channel at MU 15 has settled, so we also ran
the clean-echo channel (seed 7, roll-off 0.12, instant 0.3) with noise for 100
million symbols (the program of ``89af247``; ``--reference-leak-from 16`` for
release 1.7's rule and ``--no-leak`` for none). Mean pw over symbols 90 to 100
million:

===========  =======  ===========  ===========  =======  =================
MU_FF/MU_FB  SNR dB   release 1.8  release 1.7  no leak  reset gains, 1.8
===========  =======  ===========  ===========  =======  =================
12/11        43.4     13.73        11.87        18.44    13.02
15/11        43.4     14.91        13.68        10.99    13.02
12/11        37.4     24.62        24.11        34.28    25.44
15/11        37.4     24.26        23.74        23.30    25.44
===========  =======  ===========  ===========  =======  =================

Without a leak, MU_FF 10 and 12 drift to a higher mse within 100 million
symbols, and MU_FF 15 is still settling. At 37 dB the faster reference leak
costs 2% against release 1.7 and stays below the reset gains. At 43 dB it
costs 16% at MU_FF 12 and 9% at 15, where the noise pulls the reference tap
less than its penalty does. That is where the margin is largest.

Other checks
------------

``cross-check`` passes (49,397 symbols) at ``27eb6ce``, ``long`` passes
(``LONG RUN PASS (0 of 10 streams fail)``), and ``sweep`` gives release 1.7's
acquisition figures, since the reset step sizes keep their arithmetic.
Rounding with a uniform dither in place of ties to even (``echoes --dither
--reference-leak-from 16 --symbols 300000000``, release 1.7's leak) kept the
echo in its DFE tap but not the delay: 11/11-b and 11/11-c moved their instant
by 3.2 and 2.8 symbols and their FF centre by 6.7 and 5.9 taps, and 11/11-a and
11/11-d moved their FF centre by 0.35 and 0.30 tap.

Not checked
-----------

The streams run 1 billion symbols, about 2.4 minutes of a channel; a walk
slower than that is not excluded. The echo streams are 256-QAM only. The
adaptation freeze was not run over a long stream above MU_FF 10, and a
channel whose best main response lies between taps 6 and 7 was not run
separately. The limits of ``steps`` are release 1.7's, and those of
``echoes`` were set after the runs of the first form had been seen. The
wrong decisions just after lock at MU_FB 14 and 15 (DR-44) and the walk at
MU_FF 8 and 9 (DR-45) stay open.
