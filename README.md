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

**Status: not signed off.** No level has a SIGNOFF PASS yet. The partition's
last whole run passed every check but `record`, which needs a first recorded
run; the top's last run left only ir, levels and record open. Every open item stands in
`signoff/pending` with its figure, and the table below gives the measured
results (commit 323c37d and the records under `runs/`). The RTL is not
frozen.

## Targets and results

Figures come from the runs named in the last column (records under `runs/`).
Slack is at the slow corner (SS, 0.63 V, 100 C) unless stated.

| Target | Limit | peq_lane | peq_slice | Run |
|---|---|---|---|---|
| Setup slack, func | >= 0 | +71.4 ps | +34.8 ps | whole sign-off runs |
| Hold slack, func, SS and FF | >= 0 | +6.4 ps (FF) | +6.5 ps (FF) | whole sign-off runs |
| Setup slack, shift | >= 0 | +631.5 ps | +819.6 ps | whole sign-off runs |
| Flat timing across the hierarchy, func | >= 0 | | +38.3 ps SS, hold +6.4 ps FF | own flat timing |
| Flat timing across the hierarchy, shift | >= 0 | | -457.7 ps SS (open) | own flat timing |
| core_clk insertion from the pin | <= 595 ps | | 380.0 ps | own clock report |
| core_clk skew over all levels | <= 100 ps | | 37.9 ps | own clock report |
| fwd_clk insertion to capture flops | <= 150 ps | | 134.9 ps | own clock report |
| Lane data-to-clock mismatch spread | <= 60 ps | | 2.1 ps SS, 1.1 ps FF | lane skew report |
| Partition utilization | 58 % | 58.0 % floorplan, 60.6 % routed (open) | | own layout targets |
| Channels between partitions | <= 10 um | | 3.03 um | own layout targets |
| SLVT share | <= 35 % | | 1.0 % of 74,728 cells | own layout targets |
| Static IR drop | 0.5 % / 2.5 % | 0.222 % | VSS 0.93 %, VDD not computed (open) | whole sign-off runs |
| DRC | none beyond a stock block | 0 | 0 | whole sign-off runs |
| LVS | clean | pass | pass | whole sign-off runs |
| Throughput | 68 cycles a block | 68 | 68 | testbench workload |
| Fixed latency | <= 13 stages | 11 stages | | specification |
| Size (planned) | 23,000 / 16,000 cells | 10,881 at T = 7 | 16,987 | first synthesis |
| Coverage | 90 % lines and branches | | 99.4 % / 99.5 % | testbench |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | 26 of 30, 15 of 20 | testbench |

## Using the repository

The tools are the sign-off command `signoff`, which the project needs and
which alone decides sign-off, and the synthesis, place-and-route, simulation
and equivalence tools listed in `tools/README.rst`, with OpenROAD, KLayout,
Verilator and the ASAP7 kit of OpenROAD-flow-scripts.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and testbench of both levels, mutants, the partition through placement, equivalence of the placed netlist, early sign-off of both levels and the layout check |
| `make place-lane`, `make place-slice` | synthesis, floorplan, scan and placement of each level |
| `make backend-lane`, `make final-slice` | clock trees, routing, GDS and views |
| `make targets` | the project's own checks across the hierarchy |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run of each level, then `make targets` |

Documents: `doc/specification.rst` (the specification, floorplan, budgets and
verification plan), `doc/interface.rst` (ports, registers and where requests
meet), `doc/design_review.rst`, `doc/integration.rst`.
