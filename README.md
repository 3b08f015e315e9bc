# Orsay-EQ

Orsay-EQ is the QAM timing-recovery and adaptive-equalizer block of a DOCSIS 3.1
cable modem SoC. One instance equalizes eight time-interleaved SC-QAM channels
(Annex A or B, 64- or 256-QAM) in one pipeline at 1.0 GHz: a polyphase
resampler driven by a Mueller-Muller timing loop, three equalizer lanes with 24
T/2 feedforward and 24 decision-feedback taps per channel and a delayed LMS
update, a slicer with stop-and-go acquisition and an MSE monitor, and an
AHB-Lite register interface on its own clock. It is implemented flat in ASAP7
as one level, `orsay_eq`, with eight SRAM macros, in a die of 164.322 x
110.970 um.

![Layout of release 1.1](runs/layout.png)

The final GDS of run `signoff-5` (`make layout-image`): standard-cell rows in
grey, the macros in orange, the M5 grid straps in green and the M9 supply
straps in blue.

## Targets and results

Every figure comes from run `signoff-5` (`runs/signoff-5.rst`) unless the row
names another run. It was made in a clean checkout of commit `50c967d`:
`make handoff` built the design and its views, the views were committed
(`dd66690`), and the checkout was moved on to release 1.1 (commit `16f0526`,
which removes the last row of `signoff/pending` and changes no flow input),
where `make signoff` found every stage up to date and ran the checks.

| target (the specification's)            | limit                 | measured                          | run |
|-----------------------------------------|-----------------------|-----------------------------------|-----|
| throughput, eight channels              | at least 55.6 Msym/s  | 60.83 Msym/s                      | `signoff-5`, bench run `workload` |
| lone-channel issue interval             | 48 to 64 cycles       | 64 cycles                         | `signoff-5`, bench run `lone` |
| bit-exact against the model             | every run             | 12 of 12 runs, also in gate simulation | `signoff-5` |
| mutants caught, all / control           | 85% of 30 / 70% of 20 | 96.7% / 95.0%                     | `signoff-5` |
| line and branch coverage                | 90% / 90%             | 99.7% / 99.3%                     | `signoff-5`, and CI |
| cells at synthesis                      | planned 58,399, at most 96,000 | 58,058                   | `signoff-5` |
| SLVT share                              | at most 28%           | 12.0% of 60,681 cells             | `signoff-5` (`make vt-mix`) |
| starting utilization, aspect            | 54%, 3:2              | 53.73%, core 160.002 x 106.650 um | `signoff-5` (`make outline`) |
| outline (locked goal)                   | die 18,230 to 18,240 um² | 18,235 um², 164.322 x 110.970 um | `signoff-5` |
| core_clk setup at SS, both modes        | slack at least 0      | +14.6 ps (shift +775.7 ps)        | `signoff-5` |
| hold at FF, both modes                  | slack at least 0      | +5.6 ps                           | `signoff-5` |
| clock insertion delay / skew            | 350 ps / 80 ps        | 302.8 ps / 54.9 ps at SS          | `signoff-5` (`make clock-tree`, extracted) |
| clock slew at TT                        | 60 ps                 | 42.4 ps                           | `signoff-5` |
| static IR drop per rail                 | 2%                    | 0.86% VDD, 1.06% VSS              | `signoff-5` |
| DRC, routing, LVS                       | no marker beyond a stock block's | 0 judged DRC markers in 41 windows (176 of 204 with `drc-1`), routing and LVS clean | `signoff-5`, `drc-1` |
| decision latency                        | at most 12 cycles     | 9 cycles                          | `signoff-5` (`make latency`) |
| scan chains shift at 100 MHz            | every chain           | 9 of 9                            | `signoff-5` (`make scan-shift`) |
| no control output unknown after reset   | every output          | pass on the final netlist         | `signoff-5` (`make xprop`) |
| hand-off views against flat timing      | within 2 ps (own)     | 19 of 19 items at SS and FF       | `signoff-5` (`make views`) |
| power on the workload                   | none                  | 51.5 mW at SS, 37.1 mW in macros  | `signoff-5` |

## Status

Release 1.1 is commit `16f0526`, and its run is `signoff-5`. The block is
**signed off**: the signoff command gave `SIGNOFF PASS orsay_eq: 29 passed`
(not applicable: frozen, antenna, levels, faults, record), the rebuilt check
of the committed views and the locked die area among the passes, and all
seven own checks passed on the final database. `signoff/pending` lists nothing.
The figures in this file come from `signoff-5` unless a row names another run.

Release 1.0 (commit `3fe5aad`, run `signoff-4`) was not signed off: its die
was one row and eight sites smaller than the locked outline, since the
floorplan still sized the core from the synthesized area. `d46e3fb` keeps the
frozen core, and `signoff-5` is the first whole run with it.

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
  (`signoff-5`), with `runs/signoff.csv` recorded from that run.
* Timing, drop and DRC closed at their causes (`runs/signoff-3.rst`): the
  lane's coefficient is chosen a stage earlier (setup -15.3 to +20.0 ps), the
  grid's M6 and M7 straps are wide (drop 2.44% to 1.05%), and the wide M7
  straps enclose their last via (14 DRC markers to none).
* The four-state run of the final netlist passes again: `signoff-3` found
  cin_ready, dec_valid and perr_valid unknown after reset, traced to lane 1's
  accumulator, which had no reset (`8611003` clears it).
* The locked outline: the floorplan keeps the core of the RTL freeze (395
  rows and 2,963 sites), and the die is 18,235 um² in `signoff-5`.
* The review table's findings each have their test or run
  (`doc/design_review.rst`), and the surviving mutants have a better test or
  an argument (`doc/verification.rst`, Mutants).
* The hand-off views (`make handoff`): GDS, abstract LEF, netlists, SPEF,
  standalone SDC per mode and corner, and timing models at SS, TT and FF
  written one corner a session without the port's driving cell. The LEF and
  the models of `signoff-5`'s database are committed in `views/` and compared
  with a fresh build by the signoff command's `rebuilt` check.

### Open

* Nothing of the specification's targets or the locked limits is open.
* Every path into or out of a macro is timed on the macros' typical-only
  views, and their power is what Liberty and the specification state, so those
  timing, power and drop figures are estimates (the signoff command's notes).
* The deck ran on 41 of the die's 204 windows in `signoff-5` (the signoff
  command's draw). Twelve further draws on the same database (`drc-1`,
  `signoff run --only drc --seed 2` to `13`) found no judged marker and
  brought the windows checked to 176 (`flow/drc_windows.py` counts them);
  28 windows were never checked.

### Noticed and left alone

* In `signoff-5` the routed wires read 9.7 ps worse than global routing at the
  register file's read path, more than the flow's 5 ps setup margin, which the
  first three runs had set on differences of -2.2 to +1.1 ps. The ECO stage's
  own margin (3 ps) is the backstop; the path ended at +14.6 ps after the
  stage's reroute (`doc/physical.rst`, Margins).
* The clock trunk carries a double-spacing rule but is not held to M6 and M7
  as the plan asks: OpenROAD sets layer ranges for all clock nets together
  (`doc/physical.rst`, Clock tree).
* The timing models keep only the latest clock-to-output time of an output,
  so output hold at the top reads up to 184.0 ps too good at `dec_valid`
  (SS). `make views` prints the largest and `doc/integration.rst` gives the
  integrator the margin of each output.
* Of `signoff-5`'s mutant draw, one survivor cannot be reached from the
  ports (`sample_ram.v:26`) and one changes only power (`eq_lane.v:407`);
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

It checks the model and its vectors and the lane-count guard, and then runs
two parts side by side: the testbench with its mutants and coverage under
`signoff` (4.3 minutes, 3 of them the 50 mutant runs) and the flow through
placement with its checks and the early sign-off run. On clean clones with an
empty HOME, `make ci` took 17.3 minutes at commit `8611003`, while a whole
run shared the machine, 12.9 minutes at `1bca78b`, and 13.6 minutes at
`50c967d` during the synthesis and placement of a whole run; in sequence the
steps took 25 to 30. What costs most is global placement
(8.8 minutes) and synthesis (6.3 minutes while the testbench runs beside it,
3 alone), and neither can be left out, since CI must place the design.

`make signoff` rebuilds the design from synthesis to the GDS (59 minutes at
8 threads in `signoff-5`, of which detailed routing took 19 and the ECO
stage's reroute 22), builds the hand-off views, runs every check of the
`signoff` command in both modes and at every corner (16 to 18 minutes at 8
cores), writes the run's figures to `runs/signoff.csv`, and then runs the own
checks on the final database (`make own-final`). Other targets: `make synth`,
`make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds`,
`make handoff`, `make update-views`, `make own-checks`, `make views`,
`make layout-image`.
