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

![Layout of release 1.0](runs/layout.png)

The final GDS of run `signoff-4` (`make layout-image`): standard-cell rows in
grey, the macros in orange, the M5 grid straps in green and the M9 supply
straps in blue.

## Targets and results

Every figure comes from run `signoff-4` (`runs/signoff-4.rst`) unless the row
names another run. It was made in a clean checkout of commit `8611003`:
`make handoff` built the design and its views, the checkout was moved to
release 1.0 (commit `3fe5aad`, which adds those views and changes no flow
input), and `make signoff` then found every stage up to date and ran the
checks.

| target (the specification's)            | limit                 | measured                          | run |
|-----------------------------------------|-----------------------|-----------------------------------|-----|
| throughput, eight channels              | at least 55.6 Msym/s  | 60.83 Msym/s                      | `signoff-4`, bench run `workload` |
| lone-channel issue interval             | 48 to 64 cycles       | 64 cycles                         | `signoff-4`, bench run `lone` |
| bit-exact against the model             | every run             | 12 of 12 runs, also in gate simulation | `signoff-4` |
| mutants caught, all / control           | 85% of 30 / 70% of 20 | 96.7% / 95.0%                           | `signoff-4` |
| line and branch coverage                | 90% / 90%             | 99.7% / 99.3%                           | `signoff-4`, and CI |
| cells at synthesis                      | planned 58,399, at most 96,000 | 58,058                   | `signoff-4` |
| SLVT share                              | at most 28%           | 12.1% of 60,296 cells                            | `signoff-4` (`make vt-mix`) |
| starting utilization, aspect            | 54%, 3:2              | 54.02%, core 159.570 x 106.380 um (die goal missed, see Open) | `signoff-4` (`make outline`) |
| core_clk setup at SS, both modes        | slack at least 0      | +35.3 ps (shift +765.5 ps)                         | `signoff-4` |
| hold at FF, both modes                  | slack at least 0      | +6.2 ps                          | `signoff-4` |
| clock insertion delay / skew            | 350 ps / 80 ps        | 305.0 ps / 58.2 ps at SS                          | `signoff-4` (`make clock-tree`, extracted) |
| clock slew at TT                        | 60 ps                 | 40.0 ps                          | `signoff-4` |
| static IR drop per rail                 | 2%                    | 0.83% VDD, 0.93% VSS                            | `signoff-4` |
| DRC, routing, LVS                       | no marker beyond a stock block's | 0 judged DRC markers, routing and LVS clean | `signoff-4` |
| decision latency                        | at most 12 cycles     | 9 cycles                       | `signoff-4` (`make latency`) |
| scan chains shift at 100 MHz            | every chain           | 9 of 9                          | `signoff-4` (`make scan-shift`) |
| no control output unknown after reset   | every output          | pass on the final netlist                         | `signoff-4` (`make xprop`) |
| hand-off views against flat timing      | within 2 ps (own)     | 19 of 19 items at SS and FF                         | `signoff-4` (`make views`) |
| outline (locked goal)                   | die 18,230 to 18,240 um² | 18,143 um², 163.890 x 110.700 um (missed) | `signoff-4` |
| power on the workload                   | none                  | 51.5 mW at SS, 37.1 mW in macros                         | `signoff-4` |

## Status

Release 1.0 is commit `3fe5aad`, and its run is `signoff-4`. The block is
**not signed off**: the signoff command gave SIGNOFF FAIL on one item, the
locked outline goal (die area), with 28 checks passing, the rebuilt check of
the committed views among them, and all seven own checks passed on the final
database. Every timing, drop, DRC, LVS, bench, coverage and mutant figure
meets its limit. The one miss stands in `signoff/pending` with its figure
and cause. Its fix (`d46e3fb`, the core frozen at the size it had at the RTL
freeze) has landed, but no whole run has been made with it, so the next
`make signoff` must show it. The figures in this file come from `signoff-4`
unless a row names another run.

### Closed

* Specification, interface and review table (`doc/`), reference model and
  vectors (`model/`, `tests/cases/`), integration notes
  (`doc/integration.rst`).
* The whole RTL at full size (`rtl/`), with our own models of the three SRAM
  macros, and the self-checking top-level testbench (`tb/orsay_eq_tb.sv`),
  which passes bit-exactly in all twelve runs, on the RTL and in gate
  simulation of the synthesized and final netlists.
* Constraints for `func` and `shift` (`constraints/`), and the whole flow in
  `flow/`: synthesis, scan flop swap, floorplan, macro and pin placement,
  power grid, placement with port buffers, scan stitching by location (eight
  `core_clk` chains and one `hclk` chain), the clock tree with repair at SS
  and FF, global routing with repair, detailed routing, the ECO on the routed
  database, fill and GDS.
* Timing, drop and DRC closed at their causes (`runs/signoff-3.rst`): the
  lane's coefficient is chosen a stage earlier (setup -15.3 to +20.0 ps), the
  grid's M6 and M7 straps are wide (drop 2.44% to 1.05%), and the wide M7
  straps enclose their last via (14 DRC markers to none).
* The four-state run of the final netlist passes again: `signoff-3` found
  cin_ready, dec_valid and perr_valid unknown after reset, traced to lane 1's
  accumulator, which had no reset (`8611003` clears it).
* The review table's findings each have their test or run
  (`doc/design_review.rst`), and the surviving mutants have a better test or
  an argument (`doc/verification.rst`, Mutants).
* The hand-off views (`make handoff`): GDS, abstract LEF, netlists, SPEF,
  standalone SDC per mode and corner, and timing models at SS, TT and FF
  written one corner a session without the port's driving cell. The LEF and
  the models are committed in `views/` and compared with a fresh build by the
  signoff command's `rebuilt` check.

### Open

* The die is 18,143 um² (163.890 x 110.700 um) in `signoff-4`, where the
  locked limits hold the 164.322 x 110.970 um outline of the RTL freeze
  (18,230 to 18,240 um²). The floorplan still sized the core from the
  synthesized area at 54%, and the accumulator reset of `8611003` made the
  netlist 0.5% smaller. Fixed in `d46e3fb` (floorplan alone: 164.322 x
  110.970 um at 53.73%), not yet through a whole run.
* Release 1.0's views (`views/`) come from `signoff-4`'s database, with the
  core one row and eight sites smaller than the frozen outline. The next
  whole run, with the frozen core, will change them.

### Noticed and left alone

* The clock trunk carries a double-spacing rule but is not held to M6 and M7
  as the plan asks: OpenROAD sets layer ranges for all clock nets together
  (`doc/physical.rst`, Clock tree).
* The timing models keep only the latest clock-to-output time of an output,
  so output hold at the top reads up to 202.3 ps too good at `perr_valid`
  (SS). `make views` prints these figures and `doc/integration.rst` gives
  the integrator the margin.
* Of `signoff-4`'s mutant draw, one survivor cannot be reached from the
  ports (`sample_ram.v:26`) and one changes only power (`eq_lane.v:407`);
  `doc/verification.rst` (Mutants) gives the arguments.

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
run shared the machine, and 12.9 minutes at `1bca78b`; in sequence the steps
took 25 to 30. What costs most is global placement
(8.8 minutes) and synthesis (6.3 minutes while the testbench runs beside it,
3 alone), and neither can be left out, since CI must place the design.

`make signoff` rebuilds the design from synthesis to the GDS (about 70
minutes at 8 threads, of which detailed routing and the ECO stage's reroute
take about 24 each), builds the hand-off views, runs every check of the
`signoff` command in both modes and at every corner (about 18 minutes at 8
cores), writes the run's figures to `runs/signoff.csv`, and then runs the own
checks on the final database (`make own-final`). Other targets: `make synth`,
`make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds`,
`make handoff`, `make update-views`, `make own-checks`, `make views`,
`make layout-image`.
