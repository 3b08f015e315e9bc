Design review
=============

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan, and a second reading of the plan added the cases
DR-13 to DR-17. Each finding below was fixed in the specification, and each
names the testbench run (``+test=...`` of ``tb/orsay_eq_tb.sv``) or the flow
run that covers it.

======  ============================================  ========  ===============================================  ===================================
id      failing case                                  severity  fix                                              covered by
======  ============================================  ========  ===============================================  ===================================
DR-1    After an enable, a re-enable or an MSE        high      One channel start: clears the channel's stored   ``enable``, ``restart``,
        restart, the first pass reads ring slots                state, places the NCO at the first sample        ``workload``; gate simulation from
        and coefficients left from power-up or an               written, and makes pass 0 use zero history and   random memory contents
        earlier use, so no start is bit-exact.                  initial coefficients and write every word.
DR-2    A core reset leaves the lane histories, so    high      Every channel starts before its first pass, and  gate simulation from random
        24 symbols filter with stale samples and                no pass reads a history word before writing it.  starts; four-state Icarus run
        ``dec_lock`` goes unknown.
DR-3    A reset of one domain loses the handshake     high      Each side leaves reset waiting for the other     ``core_reset``, ``fabric_reset``
        phase: a stale acknowledge completes a read,            side's line to be low; the core reports itself
        or a write is performed after its ERROR or              in reset until it has seen the request low.
        twice.
DR-4    A disabled channel's samples block the        high      The input buffer drops samples of disabled       ``enable``
        shared input FIFO, and every other channel              channels, and a start begins with an empty
        starves.                                                ring.
DR-5    During a stall a held stage repeats           high      Every valid leaving the stalled region is        ``backpressure``
        ``perr_valid`` and the FIFO write.                      qualified by the stall.
DR-6    A coefficient read waits for a free read      medium    Posted readback with a done bit; no AHB access   ``backpressure``
        cycle that a framer stall never gives, and              waits on the pipeline.
        the bus hangs.
DR-7    Lane rows cannot hold the 28-um tall          high      Lanes are columns with upright macros at their   floorplan and placement run,
        ``fakeregfile_64x64``.                                  north end.                                       ``flow/check_floorplan.tcl``
DR-8    The power grid does not reach the macros'     medium    A macro grid crosses every macro with straps of  sign-off grid, macros and ir
        M4 supply stripes.                                      both nets tied to the M8 and M9 mesh.
DR-9    An ``ICGx1`` cannot drive a wide register     medium    The clock-gate wrapper uses ``ICGx4``, with at   sign-off timing clocks
        within the 60-ps clock slew limit.                      most about 48 flops behind one gate.
DR-10   ``LANES = 2`` cannot hold the memories.       medium    None in the design: both are requirements. The   elaboration with ``LANES = 2``
                                                                RTL accepts 3 and 4 lanes only.                  stops (``make lanes-check``)
DR-11   The stall wire runs 125 um, not 90 um.        low       Figure corrected; stall tree sized for 125 um.   placed and routed timing of the
                                                                                                                 stall paths
DR-12   A lone channel issues only on slot            low       Figure corrected: the specification derives      ``lone`` (64 cycles at three lanes,
        boundaries, so its interval is a whole                  the interval as ``ceil((P + LANES + 39) / P)``   72 at two)
        number of slots.                                        slots.
DR-13   Samples overwrite resampler history that      high      A sample is written only while its channel's     ``burst``
        has not been read when one channel sends                ring holds fewer than 16 samples from the
        20 samples in a row.                                    window start; otherwise it waits and
                                                                ``cin_ready`` falls.
DR-14   After an MSE restart the first window         high      An MSE restart keeps the NCO as updated by the   ``restart`` (``starve`` and
        depends on how many samples had arrived,                triggering symbol and the samples in the ring.   ``burst`` give other timings)
        so results depend on input timing.
DR-15   A start requested while the channel's         high      The start waits, with the channel ineligible,    ``enable``
        symbol is in flight is overwritten when                 until that symbol has retired.
        that symbol retires.
DR-16   A one-cycle core reset during a stall does    high      The core reset is stretched to 4 cycles with     ``core_reset``
        not reach the clock-gated pipeline, and                 every pipeline clock gate forced open.
        old symbols leave after the reset.
DR-17   After a one-cycle fabric reset, an            high      After ``hresetn`` the slave holds the data       ``fabric_reset``
        acknowledge still in the synchronizer                   phase for the crossing's round trip and until
        completes the next access with old data.                it sees the acknowledge low.
======  ============================================  ========  ===============================================  ===================================

Every testbench run above passes on the RTL (``bench-2`` in ``runs/``), and so
do the floorplan checks of DR-7 (``place-1``, and the outline check on the
final database of ``signoff-1``). The runs that needed the routed database
were made in the whole sign-offs from a clean checkout, last in ``signoff-5``
(release 1.1, ``runs/signoff-5.rst``, SIGNOFF PASS).

======  ==============================================================================
id      result
======  ==============================================================================
DR-1    gate simulation of every run on the synthesized and the final netlist, from
        three random starts and from all ones, passes in both (24 of 24, ``signoff-5``)
DR-2    the same gate simulation passes, and the four-state run of the final netlist
        finds no unknown control output after reset (``make own-final``,
        ``signoff-5``; it failed in ``signoff-3``, fixed by the accumulator reset)
DR-7    starting utilization 53.73% at 3:2 in the frozen 164.322 x 110.970 um die
        (own outline check, ``signoff-5``), whose goals check passes the locked die area
        (18,235 um²); placement and macro checks pass. ``signoff-4``'s die had
        missed it by one row and eight sites, fixed in the floorplan
DR-8    grid and macro checks pass in every whole run. The static drop on the
        workload's power is 0.86% (VDD) and 1.06% (VSS) in ``signoff-5`` (limit 2%),
        with M6 and M7 straps of 0.608 and 0.544 um in pairs every 2.7 um
        (``runs/grid-1.rst``); it was 1.67% in ``signoff-1`` and 2.39% and 2.44% in
        ``signoff-2``, whose 32 nm M7 straps left four V6 cuts at a crossing.
DR-9    clock checks pass: 42.4 ps of clock slew at TT on the worst register clock
        pin in ``signoff-5`` (limit 60 ps)
DR-11   the worst setup path from the stall register has +187.9 ps at SS and the
        worst hold path +20.1 ps at FF in ``signoff-5``, with extracted parasitics,
        through 19 buffers and inverters to 648 loads
        (``build/flow/reports/6_stall_paths.txt``; +131.9 and +28.5 ps in
        ``signoff-4``, +258.8 and +23.5 ps in ``signoff-2``)
======  ==============================================================================

Release 1.3
-----------

The adaptation freeze of release 1.3 was a change in metal on the release 1.2
layout, and its plan had a review of its own, which added DR-18 to DR-22. The
freeze is now in the RTL of both parts, and the runs named here are those of
both benches. DR-19 and DR-21 concern only the metal change and were covered by
release 1.3's sign-off (``signoff-9``), whose scripts run at ``b170095``.

======  ============================================  ========  ===============================================  ===================================
id      failing case                                  severity  fix                                              covered by
======  ============================================  ========  ===============================================  ===================================
DR-18   A fixed wait after the FREEZE write does      high      The error is gated at the issue, and FREEZE      ``freeze`` (channel 2 under random
        not give a consistent set: under                        bits 15:8 tell when no symbol of the channel     starvation and back-pressure, 48
        starvation or a stall the next pass issues              that issued before the write is in flight.       pairs read twice against the model;
        during the readbacks with the stored                                                                     a freeze during a stall on three
        error.                                                                                                   channels)
DR-19   Routing the patch with the flow's ECO         high      The touched nets are routed in a scratch         ``frozen`` check of the release 1.3
        stage moves every other wire, M6 and M7                 session with every other net held as special     sign-off, per layer
        included.                                               wiring, on M2 to M5, and spliced in.
DR-20   An MSE restart while frozen replaces the      medium    No restart is taken for a symbol decided while   ``freeze`` (channel 6 driven to mse
        set with the initial coefficients.                      the bit is set; the first symbol decided after   3066 over RESTART_THR 1500 while
                                                                the clear restarts if mse is still high.         frozen)
DR-21   Spare flops on no chain load unknown          medium    The 16 new flops join the nearest chains, with   scan shift simulation of the
        values after each scan load.                            scan enable, scan input and output in metal.     release 1.3 database
DR-22   Probing 0x01C faults a release 1.2 part.      low       CONFIG bit 16 reads 1 on a part with FREEZE.     ``registers`` (CONFIG bit 16, 0x024
                                                                                                                 still ERROR)
======  ============================================  ========  ===============================================  ===================================

Two-lane part
-------------

The two-lane part ``orsay_eq_l2`` changes the architecture, so its plan had a
review of its own, by reading the plan and the design as built, which added
DR-23 to DR-26. The runs named are those of the head's bench on
``orsay_eq_l2`` and the runs in ``runs/``.

======  ============================================  ========  ===============================================  ===================================
id      failing case                                  severity  fix                                              covered by
======  ============================================  ========  ===============================================  ===================================
DR-23   Counters and addresses sized for P = 16:      high      Every count, field and address that follows      every run of the bench at two
        at P = 24 the 4-bit slot counter never                  P or R is ``$clog2`` of its range; three lanes   lanes, bit-exact; ``workload``
        reaches slot 23, so nothing issues, and                 keep their widths.                               reads all 48 taps of every channel
        history slots 8 to 11 alias 0 to 3; a                                                                    (FF tap 20 of channel 5 is word 84);
        readback of FF tap 20 of channel 5 reads                                                                 the three-lane logic proved equal
        word 40.                                                                                                 to the previous head
DR-24   The derivative edits files that build         high      The product builds from its own tree,            ``move-1``: 17 DEFs equal by
        release 1.2: the macro derate, macro                    ``release/1.2/``, with its own flow,             SHA-256 at the move; the
        placement, drop estimate, lane-count                    constraints, bench and configuration, so the     product's sign-off from its tree
        check and bench, and FREEZE in                          root's changes for two lanes never reach it.     (``signoff-12``)
        ``reg_file.v`` breaks release 1.3's patch.              FREEZE is now in that tree's own sources, and
                                                                release 1.3's patch runs only at ``b170095``.
DR-25   Three levels take CI far past its aim.        medium    CI places only the derivative, and runs the      CI on the release commit, its time
                                                                product's model check, its bench with            in the README
                                                                mutants and its early run on its synthesized
                                                                netlist.
DR-26   At P = 24 a lone channel issues about         low       The specification derives the interval           ``lone`` (72 cycles at two lanes),
        every 72 cycles, and the reset sweep                    (``ceil((P + LANES + 39) / P)`` slots), and      ``stall_sweep`` (resets at all 24
        covers only 16 of the 24 slot offsets.                  the bench's bounds and sweep follow P.           offsets)
======  ============================================  ========  ===============================================  ===================================

Release 1.5
-----------

Three faults were found after release 1.4, two in the RTL and one in the
constraints, and release 1.5 repairs them in both parts. The runs named are
those of the root's bench and of ``signoff-12`` and ``signoff-13``, the
sign-offs of release 1.5,
and the product's bench runs them in the same entries
(``+test=fabric_reset,dropped_read`` and ``+test=registers,steady
+limit_ns=400000``).

======  ============================================  ========  ===============================================  ===================================
id      failing case                                  severity  fix                                              covered by
======  ============================================  ========  ===============================================  ===================================
DR-27   The loop filter floors ``te >> KI`` and       high      Both shifts round to nearest, ties up            model check (a clean channel of
        ``te >> KP``, so every update is biased                 (``rnd``), in the specification, the model       150,000 symbols keeps its instant
        by half an LSB. On a clean 256-QAM                      and the RTL of both parts.                       within 0.1 samples, no restart);
        channel the sampling instant drifts about                                                                ``steady`` (three clean channels,
        4 samples in 100,000 symbols in the model,                                                               3,000 symbols, within 0.04
        until an MSE restart at symbol 120,203.                                                                  samples after lock)
DR-28   The core reads the address and direction      high      The slave loads the address and direction        ``dropped_read`` (a read dropped
        from the slave's address-phase registers,               that the core sees into registers of their       right after its request rises,
        which the next access loads. A request                  own when it raises the request, as it does       then three kinds of next access,
        dropped by a fabric reset just after it                 the write data, and holds them until the         at hclk of 1.0 and 1.25 ns);
        rises can then be performed with the next               next request, which the 7-cycle guard            ``fabric_reset``
        access's address and the old write data.                holds back after the reset.
DR-29   ``scan_en`` is held by case analysis in       medium    The shift mode leaves ``scan_en`` free and       shift-mode setup and hold in
        both modes, so no mode times its switch                 times it from its 4 ns input budget on both      ``signoff-12``, both parts;
        through its tree to the scan flops and the              shift clocks at the 10 ns period, setup and      ``make views``
        clock gates' test enables, and its                      hold. The timing models are written from the
        published 4 ns budget holds nothing.                    shift mode and carry its arcs.
======  ============================================  ========  ===============================================  ===================================

Release 1.6
-----------

A clean channel that had locked restarted acquisition about every 8.5 million
symbols, so release 1.6 changes the adaptation: unbiased rounding in the LMS
update and the loop filter, and coefficient leakage. The change was reviewed
like the plan, by a reviewer who saw only the requirements and the
specification, with a channel model of its own. DR-30 is the fault that the
change repairs, and DR-31 to DR-34 are the review's findings on its first
form, which leaked every coefficient in every 64th pass. ``make long-run`` runs
outside CI, and the ``leak`` run is part of the bench.

======  ============================================  ========  ===============================================  ===================================
id      failing case                                  severity  fix                                              covered by
======  ============================================  ========  ===============================================  ===================================
DR-30   While decisions are right, an FF              high      ``rnd_even`` in the LMS update and both loop     ``make long-run`` (ten clean and
        post-cursor traded against the DFE taps                 filter shifts, and leakage of every tap          noisy streams of both modes,
        leaves every output unchanged, and                      towards its initial value. The specification     50 million symbols each, no restart
        ``rnd`` rounds ties up. On a clean                      derives the leak rates.                          and no trend); ``leak``; the
        256-QAM channel the DFE taps grow until                                                                  model check of the ``leak`` case
        a wrong decision restarts the channel,
        first near symbol 7.9 million.
DR-31   A leak every 64 passes at any MU: at          high      The leak period follows MU (``2**MU_FF``         ``make long-run`` (``bias`` at MU_FB
        MU_FB 13 or 14 a channel with a                         passes for FF taps, ``2**max(MU_FB - 4, 0)``     of 12 and 13, MU_FF of 12); ``leak``
        10-symbol echo no longer locks, because                 for DFE taps). Release 1.6 let no tap above
        the rounding dead zone leaves the leak                  MU 12 leak; release 1.7 replaces that (DR-35).
        unopposed.
DR-32   The leak's cost was derived per tap, but      medium    The FF taps leak 16 times more slowly than       ``make long-run`` (``bias``: mse
        the T/2 taps are correlated: with a leak                the DFE taps, and the specification derives      with and without leakage, white
        every 64 passes the mse rose about 60%                  the cost as a penalty and quotes the measured    noise at 28 to 37 dB and four
        at 37 dB SNR.                                           rise (10 to 12% at 37 dB, 2% at 28 dB).          channels with micro-reflections)
DR-33   The pass number that selects leak passes      medium    A pass counter per channel (15 bits from         ``leak`` (an MSE restart followed
        had no defined state, and ``count``                     release 1.7), which wraps and which a channel    by a leak pass counted from the
        stops at 255, so an implementation on it                start clears.                                    restart); ``make long-run``
        stops leaking after pass 192.
DR-34   "The pull is 1/64 LSB per pass whatever       low       The sentence is gone.                            none needed
        the distance" is false for a post-cursor
        within FF reach, whose split between FF
        and DFE taps the leak does not set.
======  ============================================  ========  ===============================================  ===================================

Release 1.7
-----------

Above MU 12 the taps of release 1.6 neither leaked nor rounded without a dead
zone, and noisy channels drifted there. Release 1.7 changes the update at
large step sizes and lets every step size leak. The change was reviewed in
the same way as release 1.6's, on its first form, which updated a step size
above 12 with a shift of 12 in every ``2**(MU - 12)``-th pass. The reviewer's
channel model reproduced the drift of release 1.6 before judging the change.
DR-35 is the fault that the change repairs, and DR-36 to DR-40 are the
review's findings.

======  ============================================  ========  ===============================================  ===================================
id      failing case                                  severity  fix                                              covered by
======  ============================================  ========  ===============================================  ===================================
DR-35   MU_FF or MU_FB of 13 to 15 on a noisy         high      A step size above 11 updates with a shift of     ``make long-run`` (``steps``: 154
        channel: no leak, and a shift of MU                     11 in every ``2**(MU - 11)``-th pass and holds   streams of 200 million symbols,
        rounds most right decisions to zero but                 its taps in the others, and every step size      clean, noisy and with an echo,
        not all. The DFE energy reached 0.8, the                leaks. The pass counter has 15 bits.             MU 12 to 15); ``leak`` (held and
        instant moved 3 symbols and channels                                                                     update passes, DFE leaks at MU_FB
        restarted after lock.                                                                                    13 to 15)
DR-36   With a shift of 12, on a channel with an      high      The shift is at most 11, so a step size of 12    ``steps`` (``echo-`` streams at no
        echo of 0.08 at 10 symbols at 45 dB,                    is held in every second pass too. With a shift   noise, 45 and 38 dB); ``sweep``
        ``rnd_even(g, 12)`` zeroes 97 to 99% of                 of 11 the echo stays in its DFE tap over 200     (echo acquisition at MU_FB 11 to 15)
        the updates. At MU_FB 12 to 15 the                      million symbols at every MU from 12 to 15 in
        echo moved from the DFE into the last                   the model. The reset gains (10 and 11) are
        FF taps within a few million symbols                    unchanged.
        (main response three taps earlier,
        instant 1.5 symbols earlier); release
        1.6 does so at MU_FB 12 too. At MU 13/13
        the reviewer's model walked the FF main
        response to tap 23 in 500 million.
DR-37   The leak's penalty was derived for an         medium    The specification now says where the             ``bias`` (cost at MU 13/13 and
        update that moves ``g / 2**MU`` on                      derivation holds, how the dead zone raises a     15/15)
        average. Under the dead zone a DFE tap                  tap's equilibrium gradient, and why no shift
        settles at a gradient 3 to 14 times                     exceeds 11.
        ``2**s`` at a shift of 12.
DR-38   At MU_FF 15 the counter reads 0 in pass       medium    The specification defines pass 0 as the first    ``leak`` model check (FF leak in
        32768, its only FF leak pass; "pass 0                   pass after a start and names pass 32768 as an    pass 32768 of a model-only run)
        never leaks" can be read as counter                     ordinary leak pass.
        value 0.
DR-39   MU_FF or MU_FB of 6 or less never locks,      high      Not changed in the RTL. The interface states     ``runs/long-2.rst`` (MU 0 to 8 on
        and 7 loses lock again (the LMS step is                 that step sizes below 8 do not converge and      a 37 dB channel); open
        too large). This predates release 1.6.                  that 8 to 15 are the usable range.
DR-40   The freeze text said ``rnd_even(0, MU)``      low       Written with ``m``, and resumption at the        none needed
        and that adaptation resumes with the                    next update pass for taps above MU 11.
        next symbol.
======  ============================================  ========  ===============================================  ===================================

Release 1.8
-----------

On a clean channel release 1.7 still let the FF response and the sampling
instant walk at MU_FF 11 and 12. Release 1.8 makes the reference tap leak
faster above MU_FF 10. The review saw the requirements and the specification
of its first form, which leaked the reference tap every 1,024 passes at every
MU_FF above 10, and worked its cases on the model's C program. DR-41 is the
fault that the change repairs, and DR-42 to DR-46 are the review's findings.
DR-44 and DR-45 predate release 1.8.

======  ============================================  ========  ===============================================  ===================================
id      failing case                                  severity  fix                                              covered by
======  ============================================  ========  ===============================================  ===================================
DR-41   A clean 256-QAM channel with an echo of 0.08  high      Above MU_FF 10 the reference tap leaks every     ``echoes`` (clean echo streams of 1
        at 10 symbols at MU_FF 11 or 12. Most FF                2**(MU_FF - 1) passes, once in 1,024 update      billion symbols at MU_FF 8 to 15),
        gradients fall in the dead zone of the shift            passes as at MU_FF 10. Nothing changes at MU_FF  ``steps``; ``leak`` (the reference
        of 11, only the FF leak holds the FF                    10 and below.                                    tap leaks alone in pass 1024)
        response's delay, and the response and the
        instant walk by 2 to 6 symbols within 50 to
        700 million symbols. Where they move earlier
        the echo leaves its DFE tap and about 2,000
        wrong decisions follow.
DR-42   First form, with the reference tap leaking    high      The final rule's penalty on the reference tap    ``bias``; runs of 100 million
        every 1,024 passes at every MU_FF above 10.             is 2**-11 at every MU_FF above 10. ``bias``      symbols at 37 and 43 dB in
        On a noisy channel the leak holds that tap              gives +3.6% at 13/13 and +1.3% at 15/15. After   ``runs/long-3.rst``
        at 16384 against the noise's pull, so the FF            100 million symbols at 37 dB MU_FF 12 and 15
        taps cannot band-limit the noise. At MU_FF              stay below the reset gains' mse, and at 43 dB
        15, MU_FB 11 and 37 dB the mse settled at               they lose 9 to 16% against release 1.7.
        40.6, against 25.5 at MU_FF 10, and ``bias``
        gave +7.6% at 13/13 (release 1.7: +3.9%).
DR-43   A clean echo channel rotated by 0.04 rad at   low       None in the block. Its input is                  none (the model has no carrier
        MU_FF 15 (first form): mse 12.24 against                carrier-corrected, and the phase error output    loop)
        11.24 with release 1.7's rule, with the                 drives the channelizer's carrier loop, which
        reference tap held at 16384.                            removes a static phase.
DR-44   At MU_FB 14 or 15 a clean echo channel        medium    Not changed. The interface states it. Open.      ``echoes`` (14/14 and 15/15 rows
        passes LOCK_THR before its slow DFE has                                                                  count every wrong decision in lock)
        cancelled the echo, and makes a few wrong
        decisions just after lock (in 29 to 37 of 52
        seeds at MU_FB 15, 75 decisions in all).
        Release 1.7 does the same.
DR-45   MU_FF 8 hardly locks on the clean echo        medium    Not changed in the RTL: a reference leak twice   ``echoes`` (8/11 and 9/11 fail)
        channel (none of ten seeds in 2 million                 as fast at MU_FF 8 and 9 halved the walk but
        symbols at MU_FB 8, 11, 12 or 15, with or               did not stop it. The interface gives MU_FF 10
        without the leak), and MU_FF 9 with MU_FB 15            to 15 as the usable range. Open.
        had not locked after 1 million symbols. Once
        locked at MU_FF 8 or 9, the FF response and
        the instant walk late by 1.7 to 5.5 symbols
        (``echoes`` 8/11 and 9/11). Release 1.7 does
        the same.
DR-46   The specification still called both leaks as  low       Both texts corrected.                            none needed
        weak as the model allows after naming three,
        and the interface did not say that the
        reference tap leaks faster above MU_FF 10,
        which coefficient readback shows.
======  ============================================  ========  ===============================================  ===================================
