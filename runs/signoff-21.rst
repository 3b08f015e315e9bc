signoff-21: release 1.8 of the product
======================================

The product's layout of ``signoff-19`` after its ECO stage had also repaired
slew (``runs/signoff-19.rst``). Its RTL, synthesis, placement, clock tree and
route are those of ``signoff-19``, and only the ECO, the final stage, the GDS
and the views were made again. ``make signoff`` in ``release/1.2/`` ran in a
clean checkout of ``3013ecd`` with the development build's stages copied in;
``make gds`` and ``make handoff`` started no stage. It took 40 minutes beside
CI and the model's ``steps``.

Verdict
-------

::

    SIGNOFF PASS orsay_eq: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    own-final: 7 passed, 0 open, 0 failed

Figures
-------

===================================  ==============================  ==============================
figure                               ``signoff-17`` (release 1.7)    ``signoff-21`` (release 1.8)
===================================  ==============================  ==============================
setup at SS, func / shift            +18.0 ps / +772.4 ps            +17.4 ps / +761.4 ps
hold at FF, both modes               +6.3 ps                         +4.8 ps
clock slew at TT                     28.3 ps                         55.1 ps
clock insertion / skew at SS (own)   307.1 ps / 56.0 ps              309.6 ps / 57.9 ps
stall paths, setup SS / hold FF      +41.3 ps / +44.0 ps             +177.2 ps / +30.9 ps
IR drop VDD / VSS                    0.86% / 1.05%                   0.86% / 0.96%
cells at synthesis / counted         60,143 / 65,326                 60,475 / 65,402
SLVT share                           10.1%                           11.0%
throughput / lone interval           60.85 Msym/s / 64 cycles        60.85 Msym/s / 64 cycles
decision latency (own)               9 cycles                        9 cycles
mutants, all / control               28 of 30 / 19 of 20             27 of 30 / 19 of 20
line / branch coverage               99.7% / 99.2%                   99.7% / 99.2%
power on the workload                51.8 mW (37.2 mW in macros)     51.9 mW (37.2 mW in macros)
gate simulation                      24 of 24                        24 of 24
views against flat timing (own)      25 of 25, output hold within    25 of 25, output hold within
                                     1.15 ps                         1.12 ps
DRC                                  0 judged in 41 of 204 windows   0 judged in 41 of 204 windows
RTL benches in all                   not recorded                    30.2 s
===================================  ==============================  ==============================

The clock slew at TT rose to 55.1 ps, 4.9 ps under the limit, at the clock
pin of a register of lane 0's coefficient write word
(``u_write_low``). The clock tree is that of ``signoff-19``, which showed
54.5 ps, so the new layout's tree, not the ECO, gives it.

Mutants
-------

Three of the 30 mutants and one of the 20 control mutants survived, all in
logic that earlier runs also left and that ``doc/verification.rst`` argues:
lane 1's register that marks an issued history read loaded during a stall
(``lane_history.v:186``) and bit 4 of the odd history macro's held address
(``mem/sample_ram.v:26``), neither reachable, ``perr_valid``'s reset term, and
lane 2's gradient partial products loaded in every advancing cycle
(``eq_lane.v:441``), which is equivalent. None lies in the logic that release
1.8 changed.

Not checked
-----------

* DRC was judged only in the windows of the signoff command's own draw.
* The drop and power are estimates, because the macros have typical-only
  views.
* Pin positions moved along their edges with the new netlist.
