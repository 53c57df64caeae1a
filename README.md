# Springhare-PEQ

Springhare-PEQ is one slice of the equalizer in a coherent optical DSP. Every
68 core cycles it takes a block of 136 samples on each of four tributaries
(XI, XQ, YI, YQ), runs a two-layer complex convolutional network on it and
sends 128 equalized dual-polarization samples east on an 80-bit stream. It is
built in ASAP7 at 1.125 GHz as a top level, `peq_slice`, with four copies of a
hardened lane partition, `peq_lane`, one kernel-bank SRAM and four history
SRAMs. Kernels are loaded over AXI4-Lite and switched at block boundaries, and
the last 15 blocks of input and output can be frozen for retraining.

![The routed top of release 1.3: the release 1.2 base with the 15 spare cells that TRIGGER_MISSED uses in red and the 237 free ones in blue](runs/pictures/peq_slice_meco.png)

**Status: release 1.3 is not signed off; release 1.1 stays the last
signed-off release.** Release 1.3 adds TRIGGER_MISSED, a read-only flag at
HISTORY_CONTROL[17], to the release 1.2 base as a change in the metal
layers alone, on 15 of its spare cells. The delivered top keeps every cell
of the base, so it keeps the three goals that release 1.2 left open after
three attempts: the standard-cell area (3,781.2 um2 against 3,450), the
top's own standard-cell power (16.58 mW against 15.3) and the timing, DRV
and hold buffers (8,703 against 4,600, the project's own goal). They stand
in `signoff/pending` for the ECO's level, peq_slice_meco. `make signoff`
on commit 6b70737, in a clean clone beside the locked limits with an empty
home and build folder, ended SIGNOFF PASS for `peq_lane` and SIGNOFF OPEN
for `peq_slice_meco` on the two carried goal rows alone, with `[frozen]`
and every goal of the ECO met: no cell added, removed, moved or resized,
34 nets rerouted (at most 60), func setup +46.9 ps at SS and hold +7.7 ps
at FF. The rebuilt base equalled the release 1.2 base's digests, the own
checks passed on the ECO's layout, and the hand-off was written from it and
read back, with the abstract's outline and pins equal to release 1.1's.
The record is `runs/meco.rst`. Release 1.2 stays a candidate
(`runs/recovery.rst`), release 1.1 is signed off on commit de8987b
(`runs/eco.rst`) and release 1.0 on commit 8820f89 (`runs/release.rst`);
the earlier records are listed in `runs/index.rst`.

**Sources.** The sources hold the release 1.2 base: `make` builds it with
the lane partition of release 1.0, and `make base-top` holds the rebuilt
top to the base's digests (`eco/base_top.sha256`). Release 1.3's RTL
change is `eco/rtl.patch` and its testbench change `eco/bench.patch`,
which `make eco-sources` applies to a copy, and `make eco` makes the ECO's
layout from the base's. Release 1.1 and release 1.0 are rebuilt from their
release commits, de8987b and 8820f89. The outlines are 80.568 x 40.500 um
for the partition and 175.50 x 207.36 um for the die.

## Release 1.3

TRIGGER_MISSED tells firmware that the FEC asked for a freeze while the
ring was already frozen, so the frozen blocks belong to an earlier event
(`doc/interface.rst`, section History and freeze). RELEASE and core reset
clear it, and it is 1 only while FROZEN is 1. Its bit was chosen among the
reserved bits of STATUS and HISTORY_CONTROL as the one whose read-data
register had the most setup slack on the base (`make meco-slack`, `make
meco-cost`). The cone copy gives the flag and the sampled trigger's last
value from the patched RTL's synthesis, the ECO stage
(`flow/peq_slice/backend/meco.tcl`) writes them and the read term in 15
spare cells of clusters 6 and 13 (`doc/spare_cells.rst`), and only the
nets that the change touches are routed again. `signoff/peq_slice_meco.toml`
signs the result off with the base's limits, a `[frozen]` table and the
ECO's goals, and carries the base's three open goals.

| Figure of the top | Goal | Release 1.2 candidate | Release 1.3 |
|---|---|---|---|
| Cells added, removed, moved, resized | 0 each | | 0, 0, 0, 0 |
| Nets rerouted | <= 60 | | 34 (29 touched by the change) |
| func setup at SS, hold at FF | >= +10 / >= 0 ps | +49.8 / +7.7 ps | +46.9 / +7.7 ps |
| Standard-cell area, spare cells included | <= 3,450 um2 | 3,781.2 um2 | 3,781.2 um2 (open) |
| Slice power at the testbench's workload | <= 74.0 mW | 62.98 mW | 62.98 mW |
| The top's own standard-cell power | <= 15.3 mW | 16.58 mW | 16.58 mW (open) |
| Timing, DRV and hold buffers (`make cell-classes`) | <= 4,600 | 8,703 | 8,703 (open) |
| Wire length | | 221,741 um | 222,056 um |
| Spare cells | | 252 free | 15 used, 237 free |

The slack table that chose the bit, the edit, the routing and the
release run are in `runs/meco.rst`.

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
- Four mutants survive, each judged to change no behaviour that the
  specification or the interface defines: three at the top (28 of 30, 19 of
  20 in control logic) and one in the partition (30 of 30, 19 of 20).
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
- The new base's goals for the standard-cell area, the top's own power and
  the buffer count are open after three attempts each: most repeaters serve
  the long nets between the partitions, the combiner, the history SRAMs and
  the east ports, which the fixed outline, SRAM places and pins set
  (`runs/recovery.rst`, section Changes and trials).
- The SRAMs' clock gates take the slice's power down by what their typical
  views charge to each clock edge; the power at every corner, like every
  SRAM figure, is an estimate.
- Two layouts of one netlist that differ in a small setting differ by up
  to about 80 um2 and 1,000 buffers, so trial figures are compared only
  where they differ by more.
- The ECO stage has not been run on the new base. Its cone copy was run on
  the base's final netlist against its own synthesis and reports no new
  register; the next ECO, a metal-only change with the spare cells, tries
  the stage itself.
- The hold buffers on the kernel bank's write data vary from layout to
  layout (149 to 715 in the trials), with the arrival of the SRAM's clock
  that the nearest leaf gives.

## Targets and results

Figures come from the release 1.3 run of `runs/meco.rst`: the whole
sign-off runs and `make targets` of `make signoff` on commit 6b70737 in a
clean clone. The top is the ECO's layout on the release 1.2 base; the
partition is unchanged since release 1.0. Slack is at the slow corner (SS,
0.63 V, 100 C) unless stated; TNS is 0 wherever slack is positive. Release
1.2's figures are in `runs/recovery.rst`, release 1.1's in `runs/eco.rst`
and release 1.0's in `runs/release.rst`.

| Target | Limit | peq_lane | peq_slice | Run |
|---|---|---|---|---|
| Setup slack, func, SS and FF | >= 0 | +84.7 / +160.2 ps | +46.9 / +211.2 ps | whole sign-off runs |
| Hold slack, func, SS and FF | >= 0 | +23.1 / +5.6 ps | +29.3 / +7.7 ps | whole sign-off runs |
| Setup slack, shift, SS and FF | >= 0 | +630.2 / +683.6 ps | +830.8 / +859.7 ps | whole sign-off runs |
| Hold slack, shift, SS and FF | >= 0 | +26.0 / +7.3 ps | +29.3 / +7.7 ps | whole sign-off runs |
| Flat timing across the hierarchy, func | >= 0 | | setup +46.9 ps SS, hold +7.4 ps FF | own flat timing |
| Flat timing across the hierarchy, shift | >= 0 | | setup +830.8 ps SS, hold +7.4 ps FF | own flat timing |
| core_clk insertion from the pin | <= 595 ps | | 397.9 ps (236.8 ps FF) | own clock report |
| core_clk skew over all levels | <= 100 ps | | 62.2 ps (37.7 ps FF) | own clock report |
| fwd_clk insertion to capture flops | <= 150 ps | | 135.1 ps (69.4 ps FF) | own clock report |
| Lane data-to-clock mismatch spread | <= 60 ps | | 1.0 ps SS, 0.8 ps FF | lane skew report |
| scan_clk insertion and skew in shift, all levels | no budget | | 506.2 ps, 71.6 ps (307.2 ps, 42.1 ps FF) | own clock report |
| scan_en in shift, worst slew and arrival spread | no budget | | 189.7 ps, 265.0 ps (156.0 ps, 185.4 ps FF) | own clock report |
| Die area (outline goal) | 3,264 / 36,392 um2 | 3,263.0 um2 | 36,391.7 um2 | whole sign-off runs (goal die_area_um2) |
| Partition utilization | 58 % | 58.3 % routed (55.5 % at the floorplan) | | own layout targets |
| Channels between partitions | <= 10 um | | 3.04 um | own layout targets |
| SLVT share | <= 35 % | | 1.1 % of 74,189 cells | own layout targets |
| Static IR drop | 0.5 % / 2.5 % | 0.243 % | 1.50 % | whole sign-off runs |
| DRC | none beyond a stock block | 0 | 0 | whole sign-off runs |
| LVS | clean | pass | pass | whole sign-off runs |
| Scan shift through every chain | every chain | 4 chains, 2,153 flops | 24 chains, 12,404 flops | own scan shift check, routed netlists |
| No control output unknown after reset | none | 0 of 3,288 samples | 0 of 6,356 samples, out_data included | own four-state check, routed netlists |
| Throughput | 68 cycles a block | 68 | 68 | testbench workload |
| Fixed latency | <= 13 cycles | 11 cycles | | own latency check, 22 runs |
| Size | 22,000 / 32,000 cells | 10,881 synthesized, 11,867 placed | 17,516 synthesized (the patched RTL), 26,721 placed | whole sign-off runs |
| Coverage | 90 % lines and branches | 96.8 % / 97.1 % | 99.5 % / 99.6 % | whole sign-off runs |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 28 of 30, 19 of 20 | whole sign-off runs |

## Using the repository

The tools are the sign-off command `signoff`, which the project needs and
which alone decides sign-off, and the synthesis, place-and-route, simulation
and equivalence tools listed in `tools/README.rst`, with OpenROAD, KLayout,
Verilator and the ASAP7 kit of OpenROAD-flow-scripts.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, testbench and coverage of the partition and of the ECO's top on the patched copy, mutants of both, the hand-written mutants of the ECO's logic, the partition through placement, equivalence of the placed netlist, early sign-off of both levels and the layout check, side by side with a log each in `build/ci` |
| `make place-lane`, `make place-slice` | synthesis, floorplan, scan and placement of each level |
| `make backend-lane`, `make backend-slice` | clock trees, routing, GDS, reports and the timing views and abstract of each level, and a picture of the top with its spare cells marked |
| `make eco` | release 1.3's metal-only ECO on the base: the patches of `eco/` applied to a copy of the sources, the patched RTL synthesized, the new registers' cones copied, and the ECO stage on the base's final database, into `build/peq_slice_meco` with a picture of the used spares |
| `make base-top` | the rebuilt base's database, DEF, netlist and parasitics against the digests of the release 1.2 base |
| `make meco-slack`, `make meco-cost` | the slack of every reserved bit's read-data register on the base at SS and FF, and the read term's cost at each from the cells' tables |
| `make meco-mutants` | the hand-written mutants of the ECO's logic, each run against the testbench |
| `make design-slice_meco`, `make mutants-slice_meco` | sign-off's lock, design, testbench and coverage checks, and its mutants, on the patched copy |
| `make signoff-quick-eco`, `make signoff-full-eco` | the ECO's `[frozen]`, slack and electrical checks, and its whole sign-off run (level peq_slice_meco) |
| `make targets` | the project's own checks on the delivered top, the ECO's (`TOP_LAYOUT_DIR=build/peq_slice` names the base instead), and the partition: flat timing, clock and lane skew reports, layout targets, scan shift and four-state checks on the routed netlists, and the buffer goal |
| `make targets-self-test` | each own check on bad inputs, which it must fail |
| `make latency` | the testbench's latency monitor in the simulator's probe build, on every test of the bench |
| `make worst-paths`, `make scan-clocks` | the five worst paths of each level, mode and corner by class, and scan_clk and scan_en in shift across the hierarchy (both part of `make targets`) |
| `make cell-classes` | the placed cells of each level by class (part of `make targets`) |
| `make trace-setup` | the worst core_clk setup path and the paths named in `TRACE_PAIRS`, launch and capture clocks expanded, flat at SS; `scripts/trace_table.py` sets two layouts side by side |
| `make handoff` | every hand-off view of the delivered top and the partition into `build/handoff_peq_slice_meco` (`build/handoff` for the base), with a manifest |
| `make handoff-check`, `make handoff-self-test` | the read-back of every view, and each read-back on a broken view |
| `make signoff` | the partition from a clean checkout to GDS and its whole sign-off run, the base top rebuilt and held to its digests, the ECO and its whole sign-off run, then `make targets` on the ECO's layout |
| `make release` | the same steps with the whole runs under `--release`, where nothing may stay open, then `make handoff`, `make handoff-check`, `make lef-pins` and `make targets-self-test`; run it from a clean clone beside the locked limits with an empty build folder |
| `make lef-pins` | the hand-off abstract's outline and pin shapes against release 1.1's (`flow/peq_slice/pins_release_1_1.csv`) |
| `make spare-list` | the list and page of the spare cells of the delivered top, with the ones the ECO uses, `doc/spare_cells.csv` and `doc/spare_cells.rst` |
| `make causes` | the top's power by group and its repair and hold buffers by net group, on a layout and its whole sign-off run (`runs/recovery.rst`) |

Documents: `doc/specification.rst` (the specification, floorplan, budgets and
verification plan), `doc/interface.rst` (ports, registers, readiness after
reset and latency), `doc/design_review.rst`, `doc/integration.rst` (the
hand-off for chip integration).
