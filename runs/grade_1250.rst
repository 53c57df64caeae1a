The 1.25 GHz grade (release 2.1)
================================

Release 2.1 signs off one layout of both levels at two grades: 1.125 GHz
in mode func and 1.25 GHz in mode func_1250 (core_clk 800 ps, axi_clk and
the forwarded clocks 1600 ps), with shift unchanged. The outline and pins
are release 2.0's. Synthesis and the layout flow close at func_1250 and
repair hold in every mode.

Baseline
--------

Release 2.0's routed layouts of both levels (final DEF 97267c6f of the
partition and fba7c83c of the top) were timed under func_1250 with no new
layout: sign-off's slack and electrical checks in an output folder of their
own, and the worst-path tables of ``make targets`` on the same layouts.

.. code-block:: text

   peq_lane   fail setup/func_1250/SS: -0.0042 ns, u_conv.gen_kernel[2].gen_sample[0].u_tap_sum.u_stage4...stored
              to u_conv.gen_kernel[2].gen_sample[0].u_tap_sum.partial_sum[12]; 1 of 4316 endpoints miss
   peq_slice  fail setup/func_1250/SS: -0.034389 ns, u_datapath.u_combiner.flight[185] to
              u_datapath.u_combiner.activation[90]; 208 of 8617 endpoints miss, by 3.544 ns in all
   peq_slice  fail min_period/func_1250/SS: -0.010916 ns (at least 0), u_lane0/core_clk; 4 of 4 endpoints miss

Hold at FF was met in every mode at both levels (+5.6 ps in the partition,
+4.5 ps at the top). The worst setup path of each class at SS in
func_1250:

=========== =========== ========== ===== =================================================
Level       Class       Slack (ps) Depth Largest stage
=========== =========== ========== ===== =================================================
peq_lane    datapath    -4.2       17    FAx1_ASAP7_75t_R in the tap sum, 61.7 ps
peq_lane    crossing    +261.4     10    AO331x1_ASAP7_75t_R in the alignment, 61.8 ps
peq_lane    boundary    +241.2     2     the lane input buffer, 31.9 ps
peq_slice   datapath    -34.4      22    AO332x1_ASAP7_75t_R in the combiner, 62.7 ps
peq_slice   crossing    +94.9      3     a slew buffer on a scan path to axi_clk, 51.3 ps
peq_slice   SRAM        +233.9     7     a rebuffer on the history write data, 61.0 ps
peq_slice   boundary    +263.4     3     the lane port buffer, 31.4 ps
=========== =========== ========== ===== =================================================

Every miss is in the datapath class: the partition's tap-sum adder and the
top's combiner activation, both made of RVT cells on paths of 17 and 22
stages, where each RVT full adder or AO332 stage takes 50 to 65 ps at SS.
No crossing, SRAM or boundary path misses. The minimum-period miss at the
partition's clock pin is the release 2.0 partition view's own internal
period, which a partition closed at 800 ps removes. The depths are within
what a threshold swap and sizing can reach, so no pipelining was planned.

Changes
-------

Constraints and flow. Each level has a self-contained constraints file per
mode, with the lane window derived from the mode's period. Synthesis and
placement read func_1250. Setup repair after the clock trees first swaps
cells on the failing cones to their LVT twins with SLVT withheld, then
allows SLVT, and only then sizes and buffers. The partition repairs hold to
10 ps (DR-38), and the top's hold ECO takes a pin whose setup at SS keeps
25 ps, the goal's 10 ps and a BUFx2's delay (DR-39). The partition's outline
and pins are release 2.0's, fixed in its settings (DR-35). Both levels were
synthesized again at 800 ps.

================ ============= ============ ============= =============
Synthesis        Release 2.0   At 800 ps    Release 2.0   At 800 ps
                 peq_lane      peq_lane     peq_slice     peq_slice
================ ============= ============ ============= =============
Cells            10,881        10,922       17,248        17,882
Area (um2)       1,634.5       1,637.8      2,625.2       2,671.4
SLVT share       2.4 %         3.3 %        6.7 %         12.4 %
================ ============= ============ ============= =============

The first 800 ps synthesis of each level was placed once before any goal
was judged. The partition met func_1250 at placement with ideal clocks
(+10.7 ps at SS). The top missed by 159.3 ps with ideal clocks, on layer
two's sum and carry registers, because the top's placement repairs no
setup (setup is repaired behind the clock tree); the clock tree stage then
closed it.

Threshold swap. The shares of the top's cells at the clock tree stage of
seed 2 of the first trials show each step of the setup repair:

================================= ====== ====== ======
Step at the top's clock trees     LVT    RVT    SLVT
================================= ====== ====== ======
Before setup repair               50.0 % 39.7 % 10.2 %
After the swap to LVT             60.8 % 33.1 % 6.1 %
After the swap to SLVT            53.9 % 30.5 % 15.6 %
After sizing and buffering        52.9 % 36.9 % 10.2 %
================================= ====== ====== ======

At the top, the repair's worst slack at the clock tree stage went from
-71.3 ps (495 endpoints) after the LVT swap to -57.1 ps (337) after the SLVT
swap, and sizing and buffering closed it to +22.1 ps. In the partition the
only misses at that stage were the scan outputs against their 70 % budget
(scan_out[2], -30.0 ps), which the LVT swap left, the SLVT swap took to
-14.5 ps and sizing closed. Withholding SLVT made the first pass also turn
some of synthesis's SLVT cells on failing paths into LVT, which the second
pass took back where it paid. No path needed pipelining, and no stage was
added, so the latency stays 11 cycles at both grades.

Clock skew. The own clock report gives core_clk 86.2 ps of skew and 389.0
ps of insertion across the hierarchy at SS (83.5 and 380.3 ps in release
2.0, limits 100 and 595 ps). Setup closed with the trees as the flow builds
them, so neither the partitions' insertion nor the top's tree was balanced
further, and no useful skew was tried.

Trials
------

Each level was taken through routing at three placement seeds from the same
800 ps netlist, the top first with its north and south pins placed by the
pin placer as in release 2.0's flow (see below). The figures are the flow's own, after the clock trees, hold
repair, routing and, at the top, the hold ECO. Power was not judged in the
trials (DR-42).

========= ==== ============ =========== ============ ========= =========
Level     Seed Setup CTS    Setup        Cell area    Inserted  Synthesis
               (ps, SS)     routed (ps)  (um2)        buffers   buffers
========= ==== ============ =========== ============ ========= =========
peq_lane  1    +26.1        +46.6        1,915.4      681       1,932
peq_lane  2    +24.1        +45.0        1,908.8      609       1,931
peq_lane  3    +28.9        +36.3        1,915.4      644       1,922
peq_slice 1    +23.0        +18.8        3,856.1      9,374     3,727
peq_slice 2    +29.8        +33.5        3,834.9      9,163     3,727
peq_slice 3    +31.3        +42.7        3,875.3      9,568     3,697
========= ==== ============ =========== ============ ========= =========

The partition's cell area is its routed utilization of the 3,263.0 um2
core (58.7, 58.5 and 58.7 %). Means and spreads, the top's with the pins of
the pin placer:

========================= ================== ==================
Mean (spread)             peq_lane           peq_slice
========================= ================== ==================
Setup, routed (ps)        +42.6 (10.3)       +31.7 (23.9)
Cell area (um2)           1,913.2 (6.6)      3,855.4 (40.4)
Inserted buffers          644.7 (72)         9,368.3 (405)
Synthesis buffers         1,928.3 (10)       3,717.0 (30)
========================= ================== ==================

Seed 2 was taken for the partition: it has the smallest area and the fewest
inserted buffers, and setup within 1.6 ps of the best seed. The partition
has its seed setting now (``PLACE_SEED``), as the top has
(``SLICE_PLACE_SEED``). The runs repeat exactly: a seed run at four threads
and at eight gave the same partition layout, and the build folder of the
released partition rebuilt the trial layout byte for byte (final DEF
339062c8).

Seed 2 was also the first choice at the top, but its hand-off abstract
failed ``make lef-pins``: the pin placer had put the 118 north pins one
track (0.096 um) east of release 2.0's, since it places each north and
south group anywhere in its region by the pull of the netlist, and the
800 ps netlist pulls differently. The top's pins are now placed from
release 2.0's pin plan and checked shape by shape against it in the
floorplan stage. That changes every top layout, so the three seeds were run
again:

========= ==== ============ =========== ============ ========= =========
Pins      Seed Setup CTS    Setup        Cell area    Inserted  Synthesis
               (ps, SS)     routed (ps)  (um2)        buffers   buffers
========= ==== ============ =========== ============ ========= =========
pin plan  1    +24.9        +25.0        3,885.4      9,659     3,710
pin plan  2    +22.2        +13.6        3,903.0      9,786     3,652
pin plan  3    +35.7        +48.8        3,882.6      9,585     3,687
========= ==== ============ =========== ============ ========= =========

With the pins of the plan the mean is +29.1 ps of setup (spread 35.2), 3,890.3
um2 (spread 20.4), 9,676.7 inserted buffers (spread 201) and 3,683.0
synthesis buffers (spread 58). Seed 2 misses the area goal of 3,900 um2 by
3.0 um2, and the pins alone moved that seed's area by 68 um2.

Seed 3, the best of these, then failed sign-off's electrical check, which
the trials had not run:

.. code-block:: text

   fail slew/func/SS: 35 pins over; worst u_kernel_bank.g_staging[2].word_q[4]$_DFF_P_/SE
   0.405 ns (at most 0.32), u_kernel_bank.g_staging[3].word_q[4]$_DFF_P_/SE 0.405 ns (at most 0.32)

The pins are the SE pins on one leaf of the top's scan enable tree, a
BUFx8 that drives 60 pins over the kernel bank's staging flops, the reset
tree and a partition's scan_en pin. The tree is built whole in the clock
tree stage and kept from repair, so nothing later mends a weak leaf. A leaf
limit of 64 instead of 100 leaves the tree unchanged (3,819 pins bisect
into 64 leaves of about 60 either way), and a limit of 32 missed setup by
29.5 ps after global routing at seed 3. The tree's buffers are now BUFx12f,
and all three seeds were run again:

========= ==== ============ =========== ============ ========= =========
Tree      Seed Setup CTS    Setup        Cell area    Inserted  Synthesis
               (ps, SS)     routed (ps)  (um2)        buffers   buffers
========= ==== ============ =========== ============ ========= =========
BUFx12f   1    +35.3        +41.2        3,803.8      8,715     3,741
BUFx12f   2    +24.8        +22.0        3,851.6      9,202     3,708
BUFx12f   3    +29.8        +39.9        3,845.1      8,855     3,633
========= ==== ============ =========== ============ ========= =========

The mean is +34.4 ps of setup (spread 19.2), 3,833.5 um2 (spread 47.8),
8,924.0 inserted buffers (spread 487) and 3,694.0 synthesis buffers
(spread 108). Sign-off's slack and electrical checks passed on seeds 1 and 3
(func_1250 setup at SS +48.3 and +49.9 ps, hold at FF +9.5 and +9.4 ps),
and on seed 2 after the release layout was chosen (+36.6 and +9.9 ps). Seed 1 was taken: the smallest area and
the fewest inserted buffers, and setup within 1.6 ps of seed 3 in sign-off.
Every seed of this set meets the area goal, by 48 to 96 um2. The build
folder of the released top rebuilt the trial layout byte for byte (final
DEF 59760612).

Two of the top's trial layouts first failed the hold ECO: legalizing the
hold buffers moved 51 and 82 routed cells, which the stage refuses. The
stage now fixes every routed cell while it legalizes the buffers, and the
three layouts took 6, 4 and 7 hold buffers with no routed cell moved.

Sign-off figures
----------------

The figures of ``runs/signoff.csv`` were renewed on the working tree: the
partition's by a whole run with ``--record``, and the top's by its whole run
with ``--record`` on the released layout. A top counts each partition
copy's power from the partition's whole run, so the top's power needs that
run first: an earlier top run without it found 35.95 mW, the partitions
left out.

=============================================== ============== ============== ============== ==============
Figure                                          Goal           Release 2.0    Release 2.1    Release 2.1
                                                               (1.125 GHz)    peq_lane       peq_slice
=============================================== ============== ============== ============== ==============
Setup at SS, func_1250 (ps)                     >= +10         -4.2 / -34.4   +44.0          +48.3
Setup at SS, func (ps)                          >= +10         +84.7 / +54.5  +70.7          +93.5
Hold at FF, every mode (ps)                     >= 0           +5.6 / +4.5    +9.1           +9.5
Cell area (um2)                                 <= 3,900 top   1,902.7 /      1,891.9        3,803.8
                                                               3,690.1
Power, func_1250 (mW)                           <= 8.9 / 72.5  7.41 / 62.92   8.22           68.99
The top's own cells (mW)                        <= 19.5        16.54                         19.01
Static IR drop                                  0.5 / 2.5 %    0.243 /        0.302 %        1.68 %
                                                               1.52 %
Wire (um)                                                      64,662 /       64,153         198,452
                                                               194,986
Synthesized cells                                              10,881 /       10,922         17,882
                                                               17,248
=============================================== ============== ============== ============== ==============

Release 2.0's slack is the baseline's at 800 ps in the func_1250 row and its
sign-off figure at 1.125 GHz elsewhere; its power is at 1.125 GHz. The top's
cells grew by 3.1 % and its buffers by master from 7,636 to 8,715 inserted
(6,102 DRV repair against 5,600, 1,408 hold against 957) and from 3,533 to
3,741 in synthesis. The own checks on the same layouts: core_clk skew 65.9
ps and insertion 401.4 ps across the hierarchy at SS, fwd_clk insertion
134.4 ps, lane spread 1.0 ps, SLVT 9.1 % of the top's own cells, 1.8 % of
the partition's and 4.5 % over the hierarchy, latency 11 cycles in every
run, flat timing met in the three modes (func_1250 setup +48.3 ps at SS,
hold +9.1 ps at FF).

Release run
-----------

``make release`` began at 02:32 in a clean clone of 0850e62 beside the
locked limits, with an empty home and build folder and 6 sign-off cores.
It was fast-forwarded during the partition's whole run, first to cf637fb
(the top's pins from the pin plan) and then to 53b1557 (top seed 3), since
the top's steps had not begun. The partition rebuilt byte for byte (final
DEF 339062c8), and its whole run under ``--release`` ended SIGNOFF PASS
(28 passed, record 16 of 16). The run was stopped at 03:20, in the top's
routing, because seed 3 had just failed sign-off's electrical check on the
working tree, so the release's top would have failed too. A new release
run, with the partition's whole run again, would not have ended within the
time of this work, and was not started.

Instead the released top (seed 1 with the BUFx12f tree, final DEF
59760612) had its whole sign-off run with ``--record`` on the working tree
at f2eec64, beside the partition's whole runs of the working tree and the
release clone. It ended SIGNOFF PASS (29 passed, record not
applicable under ``--record``), with every goal met:

.. code-block:: text

   SIGNOFF PASS peq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: cell_area_um2=3803.8 wire_length_um=1.9845e+05 power_mw=68.991 setup_slack_ns=0.048345
            hold_slack_ns=0.009541 top_cell_power_mw=19.007

``make targets``, ``make handoff``, ``make handoff-check`` (the integration
tables match), ``make lef-pins`` (the outline and 307 pins equal the 2.0 pin
plan) and ``make targets-self-test`` passed on the same layouts. The
excerpts are ``runs/excerpts/peq_lane_release_2_1.txt``,
``peq_lane_record_2_1.txt``, ``peq_slice_record_2_1.txt``,
``targets_2_1.txt`` and ``baseline_2_1.txt``. Neither ``make signoff`` nor
``make release`` has passed in a clean clone, so release 2.1 is a
candidate.

Continuous integration
----------------------

``.ci/run`` passed 12 of 12 steps in clean clones of cb63251 and of cb436fa
(the slowest step, the top's mutants, 1,100 s), early sign-off of both
levels in the three modes and the own tests included. The later commits
change only documents and the runs table.

What failed or went unchecked
-----------------------------

- ``make release`` and ``make signoff`` did not run to the end in a clean
  clone, so release 2.1 is a candidate (see Release run).
- Sign-off's electrical check was not part of the trials, and the first
  chosen top failed it. Every seed of the last trial set passed it.
- The lane skew self-test's planted fault (a twofold derate on one bit)
  gave 56.9 ps of spread on the 2.1 layout, under the 60 ps it must exceed;
  it now assigns 100 ps to the bit's first cell (73.9 ps).
- The 1.125 GHz grade's power was not measured. Sign-off judges power in
  func_1250 only, and the grade table of the integration notes gives the
  1.125 GHz figure as an estimate scaled by frequency (DR-41).
- Synthesis at 800 ps was given every threshold flavour, as before, and
  chose SLVT for 12.4 % of the top's cells; the LVT-first order holds for
  the repair after the clock trees only. The final shares are far below the
  35 % limit (7.5 % of the top's own cells, 3.9 % over the hierarchy).
- The gain of each repair step on the final layout was not measured apart;
  the table above gives the repair's own worst slack after each step at the
  clock tree stage.
- The trials compare the flow's figures. Sign-off's extraction gave the
  released top +48.3 ps of setup at SS against the flow's +41.2 ps.
- Power was judged on the released layouts and one earlier top seed
  (69.38 mW, 19.39 mW of the top's own cells at seed 3 of the pin-plan set),
  not across the seeds.
- The 2.0 layouts' baseline used sign-off's slack check and the project's
  worst-path tables; the number of failing endpoints by class was not
  counted beyond the worst path of each class.
