signoff-7: release 1.2, SIGNOFF PASS with spare cells and early models
=======================================================================

A clean clone of ``425cc94`` built the design and its views (``make
handoff``, 8 threads). The views were committed as ``2585b3f``, the clone was
moved there, and ``make signoff`` found every flow and hand-off stage up to
date and ran the checks::

    SIGNOFF PASS orsay_eq: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff: own-final: 7 passed, 0 open, 0 failed

Against ``signoff-6`` the flow changed only in the resize stage, where the
spare tie nets now have names of their own and the spares get their supplies
before they become ``dont_touch``. The structure, equivalence, RTL,
crossings, gate simulation, power, drop and parasitics checks that failed on
those two faults in ``signoff-6`` all passed. The timing stages read as in
``signoff-6`` to the tenth of a picosecond: global routing +15.6 ps of setup
after repair (-11.2 ps before), the routed wires +34.3 ps of setup and +0.8 ps
of hold, and the ECO stage 31 hold buffers and a full reroute.

========================================  ================  ================
figure                                    signoff-5         signoff-7
========================================  ================  ================
setup at SS (func / shift)                +14.6 / +775.7    +36.9 / +755.3
hold at FF                                +5.6 ps           +5.5 ps
core_clk mean arrival / skew (SS)         249.5 / 47.2 ps   250.6 / 40.8 ps
core_clk latest / spread (own, SS)        302.8 / 54.9 ps   311.6 / 63.6 ps
clock slew at TT                          42.4 ps           36.3 ps
static drop VDD / VSS                     0.86 / 1.06%      0.91 / 0.93%
DRC, judged markers (41 windows)          0                 0
cells at synthesis                        58,058            58,058
placed cells                              60,681            63,283
cell area                                 8,595.9 um²       8,699.4 um²
SLVT share                                12.0%             11.5%
power on the workload (SS)                51.5 mW           51.6 mW
mutants, all / control                    29/30, 19/20      29/30, 19/20
========================================  ================  ================

The worst setup path at SS is now in lane 2's accumulator
(``accumulate_tap[3]`` to ``u_sum``, +36.9 ps). The register file's read path,
the worst in ``signoff-5``, is not among the paths that the setup report
lists, which end at +43.3 ps. In an OpenROAD session of our own on this
database, with the sign-off SPEF at SS and the functional constraints, the
worst path from ``request_word`` has +67.8 ps (``request_word[3]`` to a
register clock gate's enable). The address now passes two ``BUFx2`` levels of
14 and 10 loads at 78 and 41 ps of slew before the decode, where ``signoff-5``
had four ``BUFx5`` of 50 to 64 loads at 125 to 157 ps. The placed cells include 1,190 spares and 255
ties, and 1,157 more cells than ``signoff-5``, most of them the buffers of the
fanout trees. The spare resize
report reads 85 groups, 171 um², 53.50% utilization without and 54.50% with
the spares, and every register within 18.14 um of a group after global
placement. The floorplan check passed on the placed database, with 170 spare
flops counted apart from the 8,011 scan flops.

The views check passed all 21 items, with output hold now judged through the
early models: -1.30 ps at SS and -1.26 ps at FF at most against flat timing
(``hrdata[10]``). At ``dec_valid`` the early model is 111.5 ps ahead of the
late one at SS (439.3 against 550.8 ps) and 60.5 ps at FF. From the stall
register, the worst setup path has +162.7 ps at SS and the worst hold path
+23.1 ps at FF. ``layout.png``, ``drop-VDD.png`` and ``drop-VSS.png`` are this
run's (drop maps drawn from its voltage files at 0.63 V by
``flow/drop_map.py``).

Rebuilding
----------

A second clean clone of ``425cc94`` ran ``make gds`` beside the first, at the
same 8 threads. Every stage's DEF, from the floorplan to ``6_final.def``, the
scan chain file and the synthesized netlist are equal byte for byte, once the
checkout's path is taken out of the netlist's source attributes. The two
``6_final.odb`` differ in 20 bytes, which are that path in the source
attributes of the cells, and the GDS files in their date records only
(KLayout's ``LayoutDiff`` finds the two layouts equal). The SPEF of the ECO
stage differs only in its date line. So the release database rebuilds exactly
from its commit at the flow's thread count, and a later metal-only change can
be judged by the ``frozen`` check against a rebuilt copy.

Not checked
-----------

The deck ran on the 41 windows of the default draw. Further draws on this
database (``drc-2.rst``) brought the windows checked to 200 of 204, and four
windows are unchecked. Paths into and out of the macros, and their
power and drop, rest on the kit's typical-only views and are estimates (the
command's notes).
