long-2: step sizes 12 to 15 over 200 million symbols
=====================================================

Release 1.6 held a channel at the reset step sizes, but above MU 12 its taps
did not leak, and ``rnd_even(g, MU)`` with a shift of 13 to 15 has a dead zone
that a noisy channel often leaves. The taps then moved and drifted along the
directions that the error does not see. We added ``steps`` to
``model/long_run.py`` (commit ``d9d751b``) and ran it on release 1.6's
arithmetic, on a first form of release 1.7 (``3a30f96``: a step size above 12
updates with a shift of 12 in every ``2**(MU - 12)``-th pass and holds its taps
in the others, and every step size leaks) and on the final form (``1617a1f``:
the same with a shift of at most 11).

``steps`` runs MU_FF and MU_FB from 12 to 15, together and each with the other
at its reset value, on clean streams and with noise of sigma 2, 3, 4 and 5
sample units, in both modes (64-QAM with LOCK_THR 640 and RESTART_THR 2400),
with roll-offs of 0.12 to 0.18 and first instants of 0.1 to 0.6 symbol, and
four streams named by their settings (``256-13/13-s5-a`` and the like). Since
``1617a1f`` it also runs 30 streams with an echo of 0.08 at 10 symbols (phase
0.7 rad) at no noise, 45 dB and 38 dB, at MU 10/11 to 15/15 (``echo-``). Each
stream runs for 200 million symbols. A stream fails when it restarts or loses
lock after its first lock or slips, when its sampling instant lies more than
half a symbol from its value at the first lock or its FF response centre more
than 1.5 taps from the reference tap, and, from symbol 20 million on, when its
feedback energy passes 2e-3 (with the echo: leaves 3.2e-3 to 1.3e-2), its FF
ripple passes 1.5 dB, its feedback energy grows by half, its ripple by 0.2 dB
or its mean pw by 5% from the first half of the checkpoints to the second, or
its instant moves by more than half a symbol or its FF centre by more than a
tap. We set these limits after the first form's run had ended, from the
failures of release 1.6 and the spread of the streams at step size 12. The ten
streams of ``long`` keep their tighter limits and add the instant, the centre
and the mean pw; they pass again (``LONG RUN PASS (0 of 10 streams fail)``).

Release 1.6
-----------

The run on release 1.6's arithmetic had no echo streams. It ran beside both
parts' flows at a low priority and was stopped after 81 of its 124 streams
had ended, to free the machine. The final judge, applied to their logs, fails
28 of them, every one with a step size of 13 or 14 (a shift of 15 leaves the
taps nearly still, and at 12 nothing changed):

.. code-block:: text

   256-13/13-s3   FAIL: feedback energy reaches 8.04e-01; sampling instant lies 2.980 T from its value at the first lock; FF response centre lies 5.77 taps from the reference tap; ...; mean pw rises from 47.11 to 66.
   256-13/13-s4   FAIL: feedback energy reaches 5.80e-01; sampling instant lies 2.966 T from its value at the first lock; FF response centre lies 5.74 taps from the reference tap; ...
   256-13/11-s3   FAIL: 4 restarts after lock; loses lock 1 times; feedback energy reaches 1.64e-01; sampling instant lies 2.065 T from its value at the first lock; ...
   256-10/13-s4   FAIL: feedback energy reaches 1.65e-01; sampling instant lies 2.969 T from its value at the first lock; ...
   28 of 81 ended streams fail, 1 with restarts after lock

The first form
--------------

The first form passed the 124 streams without an echo (1,149 s at 14 jobs,
with the judge of that time, which did not yet look at the instant from the
first lock). Its design review (DR-36 in ``doc/design_review.rst``) then
showed that ``rnd_even(g, 12)`` zeroes nearly every update of a clean
channel's DFE tap. A scratch build of ``long_run.c`` with the echo in its
source (the generator that ``1617a1f`` commits) gave, over 20 million
symbols at 45 dB:

==========================  ========================================  ========================================
MU_FF/MU_FB                 shift of at most 12 (first form)          shift of at most 11 (final form)
==========================  ========================================  ========================================
10/12 (release 1.6 too)     echo leaves the DFE (energy 1.4e-5),      echo stays (6.1e-3), instant +0.11,
                            instant -1.49 symbols, FF centre 3.20     FF centre 6.21
10/13                       the same (1.6e-5, -1.56, 3.19)            echo stays (6.1e-3, +0.07, 6.12)
10/15                       the same (1.1e-5, -1.25, 3.25)            echo stays (6.2e-3, -0.04, 6.07)
13/13                       echo stays, mean pw 15.2                  echo stays, mean pw 13.9
==========================  ========================================  ========================================

A shift of at most 10 for both kinds also held the echo over 20 million
symbols, but it changes the reset MU_FB of 11. After the final run (below)
we tried a limit of 10 for the FF taps alone on its failing streams: it held
the echo stream at MU_FF 12 without noise over 100 million symbols, but it
raised the wander of the noisy streams at MU_FF 13 and 15 with MU_FB 11
(instant up to 0.54 symbol, feedback energy up to 2e-3 and mean pw 2% higher,
over 100 to 200 million symbols before we stopped it), so we kept 11.

Release 1.7
-----------

``python3 model/long_run.py steps -j 8`` on ``1617a1f`` took 3,942 s beside
the flows. 149 of the 154 streams passed, and none restarted or lost lock
after its first lock:

.. code-block:: text

   stream          sigma  lock at  restarts  fb energy first / last (max)  FF ripple dB first / last  instant first / last (move)  FF centre first / last (move)  mean pw first / last  result
   256-13/13-s5-a    5.0      806       0+0  2.94e-05 / 3.00e-05 (8.80e-05)               0.713 / 0.774      -0.032 / -0.153 (0.227)             6.17 / 5.98 (0.35)       107.69 / 108.14  pass
   256-13/11-s3-a    3.0      642       2+0  4.90e-05 / 4.37e-05 (1.21e-04)               0.480 / 0.515      +0.162 / +0.080 (0.271)             6.50 / 6.36 (0.38)         43.86 / 43.77  pass
   echo-10/15-s0     0.0   301670      27+0  6.08e-03 / 6.08e-03 (6.25e-03)               0.242 / 0.229      -0.092 / -0.087 (0.042)             6.02 / 6.02 (0.03)         10.03 / 10.00  pass
   echo-13/13-s0     0.0     7508       0+0  6.11e-03 / 6.10e-03 (6.24e-03)               0.203 / 0.208      +0.020 / +0.020 (0.039)             6.01 / 6.01 (0.01)         10.56 / 10.50  pass
   256-13/11-s4      4.0      518       1+0  1.00e-04 / 1.11e-04 (3.49e-04)               0.658 / 0.701      +0.058 / -0.035 (0.513)             6.27 / 6.13 (0.91)         71.36 / 71.39  FAIL: sampling instant moves by 0.513 T
   256-15/11-s5      5.0     1583       0+0  5.29e-04 / 5.86e-04 (2.14e-03)               0.741 / 0.740      -0.085 / -0.083 (0.175)             6.15 / 6.17 (0.22)       103.82 / 103.81  FAIL: feedback energy reaches 2.14e-03
   64-13/11-s5       5.0      160       0+0  2.48e-04 / 2.44e-04 (8.33e-04)               0.598 / 0.632      +0.143 / -0.036 (0.578)             6.60 / 6.24 (0.98)       104.80 / 104.72  FAIL: sampling instant moves by 0.578 T
   64-15/11-s5       5.0      480       2+0  5.32e-04 / 6.02e-04 (2.93e-03)               0.754 / 0.769      -0.217 / -0.139 (0.225)             5.92 / 6.05 (0.36)       103.57 / 103.62  FAIL: feedback energy reaches 2.93e-03
   echo-12/11-s0     0.0     2381       0+0  6.05e-03 / 5.98e-03 (6.25e-03)               0.278 / 0.414      +0.064 / +1.441 (2.348)             6.22 / 9.01 (4.29)           9.49 / 9.42  FAIL: sampling instant lies 2.359 T from its value at the first lock; ...
   STEPS FAIL (5 of 154 streams fail)

Four of the failures are streams at sigma 5 (27 to 29 dB) with MU_FF 13 or 15
and MU_FB at its reset value of 11, just past a limit: the instant wandered
back and forth by 0.51 and 0.58 symbol, and the feedback energy peaked at 2.1e-3
and 2.9e-3 at single checkpoints, with flat halves and a flat mean pw. The
fifth is a real drift. On the echo channel without noise at MU_FF 12 and
MU_FB 11, the FF response and the instant stayed put for 80 million symbols
and then moved three taps and 2.3 symbols later by symbol 160 million, and
back to 1.05 symbols by the end, with the echo kept in its DFE tap and the
mean pw between 8.6 and 11. The FF taps' dead zone at a shift of 11 leaves
the FF leak alone on a channel this clean. The same settings at 45 dB and
38 dB, and 12/12, 13/13 and 15/15 without noise, passed.

The largest figures by kind of stream:

====================================  ===================  ===================  ===================
figure                                noise, MU 12         noise, MU 13 to 15   echo
====================================  ===================  ===================  ===================
streams                               31                   93                   30
restarts after lock                   0                    0                    0
feedback energy, largest              6.2e-4               2.9e-3               6.3e-3 (least 5.5e-3)
feedback energy, last half / first    1.13                 1.20                 1.00
FF ripple, largest / rise             1.04 / 0.05 dB       1.33 / 0.11 dB       1.23 / 0.14 dB
instant, move / from first lock       0.47 / 0.38 symbol   0.58 / 0.42 symbol   2.35 / 2.36 symbol
FF centre, move / from tap 6          0.99 / 1.08 tap      0.98 / 1.08 tap      4.29 / 4.30 taps
mean pw, last half / first            1.015                1.016                1.007
====================================  ===================  ===================  ===================

First lock of the 93 streams without an echo at a step size above 12: 160 to
1,840 symbols, median 320 (at 12: 160 to 788, median 320).

Acquisition and cost
--------------------

``sweep`` gives the clean channels of ``long-1`` unchanged (256-QAM
160 / 452 / 1,358, 64-QAM 160 / 270 / 960), since the reset step sizes keep
their arithmetic. With the echo of 0.08 at 10 symbols (256-QAM, 38 dB, ten
seeds, 400,000 symbols), whose DFE tap must grow before the MSE monitor
restarts the channel:

===========  ===================================  ===================================
MU_FF/MU_FB  release 1.6: locked, median, max     release 1.7: locked, median, max
===========  ===================================  ===================================
10/11        10, 6,814, 24,139                    10, 6,814, 24,139
10/12        10, 32,235, 67,966                   10, 20,428, 89,469
10/13        10, 74,090, 183,823                  10, 45,813, 74,394
10/14        0                                    7, 98,578, 171,917
10/15        0                                    0
===========  ===================================  ===================================

At MU_FB 15 no seed locks within 400,000 symbols in either release; the
``echo-10/15`` streams of ``steps`` locked after 0.3 to 9.3 million symbols.

``bias`` (mean pw over symbols 500,000 to 1,999,999 with and without the
leak, release 1.7) fails on two rows, which stay in as listed misses:

.. code-block:: text

   stream        QAM  SNR dB  MU_FF/MU_FB  mean pw no leak  mean pw leak  rise %  lock no leak / leak  restarts no leak / leak  result
   256-sigma-2   256    37.4        13/13            35.08         36.44   +3.87            160 / 160                    0 / 0  ok
   256-sigma-2   256    37.4        15/15            38.89         39.07   +0.48            160 / 160                    0 / 0  ok
   256-sigma-4   256    31.3        13/13            90.09         92.34   +2.49            160 / 160                    0 / 0  ok
   echo-b        256    38.0        10/13            30.16         32.76   +8.60       53057 / 134557                    7 / 8  ok
   echo-b        256    38.0        10/14           719.57         34.53       -          -1 / 197022                  40 / 15  FAIL: never locks with no leak
   echo-b        256    38.0        10/15           713.88        718.93       -              -1 / -1                  39 / 44  FAIL: never locks with no leak; never locks with leak
   BIAS FAIL (2 of 28 streams fail, 0 lock inside the averaged symbols)

The rows at the reset step sizes are those of ``long-1``. Release 1.6 gave
37.88 at 13/13 and 96.93 at 15/15 with sigma 2, whose taps hardly moved.

Step sizes below 8
------------------

The design review found that small step sizes never hold a channel (DR-39).
On the model (256-QAM, sigma 2, 2 million symbols): MU_FB 0, 4, 5 and 6 with
MU_FF 10 never lock (12,500 to 9,046 restarts), 7 locks and loses lock twice,
8 locks for good; MU_FF 0, 4 and 6 with MU_FB 11 never lock, 7 loses lock 8
times, 8 holds; 15/0 and 0/15 never lock.

Not checked
-----------

The limits of ``steps`` were set with the first form's results in view. A
wander at MU 15 is 16 times slower than at MU 11, so 200 million symbols at
MU 15 cover about 12 million at MU 11, and we did not run longer streams. The
run on release 1.6 was stopped before it ended. The echo sweep is reported
and not judged, and the comparison of shifts of 10, 11 and 12 came from
scratch builds that are not in the repository.
