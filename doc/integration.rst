Orsay-EQ integration notes
==========================

Orsay-EQ is a hard block in ASAP7, placed and routed flat with its eight SRAM
macros inside, and it comes as two parts with the same ports, registers and
pin edges: the product ``orsay_eq``, with three equalizer lanes, in a die of
164.322 by 110.970 um, and ``orsay_eq_l2``, with two lanes, in a die of
155.358 by 105.030 um. Each runs its pipeline on ``core_clk`` at 1.0 GHz and
its AHB-Lite slave on ``hclk`` at 400 MHz, asynchronous to each other, and
both clocks shift scan at 100 MHz. Signals route on M2 to M7, and M8 and M9
carry only the supply mesh, whose M9 straps are the block's supply pins. The
chip carries four instances. The ports, registers and reset behaviour are in
``interface.rst``, and the layout in ``physical.rst``. Where the parts
differ, these notes give the product's figures and `Two-lane part`_ gives the
other's, and every figure names the run it comes from.

Parts and releases
------------------

Each part builds from a tree of its own, which holds its RTL, model, vectors,
testbench, constraints, flow, sign-off configuration and committed views:

=================  ================  ========================================  ==========================
part               tree              sign-off configuration                    committed views
=================  ================  ========================================  ==========================
``orsay_eq``       ``release/1.2/``  ``release/1.2/signoff/orsay_eq.toml``     ``release/1.2/views/``
``orsay_eq_l2``    the root          ``signoff/orsay_eq_l2.toml``              ``views/l2/``
=================  ================  ========================================  ==========================

The product's tree keeps the name of the release it was made for. It is run
from inside, as ``make -C release/1.2 TARGET``, once ``make release-link`` at
the root has linked its build folder to ``build/release-1.2``, and a build
path in these notes (``build/...``) lies in the part's own tree.
``make signoff`` at the root builds and signs off both parts, the product
through ``make -C release/1.2 signoff``. The root's RTL also elaborates at
three lanes, but the product is built from its own tree only.

Release 1.8 is both parts laid out again from these trees, and their views
in ``release/1.2/views/`` and ``views/l2/`` are those of release 1.8. Above
MU_FF 10 it makes the reference tap leak twice as often as the other FF taps,
so that a clean channel holds its FF response and sampling instant at every
step size (see the specification, Coefficient leakage). Ports, registers, pin
edges and outlines are those of release 1.7, the arithmetic at MU_FF 10 and
below is unchanged, and software needs no change; step sizes below 8 do not
converge (see the interface). The pins keep their edges but not their
positions along them, which the flow places for each netlist, so the chip must
take the new abstract. The product is signed off in run ``signoff-19`` and the
two-lane part in run ``signoff-20``. The releases before it were these:

* Release 1.7 (``3b0c47c``; product ``signoff-17``, two-lane part
  ``signoff-18``; both SIGNOFF PASS) updated a step size above 11 with the
  step size 11 in every ``2**(MU - 11)``-th pass and let every step size
  leak. A clean channel with an echo still walked at MU_FF 11 and 12.
* Release 1.6 (``da21100``; product ``signoff-15``, two-lane part
  ``signoff-16``; both SIGNOFF PASS) rounded ties to even in the LMS update
  and the loop filter and leaked the coefficients, but not above MU 12, where
  noisy channels drifted.

* Release 1.5 (product ``82428b1``, ``signoff-14``; two-lane part
  ``047f9c9``, ``signoff-13``; both SIGNOFF PASS) had rounding with ties up
  and no leakage, and its clean channels restarted about every 8.5 million
  symbols. From release 1.5 on the product has the adaptation freeze
  (``FREEZE`` at 0x01C) in its RTL.
* Release 1.4 (``8c196bc``, ``signoff-11``) was the first ``orsay_eq_l2``. It
  was not signed off, because the signoff command's ``rtl`` check found no
  partner for 18 registers that synthesis had merged.
* Release 1.3 (``e271ea0``, ``signoff-9``, SIGNOFF PASS at
  ``orsay_eq_freeze``) was release 1.2 with the freeze made in metal and vias
  on M2 to M5 with the spare cells. Its patches, ECO scripts and sign-off
  configuration (``release/1.2/eco/freeze/``,
  ``release/1.2/signoff/orsay_eq_freeze.toml``) are kept outside the build
  and CI. They run at commit ``b170095``, where ``make -C release/1.2
  signoff`` built release 1.2 and then release 1.3, and where its views are in
  ``release/1.2/views/freeze/``.
* Release 1.2 (``2585b3f``, ``signoff-7``, SIGNOFF PASS) was the product in
  the outline frozen at the RTL freeze, the first with spare cells and early
  timing models.
* Release 1.1 (``16f0526``, ``signoff-5``) had the same outline and ports,
  without spare cells or early models.

Every part from release 1.3 on has FREEZE, and its ``CONFIG`` bit 16 reads 1.
On release 1.2 and earlier the bit reads 0, and 0x01C is unmapped and answers
a two-cycle ERROR, which a bus master takes as a fault, so software must read
``CONFIG`` before it touches ``FREEZE``. ``CONFIG`` bits 7:0 give the lane
count, and ``ID`` is the same on every part.

Views
-----

``make handoff`` writes every view from the part's final database into its
hand-off folder, ``build/handoff`` in the product's tree and
``build/flow/handoff`` at the root, and ``make update-views`` commits those
marked below. The signoff command checks that the committed views equal a
fresh build, and ``make views`` (``verification.rst``) holds them against
flat timing of the final database at SS and FF. The files take the part's
name, here the product's:

=======================================  ==============================================  ===============
file                                     contents                                        committed
=======================================  ==============================================  ===============
``orsay_eq.gds``                         layout; the macros are empty cells, and their   no
                                         GDS comes from the memory provider
``orsay_eq.lef``                         abstract: size, pins, supply pins on M9, an     yes
                                         obstruction on every layer that the block
                                         uses, with each pin and its spacing left free
``orsay_eq.v``                           netlist without supply pins and without fill,   no
                                         decap and tap cells
``orsay_eq.pg.v``                        netlist with supply pins and every cell, for    no
                                         LVS
``orsay_eq_SS.spef`` (TT, FF)            parasitics as sign-off extracts them            no
``constraints/orsay_eq_func_SS.sdc``     standalone constraints of each mode and         ``orsay_eq_l2``
(``shift``, TT, FF)                      corner, every budget resolved to a number       only
``orsay_eq_SS.lib`` (TT, FF)             late timing model                               yes
``orsay_eq_SS_early.lib`` (TT, FF)       early timing model                              yes
``constraints/orsay_eq_model_SS.sdc``    the constraints that each timing model was      ``orsay_eq_l2``
(TT, FF)                                 written from                                    only
``orsay_eq_spares.csv``                  spare and tie cells: instance, master and       yes
                                         place
=======================================  ==============================================  ===============

============  ============================  ==========================
corner        cells                         macros
============  ============================  ==========================
SS            0.63 V, 100 C                 typical view, 0.7 V, 25 C
TT            0.70 V, 25 C                  typical view
FF            0.77 V, 0 C                   typical view
============  ============================  ==========================

The kit ships only a typical Liberty view of the three SRAM macros, and
sign-off uses it at every corner with a 10% derate in place of 5%. Every
figure of a path into or out of a macro is therefore an estimate, and so are
the timing models' arcs that such paths set. The kit has one set of extraction
rules, so the three SPEF files hold the same parasitics.

The standalone constraints need nothing outside the views and the PDK. Each
port budget is written as one number that includes the clock arrival it
counts from (see below), and the file names that arrival in its header. In
the flat block they give every port the slack that sign-off's constraints give
it, to within 0.01 ps.

Timing models
~~~~~~~~~~~~~

Each corner has a late and an early timing model of the cell ``orsay_eq``.
Both are written in one OpenROAD session with only that corner loaded.

=============================  ========================  ====================
file                           library                   analysis
=============================  ========================  ====================
``orsay_eq_SS.lib``            ``orsay_eq_SS``           max (setup)
``orsay_eq_SS_early.lib``      ``orsay_eq_SS_early``     min (hold)
=============================  ========================  ====================

TT and FF follow the same names. The late model is what OpenSTA's
``write_timing_model`` writes. It holds no driver's delay: the constraints it
is written from give no input a driving cell, and each input instead keeps the
edge rates that the ``BUFx2`` gives it. A model also holds no on-chip
variation, since the model writer sets the derates aside, so the chip applies
its own. Setup and hold arcs are single numbers for each edge, clock-to-output
arcs are tables over the load, and ``VDD`` and ``VSS`` are supply pins. A pin's
capacitance includes the block's wire to its port buffer, which the chip's
driver then sees as one lumped load. ``scan_in[6]`` is the largest, at 28.1 fF
(``signoff-7`` views).

The writer gives each output only its latest clock-to-output time. The early
model is the late one with every output's clock-to-output tables
(``cell_rise``, ``cell_fall``, ``rise_transition`` and ``fall_transition``)
rebuilt in the same session. For each load in a table we set that load on the
port and take the earliest arrival at the port and its fastest slew. Setup and
hold arcs, pin capacitances and clock tree paths are those of the late model.

A chip's timing run reads the late model for max analysis and the early model
for min analysis at each corner. In OpenSTA or OpenROAD this is::

    read_liberty -max release/1.2/views/orsay_eq_SS.lib
    read_liberty -min release/1.2/views/orsay_eq_SS_early.lib

with ``-corner`` added when several corners are loaded. In PrimeTime the early
model is the ``-min_version`` of the late one in ``set_min_library``. Both
libraries hold the same cell with the same pins, so the netlist links to
``orsay_eq`` as before. ``make views`` reads the models this way in its empty
top and holds every port against flat timing of the final database
(clock-to-output times at the 10 fF load of the constraints), here the
product's in ``signoff-21``:

=========================================  ==============================  ==============================
figure                                     SS                              FF
=========================================  ==============================  ==============================
output hold slack, largest difference      -1.02 ps (``perr_phase[9]``)    -1.12 ps (``perr_phase[9]``)
input hold slack, largest difference       0.00 ps                         0.00 ps
setup slack, largest difference            +1.03 ps (``perr_phase[9]``)    +0.97 ps (``perr_phase[9]``)
early model ahead of the late, largest     221.8 ps (``perr_valid``)       118.9 ps (``perr_valid``)
=========================================  ==============================  ==============================

Release 1.1 shipped only the late models. A chip run that read them for min
analysis too saw the outputs' hold slack better than flat timing by these
amounts (``signoff-5`` views), most of all at the outputs that a combinational
path from the stall reaches:

================  ==========  ==========
output            SS (ps)     FF (ps)
================  ==========  ==========
``dec_valid``     184.0       103.2
``perr_valid``    136.1       64.8
``cin_ready``     50.2        24.6
any other         15.8        7.7
================  ==========  ==========

Clock tree
----------

``core_clk`` enters within 3 um of the north-east corner, where the chip's
clock spine reaches the block. A ``BUFx16f_ASAP7_75t_SL`` stands at the pin
and drives the trunk to the root of the tree near the centre of the core, so
the chip's driver sees one short wire. The trunk has a rule of double spacing
and runs on M4 to M7, like every clock net. From the root, balanced trees of
``BUFx12_ASAP7_75t_SL`` reach the clock gates (``ICGx4_ASAP7_75t_SL``, 264 in
release 1.2, each with a small tree of its own below it) and the ungated
flops. Each macro has a leaf buffer of its own beside its clock pins, fed from
the net that feeds the nearest register leaf, so that its pins sit at the
depth of the flops around them. ``hclk`` enters on the south edge and has a small tree of its own for its
flops (85 in release 1.2).

=========  ======  ================  ==============  ==============  ===========================
clock      corner  insertion (ps)    skew (ps)       levels          source
=========  ======  ================  ==============  ==============  ===========================
core_clk   SS      251.7 to 309.6    57.9            1,262 buffers   signoff-21, own check
core_clk   SS      252.7 (mean)                                      signoff-21
core_clk   TT      198.3 (mean)                                      signoff-21
core_clk   FF      168.6 (mean)                                      signoff-21
core_clk   SS      222.1 to 284.6                                    signoff-21 model, estimate
core_clk   FF      150.4 to 194.8                                    signoff-21 model, estimate
hclk       SS      128.5 (mean)                                      signoff-21
hclk       SS      105.9 to 117.6                                    signoff-21 model, estimate
hclk       FF      67.6 to 74.6                                      signoff-21 model, estimate
=========  ======  ================  ==============  ==============  ===========================

The insertion is counted from the clock pin. The own check's figures
(``make clock-tree``) are the earliest and latest late arrival at SS with
extracted parasitics and 5% derates, over every register and macro clock
pin. The mean arrivals are the signoff command's, at the registers. The model
rows are the timing models' clock tree paths as ``make views`` reads them.
Those paths have no derate and no driver, and they too include the macros'
clock pins, whose load comes from the typical view, so they are estimates.
The specification's limits are 350 ps of insertion and 80 ps of skew at SS.

The chip's clock spine must deliver ``core_clk`` to the pin with the block's
insertion in its budget, that is with the min and max clock tree path of the
timing model at each corner. Every port budget counts from the mean arrival of
the clock at the block's registers (252.7 ps at SS in ``signoff-21``), and the
standalone constraints write that reference as a number for each corner. A
chip register that talks to a port must therefore be clocked at the block's
mean arrival, or its own skew against it comes out of the budget.

Ports and budgets
-----------------

Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs see 10 fF. A budget
is the delay outside the block, from the clock edge at the mean arrival of the
block's registers to the pin (inputs) or from the pin to the next edge
(outputs). Every minimum delay is 0, so the block holds its own hold margin.

=========================  ====================================  ========  =======================
interface                  ports                                 clock     budget, in and out
=========================  ====================================  ========  =======================
channelizer samples        ``cin_valid``, ``cin_chan``,          core_clk  400 ps
(west)                     ``cin_i``, ``cin_q``, ``cin_ready``
carrier phase error        ``perr_valid``, ``perr_chan``,        core_clk  400 ps
(west)                     ``perr_phase``
decisions (east)           ``dec_valid``, ``dec_ready``,         core_clk  500 ps
                           ``dec_chan``, ``dec_i``, ``dec_q``,
                           ``dec_lock``
AHB-Lite slave (south)     ``hsel``, ``haddr``, ``htrans``,      hclk      1.25 ns
                           ``hwrite``, ``hsize``, ``hwdata``,
                           ``hready``, ``hreadyout``,
                           ``hrdata``, ``hresp``, ``hresetn``
core reset (north-east)    ``core_rst_n``                        core_clk  500 ps
scan enable (north)        ``scan_en``                           core_clk  4 ns, in shift only
scan (north)               ``scan_in[7:0]``, ``scan_out[7:0]``   core_clk  400 ps, 4 ns in shift
scan (north)               ``scan_in[8]``, ``scan_out[8]``       hclk      400 ps, 4 ns in shift
=========================  ====================================  ========  =======================

The only paths between the two clocks are the AHB handshake, through
two-flop synchronizers, and the core's reset status. They are bounded to
1 ns, and their hold checks are off.

Resets
------

Both resets are active low and synchronous to their own clock.

================  ==========  ==================================================
reset             clock       what it does alone
================  ==========  ==================================================
``core_rst_n``    core_clk    Stretched inside to 4 cycles, it clears the
                              pipeline, the registers and both FIFOs and
                              disables every channel. ``cin_ready``,
                              ``dec_valid`` and ``perr_valid`` stay low, and the
                              AHB slave answers ERROR to address phases up
                              to the 21st ``hclk`` edge after it ends, and the
                              first OKAY completes by the 31st (an ``hclk``
                              period of 1 to 3.75 core periods).
``hresetn``       hclk        It returns the AHB slave to idle and drops an open
                              access, while the core keeps running. The core
                              may still perform the dropped access, but only
                              as the access it was. An access carried to the
                              core completes no earlier than 7 ``hclk`` cycles
                              after ``hresetn`` rises and after the acknowledge
                              is seen low. An access that the slave refuses by
                              itself is answered at once, and ``hreadyout``
                              stays high while no access is open.
================  ==========  ==================================================

Scan
----

Full scan has nine chains, all shifted with ``scan_en`` high at 10 ns on both
clocks. Outside shift ``scan_out`` is 0, because each chain's last flop
reaches its pin through an AND with ``scan_en``. Every scan flop has only an
inverted output, so the data inverts at each flop, and the chain file gives the
count of inversions. The order of every chain, from ``scan_in`` to
``scan_out``, is in ``build/flow/scan_chains.txt``.

=====  ==========  ======
chain  clock       flops
=====  ==========  ======
0      core_clk    992
1      core_clk    991
2      core_clk    991
3      core_clk    991
4      core_clk    991
5      core_clk    992
6      core_clk    990
7      core_clk    991
8      hclk        85
=====  ==========  ======

``scan_en`` must be low in the functional mode, and it is not timed there. The
shift mode leaves it free and times its change between shift and capture at
the 10 ns period, setup and hold, at every scan flop's ``SE`` pin, at the test
enable of every clock gate and through the AND to each ``scan_out``. Its 4 ns
budget counts from the mean arrival of ``core_clk``, also at the ``hclk``
flops of chain 8 and the bus-side clock gates, so the chip must bring
``core_clk`` and ``hclk`` to the block in phase during shift. An offset
between them comes out of the margin of the ``hclk`` paths.

The timing models of ``make handoff`` are written with the shift mode's
constraints, so they carry the setup and hold arcs of ``scan_en`` at both
clocks and its arc to each ``scan_out``, whose earliest delay is in the early
model. The committed views in ``release/1.2/views/`` and ``views/l2/`` carry
these arcs.

Global stall
------------

The stall rises when the decision FIFO cannot take the decisions that can still
reach it, and one register in the scheduler (``u_scheduler.stall``) holds it. A
starved input never stalls. The register's inverse, ``advance``, reaches every
pipeline clock-gate enable and every macro enable in the next cycle, with no
multicycle exception, through a buffer tree that the flow builds from the
register near the centre of the core. ``flow/stall_report.tcl`` reports the
paths from the register on the final database (``make own-final``, into
``build/flow/reports/6_stall_paths.txt``).

=====================================  ===============  ===============
figure                                 ``orsay_eq``     ``orsay_eq_l2``
=====================================  ===============  ===============
worst setup slack at SS                +177.2 ps        +133.4 ps
worst hold slack at FF                 +30.9 ps         +37.6 ps
=====================================  ===============  ===============

The figures come from the own stall report on the extracted layouts of
``signoff-21`` and ``signoff-20``. The product's worst setup path ends at lane
2's error register of the multiply stage (``multiply_error``), that of
``orsay_eq_l2`` at the enable of the resampler's clock gate
``u_gate_later``.

Supply
------

``VDD`` and ``VSS`` are pins on M9 only, 1.6 um straps running north to south
over the whole core, a pair every 21.6 um (7 of ``VDD`` and 8 of ``VSS``). The
chip's grid must connect to every strap. The specification allows 2% of the
supply (12.6 mV at SS) of static drop, shared between the chip and the block.
The block's own drop, fed at every M9 strap, takes the share below, and the
chip's grid has the rest.

==========================  ======================  ======================
figure                      ``orsay_eq``            ``orsay_eq_l2``
==========================  ======================  ======================
block's own drop, VDD       0.86% (5.4 mV)          1.04% (6.6 mV)
block's own drop, VSS       0.96% (6.0 mV)          1.03% (6.5 mV)
share of the 2% limit       48%                     52%
power on the workload       51.9 mW at SS           48.9 mW at SS
==========================  ======================  ======================

The figures come from ``signoff-21`` and ``signoff-20`` and are estimates,
because the macros' power is what their views and the specification state.
With the product's own drop at 0.96% at most, the chip's grid may take up to
1.04% (6.6 mV at SS) between its bumps and the block's M9 pins.

Spare cells
-----------

The product carries 85 groups of spare cells and ``orsay_eq_l2`` 77, for a
functional change after tape-out that is made in metal and vias alone
(``physical.rst`` gives the mix, the grid and its reasons). ``make handoff``
lists every spare and tie cell in the part's spare list
(``orsay_eq_spares.csv``), with its master and the lower-left corner of its
place in um. The groups are named by grid point (``spare_r3c07_*``, row 3 and
column 7 from the south-west), cells ``_0`` to ``_13`` in the order of the mix
and the ties ``_tie0`` to ``_tie2``.

Each group holds two inverters, two NAND2, two NOR2, an AOI21, an OAI21, an
AOI22, an AO22 (a 2:1 multiplexer with one of the inverters), a ``BUFx2``, a
``BUFx4`` and two scan flops. Every input is tied low through the group's
``TIELOx1`` cells and every output is open. A spare flop's clock pin is also
on a tie cell, so it is on no clock net and on no scan chain.

A metal-only change goes as follows:

#. Rebuild the release database from the release commit in the part's tree
   (``make final``, at the flow's 8 threads, so that it equals the signed-off
   one).
#. Map the change onto spares near the logic it touches. No tool computes the
   patch. Synthesize the new RTL, compare the changed registers' fan-in cones
   with the release netlist, and pick gates from the nearest groups.
#. In an ECO script on a copy of the database, disconnect the chosen spares'
   inputs from their tie nets, connect them and their outputs to the design's
   nets, and disconnect what they replace. A spare flop's clock pin goes to the
   nearest leaf net of its clock's tree (``clknet_*``), which changes that
   leaf's load and skew, so the tree is timed again. Then take up the wires of
   every net whose pins changed (``odb::dbWire_destroy``) and route them in a
   scratch session below the lowest layer that must stay, with every other
   net held: as special wiring for global routing, and as regular nets with
   their own wires for detailed routing, so that the router keeps its spacing
   rules against them (as release 1.3's
   ``release/1.2/eco/freeze/route_patch.tcl`` does at ``b170095``). The flow's
   incremental routing moves neighbours and clock trunks, whatever is marked
   fixed. A net that has wires on a layer that must stay cannot be touched, so
   its signal is taken elsewhere.
#. Sign the patched database off with its own configuration, which has the
   same limits and a ``[frozen]`` table that starts from the release database
   and keeps its base layers (every cell in its place, fill too), so that the
   signoff command's ``frozen`` check confirms a metal-only change.

A patch through one spare adds at most about 36 um of wire to the path it
joins, which costs 10 to 25 ps at SS (``physical.rst``). A change on a path
with less setup slack than that needs a second look. A change to release 1.8
starts from that release's database of its part, on which every spare is
free. ``physical.rst`` (Metal-only changes) lists what the change of release
1.3 showed.

Two-lane part
-------------

``orsay_eq_l2`` has the product's ports, pin edges, clocks, port budgets,
resets and supply mesh in its own die of 155.358 by 105.030 um. Each lane has
a ``fakeregfile_128x64`` and two ``fakeram7_64x28`` banks, which with the
resampler's two ``fakeram7_64x21`` make its eight macros. Its views are
committed in ``views/l2/``, the standalone constraints of every mode and
corner included, and ``make handoff`` at the root builds them all in
``build/flow/handoff``. The figures of release 1.8 come from ``signoff-20``:

======================================  ==============================================
figure                                  ``signoff-20``
======================================  ==============================================
``core_clk`` insertion, skew at SS      257.4 to 309.2 ps, 51.8 ps (own check,
                                        extracted), 1,126 buffers
``core_clk`` mean arrival               256.1 ps at SS, 202.0 ps at TT, 172.5 ps at FF
``core_clk`` in the models              227.9 to 283.6 ps at SS, 154.1 to 189.7 ps
                                        at FF (estimate)
worst stall paths                       setup +133.4 ps at SS, hold +37.6 ps at FF
block's own drop, VDD and VSS           1.04%, 1.03% (estimate)
power on the workload                   48.9 mW at SS, 36.2 mW in the macros
                                        (estimate)
views against flat timing               25 of 25 items at SS and FF, output hold
                                        within 1.09 ps
======================================  ==============================================

The drop and power are estimates, because the 2.4 mW of each
``fakeregfile_128x64`` is assumed (``physical.rst``). With its own drop at
1.04%, the block leaves the chip's grid 0.96% (6.0 mV at SS).
