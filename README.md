# Springhare-PEQ

Springhare-PEQ is one slice of the equalizer in a coherent optical DSP. Every
68 core cycles it takes a block of 136 samples on each of four tributaries
(XI, XQ, YI, YQ), runs a two-layer complex convolutional network on it and
sends 128 equalized dual-polarization samples east on an 80-bit stream. It is
built in ASAP7 at 1.125 GHz as a top level, `peq_slice`, with four copies of a
hardened lane partition, `peq_lane`, one kernel-bank SRAM and four history
SRAMs. Kernels are loaded over AXI4-Lite and switched at block boundaries, and
the last 15 blocks of input and output can be frozen for retraining.

![The routed top of release 1.1, with the cells of its ECO in red](runs/pictures/peq_slice_eco.png)

**Status: release 1.1 SIGNOFF PASS under `--release`, for `peq_lane` and
the ECO's top `peq_slice_eco`.** Release 1.1 adds the CLIP register as a
functional ECO on the routed top of release 1.0. `make release` on commit
de8987b, in a clean clone beside the locked limits with an empty home and
build folder, ended SIGNOFF PASS for `peq_lane` (28 passed, none open) and
for `peq_slice_eco` (31 passed, none open, with the `[frozen]` check
passing), rebuilt the released top byte for byte, passed `make targets` on
the ECO's layout, and wrote and read back the hand-off (9 of 9 steps
in 111.3 minutes). The record is `runs/eco.rst`. Release 1.0
stays signed off on commit 8820f89 (`runs/release.rst`); its top's whole
run is not repeated, since its database rebuilds byte for byte. The pending
list is empty; the earlier records are listed in `runs/index.rst`.

**Sources.** The sources hold release 1.1's function: the CLIP register's
RTL, testbench and reference model are in `rtl/`, `tb/` and `model/`, and
`eco/` holds no patch. `make` on this branch builds the new top base of
release 1.2 from them, with the lane partition of release 1.0. Release 1.1
(the 1.0 top with the CLIP register added as an ECO) and release 1.0 are
rebuilt from their release commits, de8987b and 8820f89. The outlines are
80.568 x 40.500 um for the partition and 175.50 x 207.36 um for the die.

## Release 1.1

Release 1.1 adds one register, CLIP at 0x0018, whose bits flag output
components and layer-one activations that reach full scale in the beats
sent, until firmware clears them (see `doc/interface.rst`, section CLIP
register). No pin, port budget or outline changes. The change is an ECO on
the routed top of release 1.0: `eco/rtl.patch` and `eco/bench.patch` are
applied to a copy of the sources, the new registers' cones are copied from
the patched RTL's synthesis onto the released database, and the ECO stage
places, clocks, stitches, repairs and routes them with every released cell
in place (`flow/peq_slice/backend/eco.tcl`). `signoff/peq_slice_eco.toml`
signs the result off with the same limits, a `[frozen]` table and goals of
its own. `make targets` and `make handoff` work on the ECO's layout.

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
  sets a clock-path transition limit; sign-off's clock_slew_ps is 38.5 ps at
  the top.
- scan_en reaches the partitions' flops through their own trees, 263 ps
  after the top's first flop at SS. It is held through each shift of 10 ns.
- The top's setup slack above the flow's 10 ps repair margin is not held:
  the route stage's repair gives it back for area and leakage. The scan_clk
  trunk's change to placement let it slow the worst combiner path's last
  stages, from +50.9 ps at SS (commit aa3ddab) to +35.2 ps; the trace is in
  `runs/release.rst`. Release 1.1's ECO leaves that path the worst, at
  +30.3 ps.
- Release 1.1's activation flags repeat the requantizing logic of all eight
  fields (935 of the ECO's 1,385 added cells), since the cones are copied
  from the patched RTL's own synthesis, whose gates equivalence compares.
- Release 1.1 does not repeat the released top's whole sign-off run: its
  database rebuilds byte for byte to the one that release 1.0 signed off.

## Targets and results

Figures come from the release run of `runs/eco.rst`: the whole sign-off
runs under `--release` and `make targets` of `make release` on commit
de8987b. The top is release 1.1's, the ECO's layout (`peq_slice_eco`); the
partition is unchanged since release 1.0. Slack is at the slow corner (SS,
0.63 V, 100 C) unless stated; TNS is 0 wherever slack is positive. Release
1.0's figures are in `runs/release.rst`.

| Target | Limit | peq_lane | peq_slice | Run |
|---|---|---|---|---|
| Setup slack, func, SS and FF | >= 0 | +84.7 / +160.2 ps | +30.3 / +226.7 ps | whole sign-off runs |
| Hold slack, func, SS and FF | >= 0 | +23.1 / +5.6 ps | +21.5 / +7.6 ps | whole sign-off runs |
| Setup slack, shift, SS and FF | >= 0 | +630.2 / +683.6 ps | +821.3 / +856.3 ps | whole sign-off runs |
| Hold slack, shift, SS and FF | >= 0 | +26.0 / +7.3 ps | +21.5 / +7.6 ps | whole sign-off runs |
| Flat timing across the hierarchy, func | >= 0 | | setup +30.3 ps SS, hold +7.4 ps FF | own flat timing |
| Flat timing across the hierarchy, shift | >= 0 | | setup +821.3 ps SS, hold +7.4 ps FF | own flat timing |
| core_clk insertion from the pin | <= 595 ps | | 388.1 ps (229.8 ps FF) | own clock report |
| core_clk skew over all levels | <= 100 ps | | 61.4 ps (36.5 ps FF) | own clock report |
| fwd_clk insertion to capture flops | <= 150 ps | | 135.2 ps (69.5 ps FF) | own clock report |
| Lane data-to-clock mismatch spread | <= 60 ps | | 1.0 ps SS, 0.8 ps FF | lane skew report |
| scan_clk insertion and skew in shift, all levels | no budget | | 502.3 ps, 74.0 ps (304.2 ps, 44.5 ps FF) | own clock report |
| scan_en in shift, worst slew and arrival spread | no budget | | 148.3 ps, 267.7 ps (89.2 ps, 182.2 ps FF) | own clock report |
| Die area (outline goal) | 3,264 / 36,392 um2 | 3,263.0 um2 | 36,391.7 um2 | whole sign-off runs (goal die_area_um2) |
| Partition utilization | 58 % | 58.3 % routed (55.5 % at the floorplan) | | own layout targets |
| Channels between partitions | <= 10 um | | 3.04 um | own layout targets |
| SLVT share | <= 35 % | | 1.6 % of 75,368 cells | own layout targets |
| Static IR drop | 0.5 % / 2.5 % | 0.243 % | 1.55 % VSS, 1.41 % VDD | whole sign-off runs |
| DRC | none beyond a stock block | 0 | 0 | whole sign-off runs |
| LVS | clean | pass | pass | whole sign-off runs |
| Scan shift through every chain | every chain | 4 chains, 2,153 flops | 24 chains, 12,362 flops | own scan shift check, routed netlists |
| No control output unknown after reset | none | 0 of 3,288 samples | 0 of 6,356 samples, out_data included | own four-state check, routed netlists |
| Throughput | 68 cycles a block | 68 | 68 | testbench workload |
| Fixed latency | <= 13 cycles | 11 cycles | | own latency check, 20 runs |
| Size | 22,000 / 32,000 cells | 10,881 synthesized, 11,867 placed | 17,514 synthesized, 27,900 placed | whole sign-off runs |
| Coverage | 90 % lines and branches | 96.8 % / 97.1 % | 99.5 % / 99.6 % | whole sign-off runs |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 28 of 30, 19 of 20 | whole sign-off runs |

## Using the repository

The tools are the sign-off command `signoff`, which the project needs and
which alone decides sign-off, and the synthesis, place-and-route, simulation
and equivalence tools listed in `tools/README.rst`, with OpenROAD, KLayout,
Verilator and the ASAP7 kit of OpenROAD-flow-scripts.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, testbench and coverage of both levels, mutants of both levels, the partition through placement, equivalence of the placed netlist, early sign-off of both levels and the layout check, side by side with a log each in `build/ci` |
| `make place-lane`, `make place-slice` | synthesis, floorplan, scan and placement of each level |
| `make backend-lane`, `make backend-slice` | clock trees, routing, GDS, reports and the timing views and abstract of each level, and a picture of the top with its spare cells marked |
| `make eco` | an ECO on the routed top: the patches of `eco/` (none now) applied to a copy of the sources, the patched RTL synthesized, and the ECO stage on the top's final database, into `build/peq_slice_eco` with a picture of the added cells |
| `make signoff-quick-eco`, `make signoff-full-eco` | the ECO's `[frozen]`, slack and electrical checks, and its whole sign-off run |
| `make targets` | the project's own checks on the top (`TOP_LAYOUT_DIR` names an ECO's layout instead) and the partition: flat timing, clock and lane skew reports, layout targets, scan shift and four-state checks on the routed netlists, and the buffer goal |
| `make targets-self-test` | each own check on bad inputs, which it must fail |
| `make latency` | the testbench's latency monitor in the simulator's probe build, on every test of the bench |
| `make worst-paths`, `make scan-clocks` | the five worst paths of each level, mode and corner by class, and scan_clk and scan_en in shift across the hierarchy (both part of `make targets`) |
| `make cell-classes` | the placed cells of each level by class (part of `make targets`) |
| `make trace-setup` | the worst core_clk setup path and the paths named in `TRACE_PAIRS`, launch and capture clocks expanded, flat at SS; `scripts/trace_table.py` sets two layouts side by side |
| `make handoff` | every hand-off view of the delivered top and the partition into `build/handoff`, with a manifest |
| `make handoff-check`, `make handoff-self-test` | the read-back of every view, and each read-back on a broken view |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run of each, then `make targets` |
| `make release` | the same steps with the whole runs under `--release`, where nothing may stay open, then `make handoff`, `make handoff-check` and `make lef-pins`; run it from a clean clone beside the locked limits with an empty build folder |
| `make lef-pins` | the hand-off abstract's outline and pin shapes against release 1.1's (`flow/peq_slice/pins_release_1_1.csv`) |
| `make spare-list` | the list of spare cells of the routed top, `doc/spare_cells.csv` |
| `make causes` | the top's power by group and its repair and hold buffers by net group, on a layout and its whole sign-off run (`runs/recovery.rst`) |

Documents: `doc/specification.rst` (the specification, floorplan, budgets and
verification plan), `doc/interface.rst` (ports, registers, readiness after
reset and latency), `doc/design_review.rst`, `doc/integration.rst` (the
hand-off for chip integration).
