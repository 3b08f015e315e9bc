# Orsay-EQ

Orsay-EQ is the QAM timing-recovery and adaptive-equalizer block of a DOCSIS 3.1
cable modem SoC. One instance equalizes eight time-interleaved SC-QAM channels
(Annex A or B, 64- or 256-QAM) in one pipeline at 1.0 GHz: a polyphase
resampler driven by a Mueller-Muller timing loop, three equalizer lanes with 24
T/2 feedforward and 24 decision-feedback taps per channel and a delayed LMS
update, a slicer with stop-and-go acquisition and an MSE monitor, and an
AHB-Lite register interface on its own clock. It is implemented flat in ASAP7
as one level, `orsay_eq`, with eight SRAM macros.

![Routed layout, M2 to M9](runs/layout.png)

The picture is the final GDS of run `signoff-2` (`make layout-image`, metal
layers M2 to M9).

## Status

The design is **not signed off**. `make signoff` has run from a clean checkout
twice (`runs/signoff-1.rst`, `runs/signoff-2.rst`). The last verdict was
SIGNOFF FAIL on three checks, static IR drop, DRC and setup slack, and each of
them is now a row in `signoff/pending`. All six own checks passed on the final
database of that run. The figures below come from `signoff-2`, whose flow files
are those of commit `69dfe6b`. The RTL has not changed since commit `958cd2d`,
so every run read the same RTL.

### RTL freeze

The RTL is frozen at commit `958cd2d`, the last change to `rtl/`. From here on
an RTL change needs a reason from a report, a review or a failing test, written
in its commit. The frozen netlist and the outline that 54% utilization gives it
at 3:2 (`flow/floorplan.tcl`, run `signoff-2`):

| figure                                   | value                               |
|------------------------------------------|-------------------------------------|
| cells at synthesis                       | 58,399 (53,670 without buffers and ties) |
| standard-cell area at synthesis          | 7,499.4 um² (8,119.0 um² with scan flops and ties, the floorplan's basis) |
| macros                                   | 8, 1,089.0 um²                      |
| core at 54% utilization, 3:2             | 160.002 x 106.650 um, 17,064 um²    |
| die, with 2.16 um margins                | 164.322 x 110.970 um, 18,235 um²    |

### Closed

* Specification, interface and review table (`doc/`), reference model and
  vectors (`model/`, `tests/cases/`).
* The whole RTL at full size (`rtl/`), with our own models of the three SRAM
  macros, and the self-checking top-level testbench (`tb/orsay_eq_tb.sv`),
  which passes bit-exactly in all eleven runs, on the RTL and in gate
  simulation of the synthesized and final netlists.
* Constraints for `func` and `shift` (`constraints/`), and the whole flow in
  `flow/`: synthesis, scan flop swap, floorplan, macro and pin placement, power
  grid, placement with port buffers, scan stitching by location (eight
  `core_clk` chains and one `hclk` chain), the clock tree with repair at SS and
  FF, global routing with repair, detailed routing, fill and GDS.
* The clock tree meets both of its limits, and the own checks pass on the final
  database: four-state run, decision latency, SLVT share, outline, clock tree,
  scan shift through every chain.

### Open

* Static IR drop: 2.39% on VDD and 2.44% on VSS (limit 2%), at the macros.
  The grid between M5 and M8 was changed after `signoff-1` (1.67%) to clear its
  DRC markers, and its 32 nm M7 straps make the stacks over the macros too few
  and too resistive.
* DRC: 14 `V7.M7.EN.1` markers where M7 straps of the grid end near the core's
  south edge (317 in `signoff-1`, all in the old grid's stacked vias). The
  signal wiring has none.
* Setup: -15.3 ps at SS on 9 endpoints, the lanes' tap-select paths into the
  filter multiplier (-1.9 ps in `signoff-1`). A scripted ECO on the routed
  database was tried and failed in detailed routing (`runs/eco-1.rst`), so the
  flow has no ECO stage. A duplicated select register in the lane would give
  this path margin; it is an RTL change, which the freeze allows with this
  report as its reason.
* The clock trunk carries a double-spacing rule, but OpenROAD has no layer
  range per net, so it is not held to M6 and M7 as the plan asks.
* The hand-off views (`make handoff`: GDS, LEF, Liberty at three corners,
  netlist, SPEF, constraints) are written but checked by nothing yet, and the
  timing models count the ports' `BUFx2` driving cell into every arc.

The design is flat, so the own script for flat timing across a hierarchy does
not apply.

## Targets and results

| target (the specification's)            | limit                 | measured                          | run |
|-----------------------------------------|-----------------------|-----------------------------------|-----|
| throughput, eight channels              | at least 55.6 Msym/s  | 60.83 Msym/s                      | `signoff-2`, run `workload` |
| lone-channel issue interval             | 48 to 64 cycles       | 64 cycles                         | `signoff-2`, run `lone` |
| bit-exact against the model             | every run             | 11 of 11 runs, also in gate simulation | `signoff-2` |
| mutants caught, all / control           | 85% of 30 / 70% of 20 | 93.3% / 90.0%                     | `signoff-2` |
| line and branch coverage                | 90% / 90%             | 99.7% / 99.2%                     | `signoff-2`, and CI |
| cells at synthesis                      | about 48,000          | 58,399 (53,670 without buffers)   | `signoff-2` (`synth-1`) |
| SLVT share                              | at most 28%           | 11.6% of 61,207 cells             | `signoff-2` (`make vt-mix`) |
| starting utilization, aspect            | 54%, 3:2              | 53.96%, 160.002 x 106.650 um core | `signoff-2` (`make outline`) |
| core_clk setup at SS (func)             | slack at least 0      | -15.3 ps, 9 endpoints (missed)    | `signoff-2` |
| hold at FF, every mode                  | slack at least 0      | +3.2 ps                           | `signoff-2` |
| shift mode setup at SS                  | slack at least 0      | +768.6 ps                         | `signoff-2` |
| clock insertion delay / skew            | 350 ps / 80 ps        | 294.5 ps / 48.6 ps at SS          | `signoff-2` (`make clock-tree`, extracted) |
| clock slew at TT                        | 60 ps                 | 32.4 ps                           | `signoff-2` |
| static IR drop per rail                 | 2%                    | 2.39% VDD, 2.44% VSS (missed)     | `signoff-2` |
| DRC, routing, LVS                       | no marker beyond a stock block's | 14 DRC markers in the grid (missed); routing and LVS clean | `signoff-2` |
| decision latency                        | at most 12 cycles     | 9 cycles                          | `signoff-2` (`make latency`) |
| scan chains shift at 100 MHz            | every chain           | 9 of 9                            | `signoff-2` (`make scan-shift`) |
| no control output unknown after reset   | every output          | pass on the final netlist         | `signoff-2` (`make xprop`) |
| power on the workload                   | none                  | 51.5 mW at SS, 37.1 mW in macros  | `signoff-2` |

## Using it

The project needs the installed `signoff` command (the sign-off, which only
counts with its verdict `SIGNOFF PASS`), OpenROAD-flow-scripts with the ASAP7
platform, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, and Python 3
with NumPy.

The test command, which CI runs, is

    make ci

It checks the model and its vectors, the lane-count guard, the testbench, its
mutants and coverage under `signoff`, and the flow through placement with its
checks and the early sign-off run.

`make signoff` rebuilds the design from synthesis to the GDS (about 75 minutes
at 6 threads), runs every check of the `signoff` command in both modes and at
every corner (about 25 minutes at 8 cores), writes the run's figures to
`runs/signoff.csv`, and then runs the own checks on the final database
(`make own-final`, about 8 minutes). Other targets: `make synth`, `make place`,
`make cts`, `make route`, `make final`, `make gds`, `make own-checks`,
`make handoff` (the views for chip integration, in `build/handoff`),
`make layout-image`.
