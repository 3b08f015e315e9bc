synth-1: first synthesis and the lane count
===========================================

The full RTL was synthesized by ORFS at the slow corner with LVT, RVT and SLVT
cells (``make synth``), once at each legal lane count. The second run was made
by hand with ``VERILOG_TOP_PARAMS="LANES 4"`` and the same settings, into a
folder of its own.

=======  ========  ========================  ===================  ======
LANES    cells     without buffers and ties  cell area (um2)      macros
=======  ========  ========================  ===================  ======
3        58,399    53,670                    7,499                8
4        68,109    62,834                    8,638                10
=======  ========  ========================  ===================  ======

The specification estimates about 48,000 cells. Three lanes come nearest
(21.7% over, against 41.9% at four lanes), so ``LANES`` stays at 3, the
planned value. The difference is not padded or cut. Most of it is in the
lanes' multipliers: one complex filter MAC and one complex update per lane,
each built as two pipelined 12 by 10 or 8 by 10 stages, take about 4,400
cells a lane, and the 8,014 flops (before the scan swap) account for much of
the rest.

At three lanes the mix at synthesis is 15.0% SLVT, 69.4% RVT and 15.5% LVT
(limit 28% SLVT). After the scan swap the cell area is 8,119 um2, which sets
the floorplan (``doc/physical.rst``).

The limits file gives a ceiling of 96,000 cells, twice the first estimate of
about 48,000, because synthesis settings alone move the count by half. The
measured 58,399 cells are now the planned size in the specification's Sizing
section.
