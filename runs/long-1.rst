long-1: clean channels over 50 million symbols
==============================================

A clean channel that had locked restarted acquisition about every 8.5 million
symbols. We wrote ``model/long_run.c``, the reference model's channel in C at
about 1.5 million symbols a second, with ``model/long_run.py`` around it
(``make long-run``), and ran it first on the release 1.5 arithmetic (commit
``a3ede20``) and then on the release 1.6 arithmetic. Its cross-check against
``orsay_model.py`` passed on both (36,836 and 36,303 symbols of
``channel_sim`` streams with echoes, noise, restarts, freezes and saturation).

Release 1.5
-----------

``rnd`` rounds ties up in the LMS update and the loop filter, and nothing holds
the coefficients along the directions that the error does not see. Every
stream failed:

.. code-block:: text

   256-clean-a  256  0.12  0.00  0.0  50000000  562  1+6  0  42  1.68e+00 / 2.10e+00 (7.10e+00)  18.656 / 21.058 (43.031) ...
       FAIL: 6 restarts after lock; loses lock 5 times; feedback energy reaches 7.10e+00; FF ripple reaches 43.03 dB
   64-clean-a   64   0.12  0.25  0.0  50000000  160  0+21 1  ...  4.40e+00 / 4.33e+00 (1.71e+01) ...
       FAIL: 21 restarts after lock; loses lock 7 times; 1 timing slips; feedback energy reaches 1.71e+01
   LONG RUN FAIL (10 of 10 streams fail)

The clean 256-QAM streams first restarted after lock near symbol 7.9 million
and then 5 to 6 times in 50 million symbols, the 64-QAM and noisy streams 8 to
21 times. The feedback energy is the DFE taps' energy relative to 16384
squared, and the ripple is the FF response's peak-to-peak over ``|f| <= 0.5/T``.

Choosing the leak
-----------------

Unbiased rounding alone (``rnd_even``, no leak) still let the feedback energy
grow to about 2 within 5 million symbols. We then tried leak rates on scratch
builds of the C program, judged by this long run, by the mean pw with white
noise (sigma 2 to 6 sample units, 2 million symbols) and by four channels with
micro-reflections. A rate is written as the period in passes at the reset
gains (MU_FF 10, MU_FB 11).

=========================  ===================================  ======================================
FF / DFE period            long run (10 streams, 50 million)    mean pw, sigma 2, 256-QAM (no leak 25.7)
=========================  ===================================  ======================================
64 / 64                    pass                                 40.9
none / 128                 5 fail: FF ripple rises to 1.3 dB    not measured
none / 512                 6 fail: feedback energy up to 0.72   not measured
256 / 512                  4 fail: noisy streams' energy and    not measured
                           ripple wander (up to 6e-3, 1.6 dB)
1,024 / 2,048              10 fail: feedback energy up to 4     27.5
1,024 / 512                5 fail: feedback energy rises        not measured
512 / 256                  pass                                 30.8
1,024 / 128                pass                                 27.9
=========================  ===================================  ======================================

The design review then showed that a fixed period makes the leak relatively
stronger at a larger MU, and that above MU 12 the rounding's dead zone leaves
it unopposed. On the channel with an echo of 0.08 at 10 symbols and MU_FB 13,
a scratch build with the 1,024 / 128 rates scaled by MU but leaking at MU 13
reached a mean pw of 49.5 against 31.1 without leak, and took 8 restarts to
lock. Release 1.6 therefore leaks FF taps every ``2**MU_FF`` passes and DFE
taps every ``2**max(MU_FB - 4, 0)``, and not above MU 12.

Release 1.6
-----------

``make long-run`` on the final arithmetic (``long``, ``sweep``, ``bias``):

.. code-block:: text

   stream       lock at  restarts  wrong  fb energy first / last   FF ripple dB last  result
   256-clean-a      532       0+0      0  2.62e-06 / 2.78e-06      0.186              pass
   256-clean-b      317       0+0      0  2.76e-06 / 2.62e-06      0.199              pass
   256-clean-c     1834       9+0      0  2.08e-06 / 2.03e-06      0.187              pass
   256-noise-a      160       0+0      0  9.51e-06 / 9.42e-06      0.240              pass
   256-noise-b      637       1+0      0  7.97e-06 / 8.78e-06      0.321              pass
   64-clean-a       160       0+0      0  1.43e-06 / 1.60e-06      0.183              pass
   64-clean-b      1920      11+0      0  2.40e-06 / 2.67e-06      0.185              pass
   64-clean-c       183       0+0      0  2.09e-06 / 2.12e-06      0.199              pass
   64-noise-a       160       0+0      0  9.09e-06 / 9.20e-06      0.299              pass
   64-noise-b       160       0+0      0  8.80e-06 / 8.88e-06      0.322              pass
   LONG RUN PASS (0 of 10 streams fail)

No stream restarted or lost lock after its first lock, none slipped and none
made a wrong decision after lock. The noisy streams have noise of sigma 2
sample units (37 dB SNR).

Acquisition on clean channels (roll-off 0.12, 0.15 and 0.18, first instant 0,
0.25, 0.5 and 0.75 symbol, three seeds, 256-QAM with every register at reset,
64-QAM with MODE 0, LOCK_THR 640 and RESTART_THR 2400), first lock symbol:

=========  ===========================  ===========================
mode       release 1.5: min/median/max  release 1.6: min/median/max
=========  ===========================  ===========================
256-QAM    160 / 458 / 2,027            160 / 452 / 1,358
64-QAM     160 / 270 / 981              160 / 270 / 960
=========  ===========================  ===========================

What the leak costs (mean pw after convergence, with and without leak, same
arithmetic otherwise):

.. code-block:: text

   stream        QAM  SNR dB  MU_FF/MU_FB  no leak   leak  rise %
   256-sigma-2   256    37.4        10/11    25.77  28.73  +11.47
   256-sigma-4   256    31.3        10/11    72.37  74.69   +3.20
   256-sigma-6   256    27.8        10/11   152.41 155.32   +1.91
   64-sigma-2    64     37.3        10/11    26.10  28.68   +9.88
   64-sigma-4    64     31.3        10/11    72.21  74.32   +2.93
   64-sigma-6    64     27.8        10/11   151.64 154.76   +2.05
   echo-a        256    38.0        10/11    30.69  32.75   +6.71
   echo-a        256    38.0        10/12    29.81  31.77   +6.55
   echo-a        256    38.0        12/11    34.65  34.81   +0.47
   echo-b        256    38.0        10/11    29.90  31.87   +6.60
   echo-b        256    38.0        10/12    31.68  31.52   -0.52
   echo-b        256    38.0        10/13   314.63  32.94   (without leak it locks only at 283,300)
   echo-c        256    35.0        10/11    45.94  48.08   +4.66
   echo-d        64     32.0        10/11    72.20  77.81   +7.77

Not checked: the echo streams' mean pw was still falling slowly at 400,000
symbols, so their rises depend on the window (over the last 100,000 symbols,
echo-d gives 8.3% and echo-c 5.3%). The noise generator uses libm, so noisy
streams repeat exactly only where libm agrees. The scratch builds of the
table above are not in the repository; the figures of the release 1.6 rows
come from the committed program.
