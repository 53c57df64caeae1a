# Springhare-PEQ

Springhare-PEQ is one slice of the equalizer in a coherent optical DSP. Every
68 core cycles it takes a block of 136 samples on each of four tributaries
(XI, XQ, YI, YQ), runs a two-layer complex convolutional network on it and
sends 128 equalized dual-polarization samples east on an 80-bit stream. It is
built in ASAP7 at two grades, 1.125 GHz and 1.25 GHz, on one layout of a top
level, `peq_slice`, with four copies of a hardened lane partition, `peq_lane`, one kernel-bank SRAM and four history
SRAMs. Kernels are loaded over AXI4-Lite and switched at block boundaries, and
the last 15 blocks of input and output can be frozen for retraining.

![The routed top of release 2.2: four lane partitions at the west, the kernel bank and the logic column, and the two history columns facing one pin channel, with the 252 spare cells in red](runs/pictures/peq_slice_2_2.png)

**Status: release 2.2 (commit ed66318) is signed off.** `make release` ran
in a clean clone beside the locked limits, with an empty home and build
folder, and passed its 9 steps. The partition's whole sign-off run under
`--release` ended SIGNOFF PASS (28 passed) and the top's SIGNOFF PASS (30
passed), with every goal of both grades met, and `make targets`, `make
handoff`, `make handoff-check`, `make lef-pins` and `make targets-self-test`
passed on the same layouts, which rebuilt byte for byte (final DEF 339062c8
and 742e440d). `make signoff`, the same steps without `--release`, then
passed its 9 steps in the same clone. Release 2.1 (commit 84fdae7) stayed a candidate, and release 2.0
(commit 5e49f21) is the last signed-off release without the mend of release
2.2. The record is `runs/run_end.rst`.

**Sources.** The sources hold release 2.2: `make` builds both levels at the
1.25 GHz grade, and the same layout is judged at both grades. The release 2.2
top carries the mend of the end of a run and of the rejoin window; the
release 2.1 candidate and release 2.0 do not. The release 2.1 candidate is
rebuilt from commit 84fdae7, release 2.0 from commit 5e49f21 with `make
release`, release 1.3 (TRIGGER_MISSED
as a metal-only change on the release 1.2 base) from commit 6b70737 with `make
signoff`, release 1.1 from de8987b and release 1.0 from 8820f89. The outlines
are 80.568 x 40.500 um for the partition and 172.422 x 177.12 um for the die
(175.50 x 207.36 um up to release 1.3).

## Release 2.2

Release 2.2 is release 2.1 with three faults of the top's control mended,
each reached with input that the interface document allows. When every
lane stops running, the history ring now writes no row after the last beat
sent, ARMED clears without a freeze, and the next run records from slot 0,
so a trigger while no lane runs freezes nothing and no slot is left
stitched from two blocks. A lane that rejoins is started only if it parked
within the park window of 20 cycles, and is otherwise released to hunt
again, so its buffer never wraps. The interface document states these
rules (Alignment, History and freeze) with seven other behaviours at the
ports. Five directed tests cover them, the window's edges and lane resets
at every phase of a block outside the testbench (`make lane-stop`,
`tests/lane_stop`). The latency, the block period, the register
map, the pins and the partition's layout do not change. The top was laid
out again at three placement seeds and keeps seed 1. The record is
`runs/run_end.rst`.

| Figure | Goal | Release 2.1 | Release 2.2 |
|---|---|---|---|
| func_1250 setup at SS, partition and top | >= +10 ps | +44.0 / +48.3 ps | +44.0 / +44.4 ps |
| func setup at SS, partition and top | >= +10 ps | +70.7 / +93.5 ps | +70.7 / +125.0 ps |
| Hold at FF, every mode, partition and top | >= 0 | +9.1 / +9.5 ps | +9.1 / +10.0 ps |
| Top standard-cell area, spare cells included | <= 3,900 um2 | 3,803.8 um2 | 3,798.2 um2 |
| Slice power, func_1250 | <= 72.5 mW | 68.99 mW | 68.81 mW |
| The top's own standard-cell power, func_1250 | <= 19.5 mW | 19.01 mW | 18.82 mW |
| Partition power, func_1250 | <= 8.9 mW | 8.22 mW | 8.22 mW |
| SLVT share: top's own, partition, hierarchy | <= 35 % | 9.1 / 1.8 / 4.5 % | 5.6 / 1.8 / 3.2 % |
| core_clk skew and insertion across the hierarchy, SS | <= 100 / <= 595 ps | 65.9 / 401.4 ps | 75.8 / 393.9 ps |
| fwd_clk insertion, SS | <= 150 ps | 134.4 ps | 134.4 ps |
| Latency | <= 13 cycles | 11 | 11 |
| Timing, DRV and hold buffers by master | reported | 8,715 | 8,474 |
| Synthesis buffers by master | reported | 3,741 | 3,609 |
| Mutants of the top, all and control logic | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | 27 of 30, 19 of 20 |

The figures of both levels come from their whole sign-off runs with
`--record` on the working tree (partition final DEF 339062c8, the release
2.1 layout rebuilt byte for byte; top 742e440d) and from `make targets` on
the same layouts. The top's three seeds gave +44.4, +35.5 and +52.1 ps of
func_1250 setup in sign-off and 3,798.2, 3,837.1 and 3,860.9 um2 of cells.

Open points of release 2.2, each with its figure in the record:

- The goals sit inside the layout-to-layout spread. The first layouts of
  the mended netlist, before the start-cycle mask was added, gave seed 1
  +22.5 ps of func_1250 setup and 3,850.0 um2, and seed 3 missed the area
  goal at 3,917.1 um2. The top's own power is 0.68 mW under its goal.
- The rejoin window's early edge (position 46) is derived from the
  alignment's timing. The lanes that return 8 UI away park at positions 50
  and 61, and the edge test parks lanes at 44 to 46 and 65 to 67 with
  offsets far beyond the skew that the interface allows. It confirms each
  park position with a probe inside the design, so it runs on the RTL only.
- Sign-off's mutant check keeps one survivor that the testbench can't
  reach, a lane's write pointer left where it was by a lane reset. The own
  lane reset test kills it at about a quarter of its resets, where the
  read side reaches a stray marker inside the park window.
- The 1.125 GHz grade's power, 63.2 mW, is an estimate scaled by frequency
  from the func_1250 figure, as in release 2.1 (design review, DR-41).
- Power was judged on the chosen layout only, not across the seeds.

## Release 2.1

Release 2.1 is the 1.25 GHz grade: core_clk at 800 ps, axi_clk and the
forwarded clocks at 1600 ps, so that 64 slices carry a 72 GBd stream. One
layout of both levels, on release 2.0's outline, pins and pin order, is
judged in mode func (1.125 GHz), mode func_1250 (1.25 GHz) and shift.
Each level has a self-contained constraints file per mode. Synthesis and the
flow close at func_1250, where setup repair swaps failing cones to LVT
first, then to SLVT, before it sizes and buffers. No pipeline stage was
needed, so the latency stays 11 cycles at both grades. The partition's
outline and pins are fixed at release 2.0's. Power is judged in func_1250.
The grade's record is `runs/grade_1250.rst`.

| Figure | Goal | Release 2.0 | Release 2.1 |
|---|---|---|---|
| func_1250 setup at SS, partition and top | >= +10 ps | -4.2 / -34.4 ps (timed at 800 ps) | +44.0 / +48.3 ps |
| func setup at SS, partition and top | >= +10 ps | +84.7 / +54.5 ps | +70.7 / +93.5 ps |
| Hold at FF, every mode, partition and top | >= 0 | +5.6 / +4.5 ps | +9.1 / +9.5 ps |
| Top die area | <= 30,540 um2 | 30,539.4 um2 | 30,539.4 um2 |
| Top standard-cell area, spare cells included | <= 3,900 um2 | 3,690.1 um2 | 3,803.8 um2 |
| Slice power, func_1250 | <= 72.5 mW | 62.92 mW at 1.125 GHz | 68.99 mW |
| The top's own standard-cell power, func_1250 | <= 19.5 mW | 16.54 mW at 1.125 GHz | 19.01 mW |
| Partition power, func_1250 | <= 8.9 mW | 7.41 mW at 1.125 GHz | 8.22 mW |
| Partition utilization, routed | 58 % +- 2 | 58.3 % | 58.0 % |
| SLVT share: top's own, partition, hierarchy | <= 35 % | 1.8 % over the hierarchy | 9.1 / 1.8 / 4.5 % |
| core_clk skew and insertion across the hierarchy, SS | <= 100 / <= 595 ps | 83.5 / 380.3 ps | 65.9 / 401.4 ps |
| fwd_clk insertion, SS | <= 150 ps | 135.1 ps | 134.4 ps |
| Lane data-to-clock mismatch spread, SS and FF | <= 60 ps | 1.0 / 0.8 ps | 1.0 / 0.9 ps |
| Latency | <= 13 cycles | 11 | 11 |
| Timing, DRV and hold buffers by master | reported | 7,636 | 8,715 |
| Synthesis buffers by master | reported | 3,533 | 3,741 |

Both levels were laid out at three placement seeds. The partition takes
seed 2, which had the smallest area and the fewest inserted buffers and
+45.0 ps of setup in the flow (mean +42.6, spread 10.3 ps). The top's pins
are now placed from release 2.0's pin plan, because the pin placer had
moved the 800 ps netlist's north pins one track, and its scan enable tree is
built of BUFx12f, because a BUFx8 leaf left 35 SE pins over their slew
limit at one seed. With both, the top takes seed 1: the smallest area
(3,803.8 um2, mean 3,833.5, spread 47.8), the fewest inserted buffers
(8,715, mean 8,924.0, spread 487) and the best setup in the flow (+41.2 ps,
mean +34.4, spread 19.2 ps). The released figures lie inside the seed
spread, at its better end, and every seed of that set meets the area goal.

Open points of release 2.1, each with its figure in the record:

- `make release` and `make signoff` have not passed in a clean clone, so
  release 2.1 is not signed off. Its release run passed the partition's
  steps and was stopped in the top's.
- The 1.125 GHz grade's power, 63.4 mW, is an estimate scaled by frequency
  from the func_1250 figure; no power run was made at 888.889 ps (design
  review, DR-41).
- The top's own power, 19.01 mW, is 0.49 mW under its goal; one seed of
  the pin-plan trials recorded 19.39 mW.
- Synthesis at 800 ps picks SLVT cells freely (12.4 % of the top's
  synthesized cells); the LVT-before-SLVT order applies to the repair after
  the clock trees, not to synthesis.
- The threshold swaps alone closed neither level, and the gain of each
  repair step on the final layout was not measured apart.
- Power was judged on the released layouts and one earlier seed only, not
  across the seeds.

## Release 2.0

Release 2.0 is a derivative with a smaller top. It carries release 1.3's
function, with TRIGGER_MISSED now in `rtl/` and `tb/`, and the lane
partition of release 1.0. The partition column sets the core height
(172.80 um), the two history SRAMs of a column fit in it without a middle
band, and the logic column's width is derived from a utilization target,
which the kernel bank overrides (`doc/specification.rst`, sections
Floorplan and Sizes). The west history column is mirrored so that both
columns face one pin channel, the east pins are on M6 over the SRAMs, and
the history read selects its word on each side of the columns before the
side. The goals are the die area and no loss against the release 1.2 base;
they stand in `signoff/peq_slice.toml` and in the project's buffer check.

| Figure of the top | Goal | Release 1.2 base (1.3) | Release 2.0 |
|---|---|---|---|
| Die area | <= 32,000 um2 | 36,391.7 um2 | 30,539.4 um2 |
| Standard-cell area, spare cells included | <= 3,785 um2 | 3,781.2 um2 | 3,690.1 um2 |
| Slice power at the testbench's workload | <= 63.0 mW | 62.98 mW | 62.92 mW |
| The top's own standard-cell power | <= 16.6 mW | 16.58 mW | 16.54 mW |
| func setup at SS, hold at FF | >= +10 / >= 0 ps | +49.8 / +7.7 ps (+46.9 / +7.7 ps) | +54.5 / +8.9 ps |
| Timing, DRV and hold buffers, by master | <= 8,703 | 8,636 | 7,636 |
| Synthesis buffers, by master | <= 3,537 | 3,538 | 3,533 |
| core_clk skew and insertion across the hierarchy, SS | <= 100 / <= 595 ps | 62.2 / 397.9 ps (1.3) | 83.5 / 380.3 ps |
| Wire length | | 221,741 um (222,056 um) | 194,986 um |
| Synthesized cells | | 17,291 (17,516) | 17,248 |
| Spare cells | about 1 % | 252 (15 used in 1.3) | 252, all free |

The outline derivation, the trials of both history arrangements at three
placement seeds, and the release run are in `runs/compact_top.rst`.

Open points of release 2.0, each with its figure in the record:

- The goals sit within the layout-to-layout spread. The release takes the
  best of three placement seeds; seeds 1 and 3 of the same floorplan miss
  the synthesis buffer goal (3,565 and 3,550 against 3,537), and seed 3
  the area goal (3,788.5 against 3,785 um2). The power goals are met by
  0.085 and 0.063 mW.
- The kernel bank sets the logic column, so the top's placed rows are at
  41.8 %, not the 60 % that the plan derived the column from.
- The write-data copy per SRAM pair (design review, DR-27) was not tried.
- A write of 1 to HISTORY_CONTROL[17] is ignored and untested.

The release 1.2 recovery goals (3,450 um2 of standard cells, 15.3 mW of
the top's own cells and 4,600 timing, DRV and hold buffers) were missed
after three attempts and are not goals of release 2.0: a smaller outline
shortens only the history nets, and cannot reach them (design review,
DR-26). They stay open in the records of releases 1.2 and 1.3
(`runs/recovery.rst`, `runs/meco.rst`).

## Release 1.3

Release 1.3 added TRIGGER_MISSED, a read-only flag at HISTORY_CONTROL[17],
to the release 1.2 base as a change in the metal layers alone, on 15 of its
spare cells (`runs/meco.rst`). It was not signed off: the delivered top
kept every cell of the base and so the base's three open goals. `make
signoff` on commit 6b70737 ended SIGNOFF PASS for `peq_lane` and SIGNOFF
OPEN for its top on those goals alone. Release 2.0 folds the change into
the sources.

## Release 1.2

The new base changes one thing in the RTL: each SRAM wrapper clocks its
macro through a clock gate of its own, enabled by the registered ce_in,
because the SRAMs' views draw their clock pin's power on every edge. The
flow keeps none of the timing-driven placer's own repair buffers, repairs
setup behind the clock tree, gives slack beyond the repair targets back for
area and power, stitches the top's chains again leaf by leaf after the
tree, and places 252 spare cells (34.7 um2, `doc/spare_cells.rst`) for
later changes in the metal layers alone. The goals of the release stand in
`signoff/peq_slice.toml` and the project's buffer check:

| Figure of the top | Release 1.1 | Goal | Release 1.2 candidate |
|---|---|---|---|
| Timing, DRV and hold buffers (`make cell-classes`) | 9,657 | <= 4,600 | 8,703 (open) |
| Standard-cell area, spare cells included | 3,850.0 um2 | <= 3,450 um2 | 3,781.2 um2 (open) |
| Slice power at the testbench's workload | 76.30 mW | <= 74.0 mW | 62.98 mW |
| The top's own standard-cell power | 17.61 mW | <= 15.3 mW | 16.58 mW (open) |
| func setup at SS, hold at FF | +30.3 / +7.6 ps | >= +10 / >= 0 ps | +49.8 / +7.7 ps |
| Spare cells | none | about 1 %, 35 um2 | 252 cells, 34.7 um2 |

The causes, each change, the three attempts at each missed goal and the
release figures are in `runs/recovery.rst`.

## Release 1.1

Release 1.1 adds one register, CLIP at 0x0018, whose bits flag output
components and layer-one activations that reach full scale in the beats
sent, until firmware clears them (see `doc/interface.rst`, section CLIP
register). No pin, port budget or outline changes. The change is an ECO on
the routed top of release 1.0: at its release commit, `eco/rtl.patch` and
`eco/bench.patch` are applied to a copy of the sources (the sources now
hold them), the new registers' cones are copied from
the patched RTL's synthesis onto the released database, and the ECO stage
places, clocks, stitches, repairs and routes them with every released cell
in place (`flow/peq_slice/backend/eco.tcl` at de8987b). Its sign-off
configuration, `signoff/peq_slice_eco.toml` at that commit, signed the
result off with the same limits, a `[frozen]` table and goals of its own. `make targets` and `make handoff` worked on the ECO's layout.

## Release 1.0

Release 1.0 is the hand-off of both levels: `make handoff` writes the GDS,
LEF, Liberty and SPEF at SS, TT and FF, the netlists with and without supply
pins, self-contained constraints for both modes, the pin table and the
clock and lane skew reports into `build/handoff`, with a manifest, and
`make handoff-check` reads every view back (see `doc/integration.rst`).
`make release` repeats the whole release by one command: both levels from
a clean checkout, their whole sign-off runs under `--release`, `make
targets`, `make handoff` and `make handoff-check`. Release 1.0 was signed
off by it on commit 8820f89 (see the status above). The release note is `doc/release_notes.rst`.

Known weaknesses, each with its figure in `runs/closure.rst` or `runs/release.rst`:

- The SRAMs have a typical view only, so every SRAM path is an estimate
  (worst SRAM setup +182.7 ps at SS and hold +12.7 ps at FF, flat top).
- Five mutants survive sign-off's check: four at the top (27 of 30, 19 of
  20 in control logic) and one in the partition (30 of 30, 19 of 20). Four
  are judged to change no behaviour that the specification or the interface
  defines. The fifth, a lane's write pointer left where it was by a lane
  reset, is killed by the own lane reset test (`make lane-stop`), since the
  testbench has no case for it (`runs/run_end.rst`).
- Flat shift timing keeps its two exceptions for the lane ports, each
  proven by the scan shift simulation with the lane ports driven at random
  (see `constraints/peq_slice_shift_flat.sdc`). The catch-all port budget
  of the locked limits gives the lane ports 50 % of the shift period; that
  limit stands, and the exceptions are not a misstatement of it.
- The latency monitor reaches inside the design, so it runs only in the
  simulator's probe build of `make latency`; sign-off's bench records no
  latency figure.
- Clock-path slew is not measured by the own layout check, since no SDC
  sets a clock-path transition limit; sign-off's clock_slew_ps is 33.5 ps at
  the release 1.2 candidate's top.
- scan_en reaches the partitions' flops through their own trees, 263 ps
  after the top's first flop at SS. It is held through each shift of 10 ns.
- The release 1.2 goals for the standard-cell area, the top's own power
  and the buffer count stay open after three attempts each in the records
  of releases 1.2 and 1.3 (`runs/recovery.rst`, section Changes and
  trials); release 2.0 has goals of its own.
- The SRAMs' clock gates take the slice's power down by what their typical
  views charge to each clock edge; the power at every corner, like every
  SRAM figure, is an estimate.
- Two layouts of one netlist that differ in a small setting differ by up
  to about 80 um2 and 1,000 buffers, so trial figures are compared only
  where they differ by more.
- The hold buffers on the kernel bank's write data vary from layout to
  layout (149 to 715 in the trials), with the arrival of the SRAM's clock
  that the nearest leaf gives.

## Targets and results

Figures come from the release 2.2 layouts (partition final DEF 339062c8, top
742e440d): the whole sign-off runs of both levels with `--record` at
0da1c4d, and `make targets` on the same layouts. Slack is at the slow
corner (SS, 0.63 V, 100 C) unless stated; TNS is 0 wherever slack is
positive. Release 2.1's figures are in `runs/grade_1250.rst`, release 2.0's in `runs/compact_top.rst`, release
1.3's in `runs/meco.rst`, release 1.2's in `runs/recovery.rst`, release
1.1's in `runs/eco.rst` and release 1.0's in `runs/release.rst`.

| Target | Limit | peq_lane | peq_slice | Run |
|---|---|---|---|---|
| Setup slack, func_1250 (1.25 GHz), SS and FF | >= 0, goal +10 ps at SS | +44.0 / +131.5 ps | +44.4 / +214.1 ps | whole sign-off runs |
| Setup slack, func (1.125 GHz), SS and FF | >= 0, goal +10 ps at SS | +70.7 / +158.1 ps | +125.0 / +258.5 ps | whole sign-off runs |
| Setup slack, shift, SS and FF | >= 0 | +623.6 / +678.4 ps | +823.9 / +856.9 ps | whole sign-off runs |
| Hold slack, every mode, SS and FF | >= 0 | +29.9 / +9.1 ps | +30.8 / +10.0 ps | whole sign-off runs |
| Flat timing across the hierarchy, func_1250 | >= 0 | | setup +44.4 ps SS, hold +9.1 ps FF | own flat timing |
| Flat timing across the hierarchy, func | >= 0 | | setup +117.3 ps SS, hold +9.1 ps FF | own flat timing |
| Flat timing across the hierarchy, shift | >= 0 | | setup +823.9 ps SS, hold +9.1 ps FF | own flat timing |
| core_clk insertion from the pin | <= 595 ps | | 393.9 ps (230.8 ps FF) | own clock report |
| core_clk skew over all levels | <= 100 ps | | 75.8 ps (47.8 ps FF) | own clock report |
| fwd_clk insertion to capture flops | <= 150 ps | | 134.4 ps (68.9 ps FF) | own clock report |
| Lane data-to-clock mismatch spread | <= 60 ps | | 1.0 ps SS, 0.9 ps FF | lane skew report |
| scan_clk insertion and skew in shift, all levels | no budget | | 496.8 ps, 80.5 ps (297.6 ps, 47.9 ps FF) | own clock report |
| scan_en in shift, worst slew and arrival spread | no budget | | 154.4 ps, 276.2 ps (129.4 ps, 203.5 ps FF) | own clock report |
| Die area (outline goal) | 3,264 / 30,540 um2 | 3,263.0 um2 | 30,539.4 um2 | whole sign-off runs (goal die_area_um2) |
| Partition outline and pins | release 2.0's | equal | | own layout check |
| Top outline and pins | release 2.0's pin plan | | equal | `make lef-pins` |
| Partition utilization | 58 % +- 2 | 58.0 % routed (55.6 % at the floorplan) | | own layout targets |
| Top rows, placed and routed | 70 % at most | | 52.3 % routed | own layout targets |
| Pin sides, macro orientations, layers | the pin order, R0 or MY, M7 | pass | pass | own layout targets |
| Channels between partitions | <= 10 um | | 3.04 um | own layout targets |
| SLVT share | <= 35 % at each level and over the hierarchy | 1.8 % | 5.6 % of the top's own cells, 3.2 % of 74,561 cells over the hierarchy | own layout targets |
| Static IR drop | 0.5 % / 2.5 % | 0.302 % | 1.69 % | whole sign-off runs |
| DRC | none beyond a stock block | 0 | 0 | whole sign-off runs |
| LVS | clean | pass | pass | whole sign-off runs |
| Scan shift through every chain | every chain | 4 chains, 2,153 flops | 24 chains, 12,406 flops | own scan shift check, routed netlists |
| No control output unknown after reset | none | 0 of 3,288 samples | 0 of 6,356 samples, out_data included | own four-state check, routed netlists |
| Throughput | 68 cycles a block | 68 | 68 | testbench workload at 800 ps |
| Fixed latency | <= 13 cycles | 11 cycles | | own latency check, 22 runs |
| Size | 22,000 / 32,000 cells | 10,922 synthesized, 11,432 placed | 17,787 synthesized, 27,105 placed | whole sign-off runs |
| Coverage | 90 % lines and branches | 96.8 % / 97.1 % | 99.5 % / 99.6 % | whole sign-off runs |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 27 of 30, 19 of 20 | whole sign-off runs |

## Using the repository

The tools are the sign-off command `signoff`, which the project needs and
which alone decides sign-off, and the synthesis, place-and-route, simulation
and equivalence tools listed in `tools/README.rst`, with OpenROAD, KLayout,
Verilator and the ASAP7 kit of OpenROAD-flow-scripts.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, testbench and coverage of both levels, mutants of both, the hand-written mutants of TRIGGER_MISSED, the own directed tests, the partition through placement, equivalence of the placed netlist, early sign-off of both levels in the three modes and the layout check, side by side with a log each in `build/ci` |
| `make place-lane`, `make place-slice` | synthesis, floorplan, scan and placement of each level (`PLACE_SEED` sets the partition's trials, `SLICE_PLACE_SEED` and `SLICE_HISTORY_ORIENTS` the top's) |
| `make backend-lane`, `make backend-slice` | clock trees, routing, the top's hold ECO on the routed layout, GDS, reports and the timing views and abstract of each level, and a picture of the top with its spare cells marked |
| `make flag-mutants` | the hand-written mutants of TRIGGER_MISSED, each run against the testbench |
| `make own-tests` | the directed test of writes to HISTORY_CONTROL[17], the lane stop and rejoin tests, and the check of the CLIP cases against the model, each with its run on a bad input |
| `make lane-stop`, `make lane-stop-self-test` | the five directed tests of the end of a run, the rejoin window and its edges, and lane resets at every phase of a block (`tests/lane_stop`), and their runs on six patched copies of the RTL |
| `make targets` | the project's own checks on the top and the partition: flat timing, clock and lane skew reports, layout targets of both levels, scan shift and four-state checks on the routed netlists, latency, and the buffers by master against release 2.0 |
| `make targets-self-test` | each own check on bad inputs, which it must fail |
| `make latency` | the testbench's latency monitor in the simulator's probe build, on every test of the bench |
| `make worst-paths`, `make scan-clocks` | the five worst paths of each level, mode and corner by class, and scan_clk and scan_en in shift across the hierarchy (both part of `make targets`) |
| `make cell-classes` | the placed cells of each level by class, and their buffers and inverters by master (part of `make targets`) |
| `make trace-setup` | the worst core_clk setup path and the paths named in `TRACE_PAIRS`, launch and capture clocks expanded, flat at SS; `scripts/trace_table.py` sets two layouts side by side |
| `make handoff` | every hand-off view of the top and the partition into `build/handoff`, with a manifest |
| `make handoff-check`, `make handoff-self-test` | the read-back of every view, and each read-back on a broken view |
| `make signoff` | the partition from a clean checkout to GDS and its whole sign-off run, the top and its whole sign-off run, `make targets`, `make handoff`, `make handoff-check`, `make lef-pins` and `make targets-self-test` |
| `make release` | the same steps with the whole runs under `--release`, where nothing may stay open; run it from a clean clone beside the locked limits with an empty build folder |
| `make lef-pins` | the hand-off abstract's outline and pin shapes against the pin plan of release 2.0 (`flow/peq_slice/pins_release_2_0.csv`) |
| `make spare-list` | the list and page of the top's spare cells, `doc/spare_cells.csv` and `doc/spare_cells.rst` |
| `make causes` | the top's power by group and its repair and hold buffers by net group, on a layout and its whole sign-off run (`runs/recovery.rst`) |

Documents: `doc/specification.rst` (the specification, floorplan, budgets and
verification plan), `doc/interface.rst` (ports, registers, readiness after
reset and latency), `doc/design_review.rst`, `doc/integration.rst` (the
hand-off for chip integration).
