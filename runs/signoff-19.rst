signoff-19: release 1.8 of the product, first layout
====================================================

The product was laid out again from synthesis on the release 1.8 RTL of its
tree (the reference tap's leak, ``runs/long-3.rst``), with the flow of
``signoff-17``. ``make signoff`` in ``release/1.2/`` ran in a clean checkout of
``27eb6ce`` with the development build's stages copied in, beside
``signoff-20``.

Verdict
-------

::

    SIGNOFF FAIL orsay_eq (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, levels, faults, record

Every other check passed: setup +13.0 ps at SS (shift +762.6 ps), hold +5.3 ps
at FF, clock slew 54.5 ps at TT, 60,475 cells at synthesis, mutants 27 of 30
and 19 of 20, coverage 99.7% and 99.2%, 51.9 mW, drop 0.96%.

Cause and fix
-------------

The electrical check found four pins over the 320 ps slew limit at SS, in
both modes:

.. code-block:: text

   u_equalizer.lane[2].u_lane.u_pass.slice[0].bits[27]$_DFF_P_/D    0.320000    0.329849   -0.009849 (VIOLATED)
   _099448_/A1                                                      0.320000    0.324725   -0.004725 (VIOLATED)
   _085638_/Y                                                       0.320000    0.324701   -0.004701 (VIOLATED)
   u_equalizer.lane[2].u_lane.u_pass.slice[0].bits[30]$_DFF_P_/D    0.320000    0.322254   -0.002254 (VIOLATED)

They lie on two nets of the pass word that lane 1 hands to lane 2
(``chain_pass[119]`` and ``[122]``), each driven by an ``INVx1`` across about
50 um to lane 2's pass register, with 19 to 20 fF of wire. The placement's
estimate had kept them under the limit, and the ECO repaired only timing, so
nothing sized them up. The product's ECO stage now runs ``repair_design`` with
a 5% slew margin on its own extraction before the timing repair. On this
database it found five slew violations, resized one driver (now ``INVx2``)
and inserted four buffers, and the hold repair then added nine. After the ECO
the flow's extraction shows no slew violator, setup +17.4 ps and hold +4.1 ps
(before: +13.0 ps and +4.2 ps), and routing ended with no violation. The
product was signed off on that database in ``signoff-21``.

=====================  ======================  ======================
stage                  ``signoff-19``          ``signoff-21``
=====================  ======================  ======================
global route           +15.6 ps / +10.0 ps     +15.6 ps / +10.0 ps
routed, before ECO     +20.2 ps / +3.4 ps      +20.2 ps / +3.4 ps
routed, after ECO      +13.0 ps / +4.2 ps      +17.4 ps / +4.1 ps
=====================  ======================  ======================

Global route had no overflow (22.8% of the routing resource).
