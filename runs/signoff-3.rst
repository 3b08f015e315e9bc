signoff-3: sign-off with the select-stage coefficient, the wide-strap grid and the ECO stage
============================================================================================

``make signoff`` ran in a fresh clone of commit ``39f4fa0``. Before the ECO
stage started, the clone was moved to ``e53d4ea``, whose only flow change is
the ECO stage's full reroute (``eco-2``), so the flow files of the run are
those of ``e53d4ea``. The flow took 69 minutes at 8 threads (24 in detailed
routing and 23 in the ECO stage, which rerouted every signal net), the
signoff command 18 minutes, the own checks about 10.

Verdict
-------

::

    SIGNOFF FAIL orsay_eq (not signed off): 25 passed; failed: ir, drc, slack, rebuilt;
    not applicable: frozen, antenna, levels, faults, record

Three of the four failures are rows of ``signoff/pending`` under which
nothing failed any more (setup at SS, the drop on both rails and the grid's
``V7.M7.EN.1`` markers), which the command asks to have removed. The fourth,
``rebuilt``, found no views: the clone's ``make signoff`` predated the
hand-off target that builds them. Every measured item passed.

=========================  =================  ==================
figure                     signoff-2          signoff-3
=========================  =================  ==================
setup at SS (func)         -15.3 ps, 9 ends   +20.0 ps
hold at FF                 +3.2 ps            +4.7 ps
static drop, VDD / VSS     2.39% / 2.44%      1.05% / 0.98%
judged DRC markers         14                 0 (41 of 204 windows)
router markers             0                  0
cells at synthesis         58,399             58,674
cell area (placed)         8,519.8 um²        8,661.6 um²
signal wire                287,892 um         291,890 um
mean clock arrival, skew   247.1 ps, 33.7 ps  251.4 ps, 39.7 ps
clock slew at TT           32.4 ps            42.5 ps
power on the workload      51.5 mW            51.5 mW
mutants, all / control     28 of 30, 18 of 20 28 of 30, 19 of 20
=========================  =================  ==================

Cause and fix
-------------

Setup: the coefficient of a tap is now chosen in the select stage and held in
a register (``a49c7bf``), so the filter multiplier starts from a flop. After
global routing and repair with the 5 ps margin the flow read +9.7 ps; the
ECO stage's extracted view read +21.0 ps before its repair. The worst setup
path at sign-off is now in the register file (``request_word[4]`` to
``response_data[1]``, +20.0 ps).

Drop: the grid's M6 straps are 0.608 um and its M7 straps 0.544 um, both in
pairs every 2.7 um (``grid-1``). The drop peaks at 6.59 mV on VDD, at the
leaf clock buffer of lane 0's coefficient macro on the core's north edge, and
at 6.15 mV on VSS near the west ports. ``flow/drop_map.py`` draws such maps from a
run's voltage files (blue is no drop, red 2% of the supply); the committed
``drop-VDD.png`` and ``drop-VSS.png`` are those of ``signoff-5``.

DRC: the wide M7 straps enclose their last V7 where they end at the core's
edge, so ``V7.M7.EN.1`` is gone, and the deck found no marker in a rule that
stock blocks keep clean.

ECO: the extracted view before the stage read +21.0 ps of setup and +3.7 ps of
hold, with 9 endpoints under the 5 ps hold margin. The stage inserted hold
buffers on 9 cells and routed every signal net again; its view after that
read +20.0 ps and +2.9 ps, and sign-off +20.0 ps and +4.7 ps.

Own checks
----------

::

    own-final: 6 passed, 0 open, 1 failed

Latency (9 cycles), SLVT share (10.4%), outline, clock tree, scan shift (21
items) and the new views check (19 items) passed. The four-state run of the
final netlist failed::

    xprop: FAIL cin_ready: unknown at 20911 samples after reset
    xprop: FAIL dec_valid: unknown at 20876 samples after reset
    xprop: FAIL traffic: 29 samples, 5 decisions, 5 phase errors, ...

The synthesized netlist of ``a49c7bf`` fails in the same way, and that of
``958cd2d`` passes. A dump of the run showed the first unknown control value
at 541 ns, downstream of the equalizer's output, and traced it to bit 30 of
lane 1's accumulator, which is never known: the accumulator has no reset, and
the adder that synthesis built for ``(first tap ? 0 : sum) + product`` passes
the masked sum bit to its output in a four-state simulation (an ``AO21``
whose other input is 1 feeds the sum bit into an ``XNOR``), although the
logic masks it. The unknown then spreads through the slicer and the timing
loop into control. ``8611003`` clears the accumulator in reset; the bench
passes with the same figures and the four-state run of its synthesized
netlist passes (10 of 10). The next whole run must show it on the final
netlist.

Not checked
-----------

The views were not built in this run. Its database gave the views now in
``views/``; the next whole run compares them (``rebuilt``). The deck ran on
41 of the die's 204 windows.
