place-2: a fanout limit for repair
==================================

In ``signoff-5`` the worst setup path ran from the register file's address
register ``u_reg_file.request_word[4]`` through four ``BUFx5`` buffers with 50
to 64 loads each (125 to 157 ps of slew, 427 ps in the four), and it lost
9.7 ps from global routing to the routed wires. The chain came from the
timing-driven placer's repair, which rebuilds the synthesis buffer trees::

    [INFO RSZ-0038] Inserted 658 buffers in 6 nets.
    ...
        final |     -2.9% |    4806 |      947 |         0

No fanout limit was set, so repair held only the library's 320 ps slew limit,
and one buffer could drive up to 78 loads. The address bits each reach about
700 loads in the read multiplexer and the decode.

We set a fanout limit in the flow's constraints (``set_max_fanout``, read by
every stage) and ran global placement, resize, detailed placement and the
placed timing report on the ``signoff-5`` floorplan database (``2_6_pdn.odb``
of the clone at ``16f0526``), once with a limit of 16 and once with 24, at 4
threads. The baseline is the CI build of ``a421f48`` (8 threads, no limit),
whose placement has the same netlist. Placement parasitics, ideal clocks, SS:

=================================  ============  ============  ============
figure                             no limit      limit 24      limit 16
=================================  ============  ============  ============
cells after detailed placement     58,543        58,864        59,771
buffers                            2,176         2,497         3,404
design area (resize report)        9,207 um²     9,080 um²     9,144 um²
worst ``request_word`` path        +113.3 ps     +99.6 ps      +154.0 ps
worst core_clk path                +88.3 ps      +69.5 ps      +66.5 ps
=================================  ============  ============  ============

With 16, ``request_word[4]`` drives a tree of ``BUFx2`` with 8 to 16 loads at
36 to 56 ps of slew. With 24 the placer still built long branches (23 and 24
loads behind a ``BUFx3``), and the address paths did not gain. The worst
core_clk path at placement moved into the lane filters in both trials, where
the limit puts a second buffer behind an operand register with 16 loads
(``u_history.u_operand`` to ``u_filter.u_partial``, +66.5 ps). These paths
are not near the clock at placement, and repair after the tree sizes them
with propagated clocks. The two trials ran at a thread count other than the
baseline's, so part of the difference in the last row may be the placer's
own variation, which was not measured.

The flow takes 16 (``max_fanout`` in ``flow/settings.tcl``). The whole run
with the limit is ``signoff-6``.
