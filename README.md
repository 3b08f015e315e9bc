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

Release 1.5 is a new layout of each part with three repairs: the timing
loop's filter rounds its shifts (with floor shifts a clean channel's sampling
instant walked off its taps until the channel restarted), the AHB slave holds
the address and direction that the core sees from the request's rise to the
next request (a request dropped by a fabric reset could be performed with the
next access's fields), and the shift mode times `scan_en` against its budget.

![Layout of orsay_eq_l2, release 1.5](runs/layout-l2.png)

The final GDS of `orsay_eq_l2` in release 1.5 (`make layout-image`, the
database of run `signoff-13`): standard-cell rows in grey, the macros in orange
(the two lane stacks back to back in the middle of the north edge, the
resampler's two history macros at the west edge), the M5 grid straps in green
and the M9 supply straps in blue.

![Layout of orsay_eq, release 1.5](runs/layout.png)

The product's final GDS in release 1.5 (`make -C release/1.2 layout-image`,
the database of run `signoff-14`), in the same colours.

## Targets and results

### Release 1.5: `orsay_eq`

Every figure comes from run `signoff-14` (`runs/signoff-14.rst`) unless the
row names another run. It was made in a clean checkout of commit `82428b1`
with the development build's stages and views copied in and found up to date
by content; `make signoff` in `release/1.2/` there ran every check of the
product. It is the product's layout of release 1.5 with the clock tree
stage's leaf regrouping, laid out again from synthesis. The product is
**signed off**: `SIGNOFF PASS orsay_eq: 28 passed`.

| target (the specification's)            | limit                 | measured                          | run |
|-----------------------------------------|-----------------------|-----------------------------------|-----|
| core_clk setup at SS, func and shift    | slack at least 0      | +28.8 ps (shift +765.0 ps)        | `signoff-14` |
| hold at FF, both modes                  | slack at least 0      | +3.9 ps                           | `signoff-14` |
| throughput, eight-channel workload      | at least 55.6 Msym/s  | 60.85 Msym/s                      | `signoff-14`, bench run `workload` |
| lone-channel issue interval             | at most 64 cycles (4 slots of 16) | 64 cycles             | `signoff-14`, bench run `lone` |
| bit-exact against the model             | every run, RTL and gate simulation | 12 of 12 runs; gate simulation 24 of 24 | `signoff-14` |
| clean channel holds its sampling instant | no walk, no restart  | 64-symbol mean within 0.04 samples over 3,000 symbols (RTL), 256-symbol mean within 0.0563 samples over 150,000 (model), no restart | `signoff-14`, bench run `registers,steady`; `make model-check` |
| dropped request after a fabric reset    | performed as issued or not at all | pass at hclk 1.0 and 1.25 ns, refused and self-rewriting accesses | `signoff-14`, bench run `fabric_reset,dropped_read` |
| final netlist against the RTL           | proved                | pass, 7 of 7 (2 of 24,852 points on random cycles) | `signoff-14` |
| decision latency                        | at most 12 cycles     | 9 cycles                         | `signoff-14` (`make latency`) |
| clock insertion delay / skew at SS (own)| 350 ps / 80 ps        | 314.2 ps / 64.9 ps                | `signoff-14` (`make clock-tree`, extracted) |
| clock slew at TT                        | 60 ps                 | 34.1 ps, no clock pin over 60 ps | `signoff-14` |
| scan_en in shift, against its 4 ns budget | slack at least 0    | met (timed in the shift mode at SS, TT and FF) | `signoff-14` |
| SLVT share                              | at most 28%           | 11.7% of 64,209 cells                        | `signoff-14` (`make vt-mix`) |
| outline (locked goal)                   | die 18,230 to 18,240 um² | 18,235 um², 164.322 x 110.970 um | `signoff-14` |
| cells at synthesis                      | at most 96,000        | 59,071                            | `signoff-14` |
| static IR drop                          | 2%                    | 0.97% (worse rail)                | `signoff-14` |
| DRC, routing, LVS                       | no marker beyond a stock block's | 0 judged DRC markers in the draw's windows; routing and LVS clean | `signoff-14` |
| mutants caught, all / control           | 85% of 30 / 70% of 20 | 93.3% / 95.0%                     | `signoff-14` |
| line and branch coverage                | 90% / 90%             | 99.7% / 99.3%                     | `signoff-14` |
| scan chains shift at 100 MHz            | every chain           | 9 of 9                        | `signoff-14` (`make scan-shift`) |
| no control output unknown after reset   | every output          | pass on the final netlist                       | `signoff-14` (`make xprop`) |
| hand-off views against flat timing      | within 2 ps (own)     | 25 of 25 items at SS and FF in both modes, each input arc within 2 ps, output hold within 1.18 ps                       | `signoff-14` (`make views`) |
| power on the workload                   | none                  | 51.8 mW at SS, 37.1 mW in macros (estimate) | `signoff-14` |

### Release 1.5: `orsay_eq_l2`

Every figure comes from run `signoff-13` (`runs/signoff-13.rst`) unless the
row names another run. It was made in a clean checkout of commit `047f9c9`
with the development build's stages copied in and found up to date by
content; the sign-off half of `make signoff` for this part
(`make signoff-release`) ran there. The verdict was `SIGNOFF PASS orsay_eq_l2: 29 passed`.

| target (the specification's)            | limit                 | measured                          | run |
|-----------------------------------------|-----------------------|-----------------------------------|-----|
| core_clk setup at SS, func and shift    | slack at least 0      | +4.7 ps (lane 1's history word; shift +750.8 ps)                         | `signoff-13` |
| hold at FF, both modes                  | slack at least 0      | +6.5 ps                          | `signoff-13` |
| throughput, eight-channel workload      | at least 37.53 Msym/s (locked) | 41.18 Msym/s                 | `signoff-13`, bench run `workload` |
| lone-channel issue interval             | at most 72 cycles (3 slots of 24) | 72 cycles              | `signoff-13`, bench run `lone,constant,clamp` |
| bit-exact against the model             | every run, RTL and gate simulation | 12 of 12 runs; gate simulation 24 of 24 (synthesized and final netlists)          | `signoff-13` |
| clean channel holds its sampling instant | no walk, no restart  | as for the product (same model and tests), bench run `registers,steady` passes | `signoff-13`; `make model-check` |
| dropped request after a fabric reset    | performed as issued or not at all | pass at hclk 1.0 and 1.25 ns | `signoff-13`, bench run `fabric_reset,dropped_read` |
| readback of every tap                   | all 48 taps of each channel | 384 of 384 against the model | `signoff-13`, bench run `workload` |
| final netlist against the RTL           | proved                | pass, 7 of 7: 62 of 62 outputs, 7,129 of 7,131 next states proved, the other 2 on 64 random runs of 20,000 cycles                           | `signoff-13` |
| decision latency                        | at most 12 cycles     | 9 cycles                           | `signoff-13` (`make latency`) |
| clock insertion delay / skew at SS (own)| 350 ps / 80 ps        | 308.0 ps / 55.5 ps                          | `signoff-13` (`make clock-tree`, extracted) |
| clock slew at TT                        | 60 ps                 | 39.5 ps                          | `signoff-13` |
| scan_en in shift, against its 4 ns budget | slack at least 0    | met (timed in the shift mode at SS, TT and FF)                        | `signoff-13` |
| SLVT share                              | at most 28%           | 9.6% of 56,669 cells                          | `signoff-13` (`make vt-mix`) |
| outline                                 | 54%, 3:2, fixed at the derivative's freeze | core 151.038 x 100.710 um, die 155.358 x 105.030 um, 54.14% at the floorplan | `signoff-13` (`make outline`) |
| cells at synthesis                      | at most 98,000 (locked) | 52,415                       | `signoff-13` |
| static IR drop per rail                 | 2%                    | 1.04% VDD, 1.03% VSS (estimate: the 2.4 mW of each `fakeregfile_128x64` is assumed) | `signoff-13` |
| DRC, routing, LVS                       | no marker beyond a stock block's | 0 judged DRC markers in the draw's 36 windows; routing and LVS clean            | `signoff-13` |
| mutants caught, all / control           | 85% of 30 / 70% of 20 | 93.3% / 80.0%                           | `signoff-13` |
| line and branch coverage                | 90% / 90%             | 100% / 99.7%                           | `signoff-13`, and CI |
| scan chains shift at 100 MHz            | every chain           | 9 of 9                          | `signoff-13` (`make scan-shift`) |
| no control output unknown after reset   | every output          | pass on the final netlist                         | `signoff-13` (`make xprop`) |
| hand-off views against flat timing      | within 2 ps (own)     | 25 of 25 items at SS and FF in both modes, each input arc within 2 ps, output hold within 1.61 ps                         | `signoff-13` (`make views`) |
| power on the workload                   | none                  | 48.6 mW at SS, 36.2 mW in macros (estimate)                         | `signoff-13` |

### Earlier releases

Their tables and closed items are in the README at commit `b170095`, and
`runs/` keeps their records. Release 1.4 (`orsay_eq_l2`, candidate
`8c196bc`, run `signoff-11`) was not signed off: the `rtl` check paired none
of the registers that synthesis had merged crosswise between the lanes.
Release 1.3 (commit `e271ea0`, run `signoff-9`, SIGNOFF PASS at
`orsay_eq_freeze`) was release 1.2 with the adaptation freeze made in metal.
Release 1.2 (commit `2585b3f`, run `signoff-7`, SIGNOFF PASS) and release 1.1
(commit `16f0526`, run `signoff-5`, SIGNOFF PASS) were the product's earlier
layouts; release 1.0 (commit `3fe5aad`, run `signoff-4`) was not signed off.
Release 1.3's patches, ECO scripts and sign-off configuration stay in
`release/1.2/eco/freeze/` and `release/1.2/signoff/orsay_eq_freeze.toml`,
outside the build and CI. The product's RTL now holds the freeze, so they no
longer apply; they run at commit `b170095`, where `make -C release/1.2
signoff` built release 1.2 and then release 1.3.

## Status

Release 1.5 is signed off for both parts.

* `orsay_eq` (the product): `SIGNOFF PASS orsay_eq: 28 passed` in
  `signoff-14` (clean checkout of `82428b1`). The product's clock tree stage
  regroups leaf nets whose farthest register lies over 30 um from its buffer,
  which brought the clock slew at TT from 79.2 ps (`signoff-12`, the only
  failed item there) to 34.1 ps. The own checks passed, 7 of 7 (latency 9
  cycles, SLVT 11.7%, outline, clock 314.2 and 64.9 ps, nine chains shift,
  no control output unknown after reset, views 25 of 25).
* `orsay_eq_l2`: `SIGNOFF PASS orsay_eq_l2: 29 passed` in `signoff-13` (clean
  checkout of `047f9c9`, the part laid out again after `signoff-12` found
  `scan_en`'s port wired straight to the scan-out gates). Own checks 7 of 7
  (latency 9 cycles, SLVT 9.6%, outline, clock 308.0 and 55.5 ps, nine chains
  shift, no control output unknown after reset, views 25 of 25).

The figures of the product in this file come from `signoff-14` at `82428b1`,
those of `orsay_eq_l2` from `signoff-13` at `047f9c9`; the commits after them
add run records, documents and this file. The two-lane part's tree has not
changed since `047f9c9` but for documents.

### Closed

* The timing loop's filter rounds its shifts in the specification, the model,
  the vectors and the RTL of both trees (every lane count), with the same
  pipeline depth. A clean 256-QAM channel with the reset settings now holds
  its sampling instant (256-symbol mean within 0.0563 samples over 150,000
  symbols in the model; it walked -4.23 samples by symbol 100,000 and
  restarted at symbol 120,203 before). Tests: the `steady` case in both
  benches and the long clean channel in `make model-check`, both seen to fail
  on the old RTL and model (`runs/signoff-12.rst`).
* The AHB slave loads the address and direction that the core sees when it
  raises the request, and holds them to the next request, in both trees. The
  bench test `dropped_read` runs the fabric-reset sequence at `hclk` periods
  of 1 and 1.25 core periods with the next access refused (halfword, and
  misaligned) and rewriting CHAN_EN's own value with channels running; it
  fails on the old RTL and passes now. The crossing reasons and the
  constraint comment say what holds.
* `scan_en` is timed in the shift mode against its 4 ns budget (met in both
  parts), the timing models carry its arcs, the own views check compares
  both modes and each input's arcs, and the flow comment is corrected.
* The product's tree holds FREEZE in its sources and is laid out once; the
  two-lane part's later lanes share the earlier lane's `kick` stages, so the
  `rtl` check pairs every register (7 of 7 in `signoff-12` and `signoff-13`), and its row is
  gone from `signoff/pending`.
* The product's clock slew at TT: its clock tree stage moves a leaf buffer
  that the tree builder left far from its registers to their centre, and
  splits loads spread wider than 30 um between buffers at the same depth
  (`doc/physical.rst`, Clock tree); 17 buffers moved and 2 added, slew 34.1 ps
  in `signoff-14` (79.2 ps in `signoff-12`).
* The scan-out gates of the two-lane part take `scan_en` behind its port
  buffer (`signoff-12` failed `port_buffers` there once the shift mode timed
  the port); the part was laid out again from the scan stitch and passed in
  `signoff-13`.
* CI runs both trees' model checks, both benches with mutants (coverage on
  the head), the product's early run and the two-lane flow through
  placement; a clean clone with an empty HOME passed in 26.8 minutes at
  `82428b1`, beside a sign-off run. The content stamps of the product's tree and its freeze bench
  are gone, since the tree is no longer frozen.
* Documents: the interface gives the derived bus figures (first OKAY by the
  31st `hclk` edge after `core_rst_n`, at most 12 wait states and 14 for the
  first access after a fabric reset, `cin_ready` low at most 8 cycles at the
  rate goal), the 64-QAM thresholds (640 and 2400, checked again on the
  repaired model: 240 clean streams all locked, the last at symbol 1,759), and
  the other corrections to registers, channel start, decision output, the
  lone channel and the freeze's settled bit. Review rows DR-27 to DR-29.

### Open

* Every path into or out of a macro is timed on the macros' typical-only
  views, and their power is what Liberty and the specification state, so
  those timing, power and drop figures are estimates; the 2.4 mW of each
  `fakeregfile_128x64` is itself assumed.
* DRC on the release 1.5 layouts was judged only in the windows of the
  signoff command's own draws; no further seeds were drawn.

### Noticed and left alone

* The product's hold margin at FF is +3.9 ps in `signoff-14` (+5.1 ps in
  `signoff-12`); the flow's own reading after its ECO was +0.2 ps.
* The two-lane part's flow has no leaf regrouping; its tree met 39.5 ps in
  `signoff-13`, and it was not laid out again.

* The two-lane part's setup margin is a few picoseconds (lane 1's history
  word), well under the 13 ps that the flow's repair keeps; its ECO trades
  setup for hold there.
* The shift mode now also times the functional paths at the 10 ns period,
  and `scan_en` reaches its pins in about 3 ns (setup arc 2,978 ps at SS in
  the two-lane model), so its budget leaves about 3 ns.
* With rounding, the clean channel's instant still creeps slowly upward
  (+0.054 samples at 150,000 symbols); nothing was run past that.
* With RESTART_THR 4800, one of 72 clean 64-QAM streams with a -2 degree
  carrier neither locked nor restarted within 100,000 symbols; with the
  recommended 2400 it locked.
* The head's three-lane part is run only through the design and bench checks;
  the bench has not been run at four lanes.
* The history banks' read select (`read_bank`) has no reset; the four-state
  run passes, since no output depends on it before the first read.

## Using it

The project needs the installed `signoff` command (the sign-off, which only
counts with its verdict `SIGNOFF PASS`), OpenROAD-flow-scripts with the ASAP7
platform, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, and Python 3
with NumPy.

The test command, which CI runs, is

    make ci

It checks both trees' models and vectors (with the 150,000-symbol clean
channel) and the lane-count guard, and then runs side by side: the two-lane
part's bench with mutants and coverage, the product's bench with mutants in
its own tree, the product's early sign-off run on its synthesized netlist, and
the two-lane part's flow through placement with its checks and its early run.
A clean clone with an empty HOME took 26.8 minutes at `82428b1`, beside a
sign-off run (19.2 minutes alone at `eb83ad7`). What costs
most is the two-lane part's global placement and the mutant runs.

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
