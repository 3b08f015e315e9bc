grid-1: power grids compared on the placed database
===================================================

``signoff-2`` missed the static drop limit at the macros (2.39% on VDD, 2.44%
on VSS, limit 2%) and left 14 ``V7.M7.EN.1`` markers where 32 nm M7 straps
ended at the core's south edge. We rebuilt the signoff-2 flow from its files
(commit ``5f41470``, which changes no flow input) to the placed database, and
on it took the grid up and built each candidate in its place (a scratch
script around ``pdngen``, not in the flow). Each candidate got two checks: the
flow's own drop analysis (``analyze_power_grid``, fed over every M9 pin) and
the flow's KLayout deck on 25 um windows of the grid alone.

The drop analysis charged each macro as sign-off does, its Liberty power plus
the specification's figure (5.0 mW for a ``64x64``, 4.4 mW for a ``64x28``,
4.3 mW for a ``64x21``), and an input activity of 0.03 gave the cells about
18 mW, 55.1 mW in all against the 51.5 mW that sign-off measured in
``signoff-2``. The worst point was at a lane's history macro or a resampler
macro in every variant.

Results
-------

=================================================  ======  ======  ===================================
grid (straps between M5 and M8)                    VDD     VSS     deck on the windows
=================================================  ======  ======  ===================================
stacks M5 to M8, 20 cuts a level (signoff-1)       3.20%   3.03%   M6.W.2, V7.M7.EN.1 (signoff-1)
M6 0.288 um every 5.4, M7 32 nm (signoff-2)        4.92%   4.99%   V7.M7.EN.1 at the south edge
stacks M5 0.216 um to M8, 8 x 2 cuts a level       3.79%   3.54%   clean away from macros
same, macro M5 straps 0.216 um                     2.94%   2.81%   M4.W.3 at every macro
same, macro M5 straps 0.312 um                     2.97%   2.81%   M4.W.3 at every macro
same, macro M5 straps 0.12 um every 0.54           3.16%   2.86%   M4.W.3 at every macro
M6 0.288 every 5.4, M7 0.544 every 5.4             3.20%   3.21%   clean
M6 0.288 every 2.7, M7 0.544 every 5.4             2.72%   2.16%   not run
M6 0.608 every 5.4, M7 0.544 every 5.4             2.72%   2.64%   not run
M6 0.608 every 2.7, M7 0.544 every 5.4             2.09%   1.85%   clean
M6 0.608 every 2.7, M7 0.544 every 2.7 (chosen)    1.75%   1.58%   clean
=================================================  ======  ======  ===================================

"Clean" means that the deck found only rules that stock blocks also break
(the ``AUX.2`` via-width rules), on five windows: the south and north edges,
the resampler macros and two groups of lane macros.

Cause and fix
-------------

The signoff-2 grid reached M8 from the M5 straps through two V5 bar cuts at
each M5 crossing and four V6 cuts at each crossing of a 32 nm M7 strap. Over a
macro, where 4 to 5 mW enter through a few crossings, that path alone takes
several millivolts. Stacks from M5 straight to M8, held under the deck's
640 nm M6 limit with ``-max_rows 8 -max_columns 2`` and a 78 nm cut pitch,
read well, but over the macros the generator then gave the V4 vias of the
macro grid M4 pads as tall as the macro's 96 nm supply stripe. The fake
macros have no layout in the GDS, so those pads stand alone and break
``M4.W.3`` (an even multiple of the M4 width), which sign-off judges. The
wide-strap grid keeps the macro grid's connections as they were in
``signoff-2`` and widens M6 and M7 instead. The deck's via-width rule that a
wide M7 strap breaks (``V6.M7.AUX.2``) is one that stock blocks break too.

Global routing of the tree database of the same flow with the chosen grid
had no overflow, and signals used M6 and M7 below 6% (4.5% and 0.3% with the
signoff-2 grid), so the wider straps cost no routability.

Not checked
-----------

The drop analysis reads about twice what sign-off read on the two grids that
both have seen (1.9 times for signoff-1's, 2.05 times for signoff-2's), so the
chosen grid should read near 0.8% at sign-off, which the next whole run must
show. The deck ran on five windows of the grid alone, without signal wires.
