Release 1.2: area and power recovery
====================================

Release 1.2 re-implements the top, ``peq_slice``, with the lane partition
of release 1.0 unchanged. The top of release 1.1 is the routed top of
release 1.0 with the CLIP register added as an ECO (the ``eco_*`` cells and
the repair buffers of the ECO stage). Its repair and hold buffers, its
standard-cell area and the slice's power are to come down as follows. The
release 1.1 figures are those measured below.

============================================ =========== =============
Figure of the top                            Release 1.1 Release 1.2
============================================ =========== =============
Timing repair, DRV repair and hold buffers   9,657       4,600 at most
Standard-cell area (um2)                     3,850       3,450 at most
Slice power, sign-off's workload at TT (mW)  76.30       74.0 at most
============================================ =========== =============

Causes
------

The causes were measured on the layout of release 1.1 before any change.
``make causes`` reads the routed top's database in the router
(``scripts/net_groups.tcl``) and writes every instance with its master,
location and area, and every signal and clock net with its driver, its loads,
the length of its routed wires and the span of its pins (half the
perimeter of their bounding box). ``scripts/recovery_causes.py`` then joins
these with sign-off's power of each instance (``power/instances.tsv``), the
figures of the top's and the partition's whole sign-off runs, the cell
classes of ``make cell-classes`` and the macros' added power in
``signoff/peq_slice.limits.toml``. You can repeat it on the build of
``make release`` on commit de8987b, here in the folder ``$R``::

   make causes CAUSES_LAYOUT_DIR=$R/peq_slice_eco CAUSES_LANE_DIR=$R/peq_lane \
     CAUSES_SIGNOFF_DIR=$R/signoff_eco_full CAUSES_LANE_SIGNOFF_DIR=$R/signoff_lane_full \
     CAUSES_CELLS=$R/checks/targets/cells_peq_slice.csv

The defaults are the layout and runs in ``build/``. The tables go to
``build/causes`` as text (``causes.txt``) and CSV. The script stops with a
message on a missing or unparsable input, on an instance that it cannot
classify or a buffer chain that it cannot trace, on class counts that
differ from the cell classes, and on power that does not add up to
sign-off's figures within 0.001 mW. ``make causes-self-test`` runs it on a
small case, which must give known groups, and on four bad inputs (a
missing report, a net line without its span, an instance of an unknown
type and a chain without a driver), which it must refuse. It passes.

Every buffer and inverter outside the clock and scan-enable trees is a
link of a chain. Each repair or hold buffer is traced back through the
links to its true driver and forward to its true loads, and the first
group in the order of the tables below that fits these ends is its group.
A scan input (SI, a partition's scan_in or a scan_out port) decides the
group only when the buffer serves no other load. The partial sums are
driven by a partition's ps_data pins, and its other outputs (smp_pair and
the alignment pins al_*) form a group of their own. A buffer whose ends
fit no other group counts under the module of its driver, two levels deep.
The 218 timing repair cells that are remapped gates pass no signal on
unchanged, so they are counted apart (26.4 um2, 0.051 mW).

The layout holds 27,900 standard cells of 3,850.0 um2, as sign-off states.
The database holds 203,183 um of routed wire on 31,335 nets. Sign-off
counts 202,941 um, 0.12 % less, and the tables use the database's lengths.

Power
~~~~~

Sign-off measures the power on its workload (test=workload) in func mode
at TT. Its groups are:

============= ===== ===============
Group          mW   Share of slice
============= ===== ===============
Clock         2.57  3.4 %
Sequential    6.94  9.1 %
Combinational 8.10  10.6 %
Macro         58.69 76.9 %
Total         76.30 100 %
============= ===== ===============

Little of the macro group is measured at the slice's workload. The timer
gives each partition 0 mW, since its view states no power, and sign-off
counts it with its own run instead ("each peq_lane counts with the 7.407 mW of
its own run"). To each SRAM it adds the macro_mw of the limits, which are
the figures of the specification's section Memories for the IR analysis,
on top of what the timer finds in the SRAMs' Liberty:

=============================================== ====== =====
Part of the macro group                         Macros  mW
=============================================== ====== =====
Partitions, their own run (4 x 7.407 mW)        4      29.63
SRAMs, Liberty (3.21 mW each)                   5      16.06
SRAMs, macro_mw (3 mW per history SRAM, 1 mW    5      13.00
kernel bank)
Total                                           9      58.69
=============================================== ====== =====

By class, from the power of each instance:

===================== ======= ========== ===== ========= ============
Class                 Cells   Area (um2) mW    Share (%) uW per cell
===================== ======= ========== ===== ========= ============
Partitions            4       13,052.0   29.63 38.8      7,406.91
SRAMs                 5       7,174.0    29.06 38.1      5,812.78
Clock tree            229     51.9       2.55  3.3       11.15
Clock gates and muxes 18      4.7        0.01  0.0       0.70
Registers             3,750   1,367.1    6.93  9.1       1.85
Logic                 10,176  1,402.7    2.94  3.8       0.29
Timing repair         6,499   553.8      3.51  4.6       0.54
DRV repair            1,174   104.2      0.63  0.8       0.53
Hold buffers          1,984   156.8      0.35  0.5       0.18
Port buffers          234     19.1       0.08  0.1       0.36
Scan enable tree      73      12.9       0.00  0.0       0.00
Scan chain            10      1.1        0.01  0.0       0.63
Synthesis buffers     3,753   175.7      0.59  0.8       0.16
Taps                  5,032   146.7      0.00  0.0       0.00
Fill and decap        323,850 9,312.1    0.00  0.0       0.00
===================== ======= ========== ===== ========= ============

The top's own standard cells draw 17.61 mW, and the macros 58.69 mW, 77 %
of the slice, which a new layout of the top does not change.

Buffers by net group
~~~~~~~~~~~~~~~~~~~~

The repair and hold buffers are 9,657 cells in the cell classes (6,499
timing repair, 1,174 DRV repair, 1,984 hold), and 9,439 of them are
buffers and inverters. In the table below, the wire and the spans are
those of the nets that the group's buffers drive, and Own is the buffers'
internal and leakage power. The rest of their power charges the nets that
they drive, which stay when a buffer goes, unless they get shorter. "By
the ECO" counts the buffers that the ECO stage added.

==================================== ====== ===== ===== ======= ====== ========== ===== ===== ========= =========== ========
Net group                            Timing DRV   Hold  Buffers By the Area (um2) mW    Own   Wire (um) Median span Max span
                                                                ECO                     (mW)            (um)        (um)
==================================== ====== ===== ===== ======= ====== ========== ===== ===== ========= =========== ========
partial sums into the combiner       397    451   251   1,099   0      93.4       0.825 0.369 15,109    12.8        51.9
other partition outputs              42     75    3     120     0      11.5       0.062 0.030 1,779     13.0        40.4
kernel bank SRAM pins                136    26    230   392     0      29.8       0.001 0.000 2,905     2.9         45.4
history SRAM pins                    932    177   227   1,336   0      118.9      1.328 0.450 26,826    20.6        56.2
kernel load into the partitions      139    123   0     262     0      20.8       0.004 0.002 5,862     22.0        37.2
other partition inputs               21     9     0     30      0      2.6        0.000 0.000 712       22.7        49.1
scan links                           70     103   680   853     144    69.4       0.155 0.109 4,454     0.6         54.5
AXI ports                            4      0     148   152     0      11.5       0.000 0.000 303       1.1         23.4
east output ports                    83     0     0     83      0      6.2        0.051 0.018 1,399     16.7        22.7
other ports                          6      0     0     6       0      0.5        0.000 0.000 243       33.8        52.3
ECO cells                            224    8     8     240     236    20.0       0.064 0.024 4,796     14.9        46.8
logic in (top)                       84     4     0     88      0      9.0        0.071 0.022 1,980     19.4        46.9
logic in u_axi_front                 29     0     202   231     0      18.9       0.003 0.001 683       0.9         25.6
logic in u_axi_reset_tree            3      1     1     5       0      0.4        0.000 0.000 48        7.8         16.9
logic in u_core_reset_sync           0      1     0     1       0      0.1        0.000 0.000 53        50.6        50.6
logic in u_core_reset_tree           30     3     0     33      0      3.1        0.000 0.000 615       13.1        48.1
logic in u_datapath.u_align          1      1     0     2       0      0.2        0.000 0.000 28        14.0        26.4
logic in u_datapath.u_combiner       550    63    0     613     0      47.9       0.446 0.169 6,738     3.5         56.5
logic in u_datapath.u_fields         262    2     78    342     0      34.9       0.001 0.000 5,042     10.5        48.4
logic in u_datapath.u_layer_two      2,491  64    0     2,555   0      206.5      1.277 0.538 22,191    4.7         57.1
logic in u_datapath.u_output         274    14    0     288     0      23.2       0.112 0.050 2,781     3.6         53.0
logic in u_history                   353    33    74    460     0      39.1       0.036 0.026 11,844    27.9        57.9
logic in u_kernel_bank               90     11    65    166     0      13.7       0.002 0.001 2,002     4.0         53.3
logic in u_kernel_bank.g_staging[\*] 3      0     0     3       0      0.2        0.000 0.000 67        22.0        22.4
logic in u_regfile                   57     5     17    79      0      6.8        0.003 0.001 1,255     12.6        35.4
Total                                6,281  1,174 1,984 9,439   380    788.5      4.440 1.809 119,716   7.9         57.9
==================================== ====== ===== ===== ======= ====== ========== ===== ===== ========= =========== ========

The layer-two datapath, the history SRAMs' pins, the partial sums and the
scan links hold 5,843 of the 9,439 buffers (488.2 um2 and 3.59 mW). Most
history SRAM buffers are on the write data (988 of 1,336 end at a wd_in
pin, 264 start at rd_out and 84 end at the address and controls), and they
are the busiest per buffer, at 1.0 uW each. The hold
buffers are mostly on the scan links (680), the partial sums (251, the
combiner's flops behind the partitions' outputs), the SRAMs' write data
(230 at the kernel bank and 227 at the history SRAMs) and the AXI front
end (202 inside u_axi_front and 148 at the AXI ports). The kernel bank's
pins and logic, the kernel load into the partitions, the AXI ports, the
AXI front end and the fields together hold 1,545 buffers of 129.6 um2 that
draw 0.011 mW, because their nets hardly toggle in the workload. Of the ECO's 380 buffers, 144
are on its scan splices and 236 on its own cones.

Nets by group
~~~~~~~~~~~~~

Every net of the top, by the same groups, with the wire on the nets that
repair and hold buffers drive:

==================================== ====== ========= ======== ========== ========== ========= =========== ==========
Net group                            Nets   Wire (um) Share of Driven by  Their wire Buffer    Median span Max span
                                                      wire (%) buffers    (um)       share (%) (um)        (um)
==================================== ====== ========= ======== ========== ========== ========= =========== ==========
partial sums into the combiner       1,547  18,092    8.9      1,099      15,109     83.5      10.1        51.9
other partition outputs              184    1,974     1.0      120        1,779      90.2      8.5         40.4
kernel bank SRAM pins                1,176  6,473     3.2      392        2,905      44.9      3.0         45.4
history SRAM pins                    2,130  41,322    20.3     1,336      26,826     64.9      18.2        57.4
kernel load into the partitions      342    6,053     3.0      262        5,862      96.9      19.1        37.2
other partition inputs               167    1,226     0.6      30         712        58.1      2.2         49.1
scan links                           913    5,717     2.8      853        4,454      77.9      0.7         54.5
AXI ports                            407    1,253     0.6      152        303        24.2      2.8         23.4
east output ports                    312    2,155     1.1      83         1,399      64.9      3.2         22.7
other ports                          13     307       0.2      6          243        79.2      20.4        52.3
ECO cells                            1,530  12,952    6.4      240        4,796      37.0      5.8         46.8
logic in (top)                       342    3,081     1.5      88         1,980      64.3      2.1         46.9
logic in u_axi_front                 457    1,293     0.6      231        683        52.8      1.2         25.6
logic in u_axi_reset_sync            4      5         0.0      0          0          0.0       1.2         2.2
logic in u_axi_reset_tree            9      65        0.0      5          48         74.6      3.6         16.9
logic in u_core_reset_sync           5      58        0.0      1          53         91.0      1.9         50.6
logic in u_core_reset_tree           43     670       0.3      33         615        91.8      12.4        48.1
logic in u_datapath                  4      15        0.0      0          0          0.0       3.6         4.2
logic in u_datapath.u_align          99     194       0.1      2          28         14.6      1.2         26.4
logic in u_datapath.u_combiner       2,463  10,077    5.0      613        6,738      66.9      1.3         56.5
logic in u_datapath.u_fields         736    7,142     3.5      342        5,042      70.6      6.1         48.4
logic in u_datapath.u_layer_two      12,831 40,795    20.1     2,555      22,191     54.4      1.3         57.1
logic in u_datapath.u_output         2,327  6,869     3.4      288        2,781      40.5      1.3         53.0
logic in u_history                   1,922  17,212    8.5      460        11,844     68.8      3.0         57.9
logic in u_kernel_bank               535    3,266     1.6      166        2,002      61.3      2.5         53.3
logic in u_kernel_bank.g_staging[\*] 11     140       0.1      3          67         47.6      18.5        22.4
logic in u_regfile                   491    3,072     1.5      79         1,255      40.9      2.2         35.4
logic in u_regfile.u_register_gate   2      5         0.0      0          0          0.0       2.6         4.6
clock nets                           254    6,902     3.4      0          0          0.0       14.6        121.4
scan enable tree                     74     4,801     2.4      0          0          0.0       21.3        244.2
no loads                             5      0         0.0      0          0          -         0.0         0.0
Total                                31,335 203,183   100.0    9,439      119,716    58.9      1.9         244.2
==================================== ====== ========= ======== ========== ========== ========= =========== ==========

Nets that the buffers drive carry 58.9 % of the top's wire. The history
SRAMs' pins and the layer-two datapath each take a fifth of all wire. On
the partial sums 83.5 % of the wire is behind a buffer, and on the kernel
load into the partitions 96.9 %.

Figures that the measurement contradicts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first estimate in the plan for release 1.2 was a quick join of the
same power table. Three of its figures do not hold:

- The estimate took the partitions as 42.63 mW at the slice's workload
  (76.30 - 33.67), against 29.63 mW in their own run. Sign-off counts them
  at exactly their own run's 29.63 mW. The other 13.00 mW is the macro_mw
  that it adds to the SRAMs, so the SRAMs count 29.06 mW, not 16.06 mW.
  The kernel bank alone counts 4.21 mW, against the 1 mW of the
  specification.
- The estimate gives 9,649 repair and hold buffers. The cell classes count
  9,657 cells, of which 9,439 are buffers and inverters.
- The estimate's clock tree of 218 cells and 2.54 mW is the count by
  name. Six clock port buffers and five scan_clk trunk buffers drive clock
  nets too, so the class holds 229 cells and 2.55 mW.

Its other class figures agree: registers 6.93 mW (the estimate 6.94),
timing repair 3.51 mW, DRV repair 0.63 mW, hold 0.35 mW, synthesis
buffers 0.59 mW and logic 2.94 mW.

Where the goals come from
~~~~~~~~~~~~~~~~~~~~~~~~~

At most, each group could give what it holds. Own power is the buffers'
internal and leakage power, which goes with them. The quiet nets are the
kernel bank's pins and logic, the kernel load into the partitions, the
AXI ports, u_axi_front and u_datapath.u_fields.

============================== ======= ===== ========== ======== ==========
Groups                         Buffers Hold  Area (um2) Own (mW) With their
                                                                 nets (mW)
============================== ======= ===== ========== ======== ==========
Layer-two datapath             2,555   0     206.5      0.538    1.277
History SRAM pins              1,336   227   118.9      0.450    1.328
Partial sums into the combiner 1,099   251   93.4       0.369    0.825
Scan links                     853     680   69.4       0.109    0.155
Combiner                       613     0     47.9       0.169    0.446
Quiet nets                     1,545   723   129.6      0.004    0.011
Every other group              1,438   103   122.9      0.171    0.399
Total                          9,439   1,984 788.5      1.809    4.440
============================== ======= ===== ========== ======== ==========

The buffer goal asks for at least 5,057 fewer repair and hold cells
(5,049 by the estimate's count). The first four groups hold 5,843, so the
goal needs most of them, or deep cuts in every group. The area goal asks
for 400 um2, and the buffers average 0.084 um2, so 5,057 buffers of the
average size would give about 420 um2: the area goal follows from the
buffer goal. The power goal asks for 2.30 mW, all of it from the top's
own 17.61 mW, since the macros' 58.69 mW hardly depend on the top's layout
(the SRAMs' switching, which the top's wires load, is 0.29 mW). The
buffers' own power is 1.81 mW, so even with every buffer gone
the power goal is not met. The rest must come from shorter wire on the
busy nets, chiefly the history SRAMs' write data, the layer-two datapath,
the partial sums and the combiner (3.88 mW with their nets), or from the
clock tree (2.55 mW), the registers (6.93 mW), the logic (2.94 mW) and the
synthesis buffers (0.59 mW). The quiet nets' 1,545 buffers count toward the
buffer and area goals only.

Changes and trials
------------------

Every change was tried on a layout of its own, built through routing from
the same synthesized netlist, and judged on the routed layout's cell
classes (``make cell-classes``), its area and the setup that the repair on
global routes left, since a change judged at placement can look better
than it is (design review, CR-6). The trials before the SRAMs' clock gates
were built from the 1.1 RTL, the later ones from the RTL with the gates.
Two layouts of one netlist that differ in a small setting differ by up to
about 80 um2 and 1,000 buffers, so only larger differences count.

===== ========================================================= ====== ========== ============= ===== ===== ========================
Trial Change                                                    Cells  Area (um2) Timing repair DRV   Hold  Setup, global route (ps)
===== ========================================================= ====== ========== ============= ===== ===== ========================
base0 release 1.1's function, the flow of release 1.0           28,012 3,868.0    6,400         1,308 2,317 +30.2
x_a   the timing-driven placer keeps none of its repairs        27,347 3,812.0    3,883         3,792 1,698 +43.1
x_b   x_a, and slack beyond the targets goes to area            26,628 3,745.9    4,180         3,217 1,391 +22.9
x_c   the placer keeps its repairs, slack goes to area          27,592 3,816.2    6,344         1,198 2,156 +22.7
x_d   x_b without setup repair right after placement            26,921 3,766.6    4,201         3,584 1,200 +23.1
x_e   x_d, SRAMs fed two tree levels above their leaf           26,761 3,747.0    4,174         3,490 1,031 +19.3
x_f   x_e, setup repair behind the tree by sizing alone         27,633 3,847.6    2,081         6,486 1,111 +23.6
y_a   x_e with the SRAMs' clock gates (ICGx2, RVT)              27,766 3,833.3    4,445         3,630 2,094 +23.2
y_c   y_a, the gates swapped to ICGx4 in LVT                    26,957 3,768.0    70            7,285 1,812 +11.6
y_e   y_c, the combiner adds lanes 0 and 1 and 2 and 3 first    26,937 3,775.9    4,118         3,270 1,844 +46.3
y_d   y_e, with H0 and H2 mirrored to face H1 and H3            27,147 3,791.2    4,113         3,186 2,174 +35.0
base1 y_c, chains stitched leaf by leaf, 252 spare cells        26,687 3,758.4    4,181         3,206 1,212 +39.1
r1    base1 with the east pins at the released places           27,557 3,828.9    65            7,351 2,023 +27.5
r2    r1, chain ends, setup won back, slack above 40 ps to area 26,721 3,781.2    265           6,482 1,956 +21.0
r3    r2 without the recovery, flight registers a level early   27,732 3,839.1    4,253         3,748 1,611 +61.8
===== ========================================================= ====== ========== ============= ===== ===== ========================

The buffers move between the classes from one trial to the next: where
the setup repair behind the tree sizes alone (y_c, r1, r2), the repair
on global routes buffers the same long nets for slew instead, and the sum
of the three classes stays between 8,599 and 10,169. The buffers that
matter are those of the long nets, and those come from the floorplan.

**The placer's repairs.** The timing-driven placer kept 6,095 buffers of
its own repair passes (480 um2), which the repair behind the clock tree
redid with the real clocks. Keeping none of them, giving slack beyond the
targets back for area and power, and repairing setup only behind the tree
(x_d) saved 1,091 cells and 101 um2 on the routed layout, against base0.

**The SRAMs' clock.** Each SRAM's view draws 3.03 mW on its clock pin on
every edge, ce_in or not, so a clock gate in each SRAM wrapper, enabled by
the registered ce_in, clocks a macro only in the cycles that access it. On
trial y_a, sign-off's power fell from 76.30 to 63.38 mW, and the five SRAMs
drew 3.77 mW from their views instead of 15.13 mW. The gate as synthesized
(ICGx2, RVT) clocked the SRAMs up to 59 ps after the latest flop (design
review, CR-3), and the hold buffers on the SRAMs' write data grew from 457
to 995. In the tree's faster cell and fed two levels above the leaf (y_c),
the SRAMs are clocked ahead of the flops again.

**Three attempts at the buffer and area goals.** Each was aimed at the
groups of the causes and measured on the routed layout:

1. The placer's repairs and the slack beyond the targets (x_d, x_e):
   8,695 buffers and 3,747.0 um2 at best, against 10,025 and 3,868.0.
2. Setup repair behind the tree by sizing alone (x_f), so that the timing
   repair's 4,200 buffers would go: the repair on global routes buffered
   the same nets for slew, 9,678 buffers and 3,847.6 um2.
3. The partial sums and the history SRAMs' buses, the two largest groups
   of long nets: the combiner adds the neighbouring lanes first, so that
   only two sums cross the column (y_e), and H0 and H2 are mirrored, so
   that all four history SRAMs' pins face one channel (y_d). The partial
   sums' buffers and the history SRAMs' buffers moved by less than the
   difference between two layouts of one netlist (9,232 and 9,473 buffers,
   3,775.9 and 3,791.2 um2), so neither change was kept.

The goals stay open with the best figures of the final layout. What limits
them is the length of the nets between the partitions, the combiner, the
history SRAMs and the east ports, which the fixed outline, SRAM places and
pins set, and the layer-two datapath's logic, whose 2,555 buffers in
release 1.1 sit on short nets of high fanout.

**Kept for the new base.** The placement settings of x_d, the SRAMs' clock
gates as in y_c, the chains stitched leaf by leaf and the spare cells
(base1), the east pins at the places of the released tops, the chains'
ends on spare flops, and, on global routes, a setup repair after the hold
repair and the slack above 40 ps given back for area and power (r2). The
early flight registers of r3 gave setup but cost cells, and the skew over
all levels rose to about 84 ps, so they were not kept.

A whole run on the working layout
---------------------------------

The first whole sign-off run of the new base ran on layout base1 in the
working build (``make signoff-full-slice``), with ``make targets`` beside
it. Of sign-off's checks, 27 passed, among them slack (setup +44.3 ps at SS,
hold +6.3 ps at FF), clocks, electrical, structure, equiv, rtl, gatesim,
crossings, drc, lvs, ir and power (63.42 mW). Three failed::

   FAIL  levels       0 of 1 items passed
           fail peq_lane: build/signoff_lane_full/report.json says OPEN, but changed since: rtl/top/...
   FAIL  goals        5 of 7 items passed
           fail cell_area_um2: 3758.4 (at most 3450)
           fail top_cell_power_mw: 17.03 (at most 15.3)
   FAIL  record       13 of 16 items passed

The partition's report in the working build was older than the top's RTL,
which a clean build renews. The record was renewed from the final layout
(r2) with ``--record``. The two goals stay open, as above. Structure passed
with the spare gates' constant outputs: sign-off's ``constant_output``
class covers only the design's output ports, and a trial ``[[allow]]`` of
``spare_*`` matched nothing, which fails the check itself, so the
configuration lists none.

``make targets`` passed but for the buffer goal and the four-state check
of the top::

   xcheck: peq_slice: 806 cycles, 6356 samples, 290 unknown
   xcheck: scan_out unknown in 290 cycles, from cycle 16 to 305
   XCHECK FAIL

The new placement had put other flops at the chains' ends, and
three of them hold data that no reset clears (u_history.read_data,
ram_wd and pair_delay), so scan_out followed their unknown values until
traffic reached them. Each of the top's chains now ends on a spare flop,
whose D is tied low, so scan_out is known one cycle after the clock starts.
On layout r2 the check gave ``806 cycles, 6356 samples, 0 unknown`` and
XCHECK PASS, and the scan shift check passed on all 24 chains.

The candidate run
-----------------

``make signoff`` ran on commit 026743d in a clean clone beside the locked
limits, with an empty home and build folder, on four sign-off cores, and
``make handoff``, ``make handoff-check`` and ``make lef-pins`` followed.
The steps took 163 minutes from 08:10. The top's layout is byte for byte
that of trial r2 (the same final DEF digest), and the partition's whole
run gave the same 88 figures as in release 1.1 but for the simulator's
time. The excerpts are ``runs/excerpts/peq_lane_candidate_1_2.txt``,
``runs/excerpts/peq_slice_candidate_1_2.txt`` and
``runs/excerpts/causes_candidate_1_2.txt``::

   SIGNOFF PASS peq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   OPEN  goals        5 of 7 items passed, 0 s
           fail cell_area_um2: 3781.2 (at most 3450) [open: ...]
           fail top_cell_power_mw: 16.579 (at most 15.3) [open: ...]
   SIGNOFF OPEN peq_slice (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
   signoff: 5 passed, 0 failed
   buffers: peq_slice 8703 timing, DRV and hold buffers (265 timing repair, 6482 DRV repair, 1956 hold buffers), goal at most 4600: missed
   buffers: OPEN, listed as buffers_peq_slice in signoff/pending
   lef pins: PASS outline and 307 pins of peq_slice (307 shapes) equal flow/peq_slice/pins_release_1_1.csv

``make handoff-check`` first failed on the integration note alone, whose
generated tables still held release 1.1's figures (``handoff doc: FAIL``).
``make handoff-doc`` renewed them (commit d46d7b6, where every pin row is
unchanged), and the hand-off written again on that commit read back with
every check passing. The other checks of ``make targets`` passed: flat
timing in both modes and corners, the clock and lane skew reports, the
layout targets, the scan shift through all 24 chains, the four-state
check of both levels (0 unknown of 6,356 samples at the top) and the
latency (11 cycles in all 20 runs).

Release 1.2 against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's figures are those of its whole run on de8987b, release
1.2's of the candidate run. The cells by class and the groups come from
``make causes`` on both builds.

========================================= ============== ==============
Figure of the top                         Release 1.1    Release 1.2
========================================= ============== ==============
Placed standard cells                     27,900         26,721
Standard-cell area (um2)                  3,850.0        3,781.2
Timing, DRV and hold buffers              9,657          8,703
Timing repair / DRV repair / hold         6,499 / 1,174  265 / 6,482
                                          / 1,984        / 1,956
Spare cells                               none           252, 34.7 um2
Routed wire (um)                          202,941        221,741
Slice power (mW)                          76.30          62.98
Clock / sequential / combinational (mW)   2.57 / 6.94    2.28 / 6.96
                                          / 8.10         / 7.35
Macros (mW), of which SRAM views          58.69, 16.06   46.40, 3.77
The top's own standard cells (mW)         17.61          16.58
Setup / hold, func, SS (ps)               +30.3 / +21.5  +49.8 / +29.3
Setup / hold, func, FF (ps)               +226.7 / +7.6  +211.2 / +7.7
Setup / hold, shift, SS (ps)              +821.3 / +21.5 +830.8 / +29.3
Setup / hold, shift, FF (ps)              +856.3 / +7.6  +859.7 / +7.7
core_clk insertion, all levels, SS (ps)   388.1          397.9
core_clk skew, all levels, SS / FF (ps)   61.4 / 36.5    62.1 / 37.7
Sign-off's clock skew and clock slew      63.8 ps, 40.4  80.6 ps, 33.5
                                          ps             ps
Static IR drop                            1.55 %         1.50 %
========================================= ============== ==============

By net group, the scan links fell from 853 buffers to 299 (hold 680 to
82), the partial sums from 1,099 to 773, the layer-two datapath from 2,555
to 2,395 and the ECO's 240 went with the ECO. The kernel bank's pins rose
from 392 to 1,041 (hold 230 to 705): the bank's clock now passes its
clock gate, and on this layout it reaches the bank closer to the staging
registers' clock than in release 1.1, while its write data needs 50 ps of
hold. The history SRAMs' pins stayed at 1,373 (1,336). The
routed wire grew by 9 %.

The worst paths by class, flat at SS in func mode (``make worst-paths``):

=========== ======= ================================================================
Class       Slack   Path
=========== ======= ================================================================
crossing    +49.8   u_axi_front.req_addr[2] to u_regfile.ack_rdata[15], axi_clk to
                    core_clk, 17 stages
datapath    +53.6   u_datapath.u_combiner.flight[280] to activation[69], 24 stages
boundary    +71.3   scan_in[2] to u_lane0's kernel shadow register
SRAM        +196.4  u_history.g_ram[1] rd_out[20] to u_history.read_data[20]
                    (estimate)
=========== ======= ================================================================

What was not run: ``make release``, since the three open goals allow no
SIGNOFF PASS under ``--release``; ``make targets-self-test`` ran on the
working tree, where every check failed its bad input, but not in the
clean clone; the ECO stage on the new base.

CI, ``.ci/run`` in a clean clone with an empty home, passed 10 of 10 steps
on commit 4790563 in 16.9 minutes (the top's mutants 1,005 s), and on
commit cea59aa in 15 minutes.
