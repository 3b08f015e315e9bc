signoff-5: release 1.1, the frozen outline
==========================================

The run was made in a fresh clone of commit ``50c967d``, whose floorplan keeps
the core frozen at the RTL freeze (395 rows and 2,963 sites, ``d46e3fb``).
``make handoff`` built the design to the GDS and wrote the hand-off views, in
60 minutes at 8 threads (19 in detailed routing, 22 in the ECO stage). The
views it wrote were committed as ``dd66690`` (views only), the clone was moved
there, and ``make signoff`` found every stage up to date and ran the signoff
command and the own checks. That first pass gave SIGNOFF FAIL on the goals
check alone: the die now read 18,235 um², inside the locked 18,230 to 18,240,
and the goal failed only because ``signoff/pending`` still listed it
(``nothing fails under the pending row ... remove the row``). ``16f0526``
removed the row and changes no flow input; the clone was moved there and
``make signoff`` ran the checks again (16 minutes) and the own checks
(9 minutes), with every stage still up to date. Release 1.1 is commit
``16f0526``. The run wrote ``runs/signoff.csv``.

Verdict
-------

::

    SIGNOFF PASS orsay_eq: 29 passed; not applicable: frozen, antenna, levels, faults, record
    pass die_area_um2/min: 18235 (at least 18230)
    pass die_area_um2/max: 18235 (at most 18240)
    own-final: 7 passed, 0 open, 0 failed

The first pass at ``dd66690`` wrote the same 17 recorded figures, passed the
same 28 checks and the own checks, and differed only in the goals check's
verdict on the stale row. The die is 164.322 x 110.970 um and the
core 160.002 x 106.650 um, the outline of the RTL freeze; the netlist of
``8611003`` fills 53.73% of it at the floorplan.

=========================  ==================  ==================
figure                     signoff-4           signoff-5
=========================  ==================  ==================
die                        163.890 x 110.700   164.322 x 110.970
setup at SS (func)         +35.3 ps            +14.6 ps
hold at FF                 +6.2 ps             +5.6 ps
static drop, VDD / VSS     0.83% / 0.93%       0.86% / 1.06%
judged DRC markers         0 (41 of 204)       0 (41 of 204 windows)
router markers             0                   0
cells at synthesis         58,058              58,058
placed cells, cell area    60,296, 8,439.8     60,681, 8,595.9 um²
signal wire                283,679 um          287,879 um
mean clock arrival, skew   250.2 ps, 44.8 ps   249.5 ps, 47.2 ps
clock slew at TT           40.0 ps             42.4 ps
power on the workload      51.5 mW             51.5 mW (37.1 in macros)
mutants, all / control     29 of 30, 19 of 20  29 of 30, 19 of 20
four-state run             pass                pass
=========================  ==================  ==================

Flow
----

=====================================  ===================  ==================
stage                                  setup at SS          hold at FF
=====================================  ===================  ==================
global route, before repair            +1.3 ps              +1.3 ps
global route, after repair (5 ps)      +13.7 ps             +10.0 ps
routed, extracted (ECO stage, before)  +4.0 ps              +1.8 ps
after the ECO (3 ps, 5 ps)             +14.6 ps             +4.7 ps
sign-off                               +14.6 ps             +5.6 ps
=====================================  ===================  ==================

Global routing had no overflow and detailed routing ended with no marker.
Unlike the runs before, the routed database read worse than global routing:
the worst setup path moved to the register file's read, from
``u_reg_file.request_word[4]`` through a chain of four ``BUFx5`` buffers with
fanouts of 50 to 64 (slews of 125 to 157 ps, and 70.9 ps of wire delay into
the last gate) to ``response_data[11]``, +4.0 ps in the ECO stage's extracted
view, where global routing had left it off the ten worst paths (above
+14.5 ps). That is a change of at least -10 ps from global routing to the
routed wires (``doc/physical.rst``, Margins). It stayed above the ECO stage's
setup margin of 3 ps, so the stage repaired only hold: seven hold buffers for
endpoints under its 5 ps margin, after which it routed every signal net
again, clean. The new routes took the read path back to +14.6 ps at the
stage and at sign-off (``request_word[4]`` to ``response_data[6]``).

The worst hold path at FF is ``scan_in[2]`` into a scan input in lane 1
(+5.6 ps), in both modes; at SS the worst hold path has +25.5 ps.

Own checks
----------

::

    xprop: 10 passed, 0 failed        (final netlist, 30 decisions, 27 s)
    latency: 2 passed, 0 failed       (9 cycles, limit 12)
    vt_mix: 2 passed, 0 failed        (SLVT on 12.0% of the cells, limit 28%)
    outline: 2 passed, 0 failed       (53.73%, core 160.002 x 106.650 um, aspect 1.500)
    clock_tree: 4 passed, 0 failed    (insertion 302.8 ps, skew 54.9 ps at SS, extracted)
    scan_shift: 21 passed, 0 failed   (9 chains)
    views: 19 passed, 0 failed        (models within 2 ps of flat timing at SS and FF)

The views check printed the models' output hold optimism: at most 184.0 ps at
SS and 103.2 ps at FF, both at ``dec_valid`` (``doc/integration.rst``). From
the stall register, the worst setup path has +187.9 ps at SS and the worst
hold path +20.1 ps at FF, through 19 buffers and inverters to 648 loads
(``build/flow/reports/6_stall_paths.txt``). The drop peaks on VDD at the
even-phase sample macro on the west edge (5.39 mV) and on VSS at the leaf
clock buffer of lane 2's coefficient macro on the north edge (6.67 mV)
(``drop-VDD.png``, ``drop-VSS.png``, drawn from this run's voltage files by
``flow/drop_map.py``). ``layout.png`` is this run's GDS.

Not checked
-----------

The deck ran on 41 of the die's 204 windows; twelve further draws on this
database (``drc-1``) brought that to 176, all clean, and 28 windows were
never checked. Timing of every path into or out
of a macro rests on the macros' typical-only views and is an estimate. The
signoff command's RTL-to-netlist comparison rests two of its 24,771 compare
points (the slicer squarers' ``partial_high[11]``) on 20,000 random cycles
rather than a proof, as its note says; the check passed.
