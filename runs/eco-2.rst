eco-2: setup and hold repair on the routed database
===================================================

The ECO stage (``flow/eco.tcl``) was tried on the routed database of the
signoff-2 flow, rebuilt from its files (commit ``5f41470``, which changes no
flow input, 6 threads). Its timing, after extraction with the platform's
rules and the per-cut via resistances and with the constraints read after
the parasitics, matched sign-off's on that database exactly::

    Routed database before the ECO, extracted parasitics; setup at WC, hold at BC
    worst slack max -15.3
    tns max -62.4
    worst slack min 1.0

(sign-off: -15.3 ps and -62.4 ps at SS, +3.2 ps at FF). Repair resized 5
cells, swapped the pins of one and inserted 7 hold buffers, 11 cells in all
on 21 nets.

First try: only the touched nets routed again
---------------------------------------------

With the wires of the 21 nets taken up, incremental global routing and
detailed routing, the router's first pass went from no marker to 662,781 at
30% of the die, as in ``eco-1``::

    Completing 20% with 0 violations.
    Completing 30% with 662781 violations.

The cause is not the guides. A session that ran incremental global routing
with no change left the stored guides of every sampled net as they were. A
second try took the guides away from every untouched net, so that the router
would see only the 21 nets to route, and gave the same count at the same
point. The router does not keep untouched wires beside the new routes, and
both tries were stopped.

Fix: every signal net routed again
----------------------------------

Once a repair has changed cells, the stage now takes up the wires of every
signal net and routes them all again along their guides, which global routing
renews only for the touched nets. Detailed routing took 21 minutes at 6
threads (the flow's own routing of the same design takes 20 to 25 at 8
threads) and ended clean::

    [INFO DRT-0199]   Number of violations = 16490.   (first pass)
    [INFO DRT-0199]   Number of violations = 0.

==================================  ===============  ===============
figure (extracted, flow's view)     before the ECO   after the ECO
==================================  ===============  ===============
setup at SS, worst                  -15.3 ps         +3.1 ps
setup at SS, total                  -62.4 ps         0
hold at FF, worst                   +1.0 ps          +5.4 ps
router markers                      0                0
==================================  ===============  ===============

When the repair changes nothing the stage routes nothing and writes the
database as it was, so a run that closes timing before the ECO pays only
for the two extractions.

Not checked
-----------

The signoff command was not run on this database, so the "after" figures are
the flow's view only. The run was made on the signoff-2 flow, before the RTL
change of ``a49c7bf`` and the new grid.
