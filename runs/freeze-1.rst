freeze-1: mapping and routing the adaptation freeze on the release 1.2 database
============================================================================

The freeze of release 1.3 went onto the release 1.2 database in four rounds
before the one of ``signoff-8``, which is not signed off either. Each round ran
``eco/freeze/eco.tcl`` on a copy of the rebuilt release database, routed the
touched nets and ran the signoff command's timing, routing and frozen checks
on the result (``--only``, each in its own folder). The equivalence check
against the patched RTL's synthesis passed in every round.

Gate at the issue register
--------------------------

The first mapping gated the 16 error fields ahead of the issue register with
the freeze bit of the chosen channel, looked up by ``chosen_chan``. The
lookup starts where the round-robin choice ends, late in the cycle:

::

    fail setup/func/SS: -0.79942 ns, u_scheduler.channel[1].pending$_SDFF_PP0_/QN
         to u_scheduler.issue_fields_low[19]$_DFF_P_/D; 173 of 16714 endpoints miss
    fail output_setup/func/SS: -0.084609 ns, u_core_reset.hold[3]$_SDFF_PN1_/QN to dec_valid
    fail rules/Corner_Spacing/M3: 109 (and 12 on M2)

``chosen_chan[0]`` arrives at 1,178 ps, and four stages of spare gates spread
over 40 um followed it. The read-data select was an OAI21 used as an inverter
driving 16 loads (67 fF), and the spare inverter for ``rst`` loaded the reset
register's own net, which also reaches ``dec_valid``.

The fix moved the gate behind the issue register. The resampler takes each
error field from the issue register's ``QN`` through an inverter, and a NOR2
of that ``QN`` and the issued channel's freeze state now drives its register
instead. Because the resampler takes the fields a few cycles after the issue
(later under a stall), the freeze state must not change during a pass, so
eight spare flops hold an applied freeze state per channel that follows the
freeze bit only while the channel has no symbol in flight. They replace the
settled flops of the first mapping, since settled is then ``freeze &
applied``, and the flop count stays at 16. The RTL patch says the same
(``issued_frozen`` in the scheduler, ``applied`` in the register file). The
reset copy now comes from the core reset's buffer tree beside the decoder.

Nets above M5
-------------

Two release nets that the first mapping touched have a short M6 jog: the
decode ``request_word[9:3] == 0`` (``_041851_``) and channel 7's in-flight
flag (``_000998_``). The frozen check failed on them (``layer/M6: 2
changes``). The patch now builds its own copy of the decode (three gates), the
applied registers read the in-flight flags' next state (their ``D`` nets),
and ``eco.tcl`` stops on any touched net that reaches above M5.

Held wires and corner spacing
-----------------------------

With every other net special through detailed routing, TritonRoute reported
no violation, but the signoff command's routing check found 121
corner-spacing markers between held nets and new wires, a rule that the
router did not apply to special shapes. ``route_patch.tcl`` now makes the held
nets special for global routing only, so that they get no guides, and regular
with their own wires for detailed routing, where the router rips up only nets
with guides. It ends with the signoff command's own check on the spliced
database. In the round that signed off, the router still added one patch to
one held net, which was spliced with the patch.

The router could not reach some open spare outputs under a held M2 wire. The
five release nets in ``eco/freeze/reroute_nets.txt`` are routed again with the
patch for that reason (found in the route trials of the earlier mappings),
and one spare, whose output lies under a clock net's M2 wire, is on
``eco/freeze/avoid_spares.txt``.

Placement of the spares
-----------------------

In the second and third rounds the patch was correct and routed, but spares
taken far apart broke setup:

=============================================  ============  ==========
round and path                                 setup at SS   endpoints
=============================================  ============  ==========
2: slicer lookup by ``decided_chan``            -561.0 ps     41
2: applied flops through the write decode       -212.6 ps
3: field registers through the issue lookup     -157.3 ps     25
3: read data, ``response_data[7]``              -101.0 ps
=============================================  ============  ==========

Each group holds one AOI22, one AO22 and one OAI21, so a lookup of seven
AOI22 stages takes seven groups, and the nearest-free rule had handed the
nearest ones to whatever came first. The script now takes spares in order of
need: the two read-data gates of each bit first, between the response
register and the driver of its release value (the release read path reaches
the register at 1,086 ps, so only one NOR2 and one inverter follow it), then
the decoder, the slicer's lookup beside the restart logic, the scheduler's
lookup beside the issue channel register, and last the freeze and applied
registers' next-state logic beside the in-flight flags. The applied register
takes the freeze register's output rather than its next state, which takes
the write decode off that path.

In the fourth round the router stopped with DRT-1231 (no access point) on the
SI pin of a lane 0 history flop, whose net the patch had not touched; that
net is now routed with the patch, as the sign-off tool's notes advise, and
three more release nets over spare outputs joined the list. The round after
it is ``signoff-8``: its read path from the release value passes, but the
decode copy and the select's loads, allocated after the reserved gates, went
20 to 40 um away, and the FREEZE read data misses setup by 207.4 ps.

Mapping by cost (the mapping of ``signoff-9``)
----------------------------------------------

``signoff-8`` showed that the order of allocation alone does not keep a path
together: with one AOI22, AO22, AOI21 and OAI21 a group, the nearest-free rule
still scatters a function once its type is used up nearby. ``eco.tcl`` now
makes each function in the cheapest of the ways the spare types allow (an
AND-OR term as one AO22, an AOI22 or AOI21 and an inverter, or three NAND2;
a 2:1 multiplexer either way round, a level of a lookup all inverting or all
not; a gate with joined inputs as a smaller one), costs each way by the
distance of its spares to a region beside the logic it joins (for a chain,
the second gate half to the region and half to the gate before), and takes
spares in order of timing need. Each mapping was timed before routing with
``eco/freeze/estimate.tcl`` (wires estimated from placement, SS), which reads
the release's read-data paths 19 to 52 ps better than sign-off does:

==================================================================  ============
mapping                                                             worst setup
==================================================================  ============
decode and read terms first, freeze registers between the read      -13.4 ps
data and the in-flight flags (restart path: the freeze register's
output drove 20.5 fF to five loads up to 40 um apart)
freeze registers beside the applied registers, the slicer lookup    +42.7 ps
fed by an INVx2 of each freeze bit, the restart gate first
lookups' select inputs through two inverters (worst estimated       +21.3 ps
slew at a patch pin 271 to 191 ps; the applied registers' next
state was pushed 25 um away)
applied registers' next state before the lookups; chain cost        +46.0 ps
==================================================================  ============

A cost of 12 um a gate on the read data, to favour one AO22 further away over
two gates nearby, read +33.6 ps and was dropped. The last row is the mapping
of ``signoff-9``: 144 spare gates (32 NOR2, 30 INV, 23 AO22, 17 NAND2,
16 AOI21, 15 AOI22, 5 OAI21, 4 BUFx4, 2 BUFx2) and 16 spare flops, one
release gate input moved, 335 nets. Its first route stopped on four held
release nets over spare pins (the four that ``reroute_nets.txt`` lists); with
those routed again the second route left no violation (729 s at 8 threads).
Sign-off then read +10.6 ps of setup at SS on ``response_data[7]``, whose AO22
lies 12 um west of the path (estimate +49.0 ps).
