Orsay-EQ physical design
========================

Orsay-EQ is placed and routed flat as one level, ``orsay_eq``, in ASAP7. The
floorplan follows the data flow from west to east: the channelizer stream
enters on the west edge, the resampler history macros sit in a west band, the
equalizer lanes stand side by side as columns with their macros at the north
end, and the slicer and decision FIFO sit in an east band next to the framer
pins. Signals route on M2 to M7, since M1 holds the cell pins and rails, and M8
and M9 carry only the supply mesh and the block's supply pins.

Each part has its own copy of the flow. ``release/1.2/flow/`` builds the
product, run from inside that tree (``make -C release/1.2 TARGET``), and
``flow/`` at the root builds the two-lane part ``orsay_eq_l2`` (see
`Two-lane part`_). The two copies differ where the part's top, lane count and
macro set call for it. The sections before the two-lane part describe the
product, and their figures name the run that gave them. Both parts are laid
out again as release 1.8, the product in run ``signoff-21`` and the two-lane
part in run ``signoff-20``.

Flow
----

Synthesis runs in OpenROAD-flow-scripts at the slow corner. Every later stage
is one of our own OpenROAD scripts in ``flow/``. A stage reads the previous
stage's database from ``build/flow``, writes its own database and a DEF there,
and logs to ``build/flow/logs``.

========================  ==========================  ===========================
stage                     script                      database
========================  ==========================  ===========================
synthesis                 ``config.mk`` (ORFS)        ``1_synth.odb``, ``1_synth.v``
scan flop swap            ``scan_swap.tcl``           ``2_1_scan.odb``
die, core, rows, tracks   ``floorplan.tcl``           ``2_2_floorplan.odb``
macro placement           ``macro_place.tcl``         ``2_3_macro_place.odb``
pin placement             ``pin_place.tcl``           ``2_4_pin_place.odb``
well taps and end caps    ``tapcell.tcl``             ``2_5_tapcell.odb``
power grid                ``pdn.tcl``                 ``2_6_pdn.odb``
global placement          ``global_place.tcl``        ``3_1_global_place.odb``
electrical repair         ``resize.tcl``              ``3_2_resize.odb``
detailed placement        ``detail_place.tcl``        ``3_3_detail_place.odb``
placed timing             ``place_timing.tcl``        reports only
scan stitching            ``scan_stitch.tcl``         ``4_1_scan_stitch.odb``
clock tree, repair        ``cts.tcl``                 ``4_2_cts.odb``
global routing            ``global_route.tcl``        ``5_1_global_route.odb``
detailed routing          ``detail_route.tcl``        ``5_2_detail_route.odb``
ECO on the routed design  ``eco.tcl``                 ``5_3_eco.odb``
antenna check, fill       ``finish.tcl``              ``6_final.odb``
GDS                       KLayout, in ``flow.mk``     ``6_final.gds``
========================  ==========================  ===========================

``make synth``, ``make floorplan`` and ``make place`` run the stages up to that
point, and ``make flow-ci`` adds the checks below and the early sign-off run.
``make cts``, ``make route``, ``make final`` and ``make gds`` carry on from the
placed design in the same way.
The settings of every stage are in ``flow/settings.tcl``, grouped by stage, and
the checks read the same file. Every tool runs with 8 threads, so that a run
repeats exactly. A stage is rerun when the content of one of its inputs changes
(its script, the settings, the constraints, the previous database), and not when
a file is only touched. ``flow/stamp.py`` keeps a digest of the inputs of each
stage in ``build/flow/stamps`` and rewrites it only when the digest changes.

Synthesis
~~~~~~~~~

ORFS synthesizes at the slow corner (``CORNER = WC``) with LVT, RVT and SLVT
cells. LVT is named first, so the flops and clock cells are LVT. The stock
adder map (``FAx1``, ``HAxp5``) is too slow at 1 GHz, so ``ADDER_MAP_FILE`` is
empty and ABC maps the adders itself. ``DFFHQx4`` has no scan twin, so it is in
``DONT_USE_CELLS`` together with the flop with asynchronous set and reset. The
platform overwrites that variable, so ``flow/flow.mk`` passes it on make's
command line. The macros are black boxes from their LEF and Liberty, and the
simulation models in ``rtl/mem/model`` are never read. Flops keep their
register names (``u_scheduler.stall$_SDFF_PP0_`` and so on), which the
equivalence check relies on.

Scan flops
~~~~~~~~~~

Every ``DFFHQNxN`` becomes the ``SDFHxN`` of the same drive and threshold
voltage, rebuilt under its own name with the same ``CLK``, ``D`` and ``QN``
nets. Both cells have only ``QN`` and store ``D`` the same way, so the swap
needs no inverter. The scan enable goes to ``scan_en``. Until the chains are
stitched, the scan inputs are tied low by one ``TIELO`` for every 16 flops on a
clock net, since those flops sit together. The swap runs before the floorplan,
so the core is sized with the scan flops in it.

Floorplan
---------

The first synthesis of the full design gave 58,399 cells with 7,499 um² of
standard-cell area. The scan swap adds 0.073 um² to each of the 8,014 flops,
and the tie cells bring the netlist to 8,119 um². With the 1,089 um² of the
eight macros, the core at 54% utilization is

``A = (8,119 + 1,089) / 0.54 = 17,052 um²``

and at 3:2 its height is ``sqrt(A / 1.5) = 106.6 um``. We round the height to
whole rows of 0.27 um (395 rows, 106.65 um) and the width to whole sites of
0.054 um (2,963 sites, 160.00 um). The die adds a margin of 2.16 um on every
side for the pins. That is 40 sites and 8 rows, so the core origin stays on
both grids. The die is then 164.32 by 110.97 um, and cells and macros fill
53.96% of the core at the floorplan. This outline was frozen with the RTL,
so the floorplan stage keeps 395 rows and 2,963 sites (``core_rows`` and
``core_sites`` in ``flow/settings.tcl``) and reports the utilization that a
later netlist reaches in it, which the floorplan check holds to 54% within 2
points (53.73% for the netlist of ``8611003``). Until ``signoff-4`` the stage
derived the core afresh from each synthesis, and that run's smaller netlist
lost a row and eight sites. ``signoff-5`` is the first whole run with the
frozen core, and its die is the frozen 164.322 x 110.970 um (18,235 um²).

Macros
~~~~~~

The macros are found by their master name and sorted by instance name, so lane
0's macros come first whatever the hierarchy calls them.

======================  ==============  =====  ==========================================
master                  size (um)       count  place
======================  ==============  =====  ==========================================
``fakeram7_64x21``      5.51 x 11.20    2      west edge, stacked, pins facing east (MY)
``fakeregfile_64x64``   8.36 x 28.00    3      north end of the lane's column
``fakeram7_64x28``      14.63 x 6.00    3      right below the lane's ``64x64``
======================  ==============  =====  ==========================================

The bands follow the plan's proportions: the west band takes 25/150 of the
core width and the east band 30/150, and the lanes share the rest, which is
33.8 um a lane at 160.00 um. Every macro keeps the upright orientation (R0 or
MY), so its M4 pins and supply stripes stay horizontal, and its pins face the
logic that uses it.

A macro pair of one lane is 14.63 um wide at the ``64x28``. If every lane put
its pair at the west side of its column, the channel between two pairs would
be 33.8 - 14.63 = 19.2 um, less two halos (14.8 um), and at a slightly smaller
core it would fall below the 14 um that a row needs to get its own well tap. So even
lanes put their pair at the west side of the column with the pins facing east
(MY), and odd lanes at the east side with the pins facing west (R0). Lanes 1
and 2 then abut, and lanes 0 and 1 leave a channel of two lane widths less two
pairs (38.3 um). This holds down to a lane width of about 24 um.

The resampler history macros stand at the west edge, midway between the south
strip (10% of the core height) and the bottom of the lane macros, with their
pins facing east into the west band.

Each macro lies on the site grid in x and on the M4 track grid (48 nm) in y,
which puts its pins on tracks. The halo is 2.16 um left and right and 1.08 um
above and below. No row remains inside a halo, and the tap stage deletes any
row segment shorter than 14 um, so that no short row beside a macro is left
without a well tap.

Pins
~~~~

Horizontal edges use M5 and vertical edges M4. The west pins start above the
resampler macros, whose obstruction covers M4 along that part of the edge.
Pins are placed once before placement and again after a first global placement
that ignores them, so that each lands near its logic.

=============  =======================================================================
edge           ports
=============  =======================================================================
west           ``cin_*``, ``perr_*``, above the resampler history macros
east           ``dec_*``
south          ``hclk``, ``hresetn`` and the AHB-Lite bus
north          ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
north-east     ``core_clk``, ``core_rst_n``, within 3 um of the corner
=============  =======================================================================

Power grid
----------

=========================  ===========================  ========================================
layer                      straps                       connects to
=========================  ===========================  ========================================
M1, M2                     rails on every row, 18 nm    each other, M5
M5                         0.12 um, a pair every 5.4    M2 below, M6 above
M6                         0.608 um, a pair every 2.7   M5, M7
M7                         0.544 um, a pair every 2.7   M6, M8
M8                         1.6 um, a pair every 5.4     M7, M9
M9                         1.6 um, a pair every 21.6    M8, block supply pins
M5 over each macro         0.12 um, a pair every 1.08   the macro's M4 stripes, M6
=========================  ===========================  ========================================

Every M9 strap is a block pin, so a supply enters the block all over its top
layer. The macros' supplies are M4 stripes under an obstruction, so each macro
gets its own grid of M5 straps of both nets across those stripes, tied up to
the M6 straps that pass over it. The ``64x28`` is only 6 um tall, and with M6
pairs every 2.7 um each macro is still crossed by two M6 straps of each net.

The deck's rules set the shapes between M5 and M8. M6 and M7 may be at most
640 nm wide and never an even multiple of 32 nm, so the straps are 19 and 17
times the minimum width. A crossing of an M6 and an M7 strap then holds 56 V6
cuts at the 78 nm cut pitch that the deck's V6 spacing needs (the generator's
default is closer), an M7 strap meets an M8 strap with 147 V7 cuts, and an M5
strap meets an M6 strap with 18 V5 cuts. The wide M7 straps also enclose the
last V7 cut where they end at the core's edge, which the 32 nm straps of
``signoff-2`` did not (14 ``V7.M7.EN.1`` markers). A via array under a wide
strap breaks the rule that a cut be as wide as the metal above it
(``V6.M7.AUX.2`` and the like), which stock blocks break too and sign-off does
not judge. Stacked vias from the M5 straps straight to M8 were tried first,
with arrays held under the M6 limit: they read well on drop, but over the
macros the generator then gave every V4 an M4 pad as tall as the macro's
stripe (96 nm, an even multiple of the M4 width), which breaks ``M4.W.3``
because the fake macros have no layout of their own in the GDS.

Budget
~~~~~~

The budget is 2% of 0.63 V, 12.6 mV on each rail at SS, on the power that
sign-off measures: the workload's activity on the final netlist, with each
macro charged its Liberty power plus the specification's figure. In
``signoff-2`` that was 51.5 mW, of which the eight macros took 37.1 mW and the
standard cells 14.4 mW. The macros' 37.1 mW come in over small areas, about
4.6 mW or 7.4 mA a macro, so the grid is sized at the macros. The kit's
resistances are 0.4 ohm a square on M8 and M9 and 17, 17, 12, 12, 8.2, 8.2
and 6.3 ohm for one cut of V2 to V8.

A ``64x28`` (14.63 x 6.00 um) is crossed by 13 of its M5 straps of each net
and by two M6 straps of each net, so each net has 26 crossings of 18 V5 cuts
(0.03 ohm together), and the M6 straps reach M7 every 2.7 um through 56 V6
cuts (0.15 ohm a crossing) and M8 through 147 V7 cuts. At 7.4 mA the path
from the M5 straps to M8 takes about 0.5 mV. With the ``signoff-2`` grid the
same path had four V6 cuts at each crossing of a 32 nm M7 strap (2 ohm) and
two V5 bar cuts at each M5 crossing, about 8 mV. The rest of the drop lies in
the M8 and M9 mesh and in the macros' own M4 stripes, which the grid cannot
change.

We compared grids with OpenROAD's drop analysis (``analyze_power_grid``) on
the placed database of the signoff-2 flow, with its grid taken up and each
variant built in its place. Each macro was charged as sign-off charges it
(5.0 mW for a ``64x64``, 4.4 mW for a ``64x28`` and 4.3 mW for a ``64x21``,
about 37 mW in all), and an input activity of 0.03 gave the cells about
18 mW, 55 mW in total. The worst points lie at the lanes' history macros
and the resampler macros in every variant.

=============================================  ==============  ==============  ================
grid                                           VDD             VSS             sign-off
=============================================  ==============  ==============  ================
M5 to M8 stacks, 20 cuts a level (signoff-1)    3.20%          3.03%           1.67%
M6 0.288 um, M7 32 nm (signoff-2)               4.92%          4.99%           2.39%, 2.44%
M6 0.288 um every 5.4, M7 0.544 every 5.4       3.20%          3.21%           not run
M6 0.608 um every 2.7, M7 0.544 every 5.4       2.09%          1.85%           not run
M6 0.608 um every 2.7, M7 0.544 every 2.7       1.75%          1.58%           (next run)
=============================================  ==============  ==============  ================

This analysis reads about twice what sign-off reads on the same grid, so the
chosen grid should give about 0.8% at sign-off. The margin is wide on
purpose, because the ratio between the two analyses was measured on only two
grids. Global routing of the tree database with the new grid had no overflow
and used M6 and M7 for signals below 6%, so the wider straps cost no
routability. The deck was run on five windows of 25 um (the south and north
edges, the resampler macros and two groups of lane macros) on the grid alone,
and found only rules that stock blocks also break.

Placement
---------

Global placement is timing-driven and routability-driven at a target density
of 0.62. The flow reads the functional constraints but leaves ``scan_en`` free
of its case analysis, so that the placer and the repair buffer and time the
scan enable tree like any input. Every input and output then gets a ``BUFx4``
of its own, so that no port meets logic directly. Electrical repair fixes slew, capacitance,
fanout and long wires, and detailed placement legalizes the cells. The placed timing report
uses the functional constraints as written, at SS with placement parasitics and
ideal clocks.

Every stage repairs to a fanout of 16 (``max_fanout`` in ``flow/settings.tcl``,
set by ``read_flow_constraints``, and not in the sign-off constraints). Up to
``signoff-5`` no fanout limit was set, so repair only held the library's slew
limit of 320 ps. The timing-driven placer's repair then took the synthesis
buffer trees apart and rebuilt the widest nets as chains. The register file's
address bits (``u_reg_file.request_word``, about 700 loads each across the read
multiplexer and the decode) ended up on ``BUFx5`` and ``BUFx6f`` buffers of 50
to 78 loads at 125 to 157 ps of slew, four of them in a row on the worst path,
which spent 427 ps in them. A net of 700 loads calls for a tree instead, with
about 16 loads and 16 fF on each buffer, which keeps each level near 50 ps and
the slew near that of the other data nets. The limit was tried through
placement on the ``signoff-5`` netlist (``runs/place-2.rst``). The address net
became a tree of ``BUFx2`` with 8 to 16 loads and 36 to 56 ps of slew, up to
five levels deep where the loads spread out, and the worst ``request_word``
path at placement went from +113.3 to +154.0 ps. In ``signoff-7`` the worst
path from the address has +67.8 ps at SS with extracted parasitics (an
OpenROAD session of our own on the sign-off SPEF), against +14.6 ps in
``signoff-5``.

Spare cells
~~~~~~~~~~~

The layout carries spare cells, so that a functional change after tape-out can
be made in metal and vias alone. ``flow/spares.tcl`` creates them in the resize
stage, right after global placement, as 85 groups on a grid of 12 by 8 points
over the core (a pitch of 13.33 um both ways). A point whose group would fall
into a macro or its halo is left out, which drops 11 of the 96. Each group sits
in two rows around its point, and detailed placement legalizes it with the rest
of the design (at most 9.2 um of displacement in ``signoff-7``).

=========================  =====  =================================================
cell                       count  use
=========================  =====  =================================================
``INVx2_ASAP7_75t_R``      2      inverters, and the select of a multiplexer
``NAND2x1_ASAP7_75t_R``    2
``NOR2x1_ASAP7_75t_R``     2
``AOI21x1_ASAP7_75t_R``    1
``OAI21x1_ASAP7_75t_R``    1
``AOI22x1_ASAP7_75t_R``    1
``AO22x1_ASAP7_75t_R``     1      2:1 multiplexer with one inverter, since the kit
                                  has no multiplexer cell
``BUFx2_ASAP7_75t_R``      1
``BUFx4_ASAP7_75t_R``      1      drives a longer patch wire
``SDFHx1_ASAP7_75t_L``     2      register bits, the flop that the design uses
``TIELOx1_ASAP7_75t_L``    3      ties, at most 12 inputs each
=========================  =====  =================================================

The gates are RVT at the drive strengths that repair uses, and the flops are the
design's own scan flop, so a spare register bit can also join a chain later.
Every input of a spare is tied low through the group's tie cells and every
output is open, so using a spare changes only metal and vias. The gates and the
ties are ``dont_touch``, so that repair and the ECO stage neither remove nor
resize them. The flops are left free, because the clock tree builder stops on a
``dont_touch`` flop. A spare flop has its clock on a tie cell, so it is on no
clock net and on no scan chain until a change uses it (scan stitching leaves
out every ``spare_*`` instance).

The count is about 2% of the block's cells: 1,190 spares and 255 ties for
58,058 cells at synthesis. The largest change that we expect after tape-out
is a register field or a decode term, a few dozen gates and a few flops, and
2% leaves a group with 12 gates and 2 flops within one pitch of any place in
the die for it. The spares take 171 um², which raises the utilization after
global placement by 1.0 point (53.50% to 54.50% of the core, cells and macros,
in ``signoff-7``, ``build/flow/reports/3_2_spares.txt``). The floorplan
itself and its starting utilization stay as frozen.

The pitch follows from timing. Every register lies within about 18 um
(Manhattan) of the centre of a group (18.14 um at the farthest, after global
placement in ``signoff-7``), so a patch that routes from a register to a spare
and back adds about 36 um of wire. At the flow's signal wire estimate (32.3 ohm
and 0.173 fF per um) that is 6.3 fF and 3.7 ps of wire delay, and the load costs an
``INVx2`` about 20 ps at SS and a ``BUFx4`` about 10 ps. A patch through one
spare therefore fits a path with 25 ps of setup slack at SS on top of the
gate's own delay, which most paths have at 1.0 GHz. ``integration.rst``
describes how a change uses the spares.

Scan chains
-----------

The chains are stitched on the placed design, so that each chain follows the
flops where they already sit. Chains 0 to 7 take the ``core_clk`` flops and
chain 8 the ``hclk`` flops, so no chain crosses between the two clocks and no
lockup latch is needed. The clock of a flop is found by tracing its clock pin
back through clock gates and buffers to the port.

The ``core_clk`` flops are sorted by x and cut into eight strips of equal count.
Strip k goes to the chain whose ``scan_in`` pin is the k-th from the west on the
north edge. Inside a strip the chain runs down the west half and back up the
east half, in bands 5 um tall that are walked west to east and east to west in
turn, so both ends of a chain lie near the scan pins. The ``hclk`` chain is
ordered the same way over its own flops.

The second stage of each synchronizer always follows its first stage in the
chain (``meta`` then ``sync`` of the same ``sync_2ff``). The first stage's
output then never leaves the synchronizer, and no chain ends on it.

The first flop's ``SI`` takes ``scan_in[n]`` behind the port's buffer, each
``QN`` drives the next ``SI``, and the last ``QN`` reaches ``scan_out[n]``
through an ``AND2x2`` with ``scan_en`` and then the port's buffer, in place of
the tie cell that held the output low. Outside shift the scan outputs are
therefore 0. A chain's last flop has no reset, and without the gate
``scan_out`` stayed unknown after reset in the four-state run of the stitched
netlist (``route-1``). The tie cells that held the scan inputs low are
deleted. Electrical repair then buffers the long scan wires, and
detailed placement legalizes the new cells.

Every ``SDFH`` has only ``QN``, so the data inverts once per flop along a chain.
The stage writes ``build/flow/scan_chains.txt`` for the scan shift simulation,
one header line per chain followed by its flops from ``scan_in`` to
``scan_out``, one per line and indented::

    chain 0 clock core_clk length 992 inversions 992
      u_equalizer.lane\[1\].u_lane.u_filter.u_partial.slice\[2\].bits\[92\]$_DFF_P_
      ...

The names are the database's, with brackets escaped.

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

Clock tree
----------

The clock tree stage loads two corners, SS (WC) and FF (BC), with the macros'
typical Liberty in both. Clock wires are estimated on M5 (``set_wire_rc -clock
-layer M5``), because the platform's default clock estimate is about 2.7 times
M5's resistance and would make the tree builder add levels for nothing.

The clock gates (``ICGx4``, RVT in the RTL's wrapper) are swapped for their
SLVT twin, and the tree is built of SLVT ``BUFx12`` buffers, so that a gated
branch is as fast as a buffer level. The tree builder would give the eight
macros a tree of their own, clocked well ahead of the flops around them, so
their clock pins are taken off ``core_clk`` before the tree is built. The
builder then makes one tree for the 264 clock gates and one for the ungated
flops, with sink clustering, and balances them with delay buffers. Below each
gate it builds a small tree of its own.

The builder can leave the leaf buffers of a gated branch beside their clock
gate rather than among their registers. On the product's release 1.5
placement, lane 1's filter partial sums had leaf buffers 33 to 46 um west of
registers packed within 13 x 5 um, and the farthest register, 58 um from its
buffer, saw 79.2 ps of clock slew at TT after routing against the 60 ps limit
(``signoff-12``; 59 ps on placement parasitics). Half of all leaf nets reach
their farthest load within 4 um, and nine in ten within 12 um. The product's
clock tree stage (``release/1.2/flow/cts.tcl``) therefore regroups, right
after the builder, every leaf net (no buffer among its loads) whose farthest
load lies more than 30 um from its buffer: the loads are halved along the
longer side of their box until each group reaches its loads within 30 um of
the box's centre, the buffer moves to the first group's centre, and each other
group gets a buffer of the same kind at its centre, fed from the same net, so
every register stays at the same depth. On the release 1.5 placement this
moved 17 leaf buffers and added 2, and the worst clock pin slew at TT on
placement parasitics fell from 59.3 to 25.3 ps (a scratch TT session on the
tree stage's database, before and after). On the release 1.7 placement it
split 9 leaf nets and added no buffer. The two-lane part's flow has no such
step.

Each macro then gets a leaf buffer of its own, placed beside its clock pins and
fed from the net that feeds the nearest register leaf, so that its pins sit at
the depth of the flops around them. In ``route-1`` the macro pins hung on a
register leaf 37 to 40 um away, and the ``64x64`` pins arrived last.

The sign-off model of the port is a ``BUFx2``. In ``route-1`` it drove the whole
trunk and took 85 ps, with a 199 ps edge into the root. A ``BUFx16f`` (SLVT)
now stands at the north-east pin and drives the trunk to the tree's root near
the core's centre, so the port drives a few microns of wire. That net is the
trunk, and it gets the ``clock_trunk`` rule at double spacing on M2 to M7.
Double width was tried first, but every routing layer of ASAP7 is
``RECTONLY`` and the wide trunk met its vias in jogs that the router could not
clear (``route-1``: 15 Rect Only markers on M5, all on the trunk).

The plan put the trunk on M6 and M7. The tree as built routes it like every
other clock net, on whatever layers global routing gives it within M4 to M7
(the clock layers), because OpenROAD sets layer ranges for all clock nets
together and has no range for a single net. Pre-routing the trunk on M6 and
M7 would hold it there, but the router cannot work with fixed wires (they
stall it), and the trunk is a single net from the pin buffer to the root of a
few tens of microns, whose delay the clock-tree figures below already
contain. So the trunk stays as built, and the plan's layer choice is not
met.

Once the tree is in place, ``clock_tree_built`` is set and the functional
constraints are read again, so that the port budgets count from the mean clock
arrival. Setup is then repaired at SS with a margin of 13 ps, hold at FF with
a margin of 10 ps, and detailed placement legalizes the repair buffers.

The insertion delay and skew are read over every ``core_clk`` register clock
pin and every macro clock pin, as the mean of the early and late arrival, with
placement parasitics and clock wires on M5
(``build/flow/reports/4_2_cts_clock.txt``).

=========  ======  =====  =========  =========  ==========  ===========  =======
clock      corner  sinks  min (ps)   max (ps)   skew (ps)   limit        run
=========  ======  =====  =========  =========  ==========  ===========  =======
core_clk   SS      7940   348.8      452.8      104.0       350 / 80     route-1
core_clk   SS      7940   244.6      293.5      48.9        350 / 80     route-2
core_clk   FF      7940   164.9      193.2      28.4                     route-2
hclk       SS      85     123.6      126.5      2.9                      route-2
hclk       FF      85     76.1       77.9       1.8                      route-2
=========  ======  =====  =========  =========  ==========  ===========  =======

The own check (``make clock-tree``) reads the arrivals itself, with the
platform's wire estimate for every net, which is about 2.7 times M5's
resistance for the clock wires: on the global-route database of ``route-2`` it
gives 299.2 to 351.3 ps (52.1 ps of skew), the latest at a ``64x64`` clock pin.
On the final database it reads the parasitics that the signoff command
extracts.

Routing
-------

Signals route on M2 to M7 and the clock tree on M4 to M7, with the stock
ASAP7 capacity adjustment of 0.25 on every layer. Global routing stops the
flow if any overflow remains, so detailed routing never starts from an
overflowing solution. The stage then loads SS and FF and repairs with
global-route parasitics: slew and capacitance first, then setup at SS and hold
at FF with the margins below. After each repair, detailed placement legalizes
the new and resized cells and incremental global routing routes their nets
again. In ``route-1``, which had no such repair, the worst core_clk setup
slack fell from -0.1 ps after the tree to -76.2 ps at global route; in
``route-2`` it was -60.6 ps before the repair and +0.6 ps after it. Detailed routing follows the global-route guides with
the same layers and writes its violations to
``build/flow/reports/5_2_route_drc.rpt``.

Margins
~~~~~~~

Setup is repaired with a margin of 13 ps at the tree and at global routing.
The margin covers the difference between the flow's global-route timing and
the timing of the routed, extracted wires, measured at the worst endpoint.
Before the ECO stage existed, sign-off read the routed database directly; from
``signoff-3`` on, the ECO stage's extracted view of the routed database
(before its repair) is the figure to compare; on the signoff-2 database that
view read sign-off's -15.3 ps exactly (``eco-2``):

=========  ======================  ====================  ==========
run        global route, repaired  routed, extracted     difference
=========  ======================  ====================  ==========
route-2    +0.3 ps                 +0.8 ps (sign-off)    +0.5 ps
signoff-1  +0.3 ps                 -1.9 ps (sign-off)    -2.2 ps
signoff-2  -16.4 ps                -15.3 ps (sign-off)   +1.1 ps
signoff-3  +9.7 ps                 +21.0 ps              +11.3 ps
signoff-4  +6.9 ps                 +33.1 ps              +26.2 ps
signoff-5  +13.7 ps                +4.0 ps               -9.7 ps
=========  ======================  ====================  ==========

Over the six runs the routed wires read between 9.7 ps worse and 26.2 ps
better than global routing. The loss is what the margin must cover, and the
largest one (``signoff-5``, -9.7 ps) is the register file's read path, whose
address then fanned out through a chain of ``BUFx5`` buffers. The other five
lost 2.2 ps at most. We take the largest loss and add the ECO stage's own
setup margin of 3 ps, which gives 13 ps (9.7 + 3, rounded up). A run that
loses as much as ``signoff-5`` then still reaches the routed database at or
above the ECO margin, so the ECO stage has no setup to repair, and it only
pays its full reroute for hold buffers. A wider margin makes repair at global
routing, which is slow and moves cells under existing routes, work on paths
that sign-off would pass. Until ``signoff-5`` the margin was 5 ps, derived from
the first three runs, where the loss was at most 2.2 ps. Hold keeps its margin of
10 ps at FF, after which sign-off read +2.6 and +3.2 ps before the ECO stage
and +4.7 to +6.2 ps after it.

ECO on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~

What the margins leave is repaired on the routed database (``eco.tcl``,
``5_3_eco.odb``). The stage extracts the wires with OpenRCX, the platform's
rules and the per-cut via resistances that sign-off sets, and reads the
constraints after the parasitics, so that the port budgets count from the
same mean clock arrival as at sign-off. On the routed database of the
signoff-2 flow it reads -15.3 ps of setup slack and -62.4 ps of total, as
sign-off did. In the product's flow it first sizes up or buffers every driver
whose slew on these wires lies within 5% of the limit (``repair_design``),
because the placement's estimate had let two ``INVx1`` drivers of a long net
reach 330 ps against 320 ps at sign-off (``signoff-19``). It then repairs
setup with a margin of 3 ps and hold with 5 ps, and legalizes the new and
resized cells with every other cell locked.
Incremental global routing gives the nets of those cells new guides. The
detailed router does not keep untouched wires beside new routes (``eco-1``,
and the first try of ``eco-2``: over 600,000 markers in its first pass), so
every signal net is taken up and routed again along its guides, which takes
about as long as the flow's own detailed routing. The router can stop on a
pin that has no access point left. That net's wires are then taken up too and
routing starts again, at most three times. Where nothing is left to repair,
the stage says so, routes nothing and writes the database unchanged. On the
signoff-2 database the stage took setup from -15.3 to +3.1 ps and hold from
+1.0 to +5.4 ps in its own extracted view, with a clean detailed route
(``eco-2``).

Final database and GDS
----------------------

ASAP7's technology LEF has no antenna rules and the kit has no diode cell, so
the antenna step is a check only (``check_antennas``), and it can find nothing.
Every empty site is then filled with decap cells (``DECAPx10`` down to
``DECAPx1``) and fillers. The filler must match the threshold-voltage implant
of its neighbours, so the list holds all three flavours. The final database and
DEF are written as ``6_final.odb`` and ``6_final.def``.

The GDS is streamed by KLayout with ORFS's ``def2stream.py`` and the
platform's layer map, merging the standard cells' GDS of all three threshold
voltages. The technology file is generated into ``build/flow`` with absolute
LEF paths, so the vias are found wherever the DEF lies. The ``fakeram7`` and
``fakeregfile`` macros have no layout, so ``GDS_ALLOW_EMPTY`` lets them stay
empty cells, and they are black boxes in the GDS.

Hand-off views
--------------

``make handoff`` writes the views that chip integration takes into the part's
hand-off folder (``build/handoff`` in the product's tree, ``build/flow/handoff``
at the root): the GDS, an abstract LEF (``write_abstract_lef`` with the
occupied layers bloated, each pin cut out of its layer's obstruction), the
netlist without fill, decap and tap cells, the SPEF extracted as at sign-off,
the constraints of both modes, a late and an early timing model at SS, TT and
FF, and the spare-cell list. Each corner's models are written in a session
that loads that corner alone, because with several corners loaded the fast
view takes the slow corner's clock-to-output times, and from constraints that
give no input a driving cell. The early model is the late one with its
clock-to-output tables rebuilt from the earliest arrivals (``integration.rst``).
The signoff command's ``rebuilt`` check compares the committed LEF, models and
spare list, and at the root the standalone constraints, with a fresh build,
and ``make views`` holds them against flat timing of the final database
(``verification.rst``).

Metal-only changes
------------------

Release 1.3 added the ``FREEZE`` register to release 1.2 as a change in metal
and vias with the spare cells. It took 144 spare gates and 16 spare flops,
touched 335 nets on M2 to M5 and left every cell and every layer from V5 up as
released (``runs/freeze-1.rst``, ``runs/signoff-9.rst``). Release 1.5 has
FREEZE in the product's RTL and a layout of its own, so that change is
history. Its patches, ECO scripts and sign-off configuration stay in
``release/1.2/eco/freeze/`` and ``release/1.2/signoff/``, outside the build,
and they run at commit ``b170095``, which also holds its views. ``integration.rst`` gives the steps of
such a change. What release 1.3 showed that a later one needs:

* The patch is routed in a scratch session with every other net held, and its
  wires are spliced into the database. The flow's own ECO stage routes every
  signal net again and moves neighbours and clock trunks, whatever is marked
  fixed. For detailed routing the held nets must be regular nets with their
  own wires, so that the router applies every rule between them and the new
  wires. Held as special nets, they left 121 corner-spacing markers that only
  the sign-off's routing check found.
* The patch may not touch a net that has wires on a layer that must stay.
  Two nets that the first mapping used had a short M6 jog, so the patch built
  its own copy of one and read the other's next state instead.
* Spares are taken in order of timing need, from beside the logic on the
  tightest path. Taking the nearest free spare of each type in a fixed order
  missed setup at SS by 207.4 ps in ``signoff-8``, because the decode copy and
  the select buffer's loads took spares 20 to 40 um from the response register.
  The final mapping met setup by +10.6 ps (``signoff-9``), less than the flow's
  repair margin.
* An estimate of a mapping on unrouted wires read the read-data paths 19 to
  52 ps better than sign-off did, so it can rank mappings but not clear one.

Two-lane part
-------------

``orsay_eq_l2`` goes through the same stages with the same settings, except
where its two lanes and its macro set call for a change. The runs that set the
floorplan were made in the development build (``runs/l2-route-1.rst``), and
the sign-off figures of its first layout, release 1.4, come from run
``signoff-11``. Release 1.5 is laid out again from RTL in which each later lane
takes its first two pass-progress stages (``kick``) from the lane before
instead of repeating them in registers of its own, which synthesis had merged
across the lanes in ``signoff-11``. Its figures come from ``signoff-13``,
after ``signoff-12`` had found the scan-out gates wired to ``scan_en``'s port
ahead of its buffer.

Outline
~~~~~~~

The first synthesis gave 52,271 cells (``synth-2``), and after the scan swap
7,178.2 um² of cells, which with the 1,036.3 um² of the eight macros needs a
core of 15,212 um² at 54%. At 3:2 that is 100.705 um high, rounded to 373
rows (100.710 um), and 151.06 um wide, rounded to 2,797 sites (151.038 um).
The die adds 2.16 um on every side, 155.358 by 105.030 um. The outline was
frozen there (``core_rows`` and ``core_sites`` in ``flow/settings.tcl``), and
the outline check holds later netlists to 54% within 2 points.

Floorplan
~~~~~~~~~

The bands keep the product's proportions: the west band is 25/150 of the core
width (25.2 um), the east band 30/150 (30.2 um), and two lane columns of
47.8 um lie between them. Each lane's ``fakeregfile_128x64`` (8.36 by 33.6
um) stands at the north edge of the core, with its two ``fakeram7_64x28``
banks (14.63 by 6.0 um) stacked below it, bank 0 under the register file and
bank 1 under bank 0, one M4 track apart. A stack is 45.6 um tall.

The two stacks stand back to back where the columns meet, lane 0 with its pins
facing west (R0) and lane 1 facing east (MY), so each lane's logic lies on the
side that its pins face. The first floorplan used the product's rule, both
stacks facing inward. The placer then put about 4,300 cells of lane 0, mostly
its update multiplier, between the west band and the back of its register
file, and their wires to the pins crossed the macro. At global routing lane
0's coefficient register then read -141.9 ps before repair, where the tree's
estimate had read +22.5 ps. Back to back, the worst path read -16.3 ps before
repair. The rule in ``flow/macro_place.tcl`` pairs lanes back to back counted
from the east, and a lane left over at the west faces east, which gives the
product's placement at three lanes.

Stacked macros keep one M4 track (48 nm) between them, because a macro's
lowest pins sit one track above its edge and the M4 obstruction of the macro
below is wide metal with 72 nm of spacing. Abutted, the first routed database
kept four spacing violations at those pins.

The resampler's two ``fakeram7_64x21`` stand at the west edge, midway between
the south strip and the bottom of the lane stacks, pins facing east. Halos
(2.16 um beside, 1.08 um above and below), pins, the clock corner and the
spare-cell scheme are the product's. The spare grid is 11 by 8 at a pitch of
13.73 by 12.59 um; eleven points fall into a macro or its halo, which leaves
77 groups, 1,078 spares and 231 ties, 2.06% of the cells, with every flop
within 18.98 um of a group.

Power grid
~~~~~~~~~~

The product's mesh is unchanged, with a macro grid of M5 pairs every 1.08 um
over every macro, the ``fakeregfile_128x64`` included. The budget is 2% of
0.63 V at SS, 12.6 mV a rail. Sign-off charges each macro its Liberty power
plus the specification's figure, 2.4 mW for a ``fakeregfile_128x64`` (the
64x64's 1.2 mW scaled by the bit count, an estimate), 0.6 mW for a 64x28 and
0.5 mW for a 64x21. A history bank is enabled only in the passes of its own
four channels, so it draws about half of the product's 64x28. The flow's own
analysis of the placed database read 1.03% on VDD and 1.00% on VSS with the
specification's macro figures, and 2.15% and 2.07% with every macro charged
as sign-off charges it. On the product the same kind of analysis read about
twice what sign-off read, so the grid was kept.

Closure
~~~~~~~

===========================  ============================================  ============
stage                        figure                                        run
===========================  ============================================  ============
placement                    core_clk WNS +44.0 ps, TNS 0, hclk +926.0     l2-route-1
                             ps, no trial-route overflow
clock tree                   core_clk 243.5 to 288.0 ps at SS (skew        l2-route-1
                             44.5 ps), FF 162.6 to 189.0 ps
after the tree, repaired     setup +17.3 ps, hold +8.5 ps                  l2-route-1
global route                 no overflow; -16.3 ps before repair, +13.3    l2-route-1
                             ps after, hold +10.0 ps
detailed route               0 violations after 8 iterations, 20 minutes   l2-route-1
ECO on the routed database   -3.2 ps at one lane 1 history operand,        l2-route-1
                             one cell resized; then +12.4 ps, hold
                             +5.1 ps (own extraction)
===========================  ============================================  ============

Checks
------

``make flow-ci`` fails on any of these, and each runs on the placed database.

=======================  ==========================  ============================================
check                    script                      fails on
=======================  ==========================  ============================================
constraints, per mode    ``check_constraints.tcl``   any warning while the SDC is read, such as a
                                                     name that matches nothing; anything that
                                                     ``check_setup`` reports (unconstrained or
                                                     unclocked endpoints, missing port delays),
                                                     spare flops aside
layout                   ``check_layout.tcl``        a macro that is not fixed, lies outside the
                                                     core, off the grid or over another macro;
                                                     ``check_placement``; ``check_power_grid`` on
                                                     VDD and VSS; any supply pin off its net
floorplan and scan       ``check_floorplan.tcl``     utilization at the floorplan more than 2
                                                     points from 54%; a core that is not 3:2;
                                                     a row or cell in a macro's keep-out; a row
                                                     under 14 um; a macro that is not R0 or MY;
                                                     a pin on the wrong edge or layer; a flop
                                                     that is not a scan flop, or whose scan
                                                     enable does not come from ``scan_en``
                                                     through buffers; a spare cell with an
                                                     input that is not tied, a connected output,
                                                     or the wrong ``dont_touch``; a spare count
                                                     or group count other than the settings';
                                                     signals above M7 or supplies off M8 and M9;
                                                     settings that differ from these targets
early sign-off           ``signoff run --early``     the sign-off tool's constraint and tap checks
=======================  ==========================  ============================================

OpenSTA passes no clock edge through an ICG cell whose test enable is held at
1, so in shift mode every gated flop would read as unclocked. The shift-mode
constraint check therefore holds the flops' own scan enables at 1 instead of
the port, which leaves the gates open to the timer. The chains are not stitched
yet, so the floorplan check looks at the scan enable and at a driven scan input
only, and the layer check covers pins and special wiring only, since nothing is
routed. A spare flop (every input on a tie cell) is not a scan flop on a chain,
and the timer lists its clock pin as unclocked; both checks count such flops
and leave them out, and nothing else. The spare part of the floorplan check was
seen to fail on the ``signoff-5`` placement, which has no spares (``0 spare
cells in 0 groups``), and the constraint check, with the spares left out, on
a spare database in which one scan flop's clock pin was disconnected
(``unclocked: u_ahb_slave.ready$_SDFF_PN1_/CLK``).

What has been run
-----------------

The flow has run from synthesis through detailed placement on the full design,
and the three checks of the flow passed on that database. The early sign-off
run needs port budgets for the core reset, the scan ports and the shift mode in
the sign-off configuration, and it passed once they were given. The figures
below are at SS with placement parasitics and ideal clocks.

=================================  =========================================
figure                             value
=================================  =========================================
cells at synthesis                 58,399 (53,670 without buffers and ties)
cell area at synthesis             7,499 um², 8,014 flops, 264 clock gates
cells after placement              56,372, 7,945 um², SLVT on 9.9%
core_clk setup                     +29 ps worst, no failing endpoint
hclk setup                         +945 ps worst, no failing endpoint
hold with ideal clocks             -6.5 ps worst, at AHB inputs
static drop, placement power       1.54% on VDD, 1.44% on VSS
``make flow-ci`` at 6 threads      about 23 minutes, 12.5 of them in global
                                   placement
=================================  =========================================

The drop figures rest on an estimated activity and on the macros' powers from
the specification, not on the workload.

The back-end stages first ran on that database in ``route-1``, which missed
both clock limits and left 16 markers on the clock trunk in detailed routing.
``route-2`` rebuilt the tree and added the repair after global routing
(``runs/route-2.rst``), and ``make signoff`` then ran five times from a clean
checkout (``runs/signoff-1.rst`` to ``runs/signoff-5.rst``), and twice more
for release 1.2 (``signoff-6`` failed on the spare cells' names and supplies,
``signoff-7`` passed). Between the
second and the third, the lane's coefficient moved to the select stage, the
grid got its wide M6 and M7 straps, and the ECO stage was added; before the
fourth, the lane's accumulator got its reset; before the fifth, the floorplan
kept the frozen core; before ``signoff-6``, the spare cells, the fanout limit
and the 13 ps margin came in. The figures are the signoff command's, with extracted
parasitics, setup at SS and hold at FF.

=================================  ==================  ==================  ==================  ==================  ==================
figure                             signoff-2           signoff-3           signoff-4           signoff-5           signoff-7
=================================  ==================  ==================  ==================  ==================  ==================
placed cells, cell area            61,207, 8,520 um²   61,256, 8,662 um²   60,296, 8,440 um²   60,681, 8,596 um²   63,283, 8,699 um²
utilization of the core            56.7%               57.5%               56.5%               57.1%               57.8%
core_clk setup (func)              -15.3 ps            +20.0 ps            +35.3 ps            +14.6 ps            +36.9 ps
hold at FF                         +3.2 ps             +4.7 ps             +6.2 ps             +5.6 ps             +5.5 ps
core_clk insertion, skew (own)     294.5 ps, 48.6 ps   310.1 ps, 63.4 ps   305.0 ps, 58.2 ps   302.8 ps, 54.9 ps   311.6 ps, 63.6 ps
routing markers                    0                   0                   0                   0                   0
judged DRC markers                 14                  0                   0                   0                   0
static drop, VDD / VSS             2.39%, 2.44%        1.05%, 0.98%        0.83%, 0.93%        0.86%, 1.06%        0.91%, 0.93%
power on the workload              51.5 mW             51.5 mW             51.5 mW             51.5 mW             51.6 mW
flow to GDS                        79 min, 6 threads   69 min, 8 threads   58 min, 8 threads   59 min, 8 threads   62 min, 8 threads
verdict                            FAIL: ir, drc,      FAIL: stale rows,   FAIL: die area      PASS                PASS
                                   slack               no views
=================================  ==================  ==================  ==================  ==================  ==================

``signoff-1`` had the old grid (317 DRC markers in its stacked vias, 1.67% of
drop) and missed setup by 1.9 ps. In ``signoff-4`` every check passed but the
locked die area: the floorplan still sized the core from the synthesized
area, and the smaller netlist after the accumulator reset lost one row and
eight sites (163.890 x 110.700 um). The floorplan now keeps the frozen core,
and ``signoff-5`` has the frozen 164.322 x 110.970 um die and passes. In
``signoff-3`` the failures were rows of ``signoff/pending`` with nothing left
under them, and the views that the clone's flow did not yet build.

Release 1.3 was signed off on release 1.2's database in ``signoff-9``, after
``signoff-8`` had missed setup on an earlier mapping, and ``signoff-10``
repeated both from scratch. ``signoff-11`` ran the two-lane candidate beside
them. Release 1.5 is run ``signoff-12`` for the product (failed on clock slew
at TT), ``signoff-14`` for the product with the regrouped leaves and
``signoff-13`` for the two-lane part (both SIGNOFF PASS). Release 1.6, the
new adaptation arithmetic, is ``signoff-15`` for the product and
``signoff-16`` for the two-lane part. Release 1.7, the step sizes above 11,
is ``signoff-17`` for the product and ``signoff-18`` for the two-lane part
(both SIGNOFF PASS). Release 1.8, the reference tap's leak, is ``signoff-19``
for the product (failed on slew at two drivers of the pass word, which the
ECO stage now repairs), ``signoff-21`` for the product after that ECO and
``signoff-20`` for the two-lane part (both SIGNOFF PASS).
