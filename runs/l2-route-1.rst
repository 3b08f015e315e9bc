l2-route-1: the two-lane part from floorplan to the routed database
===================================================================

Three builds of ``orsay_eq_l2`` in the development build folder, each from
the stage that changed, at the flow's pinned 8 threads, with other work on the
machine. The third is the database of release 1.4 (``signoff-11``).

First floorplan
---------------

``make flow-ci`` from an empty build folder at the product's floorplan rule
for two lanes (lane 0's stack at the west side of its column with its pins
facing east, lane 1's at the east side facing west, so both face inward) took
1,089 s: synthesis 185 s, global placement 649 s, the checks 96 s and the
early sign-off run 70 s. All passed. Placed core_clk WNS +46.8 ps, TNS 0,
hclk +916.5 ps; a trial global route had no overflow.

After the clock tree the flow's estimate read lane 0's coefficient register
to its filter at +22.5 ps, and global routing read it at -141.9 ps before
repair (TNS -2,799 ps). The placer had put about 4,300 cells of lane 0, mostly
its update multiplier, between the west band and the back of lane 0's
register file. Their wires to the macro pins crossed the macro on M5 to M7,
the register's gated clock net grew from 3.6 to 12.8 fF and its launch clock
came 55 ps later than estimated.

Stacks back to back
-------------------

``flow/macro_place.tcl`` now pairs the lanes back to back where their columns
meet, pins facing their own logic. Global routing read -32.3 ps before repair
(TNS -647.7 ps) and +13.5 ps after, hold +10.0 ps. Detailed routing then
stopped at four violations, unchanged from the 20th to the 60th iteration:
spacing between the lowest pins of a ``fakeram7_64x28`` and the M4
obstruction of the macro abutting it from below.

One track between stacked macros
--------------------------------

The stacked macros keep one M4 track (48 nm) apart (``macro_stack_gap``).
From macro placement on:

=======================  ==========================================================
stage                    figures
=======================  ==========================================================
placement                core_clk WNS +44.0 ps, TNS 0; hclk +926.0 ps; 53,198 cells,
                         7,263.7 um2; farthest flop 18.98 um from a spare group
clock tree               core_clk at SS 243.5 to 288.0 ps (skew 44.5 ps), at FF
                         162.6 to 189.0 ps; after repair setup +17.3 ps, hold +8.5 ps
global route             no overflow; -16.3 ps and TNS -169.4 ps before repair,
                         +13.3 ps and hold +10.0 ps after
detailed route           15,649 violations at the first iteration, 0 after the
                         eighth, 1,216 s
ECO                      routed and extracted: -3.2 ps at one endpoint (a lane 1
                         history operand), hold +5.2 ps; one cell resized, every
                         signal net routed again, 0 violations; after it setup
                         +12.4 ps, hold +5.1 ps, TNS 0 (1,269 s)
finish, GDS, views       ``6_final.odb``, ``6_final.gds``, ``make handoff`` (207 s)
=======================  ==========================================================

The flow's drop analysis of the placed database read 1.03% on VDD and 1.00%
on VSS with the specification's macro figures alone, and 2.15% and 2.07% with
each macro's Liberty power added as sign-off adds it; the grid was kept
(``doc/physical.rst``, Two-lane part). Sign-off figures are in
``signoff-11``.
