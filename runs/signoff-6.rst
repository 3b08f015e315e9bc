signoff-6: the first database with spare cells (failed)
========================================================

A clean clone of ``00887f4`` built the design to the GDS (``make gds``, 8
threads), with the spare cells, the fanout limit of 16 and the setup margin of
13 ps in the flow for the first time. The clone was then moved to ``4bfa5f8``,
which adds the early models and commits this database's views, and ``make
signoff`` ran the checks on it. The flow stages were up to date throughout.

The layout itself came out well. Global routing repaired setup to +15.6 ps
(-11.2 ps before repair), detailed routing ended with no violation, the routed
wires read +34.3 ps of setup (18.7 ps better than global routing) and +0.8 ps
of hold, and the ECO stage added 31 hold buffers and rerouted (+36.9 ps and
+4.2 ps after it, in its own extracted view). Placement, routing, LVS, DRC (0
judged markers in the default 41 windows), timing at every corner (setup +36.9
ps at SS, hold +5.5 ps at FF), clocks, the bench, coverage and mutants passed.
The verdict was ``SIGNOFF FAIL``, on nine checks with two causes:

* ``rtl``, ``equiv``, ``structure``, ``crossings``, ``gatesim``, ``power``
  and ``ir`` stopped in Yosys, which reads the final netlist::

      ERROR: Cannot add cell `\spare_r0c00_tie0' because a signal with the same
      name was already created

  Each spare tie cell drove a net of its own name. Verilog lets an instance
  and a net share a name, Yosys does not. The same clash made the parasitics
  check find no parasitics on the 255 tie nets (``255 of 62499 loaded nets
  have no or partial parasitics``), since the SPEF's name map gave the net and
  the cell the same name.
* ``grid`` found 2,550 supply pins on no net: every spare gate and tie cell.
  OpenROAD's ``global_connect`` skips a ``dont_touch`` cell (``ODB-0383``),
  and the spare script set ``dont_touch`` before the resize stage connected
  supplies.

Fixes: the tie nets are named ``spare_*_low*`` (``beb455c``), and the script
connects the spares' supplies before it sets ``dont_touch`` (``425cc94``). Both
change the resize stage, so the release run starts from a clean clone of that
commit (``signoff-7``). The own checks on this database did not run to the
end, because the disk filled while they ran.

=====================================  ================  =================
figure                                 signoff-5         signoff-6
=====================================  ================  =================
setup at SS (func)                     +14.6 ps          +36.9 ps
hold at FF                             +5.6 ps           +5.5 ps
core_clk mean arrival / skew (SS)      249.5 / 47.2 ps   250.6 / 40.8 ps
clock slew at TT                       42.4 ps           36.3 ps
cell area                              8,595.9 um²       8,699.4 um²
placed cells                           60,681            63,283
=====================================  ================  =================

The placed cells include the 1,445 spare and tie cells and the fanout tree
buffers. The worst setup path of ``signoff-5``, from ``request_word`` in the
register file, is no longer among the reported paths at SS, all of which lie
in the lane datapath.
