# Orsay-EQ

Orsay-EQ is the QAM timing-recovery and adaptive-equalizer block of a DOCSIS 3.1
cable modem SoC. One instance equalizes eight time-interleaved SC-QAM channels
(Annex A or B, 64- or 256-QAM) in one pipeline at 1.0 GHz: a polyphase
resampler driven by a Mueller-Muller timing loop, equalizer lanes with 24 T/2
feedforward and 24 decision-feedback taps per channel and a delayed LMS
update, a slicer with stop-and-go acquisition and an MSE monitor, and an
AHB-Lite register interface on its own clock. Each part is implemented flat in
ASAP7 as one level with eight SRAM macros.

There are two parts:

* `orsay_eq`, the product, with three lanes (62.5 Msym/s, eight Annex A
  channels), in a die of 164.322 x 110.970 um. It builds from its own tree,
  `release/1.2/` (`make -C release/1.2 TARGET` after `make release-link`),
  whose RTL holds the per-channel adaptation freeze (`FREEZE` at 0x01C).
* `orsay_eq_l2`, a lower-cost part with two lanes (41.7 Msym/s, seven Annex B
  channels), a `fakeregfile_128x64` and two `fakeram7_64x28` banks per lane,
  in a die of 155.358 x 105.030 um. The head's RTL, testbench, constraints and
  flow build it; the same RTL also elaborates at three and four lanes.

Both follow `doc/specification.rst` and `doc/interface.rst`. Software tells
the parts apart by `CONFIG` (bits 7:0 give the lane count, bit 16 says whether
FREEZE is there).

Release 1.6 is a new layout of each part with a new adaptation arithmetic:
the LMS update and the timing loop's filter round ties to even, and every
channel leaks its coefficients towards their initial values (FF taps every
2^MU_FF passes, DFE taps every 2^(MU_FB-4), none above MU 12). With release
1.5's arithmetic a clean channel that had locked restarted acquisition about
every 8.5 million symbols, because its FF and DFE taps drifted along a
direction that the error does not see.

![Layout of orsay_eq_l2, release 1.6](runs/layout-l2.png)

The final GDS of `orsay_eq_l2` in release 1.6 (`make layout-image`, the
database of run `signoff-16`): standard-cell rows in grey, the macros in orange
(the two lane stacks back to back in the middle of the north edge, the
resampler's two history macros at the west edge), the M5 grid straps in green
and the M9 supply straps in blue.

![Layout of orsay_eq, release 1.6](runs/layout.png)

The product's final GDS in release 1.6 (`make -C release/1.2 layout-image`,
the database of run `signoff-15`), in the same colours.

## Targets and results

### Release 1.6: `orsay_eq`

Every figure comes from run `signoff-15` (`runs/signoff-15.rst`) unless the
row names another run. It was made in a clean checkout of commit `da21100`
with the development build's stages and views copied in and found up to date
by content; `make signoff` in `release/1.2/` there ran every check of the
product. The product is **signed off**: `SIGNOFF PASS orsay_eq: 28 passed`.

| target (the specification's)            | limit                 | measured                          | run |
|-----------------------------------------|-----------------------|-----------------------------------|-----|
| core_clk setup at SS, func and shift    | slack at least 0      | +18.6 ps (shift +764.8 ps)        | `signoff-15` |
| hold at FF, both modes                  | slack at least 0      | +5.0 ps                           | `signoff-15` |
| throughput, eight-channel workload      | at least 55.6 Msym/s  | 60.85 Msym/s                      | `signoff-15`, bench run `workload` |
| lone-channel issue interval             | at most 64 cycles (4 slots of 16) | 64 cycles             | `signoff-15`, bench run `lone` |
| bit-exact against the model             | every run, RTL and gate simulation | 12 of 12 runs; gate simulation 24 of 24 | `signoff-15` |
| clean channel stays locked              | no restart, no drift  | 10 of 10 clean and noisy streams of both modes, 50 million symbols each: no restart after lock, feedback energy about 2e-6 (clean), FF ripple 0.2 to 0.3 dB, no trend | `long-1` (`make long-run`, model) |
| clean channel holds its sampling instant | no walk, no restart  | 64-symbol mean within 0.018 samples over 3,000 symbols (model; the bench holds the RTL to 0.04), 256-symbol mean within 0.021 samples over 150,000 (model) | `signoff-15`, bench run `registers,steady`; `make model-check` |
| acquisition on clean channels           | no slower than release 1.5 | lock at symbol 160 to 1,358 (median 452) at 256-QAM, 160 to 960 (median 270) at 64-QAM; release 1.5: 160 to 2,027 (458), 160 to 981 (270) | `long-1` (72 channels) |
| cost of the leakage                     | none                  | mse +10 to +12% at 37 dB SNR, +2% at 28 dB, +5 to +8% with micro-reflections | `long-1` (`bias`) |
| final netlist against the RTL           | proved                | pass, 7 of 7 (2 of 8,192 next states on random cycles) | `signoff-15` |
| decision latency                        | at most 12 cycles     | 9 cycles                         | `signoff-15` (`make latency`) |
| clock insertion delay / skew at SS (own)| 350 ps / 80 ps        | 309.1 ps / 56.9 ps                | `signoff-15` (`make clock-tree`, extracted) |
| clock slew at TT                        | 60 ps                 | 35.8 ps                           | `signoff-15` |
| scan_en in shift, against its 4 ns budget | slack at least 0    | met (timed in the shift mode at SS, TT and FF) | `signoff-15` |
| SLVT share                              | at most 28%           | 11.1% of 65,130 cells             | `signoff-15` (`make vt-mix`) |
| outline (locked goal)                   | die 18,230 to 18,240 um² | 18,235 um², 164.322 x 110.970 um | `signoff-15` |
| cells at synthesis                      | at most 96,000        | 59,951                            | `signoff-15` |
| static IR drop                          | 2%                    | 1.06% (VSS; VDD 0.86%, estimate)  | `signoff-15` |
| DRC, routing, LVS                       | no marker beyond a stock block's | 0 judged DRC markers in 41 of 204 windows; routing and LVS clean | `signoff-15` |
| mutants caught, all / control           | 85% of 30 / 70% of 20 | 90.0% / 95.0%                     | `signoff-15` |
| line and branch coverage                | 90% / 90%             | 99.7% / 99.2%                     | `signoff-15` |
| scan chains shift at 100 MHz            | every chain           | 9 of 9                            | `signoff-15` (`make scan-shift`) |
| no control output unknown after reset   | every output          | pass on the final netlist         | `signoff-15` (`make xprop`) |
| hand-off views against flat timing      | within 2 ps (own)     | 25 of 25 items at SS and FF in both modes, output hold within 1.19 ps | `signoff-15` (`make views`) |
| power on the workload                   | none                  | 51.8 mW at SS, 37.1 mW in macros (estimate) | `signoff-15` |

### Release 1.6: `orsay_eq_l2`

Every figure comes from run `signoff-16` (`runs/signoff-16.rst`) unless the
row names another run. It was made in a clean checkout of commit `da21100`
with the development build's stages copied in and found up to date by
content; the sign-off half of `make signoff` for this part
(`make signoff-release`) ran there. The verdict was `SIGNOFF PASS orsay_eq_l2: 28 passed`.

| target (the specification's)            | limit                 | measured                          | run |
|-----------------------------------------|-----------------------|-----------------------------------|-----|
| core_clk setup at SS, func and shift    | slack at least 0      | +21.6 ps (shift +738.6 ps)        | `signoff-16` |
| hold at FF, both modes                  | slack at least 0      | +6.6 ps                           | `signoff-16` |
| throughput, eight-channel workload      | at least 37.53 Msym/s (locked) | 41.18 Msym/s             | `signoff-16`, bench run `workload` |
| lone-channel issue interval             | at most 72 cycles (3 slots of 24) | 72 cycles             | `signoff-16`, bench run `lone,constant,clamp` |
| bit-exact against the model             | every run, RTL and gate simulation | 12 of 12 runs; gate simulation 24 of 24 | `signoff-16` |
| clean channel stays locked, holds its instant, acquisition | as for the product | same model, same figures; bench run `registers,steady` passes | `long-1`; `signoff-16` |
| final netlist against the RTL           | proved                | pass, 7 of 7                      | `signoff-16` |
| decision latency                        | at most 12 cycles     | 9 cycles                          | `signoff-16` (`make latency`) |
| clock insertion delay / skew at SS (own)| 350 ps / 80 ps        | 280.3 ps / 35.5 ps                | `signoff-16` (`make clock-tree`, extracted) |
| clock slew at TT                        | 60 ps                 | 28.6 ps                           | `signoff-16` |
| scan_en in shift, against its 4 ns budget | slack at least 0    | met (timed in the shift mode at SS, TT and FF) | `signoff-16` |
| SLVT share                              | at most 28%           | 9.3% of 57,311 cells              | `signoff-16` (`make vt-mix`) |
| outline                                 | 54%, 3:2, fixed at the derivative's freeze | core 151.038 x 100.710 um, die 155.358 x 105.030 um, 55.05% at the floorplan | `signoff-16` (`make outline`) |
| cells at synthesis                      | at most 98,000 (locked) | 53,424                          | `signoff-16` |
| static IR drop per rail                 | 2%                    | 1.04% VDD, 1.03% VSS (estimate: the 2.4 mW of each `fakeregfile_128x64` is assumed) | `signoff-16` |
| DRC, routing, LVS                       | no marker beyond a stock block's | 0 judged DRC markers in 36 of 176 windows; routing and LVS clean | `signoff-16` |
| mutants caught, all / control           | 85% of 30 / 70% of 20 | 93.3% / 80.0%                     | `signoff-16` |
| line and branch coverage                | 90% / 90%             | 100% / 99.7%                      | `signoff-16` |
| scan chains shift at 100 MHz            | every chain           | 9 of 9                            | `signoff-16` (`make scan-shift`) |
| no control output unknown after reset   | every output          | pass on the final netlist         | `signoff-16` (`make xprop`) |
| hand-off views against flat timing      | within 2 ps (own)     | 25 of 25 items at SS and FF in both modes, output hold within 1.35 ps | `signoff-16` (`make views`) |
| power on the workload                   | none                  | 48.5 mW at SS, 36.2 mW in macros (estimate) | `signoff-16` |

### Earlier releases

Release 1.5 was signed off for both parts: the product in `signoff-14`
(commit `82428b1`), `orsay_eq_l2` in `signoff-13` (commit `047f9c9`); its
tables and closed items are in the README at commit `3fd0a02`. The tables of
releases up to 1.4 are in the README at commit `b170095`, and `runs/` keeps
every record. Release 1.4 (`orsay_eq_l2`, candidate `8c196bc`, run
`signoff-11`) was not signed off. Release 1.3 (commit `e271ea0`, run
`signoff-9`, SIGNOFF PASS at `orsay_eq_freeze`) was release 1.2 with the
adaptation freeze made in metal. Release 1.2 (commit `2585b3f`, run
`signoff-7`, SIGNOFF PASS) and release 1.1 (commit `16f0526`, run
`signoff-5`, SIGNOFF PASS) were the product's earlier layouts; release 1.0
(commit `3fe5aad`, run `signoff-4`) was not signed off. Release 1.3's
patches, ECO scripts and sign-off configuration stay in
`release/1.2/eco/freeze/` and `release/1.2/signoff/orsay_eq_freeze.toml`,
outside the build and CI. The product's RTL holds the freeze, so they no
longer apply; they run at commit `b170095`, where `make -C release/1.2
signoff` built release 1.2 and then release 1.3.

## Status

Release 1.6 is signed off for both parts.

* `orsay_eq` (the product): `SIGNOFF PASS orsay_eq: 28 passed` in
  `signoff-15` (clean checkout of `da21100`). Own checks 7 of 7 (latency 9
  cycles, SLVT 11.1%, outline, clock 309.1 and 56.9 ps, nine chains shift,
  no control output unknown after reset, views 25 of 25).
* `orsay_eq_l2`: `SIGNOFF PASS orsay_eq_l2: 28 passed` in `signoff-16` (clean
  checkout of `da21100`). Own checks 7 of 7 (latency 9 cycles, SLVT 9.3%,
  outline, clock 280.3 and 35.5 ps, nine chains shift, no control output
  unknown after reset, views 25 of 25).

The figures of both parts in this file come from `signoff-15` and
`signoff-16` at `da21100`, and those of the model from `long-1` at
`018b572`. The commits after `da21100` add run records, documents, this file
and a seventh channel to the `leak` test case (`24a8aa4`), which the sign-off
runs' benches did not have; CI ran it.

### Closed

* A clean channel that has locked stays locked. The specification, the
  model, the vectors and the RTL of both trees (every lane count) round ties
  to even in the LMS update and in both loop-filter shifts, and leak each
  coefficient one LSB towards its initial value at a rate that follows its
  step size (`doc/specification.rst`, Coefficient leakage, which derives the
  rates and quotes their cost). The change had its own design review (DR-30
  to DR-34 in `doc/design_review.rst`): its first form, a leak every 64
  passes, stopped echo channels from locking at large MU, cost about 60% of
  mse at 37 dB and left the pass counter undefined, and the rule was changed
  for all three. Tests: `make long-run` (outside CI, about five minutes; it
  fails on release 1.5's arithmetic at `a3ede20`, 10 of 10 streams, and
  passes now), the new `leak` case and bench run in both trees and at three
  lanes (`+test=burst,leak`), whose model check finds every corner of the
  rule, and the constant test's own reference. Decision latency (9 cycles),
  the lone-channel intervals (64 and 72 cycles) and the rates are unchanged.
  Both parts were laid out again from synthesis (`runs/signoff-15.rst`,
  `runs/signoff-16.rst`).
* The integration notes give the shipped layouts' figures (clock tree,
  stall paths, drop, views against flat timing) from `signoff-15` and
  `signoff-16`, and say that the committed views carry the scan enable's
  arcs.
* The one new survivor of `signoff-15`'s mutant check (bit 8 of a channel's
  pass counter, which only matters after an MSE restart and 256 more passes)
  is killed by channel 7 of the `leak` case, seen with the mutation made by
  hand in both trees.
* CI passed in a clean clone with an empty HOME at `018b572` (16.3 minutes,
  beside both parts' flows), and again at `ef098cd` (13.6 minutes, alone),
  which has the seventh `leak` channel; the commit after it changes this file
  only.

### Open

* Every path into or out of a macro is timed on the macros' typical-only
  views, and their power is what Liberty and the specification state, so
  those timing, power and drop figures are estimates; the 2.4 mW of each
  `fakeregfile_128x64` is itself assumed.
* DRC on the release 1.6 layouts was judged only in the windows of the
  signoff command's own draws; no further seeds were drawn.
* The leakage costs mse where a channel needs its coefficients away from
  their initial values: up to 12% at 37 dB SNR in the model, 2% near the
  SNR at which 256-QAM starts to make errors. The leak rates were chosen
  among eight pairs tried on the 50-million-symbol runs (`runs/long-1.rst`);
  rates between them were not tried.

### Noticed and left alone

* Pin positions along each edge moved with the new netlists (the flow places
  them per netlist within their edge regions), so the chip takes the new
  abstracts; the outlines, edges and supply pins are unchanged.
* The product's hold margin at FF is +5.0 ps in `signoff-15`, and the flow's
  own reading after its ECO was +3.9 ps.
* The two-lane part's flow has no leaf regrouping; its tree met 28.6 ps.
* No bench run reaches pass 4096, where the 12-bit pass counter wraps, and an
  FF tap at MU_FF 13 would first leak in pass 8192, which only the model
  check runs.
* The shift mode also times the functional paths at the 10 ns period, and
  `scan_en` reaches its pins in about 3 ns, so its budget leaves about 3 ns.
* With RESTART_THR 4800, one of 72 clean 64-QAM streams with a -2 degree
  carrier neither locked nor restarted within 100,000 symbols on release
  1.5's model; with the recommended 2400 it locked. It was not run again.
* The head's three-lane part is run only through the design and bench checks;
  the bench has not been run at four lanes.
* The history banks' read select (`read_bank`) has no reset; the four-state
  run passes, since no output depends on it before the first read.

## Using it

The project needs the installed `signoff` command (the sign-off, which only
counts with its verdict `SIGNOFF PASS`), OpenROAD-flow-scripts with the ASAP7
platform, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, and gcc for `make long-run`.

The test command, which CI runs, is

    make ci

It checks both trees' models and vectors (with the 150,000-symbol clean
channel) and the lane-count guard, and then runs side by side: the two-lane
part's bench with mutants and coverage, the product's bench with mutants in
its own tree, the product's early sign-off run on its synthesized netlist, and
the two-lane part's flow through placement with its checks and its early run.
A clean clone with an empty HOME took 13.6 minutes at `ef098cd` with nothing
else running. What costs
most is the two-lane part's global placement and the mutant runs.

`make long-run` (outside CI, about five minutes, gcc) checks the model's
arithmetic in C against the model and then runs clean and noisy channels of
both modes for 50 million symbols each, an acquisition sweep and the
leakage's cost (`model/README.rst`).

`make signoff` builds and signs off both parts. The two-lane part is rebuilt
from synthesis to the GDS (the ECO stage and detailed routing take about 20
minutes each at 8 threads), the signoff command runs every check in both
modes and at every corner, the figures go to `runs/signoff.csv`, and the own
checks run on the final database (`make own-final`). Beside it,
`make release-signoff` runs `make signoff` inside `release/1.2/` for the
product. Write the views first (`make update-views`, `make -C release/1.2
update-views`): the `rebuilt` check compares them with the committed ones.
Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make eco`, `make final`, `make gds`, `make handoff`, `make own-checks`,
`make views`, `make layout-image`, `make unit` (the unit benches), and any
target of the product's tree as `make -C release/1.2 TARGET` after
`make release-link`.
