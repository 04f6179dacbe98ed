# Yerres-SGM

Yerres-SGM is the profiling engine of a track-inspection camera ASIC in IHP
SG13G2 at 115.2 MHz. Four identical matching partitions (`sgm_pair`), one per
stereo pair, run a 5x5 census transform, Hamming costs over 24 disparities,
left-to-right and top-to-bottom semi-global aggregation, winner selection with
a uniqueness check and sub-pixel refinement, and a laser-stripe picker that
keeps one disparity point per image row. The top level (`yerres_sgm`)
triangulates each point through a range table, rotates it into the rail
frame, fits each rail's profile to the design rail section, and streams
points, deviations and head-wear figures on a 32-bit AXI4-Stream. It is
configured over APB3 on its own clock, and March C- memory BIST covers all
twenty SRAM macros.

![yerres_sgm, release 1.4: four partitions on one pitch, then the top-logic region at the east end](doc/images/yerres_sgm_routed.png)

Release 1.4 is signed off by `signoff run` at both levels, and the
project's own checks pass on its layout, among them flat timing across the
hierarchy, where the partitions' clock arrival now meets the 0.15 ns of
the specification at both corners, and the kit's antenna deck on the
merged GDS with a diode counted only where it is joined at or below the
layer judged. Release 1.3's merged GDS had two gates inside SRAMs over the
deck's ratio. Release 1.4 changes only the layout flow: its antenna check
counts the wire inside each SRAM input and behind each partition input,
as the deck does, and `u_pair3` takes its clock through a return hop. The
RTL is that of release 1.3. Both levels were laid out by `make signoff`
from their sources to routed, filled GDS at full size, the top's GDS
merging the partition's own filled GDS (Release 1.4, below). The
partition's layout is shown in
[doc/images/sgm_pair_routed.png](doc/images/sgm_pair_routed.png).

## RTL freeze and outline

The RTL is frozen at the commit that adds this section. The outline follows
from the frozen netlist by the utilization targets, 54% in the partitions
and 52% in the top-logic region (`flow/floorplan.py`; the specification,
Physical plan, Outline at RTL freeze):

| Item | Size |
|---|---|
| Die | 7923.04 x 1103.76 um, 8.745 mm2, 7.18:1 |
| Partition (four) | 1635.36 x 1088.64 um, core 1625.76 x 1081.08 um |
| Top-logic region | 1161.12 x 1088.64 um |
| Channels | 40.32 um |

From here on an RTL change needs a reason from a report, a review finding or
a failing test. Release 1.3 changes the pixel input, the stripe picker, the
set manager, the BIST pin's synchronizer and the register file's reset
crossing, so that they follow the specification as it now stands (Pixel
input, Stripe picker, Chain interface, Frame sets and profile banks, Memory
BIST, Register file and access handshake); each change has a bench run that
fails on the RTL of release 1.2. The outline is still the one frozen at
0c5c51b.

## Targets and measured results

Measured figures after routing come from release 1.4 (run record
release-1.4); earlier releases' figures are in their run records. Figures before the clock tree use ideal
clocks and placement parasitics and are estimates. Runs are described in
[runs/README.rst](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup, every mode and corner | 8.680 ns, 5% OCV, 0.26 ns | `sgm_pair` +0.141 ns at slow; `yerres_sgm` +0.351 ns at slow (sign-off, partitions by their views); flat +0.141 ns at worst, inside a partition (release 1.4's first build: -0.010 ns from `scan_in[2]` into `u_pair3`) | release 1.4 |
| Hold, every corner | 0.05 ns uncertainty | `sgm_pair` +0.023 ns; `yerres_sgm` +0.077 ns (sign-off); +0.066 ns flat | release 1.4 |
| Clock arrival, partitions against the top | within 0.15 ns at every corner | -0.129 to +0.018 ns at slow, -0.119 to -0.002 ns at fast (flat timing; release 1.3: `u_pair3` -0.160 ns at fast) | release 1.4 |
| Clock-domain crossings | every crossing through a listed synchronizer | pass at both levels (sign-off's crossing check) | release 1.4 |
| Port skew, partition | 0.5 ns | 0.348 ns | release 1.4 |
| Profiles per second per pair | at least 1,700 | 1,731 (bench `workload`, RTL) | release 1.4 |
| Partition cells | 34,000 expected (the limits' `cells`); sign-off's bar is 1.5 times that, 51,000 | 36,947 after synthesis (sign-off figure synth_cells; `DISPARITIES` = 24) | release 1.4 |
| Top cells | 26,000 expected (the limits' `cells`); sign-off's bar is 1.5 times that, 39,000 | 17,467 after synthesis (sign-off figure synth_cells) | release 1.4 |
| Utilization, placed | 54% partition, 52% top logic | 54.1%, 51.3% in the outline frozen at 53.9% and 51.6% | release 1.4 |
| Utilization, final | reported beside the placed figure | `sgm_pair` 60.5%; top-logic region 56.0% | release 1.4 |
| Outline | 7:1 strip, channels at most 50 um | 7923.04 x 1103.76 um (7.18:1), 40.32 um channels, as frozen | release 1.4 |
| Routing overflow, router DRC | none | no global-routing overflow at either level; the top's routed ECOs route incrementally with overflow allowed, and 0 router violations remain at both levels | release 1.4 |
| Antenna | none | sign-off's check passes at both levels; on the merged GDS the kit's deck, with a diode counted only where joined at or below the layer, finds no gate over the ratio of 200 (release 1.3: 227 and 239 inside SRAMs; release 1.4's first build: 1,153 behind `scan_in[2]` of `u_pair3`) | release 1.4 |
| Spares within 150 um of every cell | about 1% of cell area | `sgm_pair` 1.05% of cell area, 134.6 um at worst; top 1.32%, 141.1 um at worst | release 1.4 |
| Decap or fill in every free site | 100% | 100% at both levels | release 1.4 |
| Power at peak (all four pairs streaming while a set drains) |  | `sgm_pair` 77.8 mW in the window of bench `workload`; `yerres_sgm` 330.3 mW (each partition counted at its own run's 77.83 mW, an estimate) | release 1.4 |
| Static IR drop at peak | 0.6% partition, 1.0% top | `sgm_pair` 0.184% VDD, 0.058% VSS; `yerres_sgm` 0.39% VDD, 0.42% VSS at six TopMetal2 taps per rail | release 1.4 |
| Capacitance, slew, fanout | Liberty limits | `sgm_pair` passes (worst capacitance `output4587/X` 283.6 fF against 300 at slow, worst slew `A_DIN[9]` 0.564 ns against 0.595); `yerres_sgm` passes (worst capacitance `A_DOUT[13]` of `u_bank1` 48.4 fF against 64, worst slew `A_ADDR[5]` of `u_bank0` 0.562 ns against 0.595) | release 1.4 |
| Parasitics of every routed net | complete | passes at both levels; every loaded net of the top is read whole | release 1.4 |
| DRC, LVS | clean | `sgm_pair` DRC and LVS pass on its filled GDS; top DRC (main rules; sign-off runs the kit's extra rules only below 10,000 cells) and LVS pass on the merged, filled GDS with the partition taken from its own run | release 1.4 |
| Scan shift through every chain | passes | `sgm_pair` 8 chains of 565 to 568 flops, 0 errors; top chains 0 to 7 through the four partitions, 0 errors | release 1.4 |
| Four-state reset, BIST on the final netlists | pass | four-state reset passes; March C- passes fault-free and with one stuck cell in each of the 20 macros, exactly that macro failing, from APB and from the pin (`bist_done` after 5,143 and 5,138 cycles) | release 1.4 |
| Gate simulation | every run passes | `sgm_pair` passes; `yerres_sgm` passes | release 1.4 |
| RTL against the final netlist | proved | `sgm_pair` passes, with 60 of 15,305 compare points (`u_winner.best_index` and others) resting on 20,000 random cycles rather than a proof; `yerres_sgm` passes, with 4 of 11,581 compare points (`u_registration.wear[0][15]` and three more) resting on 20,000 random cycles | release 1.4 |
| Bench coverage, lines and branches | 90% | `sgm_pair` 99.7% and 99.4% by the top-level bench alone; `yerres_sgm` 99.5% and 98.7% by the top-level bench alone | release 1.4 |
| Mutants caught, all and control | 85% and 70% | `sgm_pair` 30 of 30 and 19 of 20 by the top-level bench alone, which a release counts (30 and 20 of 20 with the extra benches); `yerres_sgm` 28 of 30 and 20 of 20 (28 of 30 and 17 of 20 by the top-level bench alone) | release 1.4 |

`DISPARITIES` is 24 rather than the planned 32: at 32 the partition had
46,550 cells after synthesis, and 24 is the accepted value nearest the plan
(run pair-synth-d32).

## Tools

The project needs the installed sign-off command `signoff`, which is its
sign-off, OpenROAD-flow-scripts (`$FLOW_HOME`) with the IHP SG13G2 kit
(`$PDK_ROOT`), Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD,
KLayout and Python 3 with NumPy. The model tests use pytest from PyPI, which
`.ci/run` installs.

## Test

The test command is `bash .ci/run`. It installs make, NumPy and pytest where
they are missing, stops with `0 passed, 1 failed` when an installed tool
(`signoff`, Verilator, Icarus Verilog, Yosys, OpenROAD) or the kit is not
there, and runs `tests/ci.sh`. That script runs three lanes side by side,
each on its own threads (`CI_TOP_JOBS`, `CI_PAIR_JOBS` and `CI_FLOW_JOBS`,
7, 4 and 4 of the machine's 15 cores by default), and ends with a line
`N passed, N failed`. It passes with an empty `HOME`.

| What runs | Where | Lane | Time, 4 threads in all | Time, one lane alone at 4 threads | Result |
|---|---|---|---|---|---|
| model tests (pytest) | `tests/model` | flow | 4 s | 4 s | pass |
| unit benches | `tests/unit` | flow | 50 s | 26 s | pass |
| four-state reset check, RTL | `tests/checks/reset_xcheck.sh` | flow | 28 s | 40 s | pass |
| BIST fault injection, RTL, 21 cases | `tests/checks/bist_faults.sh` | flow | 294 s | 100 s | pass |
| equivalence proofs of the two surviving top mutants | `tests/checks/mutant_proofs.sh` | flow | 25 s | 24 s (12 s since ffa5275) | pass |
| `sgm_pair` through placement, then its constraint, macro and supply checks | `scripts/ci_flow.sh`, `build/ci/sgm_pair` | flow | 460 s | 368 s | pass |
| floorplan and scan targets on the placed partition | `scripts/check_targets.tcl` | flow | 1 s | 1 s | pass |
| `signoff run --early` on the globally placed partition | `signoff/sgm_pair.toml` | flow | 81 s | 44 s | pass |
| top synthesis on the abstract of that placement | `make top-synth`, `build/ci/yerres_sgm` | flow | 95 s | 46 s | pass |
| `signoff run --early` on the top's netlist | `signoff/yerres_sgm.toml` | flow | 45 s | 24 s | pass |
| `signoff run --only lock,design,bench,coverage,mutants`, partition | `signoff/sgm_pair.toml` | pair | 1,407 s | 537 s | pass |
| `signoff run --only lock,design,bench,coverage,mutants`, top | `signoff/yerres_sgm.toml` | top | 1,473 s | 667 s | pass |
| whole run | `.ci/run` | | 1,473 s (24.6 min) | | 12 passed, 0 failed |

The first time column is a run of commit bfbdfbc in a fresh clone with an
empty `HOME`, with `CI_TOP_JOBS=2 CI_PAIR_JOBS=1 CI_FLOW_JOBS=1` while a
layout run shared the machine; the second is each lane alone at 4 threads,
from earlier runs. Later runs of `.ci/run`, each in a fresh clone with an
empty `HOME`, all ended `12 passed, 0 failed`:

| Commit | Split (top, pair, flow threads) | Machine | Time |
|---|---|---|---|
| 7d51ec5 | 3, 2, 2 | shared with a layout run | 1,014 s |
| 4001a59 | 7, 4, 4 (default) | idle | 697 s |
| a11e5bc | 3, 2, 2, lowest priority | newly installed, shared with a layout build | 886 s |
| 8334e50 | 3, 2, 2, lowest priority | newly installed, shared with the release 1.1 build | 973 s |
| 9691500 | 3, 2, 2, lowest priority | shared with a layout build | 895 s |
| 03785dc | 7, 4, 4 (default) | idle | 648 s |
| 088c918 | 7, 4, 4 (default) | idle | 615 s |
| ffa5275 | 3, 2, 2, lowest priority | shared with a layout build | 892 s |
| 4751910 | 3, 2, 2, lowest priority | shared with the release 1.3 build | 745 s |
| bcf6964 | 7, 4, 4 (default) | idle | 582 s |
| 8b7087c | 7, 4, 4 (default) | idle | 799 s |
| fefed23 | 3, 2, 2, lowest priority | shared with the layout build of release 1.4 | 924 s |

Both levels' function runs use the top-level bench `yerres_sgm_tb` (the
partition is tested where it stands, as `dut.u_pair0` to `dut.u_pair3`) and
two extra benches: the partition bench `sgm_pair_tb` and the memory fault
bench `yerres_sgm_bist_tb`. The fault bench binds a fault site into every
SRAM model and checks `bist_done`, `bist_pass`, `STATUS` and every bit of
`BIST_FAIL` in three runs: stuck cells placed so that every macro fails in
some marches and passes in others, and no two macros fail in the same set of
marches (`stuck`), coupling faults from word 1
to word 2 that only the descending elements of March C- find (`coupling`),
and BIST from the pin in the first cycle after the core's reset, which also
checks that no partition takes its BIST port before the 16-cycle command
hold-off has passed (`start`). Extra benches count for coverage and mutants
but not at a release. The figures below come from `signoff run --only
lock,design,bench,coverage,mutants` at each level on the RTL of release 1.3.

| Level | Coverage, lines and branches | Mutants caught, all | Mutants caught, control |
|---|---|---|---|
| `sgm_pair` | 100.0% and 99.7% (99.7% and 99.4% by `yerres_sgm_tb` alone) | 30 of 30 (30 by `yerres_sgm_tb` alone) | 20 of 20 (19) |
| `yerres_sgm` | 99.6% and 98.8% (99.5% and 98.7% by `yerres_sgm_tb` alone) | 28 of 30 (28) | 20 of 20 (17) |

The two survivors at the top are `u_access_crossing.acknowledge` without
its reset and `engine_en == 0` stuck at 1 in the profile engine's
`all_finished`. `tests/checks/mutant_proofs.sh` proves each equivalent to
the design without a bound (SymbiYosys, 12 s), on a miter of the RTL and the RTL with the
mutant's patch from `tests/cases`; the assumptions of each proof are in
doc/verification.rst (Survivors of the top-level bench). Sign-off's mutant
step still counts them as survivors.

## Build

| Target | Result |
|---|---|
| `make pair-synth`, `pair-floorplan`, `pair-place`, `pair-cts` | `sgm_pair` stages, in `build/sgm_pair` |
| `make pair-abstract` | LEF and one Liberty view per corner of the placed partition, for the top's synthesis |
| `make pair-grt`, `pair-route`, `pair-eco`, `pair-final` | global route, detailed route, ECOs on the routed database (slew, capacitance, setup and hold on extracted parasitics, then the pin ECO twice, with a diode beside each gate over 90% of a cumulative antenna limit, or over 50% on an input port's net, and antenna repair after each reroute), GDS |
| `make pair-views` | the hand-off set in `build/views`: LEF with each pin's antenna figures (an input's gate area scaled for the partition's own wire), one Liberty view per corner (each in a session of its own), GDS, netlist, SPEF, mean clock latency per corner |
| `make pair-fill` | the partition's filled GDS, clear of what the top draws over it; its sign-off judges it and the top merges it |
| `make pair-scan`, `pair-picture`, `top-picture` | scan shift simulation; layout pictures |
| `make top-synth` to `top-final`, `top-fill` | `yerres_sgm` stages in `build/yerres_sgm`, on the views in `build/views`, to the merged GDS, filled outside the partitions; antenna diodes beside the partitions' inputs and the top gates they drive go in after global placement, and the pin ECO adds those that later cells need; the nets from the pixel ports to the partitions are held from the tree's repair through the timing ECO, which turns a pixel input buffer into a delay cell where its input misses hold on the routed, balanced clock; the routed ECOs' incremental routes and antenna repairs accept overflow (`flow/yerres_sgm/eco_congestion.tcl`) |
| `make signoff` | every level from its sources to a filled GDS, then `scripts/signoff_all.sh`: `signoff run` of both levels, flat timing, scan shift of both levels, four-state reset and BIST fault injection on the final netlists, layout targets placed and final, spare and fill checks, the strict antenna deck on the merged GDS; prints where each stands |
| `make pair-report`, `top-report` | placed timing, utilization and congestion |
| `make views` | the block's hand-off set in `build/block_views` from the top's final database and the partition's routed views (table below) |
| `make pin-map` | `doc/pin_map.rst`, the pin and supply tables of the integration notes, from the abstract |
| `make bist-netlist` | March C- on the final netlists of both levels, without a fault and with one stuck cell in each of the 20 macros, started from APB and from the pin; prints the cycles to `bist_done` |

A stage is redone when the content of its inputs changes. `build/` holds
everything that is generated.

| View | File in `build/block_views` | Target |
|---|---|---|
| merged, filled GDS that sign-off judged | `yerres_sgm.gds` | `make views` |
| abstract: pins on their edges with their antenna areas, supply pins on TopMetal2, obstructions Metal1 to TopMetal2 | `yerres_sgm.lef` | `make views` |
| timing views, one session a corner | `yerres_sgm_slow.lib`, `yerres_sgm_typ.lib`, `yerres_sgm_fast.lib` | `make views` |
| final netlists with antenna diodes | `yerres_sgm.v`, `sgm_pair.v` | `make views` |
| partition timing views (the top's netlist is timed by them) | `sgm_pair_slow.lib`, `sgm_pair_typ.lib`, `sgm_pair_fast.lib` | `make views` |
| parasitics per corner | `yerres_sgm_CORNER.spef`, `sgm_pair_CORNER.spef` | `make views` |
| constraints per mode and corner, numbers written out | `yerres_sgm_MODE_CORNER.sdc` (MODE func, bist, shift) | `make views` |
| mean register arrival of clk and pclk | `yerres_sgm_CORNER.latency` | `make views` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/pair`, `rtl/top`, `rtl/common` | SystemVerilog of the partition, the top and the wrappers of SRAMs, clock gates and synchronizers |
| `tb`, `tests/pair`, `tests/unit` | top-level bench, partition bench, unit benches |
| `model` | reference model and the generators of `tests/cases` |
| `tests/checks` | the project's own checks: four-state reset, BIST fault injection, equivalence proofs of the surviving mutants |
| `scripts` | flow scripts, the placed-design target check, scan shift simulation, layout pictures |
| `constraints` | SDC by level and mode (`func`, `bist`, `shift`) |
| `flow` | flow settings, hooks, floorplan generator and power grids |
| `signoff` | sign-off configurations and the locked limits |
| `doc` | specification, interface, design review |
| `runs` | run table and records |

## Release 1.4

| Item | Value |
|---|---|
| Commit built | 86944a7, both levels, by one `make signoff` in this checkout with no uncommitted flow input; its `build` folder held the stages of the first build of release 1.4 (fefed23), so the partition's stages from synthesis to its filled GDS, whose inputs have not changed since, were not redone, and its views, the top from synthesis, both sign-offs and every own check were |
| Build | the partition's views in 3 min; the top from synthesis to the merged, filled GDS in 101 min (29 of them the top's fill); the two `signoff run`s of `scripts/signoff_all.sh` in 38 and 58 min, at the pinned 8 threads of the flow and 14 of sign-off |
| `signoff run signoff/sgm_pair.toml --record` | SIGNOFF PASS, 29 groups; its figures are the first build's, the partition's layout being the same |
| `signoff run signoff/sgm_pair.toml --release` | SIGNOFF PASS, 30 groups (`-j 3`, beside the top's sign-off) |
| `signoff run signoff/yerres_sgm.toml --record` | SIGNOFF PASS, 30 groups |
| `signoff run signoff/yerres_sgm.toml --release` | SIGNOFF PASS, 31 groups (`-j 12`, beside the own checks of `make signoff`) |
| Own checks | all pass within `make signoff` (`signoff_all: all passed`): flat timing, scan shift of both levels, four-state reset, BIST fault injection, layout targets placed and final, spare and fill checks of both levels, and the antenna deck on the merged GDS (`scripts/antenna_strict.sh`), with a diode counted only where joined at or below the layer judged |
| Released | yes |
| Record | [runs/release-1.4.rst](runs/release-1.4.rst); the worst flat paths and the clock arrivals are in [runs/release-1.4-paths.txt](runs/release-1.4-paths.txt); the first build, which missed the antenna deck and flat timing, in [runs/release-1.4-build-1.rst](runs/release-1.4-build-1.rst) |

`check_antennas` sums only the routed wire at a macro's input, and the
deck counts the wire inside the macro as well. The SRAM LEFs that the
flow reads are therefore copies written by `flow/sram_lef.py`, whose
input gate areas are scaled by (200 - inner) / 200, inner being the pin's
own cumulative ratio (`ANTENNAMAXAREACAR`); the partition's abstract
(`flow/abstract_lef.py`) gives each input its smallest gate, scaled the
same way for the partition's own wire as its `check_antennas` reads it.
Sign-off and the hand-off views read the kit's LEFs.

Earlier ECO scripts and patches: none that this layout no longer uses;
every script of the layout flow runs in it.

Release 1.3 (commit 988f2dd, [runs/release-1.3.rst](runs/release-1.3.rst))
was signed off by `signoff run` at both levels,
with `--record` and `--release`; its flat timing missed only the clock
arrival (`u_pair3` at -0.160 ns at fast, setup +0.200 ns, hold +0.021 ns),
and the antenna deck on its merged GDS found two gates inside SRAMs over
200, at 227 behind `A_ADDR[4]` of the partition's first T2B SRAM and at
239 behind `A_ADDR[7]` of the top's range SRAM (its records named the
neighbouring pins `A_BIST_ADDR[5]` and `A_BIST_MEN`). Release 1.2
(commit a9f7fc1, [runs/release-1.2.rst](runs/release-1.2.rst)) passed
the antenna deck on the merged GDS; its flat timing missed the clock
arrival at fast (`u_pair3` at -0.185 ns). Release 1.1 (commit 8334e50,
[runs/release-1.1.rst](runs/release-1.1.rst)) missed the antenna deck on
the merged GDS (19 gates over 200, up to 2,151), and release 1.0 (commit
bbde4a9, [runs/release-1.0.rst](runs/release-1.0.rst)) also missed the
top's spare check and had no Metal5 straps in the channels.

## Open items

Each miss of a sign-off run is listed in `signoff/pending` with its figure,
and so is each miss of the project's own checks (under a key without a
colon). Release 1.4 has none, and the list is empty. What follows are
limits and weaknesses of the layout that no check fails.

- Clock arrival (R10) passes in release 1.4, -0.129 to +0.018 ns at slow
  and -0.119 to -0.002 ns at fast (flat timing), where every earlier
  release missed it at fast (release 1.3: `u_pair3` -0.160 ns). The
  balance rests on each partition's clock crossing about as much wire as
  the top's: the trims and the delay chain are cells, which scale 2.3 to 1
  between the slow and fast corners, and the hops round the partitions are
  mostly wire (1.3 to 1.5), and the wire of each hop follows its route.
  The clock ECO expected a worst error of 0.108 ns on this layout, and
  0.204 ns on a trial with a return hop for `u_pair2` as well; a new
  layout of the top may move the balance by some 0.05 ns or more.
- The global router takes each layer's obstructions of a macro by their
  bounding box, so no top wire crosses a partition in its Metal5 corridor;
  the clock's hops run round the partitions through the north strip, some
  3,300 to 3,450 um each, and the corridor is kept open but unused.
- The flow's antenna check judges an SRAM input by the kit LEF's figures
  for the wire and gates inside the macro (`flow/sram_lef.py`), and a
  partition input by the partition's own `check_antennas` of its wire
  (`flow/abstract_lef.py`); where these understate the inner wire, only
  the deck on the merged GDS would show it.
- The repair after the tree times against a trial route that leaves the
  partitions' clock pins up to 1.6 ns from the balance that the clock ECO
  draws on the routed wires. Padding the pixel inputs for it overflowed
  the north strip in release 1.3 (505 delay cells), so the nets from the
  pixel ports to the partitions are held until the timing ECO, which turns
  an input buffer into a delay cell where a pixel input misses hold. The
  trial route itself is not fixed. The top's routed ECOs route
  incrementally with overflow allowed (11 overflows in the strip above
  `u_pair0` after the timing ECO of release 1.3's first top build; in its
  second, each of the three routed ECOs ended its incremental route with
  congestion, GRT-0115, whose count the router does not print; in both
  builds of release 1.4 none did), and sign-off's routing check judges what
  the detailed router leaves.
- The pin ECO's second pass adds edge diodes (12 in release 1.4) where
  legalization left none of a net's diodes within 20 um of its site, and
  no third pass reads the pins after them; sign-off's electrical check
  judges the result.
- Two mutants at the top survive sign-off's benches. Each is proved
  equivalent by `tests/checks/mutant_proofs.sh` under the assumptions listed
  in doc/verification.rst: `test_mode` low for the access crossing, and a
  structural step from the compared signals to every output.
- Equivalence of RTL and final netlist rests on random simulation for a
  few compare points (60 in the partition and 4 at the top in release
  1.4, none at the top in its first build), which sign-off's proof leaves
  undecided.
