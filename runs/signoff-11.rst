signoff-11: release 1.4 candidate, three levels
===============================================

``make signoff`` in a clean clone of commit ``8c196bc``, with the development
build's stages copied in (``build/flow`` of ``orsay_eq_l2``, ``l2-route-1``,
and ``build/release-1.2`` of ``move-1``) and found up to date by content:
nothing was rebuilt, ``make release-checksums`` found the 17 release DEFs equal
to ``runs/release-1.2-defs.sha256``, and the signoff command and the own
checks ran on all three levels, the derivative beside the release tree. The
whole run took 77 minutes. ``make signoff`` exited with the derivative's
failure after the release half had finished.

Result
------

::

    SIGNOFF FAIL orsay_eq_l2 (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, levels, faults, record
    own-final: 7 passed, 0 open, 0 failed
    SIGNOFF PASS orsay_eq: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    own-final: 7 passed, 0 open, 0 failed
    SIGNOFF PASS orsay_eq_freeze: 29 passed; not applicable: lock, antenna, levels, faults, record
    freeze-own-final: 7 passed, 0 failed
    freeze-timing: func SS worst 10.6 ps / func FF worst 14.0 ps / shift SS worst 9024.8 ps /
                   shift FF worst 19.7 ps

Releases 1.2 and 1.3 pass as before, with the lock check not applicable
inside ``release/1.2/`` (``move-1``), and their recorded figures are those of
``signoff-7`` and ``signoff-9`` (``runs/signoff.csv`` unchanged in their
rows). The derivative's 17 figures were added to ``runs/signoff.csv``.

The derivative's one failure
----------------------------

::

    FAIL  rtl          4 of 6 items passed, 1835 s
        fail registers: 398 of 7093 registers' next states differ from the RTL:
          u_core.u_equalizer.lane[1].u_lane.read_chan[0], ... and 393 more
        fail macros: 6 of 500 macro inputs differ from the RTL:
          u_core.u_resampler.u_odd.u_macro/addr_in[5], ... and 1 more
        note: 18 registers of the RTL have no partner: u_core.u_resampler.address_even[4],
          u_core.u_resampler.address_even[3], u_core.u_equalizer.lane[1].u_lane.read_address[1],
          u_core.u_equalizer.lane[0].u_lane.read_address[1], u_core.u_timing_loop.error_integral[22] and 13 more

The same check proved all 62 outputs, every register's clock and every reset
equal to the RTL. Of the 432 points that ``points.txt`` lists as not proved,
18 are RTL registers without a partner in the netlist, 11 are reported as
differing (lane 1's ``read_chan``, ``read_start``, ``tap``, ``tap_active`` and
``kick``), 10 are undecided multiplier bits, and 387 are registers whose next
state depends on those. The 18 are registers that synthesis merged into
registers of equal next state: lane 1's pass valid is lane 0's ``kick[0]``,
so lane 1's ``kick[0]`` and ``kick[1]`` repeat lane 0's ``kick[1]`` and
``kick[2]``, and the netlist keeps one of each pair; the timing loop's
``valid_2`` to ``valid_8`` and the resampler's ``data_valid`` and
``held_read`` go the same way, and some address and sign bits equal their
neighbours. The product's netlist has merges of the same kind (its timing
loop keeps ``valid_2``, ``valid_9`` to ``valid_11``, and each lane but the
last keeps only ``kick[0]``), and the check handled them in ``signoff-7`` and
again here on release 1.2.

Gate simulation of all 12 bench runs passed on the synthesized and the final
netlists, from three random starts and from all ones (24 of 24), and the
``equiv`` check proved the final netlist equal to the synthesized one.
A trial in a scratch configuration that listed the 18 registers under
``[[retimed]]`` (its only documented setting for registers that synthesis
moved) gave the same failure, point for point, and was not kept.
``signoff/pending`` lists the check with the figures and without a ``tool:``
reason, since the cause is not settled. A sequential proof of the
synthesized netlist against the RTL with Yosys and ABC (a miter of 14,199
registers, both resets held for the first eight cycles) found no difference
in 13 frames but gave no verdict within 25 minutes; it is not committed.

Figures
-------

=====================================  ==================================================
figure                                 ``orsay_eq_l2``
=====================================  ==================================================
setup at SS, func / shift              +12.4 ps / +769.2 ps (lane 0's history operand)
hold, worst corner                     +6.9 ps at FF (``core_rst_n`` to the reset stretcher)
setup / hold at TT, FF                 +151.7 / +15.0 ps, +225.5 / +6.9 ps
clock at SS (own, extracted)           insertion 300.6 ps, skew 50.5 ps
clock slew at TT                       41.9 ps
port skew at SS                        core_clk 12.0 ps, hclk 0.8 ps
IR drop                                1.04% VDD, 1.03% VSS (estimate)
power on the workload                  48.5 mW at SS, 36.2 mW in the macros (estimate)
cells                                  52,271 at synthesis, 56,505 placed (fill, taps aside)
SLVT share                             8.7%
outline                                54.00%, core 151.038 x 100.710 um, die 16,317 um²
wire length                            264,721 um, 0 router violations
DRC                                    0 judged markers in the draw's 36 windows (138 of 176 with ``drc-4``)
mutants / coverage                     28 of 30, 16 of 20 / 100% lines, 99.7% branches
bench                                  41.17 Msym/s, lone interval 72 cycles
own checks                             7 of 7 (views within 1.44 ps of flat timing)
stall paths                            setup +126.5 ps to the lane clock gates, hold +19.3 ps
=====================================  ==================================================

Not run here: DRC in the 38 windows that no draw reached (``drc-4``), the
bench at four lanes.
