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

Release 1.7 is a new layout of each part with a new adaptation rule at large
step sizes: a step size above 11 updates its taps with the step size 11 in
every 2^(MU-11)-th pass and holds them in the others, and every step size
leaks (FF taps every 2^MU_FF passes, DFE taps every 2^max(MU_FB-4,0)). With
release 1.6 the taps above MU 12 did not leak and rounded with a shift of MU,
and on noisy channels they drifted until the sampling instant had moved by up
to three symbols and channels restarted. Release 1.6 had made the LMS update
and the timing loop's filter round ties to even and let every channel leak its
coefficients, so that a clean channel stays locked at the reset step sizes.

![Layout of orsay_eq_l2, release 1.7](runs/layout-l2.png)

The final GDS of `orsay_eq_l2` in release 1.7 (`make layout-image`, the
database of run `signoff-18`): standard-cell rows in grey, the macros in orange
(the two lane stacks back to back in the middle of the north edge, the
resampler's two history macros at the west edge), the M5 grid straps in green
and the M9 supply straps in blue.

![Layout of orsay_eq, release 1.7](runs/layout.png)

The product's final GDS in release 1.7 (`make -C release/1.2 layout-image`,
the database of run `signoff-17`), in the same colours.

## Targets and results

### Release 1.7: `orsay_eq`

Every figure comes from run `signoff-17` (`runs/signoff-17.rst`) unless the
row names another run. It was made in a clean checkout of commit `3b0c47c`
with the development build's stages and views copied in and found up to date
by content; `make signoff` in `release/1.2/` there ran every check of the
product. The product is **signed off**: `SIGNOFF PASS orsay_eq: 28 passed`.

| target (the specification's)            | limit                 | measured                          | run |
|-----------------------------------------|-----------------------|-----------------------------------|-----|
| core_clk setup at SS, func and shift    | slack at least 0      | +18.0 ps (shift +772.4 ps)        | `signoff-17` |
| hold at FF, both modes                  | slack at least 0      | +6.3 ps                           | `signoff-17` |
| throughput, eight-channel workload      | at least 55.6 Msym/s  | 60.85 Msym/s                      | `signoff-17`, bench run `workload` |
| lone-channel issue interval             | at most 64 cycles (4 slots of 16) | 64 cycles             | `signoff-17`, bench run `lone` |
| bit-exact against the model             | every run, RTL and gate simulation | 12 of 12 runs; gate simulation 24 of 24 | `signoff-17` |
| a locked channel stays locked, at the reset step sizes | no restart, no drift | 10 of 10 clean and noisy streams of both modes, 50 million symbols each: no restart after lock, feedback energy about 2e-6 (clean), FF ripple 0.2 to 0.3 dB, no trend | `long-1`, `long-2` (`make long-run`, model) |
| a locked channel stays locked, at step sizes 12 to 15 | no restart, no trend | 154 streams of 200 million symbols (clean, noisy at sigma 2 to 5 and with an echo, both modes): no restart after lock; 149 pass, 5 fail (4 at sigma 5 just past a wander limit, 1 clean echo stream at MU 12/11 whose FF response drifts by 3 taps) | `long-2` (`steps`, model) |
| clean channel holds its sampling instant | no walk, no restart  | 64-symbol mean within 0.018 samples over 3,000 symbols (model; the bench holds the RTL to 0.04), 256-symbol mean within 0.021 samples over 150,000 (model) | `signoff-17`, bench run `registers,steady`; `make model-check` at `1617a1f` |
| acquisition                             | no slower than release 1.6 | clean channels unchanged: 160 to 1,358 (median 452) at 256-QAM, 160 to 960 (270) at 64-QAM; with an echo at MU_FB 13 median 45,813 symbols (release 1.6: 74,090), at MU_FB 14 seven of ten seeds lock (none) | `long-2` (`sweep`) |
| cost of the leakage                     | none                  | mse +10 to +12% at 37 dB SNR, +2% at 28 dB, +5 to +8% with micro-reflections; +4% at MU 13/13 and 37 dB | `long-1`, `long-2` (`bias`) |
| final netlist against the RTL           | proved                | pass, 7 of 7                      | `signoff-17` |
| decision latency                        | at most 12 cycles     | 9 cycles                          | `signoff-17` (`make latency`) |
| clock insertion delay / skew at SS (own)| 350 ps / 80 ps        | 307.1 ps / 56.0 ps                | `signoff-17` (`make clock-tree`, extracted) |
| clock slew at TT                        | 60 ps                 | 28.3 ps                           | `signoff-17` |
| scan_en in shift, against its 4 ns budget | slack at least 0    | met (timed in the shift mode at SS, TT and FF) | `signoff-17` |
| SLVT share                              | at most 28%           | 10.1% of 65,326 cells             | `signoff-17` (`make vt-mix`) |
| outline (locked goal)                   | die 18,230 to 18,240 um² | 18,235 um², 164.322 x 110.970 um | `signoff-17` |
| cells at synthesis                      | at most 96,000        | 60,143                            | `signoff-17` |
| static IR drop                          | 2%                    | 1.05% (VSS; VDD 0.86%, estimate)  | `signoff-17` |
| DRC, routing, LVS                       | no marker beyond a stock block's | 0 judged DRC markers in 41 of 204 windows; routing and LVS clean | `signoff-17` |
| mutants caught, all / control           | 85% of 30 / 70% of 20 | 93.3% / 95.0%                     | `signoff-17` |
| line and branch coverage                | 90% / 90%             | 99.7% / 99.2%                     | `signoff-17` |
| scan chains shift at 100 MHz            | every chain           | 9 of 9                            | `signoff-17` (`make scan-shift`) |
| no control output unknown after reset   | every output          | pass on the final netlist         | `signoff-17` (`make xprop`) |
| hand-off views against flat timing      | within 2 ps (own)     | 25 of 25 items at SS and FF in both modes, output hold within 1.15 ps | `signoff-17` (`make views`) |
| power on the workload                   | none                  | 51.8 mW at SS, 37.2 mW in macros (estimate) | `signoff-17` |

### Release 1.7: `orsay_eq_l2`

Every figure comes from run `signoff-18` (`runs/signoff-18.rst`) unless the
row names another run. It was made in a clean checkout of commit `3b0c47c`
with the development build's stages copied in and found up to date by
content; the sign-off half of `make signoff` for this part
(`make signoff-release`) ran there. The verdict was `SIGNOFF PASS orsay_eq_l2: 28 passed`.

| target (the specification's)            | limit                 | measured                          | run |
|-----------------------------------------|-----------------------|-----------------------------------|-----|
| core_clk setup at SS, func and shift    | slack at least 0      | +9.4 ps (shift +748.3 ps)         | `signoff-18` |
| hold at FF, both modes                  | slack at least 0      | +6.3 ps                           | `signoff-18` |
| throughput, eight-channel workload      | at least 37.53 Msym/s (locked) | 41.18 Msym/s             | `signoff-18`, bench run `workload` |
| lone-channel issue interval             | at most 72 cycles (3 slots of 24) | 72 cycles             | `signoff-18`, bench run `lone,constant,clamp` |
| bit-exact against the model             | every run, RTL and gate simulation | 12 of 12 runs; gate simulation 24 of 24 | `signoff-18` |
| locked channels, instant, acquisition   | as for the product    | same model, same figures; bench run `registers,steady` passes | `long-1`, `long-2`; `signoff-18` |
| final netlist against the RTL           | proved                | pass, 7 of 7                      | `signoff-18` |
| decision latency                        | at most 12 cycles     | 9 cycles                          | `signoff-18` (`make latency`) |
| clock insertion delay / skew at SS (own)| 350 ps / 80 ps        | 307.1 ps / 57.7 ps                | `signoff-18` (`make clock-tree`, extracted) |
| clock slew at TT                        | 60 ps                 | 27.4 ps                           | `signoff-18` |
| scan_en in shift, against its 4 ns budget | slack at least 0    | met (timed in the shift mode at SS, TT and FF) | `signoff-18` |
| SLVT share                              | at most 28%           | 9.3% of 58,617 cells              | `signoff-18` (`make vt-mix`) |
| outline                                 | 54%, 3:2, fixed at the derivative's freeze | core 151.038 x 100.710 um, die 155.358 x 105.030 um | `signoff-18` (`make outline`) |
| cells at synthesis                      | at most 98,000 (locked) | 54,283                          | `signoff-18` |
| static IR drop per rail                 | 2%                    | 1.04% VDD, 1.03% VSS (estimate: the 2.4 mW of each `fakeregfile_128x64` is assumed) | `signoff-18` |
| DRC, routing, LVS                       | no marker beyond a stock block's | 0 judged DRC markers in 36 of 176 windows; routing and LVS clean | `signoff-18` |
| mutants caught, all / control           | 85% of 30 / 70% of 20 | 93.3% / 75.0%                     | `signoff-18` |
| line and branch coverage                | 90% / 90%             | 100% / 99.7%                      | `signoff-18` |
| scan chains shift at 100 MHz            | every chain           | 9 of 9                            | `signoff-18` (`make scan-shift`) |
| no control output unknown after reset   | every output          | pass on the final netlist         | `signoff-18` (`make xprop`) |
| hand-off views against flat timing      | within 2 ps (own)     | 25 of 25 items at SS and FF in both modes, output hold within 1.19 ps | `signoff-18` (`make views`) |
| power on the workload                   | none                  | 48.8 mW at SS, 36.2 mW in macros (estimate) | `signoff-18` |

### Earlier releases

Release 1.6 was signed off for both parts at `da21100` (the product in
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

Release 1.7 is signed off for both parts.

* `orsay_eq` (the product): `SIGNOFF PASS orsay_eq: 28 passed` in
  `signoff-17` (clean checkout of `3b0c47c`). Own checks 7 of 7 (latency 9
  cycles, SLVT 10.1%, outline, clock 307.1 and 56.0 ps, nine chains shift,
  no control output unknown after reset, views 25 of 25).
* `orsay_eq_l2`: `SIGNOFF PASS orsay_eq_l2: 28 passed` in `signoff-18` (clean
  checkout of `3b0c47c`). Own checks 7 of 7 (latency 9 cycles, SLVT 9.3%,
  outline, clock 307.1 and 57.7 ps, nine chains shift, no control output
  unknown after reset, views 25 of 25).

The model's long runs still miss 5 of their 154 streams at step sizes 12 to
15 (see Open). The figures of both parts in this file come from `signoff-17`
and `signoff-18` at `3b0c47c`, and those of the model from `long-1` at
`018b572` and `long-2` at `1617a1f`. The commits after `3b0c47c` add run
records, documents and this file.

### Closed

* The drift of release 1.6 at step sizes 13 to 15 is mended where it was
  found. The specification, the model, the vectors and the RTL of both trees
  (every lane count) update a step size above 11 with the step size 11 in
  every 2^(MU-11)-th pass and hold its taps in the others, and let every
  step size leak; the pass counter has 15 bits (`doc/specification.rst`, LMS
  update and Coefficient leakage). `make long-run` runs `steps` (outside CI,
  about 25 minutes on 14 cores): 154 streams of 200 million symbols at MU 12
  to 15, clean, noisy and with an echo, in both modes. On release 1.6's
  arithmetic at `d9d751b` it fails 28 of the 81 streams that ended before it
  was stopped (DFE energy up to 0.8, instant moved by up to 3 symbols,
  restarts after lock); now no stream restarts after lock and 149 pass
  (`runs/long-2.rst`). The change had its own design review (DR-35 to DR-40
  in `doc/design_review.rst`): its first form, a shift of 12, left an echo's
  DFE tap in the rounding's dead zone so that the echo moved into the FF taps
  at MU_FB 12 to 15, and the shift is now at most 11. The reset step sizes
  keep their arithmetic. Tests: the `leak` case and bench run in both trees
  and at three lanes reach held and update passes at MU 12 to 15 and DFE
  leaks at MU_FB 12 to 15; the model check runs the FF leaks at MU_FF 12 to
  15 in the model alone and gives the model nine wrong rules; the constant
  test's own reference and the equalizer unit bench follow the rule.
  Decision latency (9 cycles), the lone-channel intervals (64 and 72 cycles)
  and the rates are unchanged. Both parts were laid out again from synthesis
  and signed off (`signoff-17`, `signoff-18`).
* The equalizer unit bench (`make unit`) had failed every run since release
  1.6, because its reference rounded ties up and it left the leak flags
  undriven; it now follows the specification and passes (54 runs at the
  root, 36 in the product's tree). It is not part of CI.
* CI passed in a clean clone with an empty HOME at `3f1e08e` (17.7
  minutes, alone); the commits after it change this file and a run
  record only.
* The specification and the interface state the step sizes above 11, the
  leak at every step size and the FF leaks at MU_FF 12 to 15 (first in pass
  4096, 8192, 16384 and 32768, which only the model check reaches).

### Open

* Five of the 154 `steps` streams fail (`runs/long-2.rst`), so a locked
  channel's coefficients are not yet shown to stay put at every step size.
  Four are noisy streams at sigma 5 with MU_FF 13 or 15 and MU_FB 11 that
  pass a wander limit at one checkpoint (instant 0.51 and 0.58 symbol,
  feedback energy 2.1e-3 and 2.9e-3). The fifth is a real drift: on an echo
  channel without noise at MU_FF 12 and MU_FB 11 the FF response and the
  sampling instant moved three taps and 2.3 symbols late between symbols 80
  and 160 million, with the mse unchanged, because the FF taps' rounding
  dead zone at a shift of 11 leaves the FF leak alone there. A shift of 10 for
  the FF taps held that stream but made the noisy ones wander more. Rounding
  with a deterministic dither, which has no dead zone, was proposed by the
  design review and not tried.
* Step sizes below 8 do not converge: in the model a 256-QAM channel at
  37 dB never locks with MU_FF or MU_FB at 6 or less and loses lock again at
  7. GAIN accepts them; the interface now states that 8 to 15 are the usable
  range (DR-39).
* With an echo of 0.08 at 10 symbols, a channel at MU_FB 14 or 15 takes
  hundreds of thousands to millions of symbols to lock (seven of ten seeds
  at MU_FB 14 and none at 15 within 400,000 symbols; release 1.6 locked none
  of them), so `make long-run`'s `bias` fails on its two rows `echo-b` 10/14
  (without leak) and 10/15. They stay in as listed misses.
* The rounding still has a dead zone at a shift of 11. The leak's penalty
  (2^-12 FF, 2^-8 DFE) holds where noise spreads the gradient; on a very
  clean channel a tap settles at a larger gradient than that, and the cost
  of the leak is larger than the derivation says there. The limits of
  `steps` were set with its results in view (`runs/long-2.rst`).
* Every path into or out of a macro is timed on the macros' typical-only
  views, and their power is what Liberty and the specification state, so
  those timing, power and drop figures are estimates; the 2.4 mW of each
  `fakeregfile_128x64` is itself assumed.
* DRC on the release 1.7 layouts was judged only in the windows of the
  signoff command's own draws; no further seeds were drawn.
* The leakage costs mse where a channel needs its coefficients away from
  their initial values: up to 12% at 37 dB SNR in the model, 2% near the
  SNR at which 256-QAM starts to make errors, 4% at MU 13/13 and 37 dB.

### Noticed and left alone

* Pin positions along each edge moved with the new netlists (the flow places
  them per netlist within their edge regions), so the chip takes the new
  abstracts; the outlines, edges and supply pins are unchanged.
* No bench run reaches pass 4096, so the bench cannot tell the 15-bit pass
  counter from a 12-bit one, and an FF tap at MU_FF 12 to 15 first leaks in
  pass 4096 to 32768, which only the model check runs.
* A frozen symbol carries a zero error, so a held frozen pass and an
  updating frozen pass give the same result; the bench sees only that
  nothing moves and that the pass count goes on.
* The equalizer unit bench drives every 4-bit step code, also 12 to 14,
  which the scheduler never sends.
* The two-lane part's flow has no leaf regrouping.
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
A clean clone with an empty HOME took 17.7 minutes at `3f1e08e` with nothing
else running. What costs
most is the two-lane part's global placement and the mutant runs.

`make long-run` (outside CI, gcc, about 30 minutes on 14 cores) checks the
model's arithmetic in C against the model and then runs clean and noisy
channels of both modes for 50 million symbols each, an acquisition sweep, the
154 streams of every step size from 12 to 15 for 200 million symbols each,
and the leakage's cost (`model/README.rst`). It runs every part and fails at
the end if any part failed; at `1617a1f` `steps` and `bias` fail on listed
misses (see Open).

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
