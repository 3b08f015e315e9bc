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

Release 1.8 is a new layout of each part with one change in the adaptation:
above MU_FF 10 the reference tap (FF tap 6) leaks twice as often as the other
FF taps, every 2^(MU_FF-1) passes, which is once in 1,024 update passes at
every step size from 11 to 15, as at the reset MU_FF of 10. With release 1.7 a
clean channel with an echo let its FF response and sampling instant walk at
MU_FF 11 and 12, by 2 to 6 symbols within tens to hundreds of millions of
symbols, and where they moved earlier the echo left its DFE tap and a burst of
about 2,000 wrong decisions followed. Most FF gradients of such a channel fall
in the rounding's dead zone at a shift of 11, so the FF leak alone had held the
delay of the FF response against the sampling instant, a direction that the
error does not see. The arithmetic at MU_FF 10 and below is unchanged.

![Layout of orsay_eq_l2, release 1.8](runs/layout-l2.png)

The final GDS of `orsay_eq_l2` in release 1.8 (`make layout-image`, the
database of run `signoff-20`): standard-cell rows in grey, the macros in orange
(the two lane stacks back to back in the middle of the north edge, the
resampler's two history macros at the west edge), the M5 grid straps in green
and the M9 supply straps in blue.

![Layout of orsay_eq, release 1.8](runs/layout.png)

The product's final GDS in release 1.8 (`make -C release/1.2 layout-image`,
the database of run `signoff-21`), in the same colours.

## Targets and results

### Release 1.8: `orsay_eq`

Every figure comes from run `signoff-21` (`runs/signoff-21.rst`) unless the
row names another run. It was made in a clean checkout of commit `3013ecd`
with the development build's stages and views copied in and found up to date
by content; `make signoff` in `release/1.2/` there ran every check of the
product. The product is **signed off**: `SIGNOFF PASS orsay_eq: 28 passed`. The first layout of release 1.8 had failed the electrical check in `signoff-19` (`runs/signoff-19.rst`), and the ECO repaired it.

| target (the specification's)            | limit                 | measured                          | run |
|-----------------------------------------|-----------------------|-----------------------------------|-----|
| core_clk setup at SS, func and shift    | slack at least 0      | +17.4 ps (shift +761.4 ps)        | `signoff-21` |
| hold at FF, both modes                  | slack at least 0      | +4.8 ps                           | `signoff-21` |
| throughput, eight-channel workload      | at least 55.6 Msym/s  | 60.85 Msym/s                      | `signoff-21`, bench run `workload` |
| lone-channel issue interval             | at most 64 cycles (4 slots of 16) | 64 cycles             | `signoff-21`, bench run `lone` |
| bit-exact against the model             | every run, RTL and gate simulation | 12 of 12 runs; gate simulation 24 of 24 | `signoff-21` |
| a locked channel stays locked, at the reset step sizes | no restart, no drift | 10 of 10 clean and noisy streams of both modes, 50 million symbols each: no restart after lock, no trend | `long-1`, `long-3` (`make long-run`, model) |
| a clean channel with an echo holds, MU_FF 11 to 15 | no wrong decision, echo in its DFE tap, no trend | 27 streams of 1 billion symbols (MU_FF 11 to 15 with MU_FB 11, and MU_FB = MU_FF 12 to 15): FF centre within 0.02 tap of tap 6, instant within 0.06 symbol, echo kept, no restart after lock; 25 pass, 2 fail (2 and 4 wrong decisions just after lock at MU_FB 14 and 15) | `long-3` (`echoes`, model) |
| a clean channel with an echo holds, MU_FF 8 and 9 | as above | fails: FF response and instant walk late by 1.7 to 5.5 symbols; the interface gives MU_FF 10 to 15 as usable | `long-3` (`echoes`, model) |
| a locked channel stays locked, at step sizes 12 to 15 | no restart, no trend | 154 streams of 200 million symbols (clean, noisy at sigma 2 to 5 and with an echo, both modes): no restart after lock; 153 pass, 1 fails (64-QAM at sigma 5, MU 15/11: feedback energy 4.2e-3 at one checkpoint against 2e-3, as in release 1.7) | `long-3` (`steps`, model) |
| clean channel holds its sampling instant | no walk, no restart  | 64-symbol mean within 0.018 samples over 3,000 symbols (model; the bench holds the RTL to 0.04), 256-symbol mean within 0.021 samples over 150,000 (model) | `signoff-21`, bench run `registers,steady`; `make model-check` |
| acquisition                             | no slower than release 1.7 | clean channels at the reset gains unchanged (256-QAM median 452, 64-QAM 270 symbols); first lock above MU 12 unchanged (160 to 1,840, median 320); with the echo at MU_FF 11 to 15 first lock at 1,396 to 33,628 symbols | `long-3` (`sweep`, `steps`, `echoes`) |
| cost of the leakage                     | none                  | mse +10 to +12% at 37 dB SNR, +2% at 28 dB, +5 to +8% with micro-reflections at the reset gains; +3.6% at MU 13/13 and +1.3% at 15/15 (37 dB); at 43 dB after 100 million symbols MU_FF 12 and 15 end 16% and 9% above release 1.7 | `long-1`, `long-3` (`bias`) |
| final netlist against the RTL           | proved                | pass, 7 of 7                      | `signoff-21` |
| decision latency                        | at most 12 cycles     | 9 cycles                          | `signoff-21` (`make latency`) |
| clock insertion delay / skew at SS (own)| 350 ps / 80 ps        | 309.6 ps / 57.9 ps                | `signoff-21` (`make clock-tree`, extracted) |
| clock slew at TT                        | 60 ps                 | 55.1 ps                           | `signoff-21` |
| scan_en in shift, against its 4 ns budget | slack at least 0    | met (timed in the shift mode at SS, TT and FF) | `signoff-21` |
| SLVT share                              | at most 28%           | 11.0% of 65,402 cells             | `signoff-21` (`make vt-mix`) |
| outline (locked goal)                   | die 18,230 to 18,240 um² | 18,235 um², 164.322 x 110.970 um | `signoff-21` |
| cells at synthesis                      | at most 96,000        | 60,475                            | `signoff-21` |
| static IR drop                          | 2%                    | 0.96% (VSS; VDD 0.86%, estimate)  | `signoff-21` |
| DRC, routing, LVS                       | no marker beyond a stock block's | 0 judged DRC markers in 41 of 204 windows; routing and LVS clean | `signoff-21` |
| mutants caught, all / control           | 85% of 30 / 70% of 20 | 90.0% / 95.0%                     | `signoff-21` |
| line and branch coverage                | 90% / 90%             | 99.7% / 99.2%                     | `signoff-21` |
| scan chains shift at 100 MHz            | every chain           | 9 of 9                            | `signoff-21` (`make scan-shift`) |
| no control output unknown after reset   | every output          | pass on the final netlist         | `signoff-21` (`make xprop`) |
| hand-off views against flat timing      | within 2 ps (own)     | 25 of 25 items at SS and FF in both modes, output hold within 1.12 ps | `signoff-21` (`make views`) |
| power on the workload                   | none                  | 51.9 mW at SS, 37.2 mW in macros (estimate) | `signoff-21` |

### Release 1.8: `orsay_eq_l2`

Every figure comes from run `signoff-20` (`runs/signoff-20.rst`) unless the
row names another run. It was made in a clean checkout of commit `27eb6ce`
with the development build's stages copied in and found up to date by
content; the sign-off half of `make signoff` for this part
(`make signoff-release`) ran there. The verdict was `SIGNOFF PASS orsay_eq_l2: 28 passed`.

| target (the specification's)            | limit                 | measured                          | run |
|-----------------------------------------|-----------------------|-----------------------------------|-----|
| core_clk setup at SS, func and shift    | slack at least 0      | +8.4 ps (shift +765.9 ps)         | `signoff-20` |
| hold at FF, both modes                  | slack at least 0      | +6.1 ps                           | `signoff-20` |
| throughput, eight-channel workload      | at least 37.53 Msym/s (locked) | 41.18 Msym/s             | `signoff-20`, bench run `workload` |
| lone-channel issue interval             | at most 72 cycles (3 slots of 24) | 72 cycles             | `signoff-20`, bench run `lone,constant,clamp` |
| bit-exact against the model             | every run, RTL and gate simulation | 12 of 12 runs; gate simulation 24 of 24 | `signoff-20` |
| locked channels, instant, acquisition   | as for the product    | same model, same figures; bench run `registers,steady` passes | `long-1`, `long-3`; `signoff-20` |
| final netlist against the RTL           | proved                | pass, 7 of 7                      | `signoff-20` |
| decision latency                        | at most 12 cycles     | 9 cycles                          | `signoff-20` (`make latency`) |
| clock insertion delay / skew at SS (own)| 350 ps / 80 ps        | 309.2 ps / 51.8 ps                | `signoff-20` (`make clock-tree`, extracted) |
| clock slew at TT                        | 60 ps                 | 35.0 ps                           | `signoff-20` |
| scan_en in shift, against its 4 ns budget | slack at least 0    | met (timed in the shift mode at SS, TT and FF) | `signoff-20` |
| SLVT share                              | at most 28%           | 11.6% of 58,687 cells             | `signoff-20` (`make vt-mix`) |
| outline                                 | 54%, 3:2, fixed at the derivative's freeze | core 151.038 x 100.710 um, die 155.358 x 105.030 um | `signoff-20` (`make outline`) |
| cells at synthesis                      | at most 98,000 (locked) | 54,410                          | `signoff-20` |
| static IR drop per rail                 | 2%                    | 1.04% VDD, 1.03% VSS (estimate: the 2.4 mW of each `fakeregfile_128x64` is assumed) | `signoff-20` |
| DRC, routing, LVS                       | no marker beyond a stock block's | 0 judged DRC markers in 36 of 176 windows; routing and LVS clean | `signoff-20` |
| mutants caught, all / control           | 85% of 30 / 70% of 20 | 93.3% / 75.0%                     | `signoff-20` |
| line and branch coverage                | 90% / 90%             | 100% / 99.7%                      | `signoff-20` |
| scan chains shift at 100 MHz            | every chain           | 9 of 9                            | `signoff-20` (`make scan-shift`) |
| no control output unknown after reset   | every output          | pass on the final netlist         | `signoff-20` (`make xprop`) |
| hand-off views against flat timing      | within 2 ps (own)     | 25 of 25 items at SS and FF in both modes, output hold within 1.09 ps | `signoff-20` (`make views`) |
| power on the workload                   | none                  | 48.9 mW at SS, 36.2 mW in macros (estimate) | `signoff-20` |

### Earlier releases

Release 1.7 was signed off for both parts at `3b0c47c` (the product in
`signoff-17`, `orsay_eq_l2` in `signoff-18`); its tables and closed items are
in the README at commit `6ed0180`. Release 1.6 was signed off for both parts at `da21100` (the product in
`signoff-15`, `orsay_eq_l2` in `signoff-16`); its tables and closed items
are in the README at commit `b283688`. Release 1.5 was signed off for both parts: the product in `signoff-14`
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

Release 1.8 is signed off for both parts.

* `orsay_eq` (the product): `SIGNOFF PASS orsay_eq: 28 passed` in `signoff-21` (clean
  checkout of `3013ecd`). Own checks 7 of 7 (latency 9 cycles, SLVT 11.0%,
  outline, clock 309.6 and 57.9 ps, nine chains shift, no control output
  unknown after reset, views 25 of 25).
* `orsay_eq_l2`: `SIGNOFF PASS orsay_eq_l2: 28 passed` in `signoff-20` (clean
  checkout of `27eb6ce`). Own checks 7 of 7 (latency 9 cycles, SLVT 11.6%,
  outline, clock 309.2 and 51.8 ps, nine chains shift, no control output
  unknown after reset, views 25 of 25).

A clean channel with an echo now holds at MU_FF 11 to 15 over 1 billion
symbols, but the model's long runs still miss streams (see Open): two echo
streams make a few wrong decisions just after lock at MU_FB 14 and 15, MU_FF 8
and 9 walk, and one noisy `steps` stream passes a feedback energy limit at
one checkpoint. The figures of both parts in this file come from
`signoff-21` at `3013ecd` and `signoff-20` at `27eb6ce` (the same RTL and the
same two-lane layout; `3013ecd` adds the product's slew repair), and those of
the model from `long-1` at `018b572` and `long-3` at `89af247` and
`27eb6ce`. The commits after `3013ecd` add run records, documents, the
equalizer unit bench's fix and this file.

### Closed

* The walk of a clean channel with an echo at MU_FF 11 and 12 is mended in the
  specification, the model, the vectors and the RTL of both trees (every lane
  count): above MU_FF 10 the reference tap leaks every 2^(MU_FF-1) passes
  (`doc/specification.rst`, Coefficient leakage). `make long-run` runs
  `echoes` (outside CI, about 75 minutes at 6 jobs): 35 clean streams of the
  specification's echo of 0.08 at 10 symbols, 1 billion symbols each. On
  release 1.7's rule the stream at MU 11/11 with seed 1 loses its echo and
  makes 2,034 wrong decisions within 100 million symbols, and the check fails
  on it. On release 1.8 every stream at MU_FF 11 to 15 keeps the echo in its
  DFE tap, its FF centre within 0.02 tap and its instant within 0.06 symbol,
  with no restart after lock (`runs/long-3.rst`). The change had its own
  design review (DR-41 to DR-46 in `doc/design_review.rst`). Its first form,
  a leak every 1,024 passes at every MU_FF above 10, held the reference tap at
  16384 on noisy channels and cost up to 7.6% at MU 13/13 and 37 dB, and the
  final rule costs 3.6%. Tests: the `leak` case and bench in both trees and at
  three lanes see the reference tap leak alone (channel 0 at MU_FF 11, pass
  1024), and the model check fails when the reference tap leaks with the other
  FF taps; the equalizer unit bench drives the new flag and fails on a lane
  that ignores it. The decision latency (9 cycles), the lone-channel
  intervals (64 and 72 cycles) and the rates are unchanged. Both parts were
  laid out again from synthesis and signed off (`signoff-21`, `signoff-20`).
* The product's first release 1.8 layout failed the electrical check
  (`signoff-19`: two `INVx1` drivers of the pass word from lane 1 to lane 2 at
  330 ps against 320 ps). Its ECO stage now repairs slew on the routed
  database before timing (`runs/signoff-19.rst`).
* The specification says where a shift of 11 holds an echo and where it does
  not, the interface gives the usable step sizes as found, and `make long-run`
  builds its C program atomically, so that its parts can run side by side.
* The equalizer unit bench's history-access check read the channel of the
  lane's pass with a blocking assignment from another process at the same
  edge, so Icarus failed 16 of its 18 four-lane runs while Verilator passed;
  it now uses a non-blocking assignment (108 runs, Verilator and Icarus at 2, 3 and 4 lanes, 0 failed; it is not part of CI).
* CI passed in a clean clone with an empty HOME at `3013ecd` (22.3 minutes,
  beside the product's sign-off run and the model's `steps`) and again at
  `38aea97` (22.6 minutes, alone); the commits after it change this file only.

### Open

* At MU_FB 14 and 15 a clean channel with the echo passes LOCK_THR before its
  slow DFE has cancelled the echo and can make a few wrong decisions just
  after lock: `echoes` fails 14/14-a (2) and 15/15-c (4), none after symbol
  10 million (DR-44). Release 1.7 does the same; the interface states it.
* At MU_FF 8 and 9 such a channel locks late and then lets its FF response
  and sampling instant walk late by 1.7 to 5.5 symbols; `echoes` fails 8/11
  and 9/11 (DR-45). A reference leak twice as fast halved the walk but did not
  stop it. The interface now gives MU_FF 10 to 15 and MU_FB 8 to 15 as the
  usable step sizes.
* One of the 154 `steps` streams fails (`runs/long-3.rst`): 64-QAM at sigma
  5 with MU_FF 15 and MU_FB 11, whose feedback energy peaks at 4.2e-3 at one
  checkpoint against the limit of 2e-3, with flat halves (release 1.7 failed
  it at 2.9e-3). The four other streams that release 1.7 failed now pass;
  256-QAM at sigma 5 and 15/11 peaks at 1.94e-3, just under the limit.
* With an echo of 0.08 at 10 symbols, a channel at MU_FB 14 or 15 takes
  hundreds of thousands to millions of symbols to lock, so `bias` still
  fails on its rows `echo-b` 10/14 (without leak) and 10/15, which stay in
  as listed misses.
* Above MU_FF 10 the reference tap's faster leak costs mse on very clean
  channels: at 43 dB after 100 million symbols MU_FF 12 and 15 end 16% and 9%
  above release 1.7 and above the reset gains' mse. The leakage's cost at the
  reset gains is unchanged: up to 12% at 37 dB, 2% near the SNR at which
  256-QAM starts to make errors.
* The limits of `echoes` were set after the first form's runs had been seen,
  and those of `steps` are release 1.7's, set with its results in view.
* Every path into or out of a macro is timed on the macros' typical-only
  views, and their power is what Liberty and the specification state, so
  those timing, power and drop figures are estimates; the 2.4 mW of each
  `fakeregfile_128x64` is itself assumed.
* DRC on the release 1.8 layouts was judged only in the windows of the
  signoff command's own draws; no further seeds were drawn.

### Noticed and left alone

* Pin positions along each edge moved with the new netlists (the flow places
  them per netlist within their edge regions), so the chip takes the new
  abstracts; the outlines, edges and supply pins are unchanged.
* No bench run reaches pass 4096, so the bench cannot tell the 15-bit pass
  counter from a 12-bit one, and an FF tap at MU_FF 12 to 15 first leaks in
  pass 4096 to 32768, which only the model check runs.
* The leak case's channel 0 now runs at MU_FF 11, so the FF taps' leak at
  MU_FF 7 (passes 128 and 384) is no longer in the case; the other channels
  still leak their FF taps alone and from both sides of their initial value.
* A frozen symbol carries a zero error, so a held frozen pass and an
  updating frozen pass give the same result; the bench sees only that
  nothing moves and that the pass count goes on.
* The equalizer unit bench drives every 4-bit step code, also 12 to 14,
  which the scheduler never sends, and its vector passes never set the
  reference leak alone (its random passes do).
* The two-lane part's flow has no leaf regrouping, and its ECO does not
  repair slew as the product's now does; `signoff-20` found no slew fault.
* The shift mode also times the functional paths at the 10 ns period, and
  `scan_en` reaches its pins in about 3 ns, so its budget leaves about 3 ns.
* With RESTART_THR 4800, one of 72 clean 64-QAM streams with a -2 degree
  carrier neither locked nor restarted within 100,000 symbols on release
  1.5's model; with the recommended 2400 it locked. It was not run again.
* The head's three-lane part is run only through the design and bench checks;
  the bench has not been run at four lanes.
* The history banks' read select (`read_bank`) has no reset; the four-state
  run passes, since no output depends on it before the first read.
* A static carrier phase offset costs mse at MU_FF 15 with the faster
  reference leak in the model (DR-43, first form); the block's input is
  carrier-corrected.
* The product's clock slew at TT rose from 28.3 ps to 55.1 ps with its new
  clock tree, 4.9 ps under the 60 ps limit, at a register of lane 0's
  coefficient write word (`signoff-21`; `signoff-19` read 54.5 ps on the same
  tree).
* The product's draw of 30 mutants left three survivors (27 of 30, 90%), all
  in logic that earlier runs also left and that `doc/verification.rst` argues.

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
A clean clone with an empty HOME took 17.7 minutes at `3f1e08e` with nothing
else running, and 22.6 minutes at `38aea97`. What costs most is the two-lane part's global placement and
the mutant runs.

`make long-run` (outside CI, gcc, about 70 minutes on 14 cores) checks the
model's arithmetic in C against the model and then runs clean and noisy
channels of both modes for 50 million symbols each, an acquisition sweep, the
154 streams of every step size from 12 to 15 for 200 million symbols each,
the leakage's cost, and 35 clean channels with an echo for 1 billion symbols
each (`model/README.rst`). It runs every part and fails at the end if any part
failed; in release 1.8 `steps`, `bias` and `echoes` fail on listed misses (see
Open).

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
