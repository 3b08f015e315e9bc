# Orsay-EQ

Orsay-EQ is the QAM timing-recovery and adaptive-equalizer block of a DOCSIS 3.1
cable modem SoC. One instance equalizes eight time-interleaved SC-QAM channels
(Annex A or B, 64- or 256-QAM) in one pipeline at 1.0 GHz: a polyphase
resampler driven by a Mueller-Muller timing loop, equalizer lanes with 24 T/2
feedforward and 24 decision-feedback taps per channel and a delayed LMS
update, a slicer with stop-and-go acquisition and an MSE monitor, and an
AHB-Lite register interface on its own clock. Each part is implemented flat in
ASAP7 as one level with eight SRAM macros.

There are two parts, built from one RTL:

* `orsay_eq`, the product, with three lanes (62.5 Msym/s, eight Annex A
  channels), in a die of 164.322 x 110.970 um. Release 1.2 is its layout, and
  release 1.3 adds a per-channel adaptation freeze (`FREEZE` at 0x01C), made
  in metal and vias on that layout with its spare cells and signed off as
  `orsay_eq_freeze`. Both build from their own tree in `release/1.2/`, kept as
  it was when they were signed off.
* `orsay_eq_l2`, a lower-cost part with two lanes (41.7 Msym/s, seven Annex B
  channels), a `fakeregfile_128x64` and two `fakeram7_64x28` banks per lane,
  FREEZE in its RTL, in a die of 155.358 x 105.030 um. Release 1.4 is its
  first. The head's RTL, testbench, constraints and flow build it.

Software tells the parts apart by `CONFIG` (bits 7:0 give the lane count,
bit 16 says whether FREEZE is there).

![Layout of orsay_eq_l2, release 1.4](runs/layout-l2.png)

The final GDS of `orsay_eq_l2` (`make layout-image`, the database of run
`signoff-11`): standard-cell rows in grey, the macros in orange (the two lane
stacks back to back in the middle of the north edge, the resampler's two
history macros at the west edge), the M5 grid straps in green and the M9
supply straps in blue.

![Layout of release 1.2](runs/layout.png)

The product's final GDS of run `signoff-7` (release 1.2), in the same colours.

![The release 1.3 patch](runs/patch-1.3.png)

Release 1.3's change on that layout (`make -C release/1.2
freeze-patch-image`, run `signoff-9`): the patch's wires in red, drawn wider
than they are, and the 160 spare cells that it uses in blue.

## Targets and results

### Release 1.4: `orsay_eq_l2`

Every figure comes from run `signoff-11` (`runs/signoff-11.rst`) unless the
row names another run. It was made in a clean checkout of commit `8c196bc`
with the development build's stages copied in and found up to date by
content; `make signoff` there ran every check on `orsay_eq_l2` and, beside
it, signed off releases 1.2 and 1.3 again from `release/1.2/`. That commit is
the release 1.4 candidate, and it is not signed off yet (see Status).

| target (the specification's)            | limit                 | measured                          | run |
|-----------------------------------------|-----------------------|-----------------------------------|-----|
| core_clk setup at SS, func and shift    | slack at least 0      | +12.4 ps (lane 0's history operand; shift +769.2 ps) | `signoff-11` |
| hold at FF, both modes                  | slack at least 0      | +6.9 ps (`core_rst_n` to the reset stretcher) | `signoff-11` |
| throughput, eight-channel workload      | at least 37.53 Msym/s (locked) | 41.17 Msym/s              | `signoff-11`, bench run `workload` |
| lone-channel issue interval             | at most 72 cycles (3 slots of 24) | 72 cycles             | `signoff-11`, bench run `lone` |
| bit-exact against the model             | every run, RTL and gate simulation | 12 of 12 runs; gate simulation 24 of 24 (synthesized and final netlists) | `signoff-11` |
| readback of every tap                   | all 48 taps of each channel | 384 of 384 against the model | `signoff-11`, bench run `workload` |
| final netlist against the RTL           | proved                | **fails**: 62 of 62 outputs proved equal, 398 of 7,093 registers' next states reported different after 18 merged registers found no partner (Status, Open) | `signoff-11` |
| decision latency                        | at most 12 cycles     | 9 cycles                          | `signoff-11` (`make latency`) |
| clock insertion delay / skew at SS (own)| 350 ps / 80 ps        | 300.6 ps / 50.5 ps                | `signoff-11` (`make clock-tree`, extracted) |
| clock slew at TT                        | 60 ps                 | 41.9 ps                           | `signoff-11` |
| SLVT share                              | at most 28%           | 8.7% of 56,505 cells              | `signoff-11` (`make vt-mix`) |
| outline                                 | 54%, 3:2, fixed at the derivative's freeze | 54.00%, core 151.038 x 100.710 um, die 155.358 x 105.030 um | `signoff-11` (`make outline`) |
| cells at synthesis                      | planned 52,271 (first plan about 49,000), at most 98,000 (locked) | 52,271 | `signoff-11`, `synth-2` |
| static IR drop per rail                 | 2%                    | 1.04% VDD, 1.03% VSS (estimate: the 2.4 mW of each `fakeregfile_128x64` is assumed) | `signoff-11` |
| layers                                  | signal M1 to M7, supplies M8 and M9 | signal wires on M2 to M7, M8 and M9 only the mesh | `signoff-11` (`routing`) |
| DRC, routing, LVS                       | no marker beyond a stock block's | 0 judged DRC markers in the draw's windows; routing and LVS clean | `signoff-11` |
| mutants caught, all / control           | 85% of 30 / 70% of 20 | 93.3% / 80.0%                     | `signoff-11` |
| line and branch coverage                | 90% / 90%             | 100% / 99.7%                      | `signoff-11`, and CI |
| scan chains shift at 100 MHz            | every chain           | 9 of 9                            | `signoff-11` (`make scan-shift`) |
| no control output unknown after reset   | every output          | pass on the final netlist         | `signoff-11` (`make xprop`) |
| hand-off views against flat timing      | within 2 ps (own)     | 21 of 21 items at SS and FF, output hold within 1.44 ps | `signoff-11` (`make views`) |
| spare cells                             | about 2%, every register near a group | 1,078 in 77 groups (2.06% of 52,271), every flop within 18.98 um | `l2-route-1` |
| power on the workload                   | none                  | 48.5 mW at SS, 36.2 mW in macros (estimate) | `signoff-11` |

### Release 1.3

The `make` targets named in this table and the next run in `release/1.2/`
(`make -C release/1.2 TARGET`).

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

## Status

Release 1.4 (`orsay_eq_l2`, the two-lane part) is **not signed off**. In a
clean checkout of `8c196bc`, the release 1.4 candidate, `make signoff` gave
`SIGNOFF FAIL orsay_eq_l2: 28 passed; failed: rtl` (run `signoff-11`). Every
target of the part is met (the table above), and every other check passed:
setup and hold in both modes at every corner, equivalence of the final
netlist with the synthesized one, gate simulation of both netlists, the
bench, mutants and coverage, routing, LVS, DRC in the draw's windows, the
grid, IR drop, clocks, electrical rules, constraints and the rebuilt views.
The `rtl` check proved all 62 outputs of the final netlist equal to the RTL,
but it found no partner for 18 RTL registers that synthesis merged into
registers of equal next state (lane 0's `kick[2]` into lane 1's `kick[1]`,
the timing loop's `valid_2` to `valid_8`, the resampler's `data_valid` and
some address and sign bits), and then reported 398 registers' next states and
6 macro inputs as different from the RTL. The product has merges of the same
kind, which the check handled there. Whether the check or the RTL's duplicate
registers is at fault is open (`signoff/pending`, Open). The own checks
passed on the final database, 7 of 7 (decision latency 9 cycles, SLVT 8.7%, outline 54.00%, clock 300.6 and 50.5 ps, nine chains shift, no control output unknown after reset, views within 1.44 ps of flat timing).

Releases 1.2 and 1.3 were signed off again beside it, built from
`release/1.2/`: `SIGNOFF PASS orsay_eq: 28 passed` and `SIGNOFF PASS
orsay_eq_freeze: 29 passed`, own checks 7 of 7 on both final databases, with
`runs/signoff.csv` unchanged (`signoff-11`). Run from inside that tree, the
signoff command finds no lock folder beside it and reports the lock check as
not applicable (a pass fewer than in `signoff-7` and `signoff-9`); the locked
`orsay_eq.limits.toml` is checked at the project's root by the derivative's
runs, and the release tree's copy is held to it by the content stamps. The
release 1.2 DEFs and the release 1.3 ECO DEFs built from `release/1.2/` equal
those of a clean rebuild of `3c25e3d` by SHA-256, 17 of 17 (`move-1`,
`make release-checksums`, checked again in `signoff-11`).

Release 1.3 is commit `e271ea0` (run `signoff-9`, SIGNOFF PASS at
`orsay_eq_freeze`, with `signoff-10` from scratch), release 1.2 is commit
`2585b3f` (run `signoff-7`), release 1.1 is commit `16f0526` (run
`signoff-5`). Their lines below are unchanged. Release 1.0 (commit `3fe5aad`,
run `signoff-4`) was not signed off.

The figures of release 1.4 in this file come from `signoff-11` at `8c196bc`;
the commits after it add the run's records and the README.

### Closed

* The two-lane part's RTL: every count, field and address that follows the
  pass or a lane's taps is sized from P and P/2, lanes 2 to 4 are accepted and
  any other count stops elaboration (`make lanes-check`), at two lanes each
  lane has a `fakeregfile_128x64` and two `fakeram7_64x28` banks, and
  `orsay_eq_l2` wraps `orsay_eq` with two lanes. FREEZE is in the head's RTL,
  model and testbench. The three-lane logic was proved equal to the previous
  head's by Yosys's equivalence commands.
* The specification and interface describe the part: lanes, pass, tap split,
  memories and word layouts, rate, the lone-channel interval derived from P
  and the decision loop (`ceil((P + LANES + 39) / P)` slots, 72 cycles), the
  latency, and how software tells the parts apart. The model takes no lane
  count, since no lane rounds or saturates its partial sum (read in the RTL).
* The testbench serves both lane counts from the design file's defines and
  `CONFIG`: rate goal, lone bound, a reset sweep over every slot offset,
  waits and time-outs follow P, and `workload` reads back all 48 taps of every
  channel. Both parts pass all 12 runs; on the derivative mutants 28 of 30 and
  16 of 20, coverage 100% of lines and 99.7% of branches, the six survivors
  argued in `doc/verification.rst`. Survivors of the first draw got new tests
  (a paced framer, resets at every slot offset with the pipeline running,
  OKAY on read-only writes, the integrators' clamps).
* The flow builds the part (`runs/synth-2.rst`, `runs/l2-route-1.rst`,
  `doc/physical.rst`, Two-lane part): 52,271 cells at synthesis, the outline
  frozen at 54.00% and 3:2, the lanes' macro stacks back to back with one M4
  track between stacked macros, the product's grid with macro grids over the
  128x64, 77 spare groups, clean routing, the ECO stage, fill, GDS and views
  (`views/l2/`: abstract, late and early models at SS, TT and FF, standalone
  constraints, spare list; the GDS, netlists and SPEF are built by
  `make handoff` and not committed).
* Releases 1.2 and 1.3 build from their own tree, `release/1.2/`, with the
  same DEFs as before the move, a CI step comparing the tree's content stamps
  (seen to fail on a changed input) and `make release-checksums` comparing the
  DEFs (seen to fail on a changed checksum) (`runs/move-1.rst`).
* CI runs the benches with mutants of releases 1.2 and 1.3, the derivative's
  bench with mutants and coverage, the derivative's flow through placement
  with its checks and early run, release 1.2's early run on its synthesized
  netlist and the stamp comparison. A clean clone with an empty HOME took
  19.6 minutes at `526ab44`, while the derivative's routing shared the machine
  (DR-25).
* Review rows DR-23 to DR-26 with their tests and runs
  (`doc/design_review.rst`).

Earlier releases closed what their lines below say; `doc/` and `runs/` keep
their records.

### Open

* Release 1.4 is not signed off: the `rtl` check of `orsay_eq_l2` fails as
  the Status says, and `signoff/pending` lists it (`orsay_eq_l2:rtl`). The
  check proved every output equal and handled merges of the same kind on the
  product, and gate simulation passes, but the cause is not settled, so the
  row is not marked as a fault of the command. An own sequential proof of the
  synthesized netlist against the RTL (Yosys and ABC) was begun and found no
  difference in 13 frames from reset, but reached no verdict within 25
  minutes and is not part of the project. The next step is to finish that
  proof or find the fault, and to decide whether the RTL should share the duplicated
  registers (lane 1's pass valid is lane 0's `kick[0]`, so its `kick` chain
  repeats lane 0's), which would also take the merges away, at the cost of a
  new synthesis and layout.
* Every path into or out of a macro is timed on the macros' typical-only
  views, and their power is what Liberty and the specification state, so
  those timing, power and drop figures are estimates (the signoff command's
  notes). The 2.4 mW of each `fakeregfile_128x64` is itself an assumption
  (the 64x64's 1.2 mW scaled by the bit count).
* DRC windows of `orsay_eq_l2`: the sign-off draw checked 36 of the die's
  windows, and seven further draws brought the windows checked to 138 of 176, all without a judged marker (`drc-4`); 38 windows were never checked.
* Four DRC windows of the release 1.2 die were never reached by any draw
  (`drc-2`).

### Noticed and left alone

* The derivative's setup margin at sign-off is +12.4 ps, on lane 0's history
  operand path, less than the 13 ps that the flow's repair keeps (a margin
  derived on the product). A later change near the lane macros has little
  room there.
* The flow's own drop analysis read 2.15% and 2.07% on the placed derivative
  with every macro charged as sign-off charges it; sign-off read 1.04% and
  1.03%. On the product the two differed by the same factor.
* The head's three-lane part (`orsay_eq` with FREEZE in the RTL) is run only
  through the design and bench checks (`signoff/orsay_eq_lanes3.toml`); the
  released product is signed off from `release/1.2/`. The bench has not been
  run at four lanes.
* The in-flight time of a lone channel and the slot at which the stall holds
  at two lanes come from a probe outside the bench (`doc/verification.rst`);
  the bench itself holds only the interval.
* The read-data select of the two history banks (`read_bank`) has no reset
  and is unknown until the first read; the four-state run passes, since no
  output depends on it before then.
* In `make signoff` the derivative and release 1.2 both record into
  `runs/signoff.csv` and may finish close together; the file was checked
  after `signoff-11` and held every level's rows.
* Run from inside `release/1.2/`, the signoff command reports the lock check
  as not applicable, so releases 1.2 and 1.3 now pass with 28 and 29 checks
  where `signoff-7` and `signoff-9` had 29 and 30.

### Closed in releases 1.1 to 1.3

The paths named here are those of the release tree, now under `release/1.2/`.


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

### Noticed in releases 1.1 to 1.3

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

### RTL freeze of the product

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

It compares the content stamps of `release/1.2/` with `release/1.2.sha256`,
checks the model and its vectors and the lane-count guard, and then runs side
by side: the derivative's bench with mutants and coverage, the benches with
mutants of release 1.2 and release 1.3 in their own tree, release 1.2's early
sign-off run on its synthesized netlist, and the derivative's flow through
placement with its checks and its early run. A clean clone with an empty
HOME took 19.6 minutes at `526ab44` (the derivative's routing ran beside it).
What costs most is the
derivative's global placement (about 11 minutes) and the three mutant runs.

`make signoff` builds and signs off all three levels. The derivative is
rebuilt from synthesis to the GDS (the ECO stage and detailed routing take
about 20 minutes each at 8 threads), its views are written (`make handoff`),
the signoff command runs every check in both modes and at every corner, the
figures go to `runs/signoff.csv`, and the own checks run on the final
database (`make own-final`). Beside it, `make release-signoff` runs
`make signoff` inside `release/1.2/`, which builds release 1.2, signs it off,
puts the release 1.3 patch on a copy of its database and signs that off
(`signoff-11`: 78 minutes for this half from built stages). Other targets:
`make synth`, `make place`, `make cts`, `make route`, `make eco`,
`make final`, `make gds`, `make handoff`, `make update-views`,
`make own-checks`, `make views`, `make layout-image`, `make unit` (the unit
benches), `make release-checksums`, and any target of the release tree as
`make -C release/1.2 TARGET` after `make release-link`.
