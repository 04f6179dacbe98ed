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

![yerres_sgm after placement: four partitions, then the top-logic region at the east end](doc/images/yerres_sgm_placed.png)

The design is **not signed off**. Both levels are placed at full size, and
the partition is routed to GDS (below) with setup missed by 2.58 ns at the
slow corner; the top's clock tree and routing are still open (see the last
section).

![sgm_pair routed: T2B macros and line buffer in the west column, logic bands between them, logic column to the east](doc/images/sgm_pair_routed.png)

## Targets and measured results

Figures before the clock tree use ideal clocks and placement parasitics and
are estimates. Runs are described in [runs/README.rst](runs/README.rst).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at slow corner | 8.680 ns, 5% OCV, 0.26 ns | `sgm_pair` WNS 0.00 (worst +0.82 ns); `yerres_sgm` `func` WNS 0.00 (worst +0.61 ns), estimates | pair-place-d24, top-place-2, 6f8db37 |
| APB clock | 20.0 ns | +8.48 ns at placement, estimate | top-place-2, 6f8db37 |
| Core clock, setup, routed partition | 8.680 ns | `sgm_pair` WNS -2.58 ns, TNS -13.13 ns (sign-off extraction) | pair-route, 69c2ee4 |
| Hold, slow and fast | 0.05 ns uncertainty | `sgm_pair` -0.140 ns slow, -0.089 ns fast, on scan-input paths | pair-route, 69c2ee4 |
| Profiles per second per pair | at least 1,700 | 1,731 (bench `workload`, RTL) | signoff bench, 1f1be1d |
| Partition cells | 17,000 planned, 34,000 ceiling | 36,341 after synthesis, of which about 7,600 buffers (`DISPARITIES` = 24) | pair-synth-d32, pair-place-d24 |
| Top cells | 13,000 planned, 26,000 ceiling | 16,351 after synthesis | top-place-2 |
| Utilization, placed | 54% partition, 52% top logic | 54.0%, 52% | pair-place-d24, top-place-2 |
| Outline | 7:1 strip, channels at most 50 um | 7865.44 x 1099.98 um (7.15:1), 40 um channels | top-place-2 |
| Routing overflow at global route | none | 0 at both levels | pair-place-d24, top-place-2 |
| Router DRC and antennas | none | `sgm_pair` 0 and 0 | pair-route, 69c2ee4 |
| Utilization, final | reported beside the placed figure | `sgm_pair` 60% | pair-route, 69c2ee4 |
| Power, partition on the bench workload | | `sgm_pair` 63.0 mW (sign-off, typical corner) | pair-route, 69c2ee4 |
| Static IR drop | 0.6% partition, 1.0% top | `sgm_pair` 0.21% (flow's report, fed over its pins); top not computed | pair-route, 69c2ee4 |
| Fill, DRC, LVS | clean | `sgm_pair`: LVS passes, main DRC deck clean, density fails (no metal fill yet) | pair-route, 69c2ee4 |
| Scan shift through every chain | passes | `sgm_pair` 8 chains of 552 or 553 flops, 0 errors | pair-route, 69c2ee4 |
| Bench coverage, lines and branches | 90% | `sgm_pair` 99.7% and 99.4%; `yerres_sgm` 98.7% and 97.8% | signoff coverage, 1f1be1d |
| Mutants caught, all and control | 85% and 70% | `sgm_pair` 30 of 30 and 19 of 20; `yerres_sgm` 27 of 30 and 17 of 20 | signoff mutants, after the survivor tests |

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

The test command is `bash tests/ci.sh`, which `.ci/run` calls. It runs the
model's unit tests, the unit benches, `signoff run --only
lock,design,bench,mutants` on both levels, the flow of `sgm_pair` through
global placement with its constraint and supply checks, and `signoff run
--early` on both levels. It ends with a line `ci: N passed, N failed`.

## Build

| Target | Result |
|---|---|
| `make pair-synth`, `pair-floorplan`, `pair-place`, `pair-cts` | `sgm_pair` stages, in `build/sgm_pair` |
| `make pair-abstract` | LEF and one Liberty view per corner of the placed partition |
| `make pair-grt`, `pair-route`, `pair-final` | global route, detailed route, fill and GDS of `sgm_pair` |
| `make pair-views`, `pair-scan`, `pair-picture` | routed LEF and one Liberty view per corner; scan shift simulation; layout picture |
| `make top-synth`, `top-floorplan`, `top-place` | `yerres_sgm` stages, in `build/yerres_sgm` |
| `make pair-report`, `top-report` | placed timing, utilization and congestion |

A stage is redone when the content of its inputs changes. `build/` holds
everything that is generated.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/pair`, `rtl/top`, `rtl/common` | SystemVerilog of the partition, the top and the wrappers of SRAMs, clock gates and synchronizers |
| `tb`, `tests/pair`, `tests/unit` | top-level bench, partition bench, unit benches |
| `model` | reference model and the generators of `tests/cases` |
| `tests/checks` | the project's own checks: four-state reset, BIST fault injection |
| `scripts` | flow scripts, the placed-design target check, scan shift simulation, layout pictures |
| `constraints` | SDC by level and mode (`func`, `bist`, `shift`) |
| `flow` | flow settings, hooks, floorplan generator and power grids |
| `signoff` | sign-off configurations and the locked limits |
| `doc` | specification, interface, design review |
| `runs` | run table and records |

## Open items

Each miss of the partition's sign-off run is listed in `signoff/pending`
with its figure.

- Partition setup at the slow corner: wires between the two logic bands go
  round the back-to-back T2B macros (run pair-route). Next: band fences, a
  clock branch per band, hold repair after routing. The T2B read request is
  now registered beside the macros in the RTL, after the routed run.
- Partition density: no metal or Activ fill yet; the partition needs a
  separately filled copy for its own density check, while the top fills the
  merged die once.
- The RTL comparison of the partition: synthesis merges equal registers of
  the four BIST engines.
- The top's clock tree (balanced to the partitions' registers), routing,
  merged GDS, sign-off run and flat timing across the hierarchy.
- The top's power grid lacks Metal5 straps in the channels and top-logic
  region; the top's IR drop is not computed.
- Spare-cell groups and decap at both levels.
- RTL freeze and the outline as a locked goal.
