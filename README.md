# Springhare-PEQ

Springhare-PEQ is one slice of the equalizer in a coherent optical DSP. Every
68 core cycles it takes a block of 136 samples on each of four tributaries
(XI, XQ, YI, YQ), runs a two-layer complex convolutional network on it and
sends 128 equalized dual-polarization samples east on an 80-bit stream. It is
built in ASAP7 at 1.125 GHz as a top level, `peq_slice`, with four copies of a
hardened lane partition, `peq_lane`, one kernel-bank SRAM and four history
SRAMs. Kernels are loaded over AXI4-Lite and switched at block boundaries, and
the last 15 blocks of input and output can be frozen for retraining.

![The routed top with its four partitions](runs/pictures/peq_slice_routed.png)

**Status: both levels sign off.** The whole sign-off runs of `peq_lane`
(05:19, commit aa3ddab) and `peq_slice` (06:49, commit aa3ddab with an
empty pending list, committed in be1d9f0) ended SIGNOFF PASS, and
`signoff/pending` is empty. The project's own checks across the hierarchy
pass on the same layouts, and `make signoff` from a clean clone of commit
2526b73 rebuilt both levels to the same layouts and passed every step. The
record is `runs/signed_off.rst`.

**RTL freeze** is declared on the RTL under `rtl/` as of commit ec3b2df,
its last change, which every commit since, and the signed-off layouts, carry
unchanged. From here an RTL change needs a reason from a
report, a review or a failing test. The outlines that 58 % partition
utilization gives are 80.568 x 40.500 um (3,263.0 um2) for the partition and
175.50 x 207.36 um (36,391.7 um2) for the die; the limits hold no
die_area_um2 goal yet.

Known weaknesses, each listed in the record: five mutants survive the
strengthened testbench, each judged to change no defined behaviour; the SRAMs have typical views only, so their paths are
estimates; scan_clk passes eight repair buffers ahead of the core clock mux
(676.8 ps of insertion in shift, which no budget covers); flat shift timing
rests on two exceptions for the lane ports, each proven by the scan shift
simulation (see `constraints/peq_slice_shift_flat.sdc`).

## Targets and results

Figures come from the runs of `runs/signed_off.rst` (sign-off's whole runs
and `make targets` on the same layouts). Slack is at the slow corner (SS,
0.63 V, 100 C) unless stated; TNS is 0 wherever slack is positive.

| Target | Limit | peq_lane | peq_slice | Run |
|---|---|---|---|---|
| Setup slack, func | >= 0 | +84.7 ps | +50.9 ps | whole sign-off runs |
| Hold slack, func, SS and FF | >= 0 | +23.1 / +5.6 ps | +27.0 / +7.2 ps | whole sign-off runs |
| Setup slack, shift | >= 0 | +630.2 ps | +823.1 ps | whole sign-off runs |
| Hold slack, shift, SS and FF | >= 0 | +26.0 / +7.3 ps | +27.0 / +7.2 ps | whole sign-off runs |
| Flat timing across the hierarchy, func | >= 0 | | setup +50.9 ps SS, hold +7.2 ps FF | own flat timing |
| Flat timing across the hierarchy, shift | >= 0 | | setup +823.1 ps SS, hold +7.2 ps FF | own flat timing |
| core_clk insertion from the pin | <= 595 ps | | 395.2 ps (239.1 ps FF) | own clock report |
| core_clk skew over all levels | <= 100 ps | | 47.1 ps (28.3 ps FF) | own clock report |
| fwd_clk insertion to capture flops | <= 150 ps | | 135.1 ps (69.4 ps FF) | own clock report |
| Lane data-to-clock mismatch spread | <= 60 ps | | 1.0 ps SS, 0.8 ps FF | lane skew report |
| Partition utilization | 58 % | 58.3 % routed (55.5 % at the floorplan) | | own layout targets |
| Channels between partitions | <= 10 um | | 3.04 um | own layout targets |
| SLVT share | <= 35 % | | 1.5 % of 74,765 cells | own layout targets |
| Static IR drop | 0.5 % / 2.5 % | 0.243 % | 1.55 % VSS, 1.41 % VDD | whole sign-off runs |
| DRC | none beyond a stock block | 0 | 0 | whole sign-off runs |
| LVS | clean | pass | pass | whole sign-off runs |
| Scan shift through every chain | every chain | 4 chains, 2,153 flops | 24 chains, 12,341 flops | own scan shift check, routed netlists |
| No control output unknown after reset | none | 0 of 3,288 samples | 0 of 5,566 samples | own four-state check, routed netlists |
| Throughput | 68 cycles a block | 68 | 68 | testbench workload |
| Fixed latency | <= 13 stages | 11 stages | | specification |
| Size (planned) | 23,000 / 16,000 cells | 10,881 at T = 7 | 16,987 | first synthesis |
| Coverage | 90 % lines and branches | 96.8 % / 97.1 % | 99.4 % / 99.5 % | whole sign-off runs |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 28 of 30, 17 of 20 | mutants runs on commit 979c30f |

## Using the repository

The tools are the sign-off command `signoff`, which the project needs and
which alone decides sign-off, and the synthesis, place-and-route, simulation
and equivalence tools listed in `tools/README.rst`, with OpenROAD, KLayout,
Verilator and the ASAP7 kit of OpenROAD-flow-scripts.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, testbench and coverage of both levels, mutants, the partition through placement, equivalence of the placed netlist, early sign-off of both levels and the layout check |
| `make place-lane`, `make place-slice` | synthesis, floorplan, scan and placement of each level |
| `make backend-lane`, `make backend-slice` | clock trees, routing, GDS, reports and the timing views and abstract of each level |
| `make targets` | the project's own checks: flat timing, clock and lane skew reports, layout targets, scan shift and four-state checks on the routed netlists |
| `make targets-self-test` | each own check on bad inputs, which it must fail |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run of each level, then `make targets` |

Documents: `doc/specification.rst` (the specification, floorplan, budgets and
verification plan), `doc/interface.rst` (ports, registers and where requests
meet), `doc/design_review.rst`, `doc/integration.rst`.
