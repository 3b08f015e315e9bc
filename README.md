# Orsay-EQ

Orsay-EQ is the QAM timing-recovery and adaptive-equalizer block of a DOCSIS 3.1
cable modem SoC. One instance equalizes eight time-interleaved SC-QAM channels
(Annex A or B, 64- or 256-QAM) in one pipeline at 1.0 GHz: a polyphase
resampler driven by a Mueller-Muller timing loop, three equalizer lanes with 24
T/2 feedforward and 24 decision-feedback taps per channel and a delayed LMS
update, a slicer with stop-and-go acquisition and an MSE monitor, and an
AHB-Lite register interface on its own clock. It is implemented flat in ASAP7
as one level, `orsay_eq`, with eight SRAM macros, in a die of 164.322 x
110.970 um. Release 1.3 adds a per-channel adaptation freeze (`FREEZE` at
0x01C), made in metal and vias on the release 1.2 layout with its spare cells,
and signed off as `orsay_eq_freeze`.

![Layout of release 1.2](runs/layout.png)

The final GDS of run `signoff-7` (`make layout-image`): standard-cell rows in
grey, the macros in orange, the M5 grid straps in green and the M9 supply
straps in blue.

![The release 1.3 patch](runs/patch-1.3.png)

Release 1.3's change on that layout (`make freeze-patch-image`, run
`signoff-9`): the patch's wires in red, drawn wider than they are, and the
160 spare cells that it uses in blue.

## Targets and results

### Release 1.2

Every figure comes from run `signoff-7` (`runs/signoff-7.rst`) unless the row
names another run. It was made in a clean checkout of commit `425cc94`:
`make handoff` built the design and its views, the views were committed
(`2585b3f`), and the checkout was moved on to them, where `make signoff` found
every stage up to date and ran the checks. Release 1.2 is the commit that
records this run (see Status).

| target (the specification's)            | limit                 | measured                          | run |
|-----------------------------------------|-----------------------|-----------------------------------|-----|
| throughput, eight channels              | at least 55.6 Msym/s  | 60.83 Msym/s                      | `signoff-7`, bench run `workload` |
| lone-channel issue interval             | 48 to 64 cycles       | 64 cycles                         | `signoff-7`, bench run `lone` |
| bit-exact against the model             | every run             | 12 of 12 runs, also in gate simulation | `signoff-7` |
| mutants caught, all / control           | 85% of 30 / 70% of 20 | 96.7% / 95.0%                     | `signoff-7` |
| line and branch coverage                | 90% / 90%             | 99.7% / 99.3%                     | `signoff-7`, and CI |
| cells at synthesis                      | planned 58,399, at most 96,000 | 58,058                   | `signoff-7` |
| SLVT share                              | at most 28%           | 11.5% of 63,283 cells             | `signoff-7` (`make vt-mix`) |
| starting utilization, aspect            | 54%, 3:2              | 53.73%, core 160.002 x 106.650 um | `signoff-7` (`make outline`) |
| outline (locked goal)                   | die 18,230 to 18,240 um² | 18,235 um², 164.322 x 110.970 um | `signoff-7` |
| core_clk setup at SS, both modes        | slack at least 0      | +36.9 ps (shift +755.3 ps)        | `signoff-7` |
| hold at FF, both modes                  | slack at least 0      | +5.5 ps                           | `signoff-7` |
| clock insertion delay / skew            | 350 ps / 80 ps        | 311.6 ps / 63.6 ps at SS          | `signoff-7` (`make clock-tree`, extracted) |
| clock slew at TT                        | 60 ps                 | 36.3 ps                           | `signoff-7` |
| static IR drop per rail                 | 2%                    | 0.91% VDD, 0.93% VSS              | `signoff-7` |
| DRC, routing, LVS                       | no marker beyond a stock block's | 0 judged DRC markers in 41 windows, 200 of 204 with `drc-2`; routing and LVS clean | `signoff-7`, `drc-2` |
| decision latency                        | at most 12 cycles     | 9 cycles                          | `signoff-7` (`make latency`) |
| scan chains shift at 100 MHz            | every chain           | 9 of 9                            | `signoff-7` (`make scan-shift`) |
| no control output unknown after reset   | every output          | pass on the final netlist         | `signoff-7` (`make xprop`) |
| hand-off views against flat timing      | within 2 ps (own)     | 21 of 21 items at SS and FF, output hold through the early models | `signoff-7` (`make views`) |
| spare cells                             | about 2%, every register near a group | 1,190 in 85 groups (2.05% of 58,058), every register within 18.14 um | `signoff-7` (`make handoff`, `flow/spares.tcl`) |
| power on the workload                   | none                  | 51.6 mW at SS, 37.2 mW in macros  | `signoff-7` |

### Release 1.3

Every figure comes from run `signoff-9` (`runs/signoff-9.rst`) unless the row
names another run. It was made in a clean checkout of commit `e271ea0`, with
the release 1.2 database rebuilt from its unchanged RTL and scripts and the
freeze patch on a copy, the stages of the development build copied in and
found up to date by content; `make signoff` there ran release 1.2's
sign-off and release 1.3's side by side. Release 1.3 is that commit,
`e271ea0` (see Status).

| target                                  | limit                 | measured                          | run |
|-----------------------------------------|-----------------------|-----------------------------------|-----|
| patched database equal to its RTL's synthesis | every register  | pass (`equiv`, 6 of 6)            | `signoff-9` |
| freeze tests against the model          | every run             | 12 of 12 runs, also in gate simulation of the ECO netlist | `signoff-9`, CI |
| mutants, all / control (patched design) | 85% of 30 / 70% of 20 | pass (2 of 2 items)               | `signoff-9`, CI |
| metal-only: cells added, removed, moved, resized | 0 each       | 0, 0, 0, 0                        | `signoff-9` (`goals`) |
| layers above M5, base layers, pins, outline | unchanged         | 15 of 15 items unchanged          | `signoff-9` (`frozen`) |
| nets routed again                       | the patch's 335 (trial route) | 335                       | `signoff-9` (`goals`) |
| spares used                             | about 100 gates and 16 flops | 144 gates and 16 flops, one release gate's input moved | `runs/signoff-9.rst` |
| core_clk setup at SS, both modes        | slack at least 0      | +10.6 ps (`response_data[7]`, through the patch; shift +755.2 ps) | `signoff-9` |
| hold at FF, both modes                  | slack at least 0      | +4.6 ps (patch paths +14.0 ps)    | `signoff-9`, `make freeze-timing` |
| max slew / capacitance                  | 320 ps / 23.04 fF     | 281.7 ps / 12.2 fF (release pins), no patch pin over | `signoff-9` |
| skew of the leaf nets that gained flops | none                  | 0.3 to 2.5 ps (11 nets)           | `make freeze-timing` in `signoff-9` |
| scan chains shift with the new flops    | every chain           | 9 of 9, 16 new flops on them      | `signoff-9` (`make freeze-own-final`) |
| DRC in the windows that the patch crosses | no judged marker    | 0 in 51 of 51 windows             | `signoff-9`, `drc-3` |
| own checks on the ECO database          | all                   | 7 of 7                            | `signoff-9` |

## Status

Release 1.3 (the adaptation freeze, made in metal and vias on release 1.2)
is **signed off**: in a clean checkout of `e271ea0`, the signoff command gave
`SIGNOFF PASS orsay_eq_freeze: 30 passed` (not applicable: antenna, levels,
faults, record), with the `frozen` check's 15 items passing and the goals
holding the four cell figures at 0 and the rerouted nets at the patch's 335,
and beside it `SIGNOFF PASS orsay_eq: 29 passed` for release 1.2, unchanged.
The own checks passed on both final databases (7 of 7 each). The patch takes
144 spare gates and 16 spare flops, moves one input of a release gate, and
changes only wires on M2 to M5 and vias V1 to V4 (with the vias' landings on
M1), nine layers in all; its setup margin at SS is thin
(+10.6 ps on the read data of `FREEZE`). Release 1.3 is commit `e271ea0`,
the commit of `signoff-9`. The commits after it add the run's records, a
picture target and a report script, and change one comment in
`eco/freeze/eco.tcl`, whose outputs a second run showed unchanged (same DEF,
touched nets and mapping). `make signoff` from scratch in a clean checkout of
`32f01ae` (`signoff-10`, 150 minutes) rebuilt the same databases and gave
SIGNOFF PASS at both levels again, with the same recorded figures and the own
checks 7 of 7 on both. `signoff/pending` lists nothing.

Release 1.2 is commit `2585b3f`, and its run is `signoff-7`. The block is
**signed off**: the signoff command gave `SIGNOFF PASS orsay_eq: 29 passed`
(not applicable: frozen, antenna, levels, faults, record), the rebuilt check
of the committed views and the locked die area among the passes, and all
seven own checks passed on the final database. `signoff/pending` lists
nothing. Release 1.2 adds 85 groups of spare cells for metal-only changes,
early timing models for hold at the chip, a fanout limit of 16 for repair and a
setup margin of 13 ps derived from six runs. A second build of the same commit
gave the same database (`runs/signoff-7.rst`, Rebuilding). The figures in this
file come from `signoff-7` unless a row names another run, and the records
were committed after it without a change to any flow input.

Release 1.1 (commit `16f0526`, run `signoff-5`) was signed off too, with the
same outline and without spare cells; its commit and its records in `runs/`
are unchanged. Release 1.0 (commit `3fe5aad`, run `signoff-4`)
was not signed off: its die was one row and eight sites smaller than the
locked outline, since the floorplan still sized the core from the synthesized
area.

### Closed

* Specification, interface and review table (`doc/`), reference model and
  vectors (`model/`, `tests/cases/`), integration notes
  (`doc/integration.rst`).
* The whole RTL at full size (`rtl/`), with our own models of the three SRAM
  macros, and the self-checking top-level testbench (`tb/orsay_eq_tb.sv`),
  which passes bit-exactly in all twelve runs, on the RTL and in gate
  simulation of the synthesized and final netlists.
* Constraints for `func` and `shift` (`constraints/`), and the whole flow in
  `flow/`: synthesis, scan flop swap, floorplan in the frozen outline, macro
  and pin placement, power grid, placement with port buffers, scan stitching
  by location (eight `core_clk` chains and one `hclk` chain), the clock tree
  with repair at SS and FF, global routing with repair, detailed routing, the
  ECO on the routed database, fill and GDS.
* Sign-off: `SIGNOFF PASS` at `orsay_eq` in both modes and at every corner
  (`signoff-7`, release 1.2; `signoff-5`, release 1.1), with
  `runs/signoff.csv` recorded from `signoff-7`.
* Timing, drop and DRC closed at their causes (`runs/signoff-3.rst`): the
  lane's coefficient is chosen a stage earlier (setup -15.3 to +20.0 ps), the
  grid's M6 and M7 straps are wide (drop 2.44% to 1.05%), and the wide M7
  straps enclose their last via (14 DRC markers to none).
* The four-state run of the final netlist passes again: `signoff-3` found
  cin_ready, dec_valid and perr_valid unknown after reset, traced to lane 1's
  accumulator, which had no reset (`8611003` clears it).
* The locked outline: the floorplan keeps the core of the RTL freeze (395
  rows and 2,963 sites), and the die is 18,235 um² in `signoff-5` and
  `signoff-7`.
* The review table's findings each have their test or run
  (`doc/design_review.rst`), and the surviving mutants have a better test or
  an argument (`doc/verification.rst`, Mutants).
* The hand-off views (`make handoff`): GDS, abstract LEF, netlists, SPEF,
  standalone SDC per mode and corner, a late and an early timing model at SS,
  TT and FF written one corner a session without the port's driving cell, and
  the spare-cell list. The chip reads the early model as its min library, so
  output hold at the chip is no longer optimistic; `make views` judges it
  against flat timing and was seen to fail on a damaged early model. The LEF,
  the six models and the spare list of `signoff-7`'s database are committed
  in `views/` and compared with a fresh build by the `rebuilt` check.
* Spare cells for metal-only changes: 85 groups of 12 gates and 2 flops with
  their ties, on a 13.33 um grid outside the macro halos, created after global
  placement, inputs tied low, outputs open, gates `dont_touch`, flops free and
  on no chain or clock net (`flow/spares.tcl`, `doc/physical.rst` and
  `doc/integration.rst`). The floorplan check counts them and was seen to
  fail on a database without them.
* The setup repair margin is 13 ps, derived from the six runs before it
  (largest loss from global routing to the routed wires, 9.7 ps, plus the ECO
  margin), and repair buffers to a fanout of 16, which replaced the chained
  `BUFx5` buffers on the register file's address (`runs/place-2.rst`,
  `doc/physical.rst`).
* The release database rebuilds exactly: two clean builds of `425cc94` gave
  the same DEF at every stage and the same layout (`runs/signoff-7.rst`).

* Release 1.3, the adaptation freeze in metal (`signoff-9`, SIGNOFF PASS at
  `orsay_eq_freeze` beside `orsay_eq`): the `FREEZE` register is specified
  (`doc/specification.rst`, `doc/interface.rst`, with the requests that meet),
  the RTL, model, vectors and testbench changes are patches in `eco/freeze/`
  that `make freeze-src` applies to a copy, and the patched bench passes its
  12 runs with mutants and coverage (also in CI). The patch is written as a
  script that finds every net by the register or wire it carries and makes
  each function from the spares beside the logic it joins, in order of timing
  need (`eco/freeze/eco.tcl`); it is equivalent to the patched RTL's
  synthesis, routed with every other wire held and checked by the sign-off's
  own routing check (`eco/freeze/route_patch.tcl`), and passes the `frozen`
  check (no cell added, removed, moved or resized; every layer above M5
  unchanged). DRC draws checked every window that its wires cross (`drc-3`).
  Its views are in `views/freeze/`, its review rows DR-18 to DR-22 in
  `doc/design_review.rst`, the mapping rounds in `runs/freeze-1.rst`, and the
  ECO in `doc/physical.rst`.

### Open

* Every path into or out of a macro is timed on the macros' typical-only
  views, and their power is what Liberty and the specification state, so those
  timing, power and drop figures are estimates (the signoff command's notes).
* DRC windows: the deck runs on 41 of the die's 204 windows in a sign-off
  run. On the release 1.2 database, 26 further draws (`drc-2`, seeds chosen
  to reach the windows that earlier draws missed) found no judged marker and
  brought the windows checked to 200 (`flow/drc_windows.py` counts them).
  Four windows were never reached by any seed tried and are unchecked: one
  near the north-west corner, one over the lane 1 and 2 macros, and two on
  the south edge.

### Noticed and left alone

* Release 1.3 meets setup at SS by +10.6 ps, less than the 13 ps that the
  release's own repair kept: the read data of `FREEZE` on `response_data[7]`
  passes an AO22 12 um off its path, since the spare groups beside the
  response register serve 17 read bits. A later change in metal near the
  register file has little room there (`runs/signoff-9.rst`).
* Beyond the 51 windows that the patch's wires cross, the release 1.3 layout
  is release 1.2's, whose other windows `drc-2` drew; no draw covered the
  rest of the die again on the release 1.3 database.
* The estimate that judges a mapping before it is routed
  (`eco/freeze/estimate.tcl`) read the release's read-data paths 19 to 52 ps
  better than sign-off did, and the final mapping's worst path 38 ps better.

* The clock trunk carries a double-spacing rule but is not held to M6 and M7
  as the plan asks: OpenROAD sets layer ranges for all clock nets together
  (`doc/physical.rst`, Clock tree).
* The early models' smallest load index (2.88 fF) reads the same delay as
  any smaller load in the timer, so those entries differ from the late
  tables' method by up to 1.7 ps. The TT models are built but not judged
  against flat timing, and a falling-edge clock-to-output arc, which this
  block does not have, has never been exercised. PrimeTime's reading of the
  early models is described, not tried.
* The two builds of the release database differ in the checkout's path, which
  the synthesized netlist carries into the database's source attributes, and
  in the GDS date records. Neither is layout.
* The fanout limit also puts a second buffer behind some lane operand
  registers, which moved the worst placed path into the lane filters
  (`runs/place-2.rst`); repair after the tree closes them (+36.9 ps at
  sign-off).
* Of the mutant draw (`signoff-5` and `signoff-7`), one survivor cannot be
  reached from the ports (`sample_ram.v:26`) and one changes only power
  (`eq_lane.v:407`);
  `doc/verification.rst` (Mutants) gives the arguments.
* The signoff command's RTL-to-netlist comparison rests 2 of its 24,771
  compare points (the slicer squarers' `partial_high[11]`) on 20,000 random
  cycles rather than a proof; the check passes and says so in a note.

### RTL freeze

The RTL was frozen at commit `958cd2d`. Since then it has changed twice,
each time with a report as its reason: `a49c7bf` (the `signoff-2` setup
miss) chooses the lane's coefficient in the select stage, and `8611003` (the
`signoff-3` four-state run) clears the lane's accumulator in reset. The
frozen outline, fixed in the locked limits as a goal on the die area:

| figure                                   | value                               |
|------------------------------------------|-------------------------------------|
| cells at synthesis at the freeze         | 58,399 (58,058 at `8611003`)        |
| standard-cell area with scan and ties    | 8,119.0 um² (8,080.4 at `8611003`)  |
| macros                                   | 8, 1,089.0 um²                      |
| core at 54% utilization, 3:2             | 160.002 x 106.650 um, 17,064 um²    |
| die, with 2.16 um margins                | 164.322 x 110.970 um, 18,235 um²    |

## Using it

The project needs the installed `signoff` command (the sign-off, which only
counts with its verdict `SIGNOFF PASS`), OpenROAD-flow-scripts with the ASAP7
platform, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, and Python 3
with NumPy.

The test command, which CI runs, is

    make ci

It now also runs release 1.3's lock, design and bench with mutants and
coverage on the patched copy (`make freeze-bench`), beside release 1.2's; a
clean clone with an empty HOME took 15.0 minutes at `4381a8f`, and 18.9
minutes at `32f01ae` (the commit that first recorded `signoff-9`) while a
whole build from scratch shared the machine.

It checks the model and its vectors and the lane-count guard, and then runs
two parts side by side: the testbench with its mutants and coverage under
`signoff` (4.3 minutes, 3 of them the 50 mutant runs) and the flow through
placement with its checks and the early sign-off run. On clean clones with an
empty HOME, `make ci` took 17.3 minutes at commit `8611003`, while a whole
run shared the machine, 12.9 minutes at `1bca78b`, 13.6 minutes at
`50c967d` during the synthesis and placement of a whole run, and 16.4 minutes
at `2585b3f` beside five DRC draws; in sequence the
steps took 25 to 30. What costs most is global placement
(8.8 minutes) and synthesis (6.3 minutes while the testbench runs beside it,
3 alone), and neither can be left out, since CI must place the design.

`make signoff` rebuilds the design from synthesis to the GDS (62 minutes at
8 threads in `signoff-7`, with a second build beside it, of which detailed
routing took 21 and the ECO stage's reroute 24), builds the hand-off views
(8 minutes), runs every check of the `signoff` command in both modes and at
every corner (20 minutes at 8 cores in `signoff-7`, beside further DRC
draws), writes the run's figures to `runs/signoff.csv`, and then runs the own
checks on the final database (`make own-final`). After it, `make signoff`
builds release 1.3 on a copy of that database (`make freeze-src`,
`freeze-synth`, `freeze-eco`, `freeze-gds`, `freeze-handoff`; the patch's
route took 12 minutes at 8 threads) and signs it off as `orsay_eq_freeze`
(`make freeze-signoff`: the signoff command, then `make freeze-timing` and
the own checks on the ECO database; 40 minutes in `signoff-9`, beside release
1.2's 35). Other targets: `make synth`,
`make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds`,
`make handoff`, `make update-views`, `make own-checks`, `make views`,
`make layout-image`, `make update-freeze-views`, `make freeze-patch-image`.
