signoff-4: release 1.0
======================

The release run was made in a fresh clone of commit ``8611003`` (the
accumulator cleared in reset, after ``signoff-3``). ``make handoff`` built
the design to the GDS and wrote the hand-off views, in 58 minutes at 8
threads (20 in detailed routing, 20 in the ECO stage). The clone was then
moved to ``3fe5aad``, which adds the views that this build had just written
(``views/``) and changes no flow input, and ``make signoff`` found every
stage up to date and ran the signoff command (17 minutes) and
the own checks (9 minutes). Release 1.0 is commit ``3fe5aad``. The
run wrote ``runs/signoff.csv``.

Verdict
-------

::

    SIGNOFF FAIL orsay_eq (not signed off): 28 passed; failed: goals;
    not applicable: frozen, antenna, levels, faults, record
    fail die_area_um2/min: 18143 (at least 18230)
    own-final: 7 passed, 0 open, 0 failed

Every check passed but one goal: the die is 18,143 um² (163.890 x 110.700
um), where the locked limits hold the 164.322 x 110.970 um outline of the RTL
freeze (18,230 to 18,240 um²). The floorplan still sized the core from the
synthesized area at 54%, and the accumulator reset made the netlist 0.5%
smaller (58,058 cells), so the core lost one row and eight sites. The flow
now keeps the frozen core (``d46e3fb``: 395 rows and 2,963 sites, 53.73% for
this netlist), which the next whole run must show. The miss stands in
``signoff/pending``. The rebuilt check found the committed views equal to the
ones this run built, and all seven own checks passed, the four-state run of
the final netlist among them (10 of 10, in 32 seconds).

=========================  ==================  ==================
figure                     signoff-3           signoff-4
=========================  ==================  ==================
setup at SS (func)         +20.0 ps            +35.3 ps
hold at FF                 +4.7 ps             +6.2 ps
static drop, VDD / VSS     1.05% / 0.98%       0.83% / 0.93%
judged DRC markers         0                   0 (41 of 204 windows)
router markers             0                   0
cells at synthesis         58,674              58,058
cell area (placed)         8,661.6 um²         8,439.8 um²
signal wire                291,890 um          283,679 um
mean clock arrival, skew   251.4 ps, 39.7 ps   250.2 ps, 44.8 ps
clock slew at TT           42.5 ps             40.0 ps
power on the workload      51.5 mW             51.5 mW
mutants, all / control     28 of 30, 19 of 20  29 of 30, 19 of 20
four-state run             fail                pass
=========================  ==================  ==================

Flow
----

=====================================  ===================  ==================
stage                                  setup at SS          hold at FF
=====================================  ===================  ==================
global route, before repair            +3.6 ps              +3.5 ps
global route, after repair (5 ps)      +6.9 ps              +10.0 ps
routed, extracted (ECO stage, before)  +33.1 ps             -10.7 ps
after the ECO (3 ps, 5 ps)             +35.3 ps             +5.5 ps
=====================================  ===================  ==================

Global routing had no overflow (M6 5.6% and M7 0.6% used by signals), and
detailed routing ended with no marker. The ECO stage's extracted view found
one hold miss, a scan input in lane 0 (``u_write_low`` bit 28, -10.7 ps,
since the flow leaves ``scan_en`` free), inserted two hold buffers and routed
every signal net again, clean.

Own checks
----------

::

    xprop: 10 passed, 0 failed        (final netlist, 30 decisions, 32 s)
    latency: 2 passed, 0 failed       (9 cycles, limit 12)
    vt_mix: 2 passed, 0 failed        (SLVT on 12.1% of the cells, limit 28%)
    outline: 2 passed, 0 failed       (54.02%, core 159.570 x 106.380 um, aspect 1.500)
    clock_tree: 4 passed, 0 failed    (insertion 305.0 ps, skew 58.2 ps at SS, extracted)
    scan_shift: 21 passed, 0 failed   (9 chains)
    views: 19 passed, 0 failed        (models within 2 ps of flat timing at SS and FF)

The outline check holds the utilization and the aspect, which this run met;
the locked die area is the signoff command's goal above. From the stall
register, the worst setup path has +131.9 ps at SS and the worst hold path
+28.5 ps at FF, through a tree of 19 buffers and inverters to 648 loads
(``build/flow/reports/6_stall_paths.txt``). The worst setup path at sign-off
is lane 1's coefficient register into the filter multiplier (+35.3 ps), and
the worst hold path a scan input in the slicer (+6.2 ps). The drop peaks at
the leaf clock buffers of the lanes' coefficient macros on the north edge
(drawn from this run's voltage files by ``flow/drop_map.py``; the committed
``drop-VDD.png``, ``drop-VSS.png`` and ``layout.png`` are now those of
``signoff-5``).

Not checked
-----------

The deck ran on 41 of the die's 204 windows. Timing of every path into
or out of a macro rests on the macros' typical-only views and is an estimate.
