synth-2: first synthesis of the two-lane part
=============================================

The RTL of ``orsay_eq_l2`` (commit ``0cfe71a``) was synthesized by ORFS at the
slow corner with LVT, RVT and SLVT cells, with the product's synthesis
settings (``make synth``, ``flow/config.mk``). ``flow/synth_report.tcl`` wrote
the counts::

    kind                           cells   area um2
    buffer                          4471      327.5
    inverter                        4138      181.2
    flop                            7089     2067.2
    clock_gate                       241       73.8
    logic                          36330     3981.9
    all standard cells             52271     6631.6
    without buffers and ties       47798     6304.0
    macros                             8     1036.3

=====================  ==========  ==========  ===================
part                   cells       flops       cell area (um2)
=====================  ==========  ==========  ===================
``orsay_eq`` (synth-1)  58,399      8,014       7,499
``orsay_eq_l2``         52,271      7,089       6,632
=====================  ==========  ==========  ===================

The plan expected about 49,000 cells, the product's 58,399 less one lane's
9,710. The derivative lands 6.7% above that, because a lane at two lanes keeps
its whole datapath and only its counters and addresses change, and the second
history bank and its read selection add flops. The measured 52,271 cells are
now the derivative's planned size in the specification (Sizing, Planned size).
The locked ceiling is 98,000.

At synthesis the mix is 12.6% SLVT, 72.4% RVT and 15.0% LVT (limit 28%). After
the scan swap the cell area is 7,178.2 um², which with the 1,036.3 um² of the
eight macros set the frozen outline at 54.00% (``doc/physical.rst``).
