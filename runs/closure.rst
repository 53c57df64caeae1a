Closure under the outline goals
===============================

The locked limits now hold a die_area_um2 goal at each level (at most
36,392 um2 at the top and 3,264 um2 for the partition) and plan the
partition at 22,000 cells. This pass took them in, rebuilt the top from its
floorplan with a planned scan_clk trunk and earlier SRAM clocks, and ran the
sign-off command whole on each level. The partition's layout is the one
signed off on commit aa3ddab; none of its layout inputs changed. The RTL is
unchanged since commit ec3b2df.

.. image:: pictures/peq_slice_routed.png
   :width: 360

Outline goals
-------------

Sign-off 1.6d stops on the locked goal before it judges it::

    ERROR goals        0 of 1 items passed, 0 s
            error die_area_um2: die_area_um2 is already a figure; give the formula another name

The goal names its formula (die_width_um * die_height_um) after a figure
that sign-off already measures, and the locked file can't be changed here.
Both levels therefore carry a pending row whose reason starts with 'tool:',
and ``make die-area`` stands in. It reads the DIEAREA of each final DEF and
the bound from the level's limits file, and fails on an outline 54 nm too
tall and on an unparsed DIEAREA (``make die-area-self-test``).

========= ==================== ============ ========== ===============
Level     Outline              Area         Goal       Sign-off figure
========= ==================== ============ ========== ===============
peq_lane  80.568 x 40.500 um   3,263.0 um2  3,264 um2  3,263.004 um2
peq_slice 175.500 x 207.360 um 36,391.7 um2 36,392 um2 36,391.68 um2
========= ==================== ============ ========== ===============

Both outlines are kept. With the pending rows a whole run ends SIGNOFF OPEN,
not PASS, and ``signoff run --release`` can't pass either, since it allows
nothing open.

scan_clk trunk
--------------

scan_clk enters on the south edge at x = 85.0 um and feeds the two clock
muxes at the north edge, 201 um away. In the functional mode it is plain data
into the muxes' B1 pins, so the placer's and the repair's buffering treated
it as any long net: eight BUFx2 repair buffers ended up in line with it.
Placement now holds the net with set_dont_touch, and the clock-tree stage
removes any buffer that still stands on it, then inserts five BUFx12f at even
steps from the pin to 2 um short of the muxes, marks the nets as clock nets
and holds cells and nets with set_dont_touch. Nothing later changes them.
The partitions take scan_clk on their core_clk pins through the core clock
mux and the top's tree, so the trunk serves them too.

The own clock report now has shift sessions at SS and FF
(``make scan-clocks``), which time scan_clk at every register of both
levels and scan_en at every SE pin. The figures before are from the same
report on the layout of commit aa3ddab.

============================== ================ ================
scan_clk in shift (ps)         Before           After
============================== ================ ================
Arrival at the muxes, SS       not measured     134.2 [1]_
Arrival at partition pins, SS  528.8 to 538.3   289.2 to 293.8
Insertion, all registers, SS   669.7 to 745.3   428.4 to 501.4
Skew, all registers, SS        75.6             73.0
Insertion, all registers, FF   354.7 to 402.4   259.8 to 304.0
Skew, all registers, FF        47.7             44.2
Sign-off clock_latency_ns      0.6768           0.4454
============================== ================ ================

.. [1] The clock-tree stage's estimate on placement wires.

Most of the remaining skew is inside the partitions (66.0 ps at SS from
their core_clk pin), which the top's trunk does not change.

scan_en keeps the tree of the clock-tree stage: a root at the pin, 8
branches and 64 leaves of at most 100 loads at the top, and 32 leaves in
each partition behind its scan_en pin.

========================== ========= ======== ========= ========
scan_en in shift (ps)      SS before SS after FF before FF after
========================== ========= ======== ========= ========
Worst slew at flop SE pins 153.2     148.3    108.2     89.2
Arrival, first flop        197.3     196.6    124.9     124.2
Arrival, last flop         458.3     459.7    302.4     303.4
Spread                     261.0     263.1    177.5     179.2
========================== ========= ======== ========= ========

The spread is the partitions' second tree: the top's flops see scan_en
from 197 to 257 ps at SS, and the partitions' from 393 to 460 ps. scan_en
is held for the whole of a shift, and 460 ps is under a tenth of the 10 ns
shift period, so the spread is left as it is.

Placed cells by class
---------------------

``make cell-classes`` reads each level's final DEF, the synthesized netlist
and the LEFs, and puts every component in one class by its name and master:
taps, clock tree, scan enable tree, hold buffers, timing repair, DRV repair,
port buffers, and the cells from synthesis, kept, swapped to scan flops,
resized or moved to another threshold. The counts must add up to the DEF's
component count. Fill and decap cells are counted apart. Sign-off's
placed_cells figure is the sum less taps and macros.

===================================== ======== ================ ===============
Class                                 peq_lane peq_slice before peq_slice after
===================================== ======== ================ ===============
Synthesis, kept                       7,934    9,828            9,668
Synthesis, swapped to scan flops      2,153    3,729            3,729
Synthesis, resized                    187      584              573
Synthesis, threshold swap             472      2,345            2,489
Synthesis, resized and threshold swap 120      222              236
Clock tree                            163      200              229
Scan enable tree                      37       73               73
Scan chain (lockup latches, buffers)  6        10               10
Hold buffers                          313      2,556            1,836
Timing repair                         301      6,315            6,272
DRV repair                            0        1,200            1,166
Port buffers                          181      235              234
**Placed cells**                      11,867   27,297           26,515
Taps                                  528      5,032            5,032
===================================== ======== ================ ===============

The partition's column is its layout of commit aa3ddab, which this pass
did not change. The top's columns are the layouts of commit aa3ddab and of
commit ddadad5.

Hold buffers at the top followed chains into the SRAMs' write data. Each
SRAM hung on its own buffer beside its clock pin, fed from the net of the
nearest leaf, so it was clocked with the flops around it or later (471 to
512 ps at SS against 450 to 495 ps at the flops, on a trial layout), and
the SRAMs' Liberty asks 50 ps of hold on wd_in. Chains of hold buffers ended
at the SRAMs: 1,307 of 2,556, 725 of them at the kernel bank. The SRAMs'
buffers are now fed one tree level higher (``SLICE_SRAM_CLOCK_ADVANCE``),
which clocks them 337 to 361 ps at SS against 363 to 392 ps at the flops.
The chains into the SRAMs fell to 439 buffers, and all hold buffers from
2,556 to 1,836. The read side gains the same time: the worst SRAM read path
at SS went from +125.8 to +182.7 ps (estimates). Two levels higher gave
1,401 hold buffers, but put the SRAMs 131 ps ahead of the latest flop, over
the 100 ps core_clk skew budget, which counts SRAM clock pins.

The hold buffers that remain have causes in the constraints or the data
flow:

- 434 on scan inputs (SI), where a chain runs from one flop's Q straight to
  the next flop's SI.
- 95 on paths into u_axi_front's flops. On the AXI input ports, the
  minimum delay counts from the early arrival of the reference register
  that the sign-off helper picks, and the capture from the late arrival, so
  the clock path's derate (about 30 ps at FF on a 250 ps tree) is paid as
  hold.
- 251 on the combiner's flops behind the partitions' outputs, which launch
  from the partitions' trees about 30 ps ahead of the top's flops.
- 134 on output ports, whose minimum delay of 0 counts from the same kind
  of reference register.

Timing repair (6,272) and DRV repair (1,166) serve wide buses to the SRAM
pins and across the partitions. The placer's own repair passes add most of
the timing repair cells: 5,928 buffers in the placed netlist, +480 um2 or
16.7 % of the cell area at the first pass (GPL-0107). A trial with those
passes off (``-keep_resize_below_overflow 0``) moved the work to the repair
after global routing, which then found 4,393 nets into or over hardened
blocks that need sharper edges and added 5,486 buffers on them: 744 more
cells in all. The passes were kept.

Latency
-------

The testbench measures the fixed latency from the read of a block's first
pair out of a lane's elastic buffer to the cycle in which the block's first
beat is in the east output register. It fails above 13 cycles or on any
change within a run. The probes reach inside the design, which sign-off's
bench rules forbid, so they are built only with ``PEQ_TB_PROBES`` on the
RTL, and every other build prints that the monitor did not run. Sign-off's
bench and the netlist runs are among these, so sign-off records no latency
figure. ``make latency``, part of ``make targets``, runs the probe build in
the simulator on every test of the bench's list, seven of them at two seeds
and the two alignment tests at their own: 16 runs, each of which must pass
and print one figure.

=============================== ================================= ==========================================
Figure                          Before                            After
=============================== ================================= ==========================================
Fixed latency (limit 13 cycles) 11 stages, from the specification 11 cycles in every run of ``make latency``
=============================== ================================= ==========================================

With the limit lowered to 10 (``make latency-self-test``), the first run
fails with "latency of 11 cycles from the elastic-buffer read to the output
register, over 10".

AXI readiness after reset
-------------------------

Springhare-PEQ interface, section Readiness after reset, now gives the edge
of axi_clk at which s_axi_awready, s_axi_wready and s_axi_arready may rise
after each reset: edge 6 after axi_rst_n alone or both together, edge 2
after core_rst_n alone, counting the first edge after the release as edge
1. No ready is high before it, so no transfer is accepted before the next
edge. The testbench checks both bounds at every reset of its resets test,
and in that run a request was waiting at 49 of these edges. The two mutants
that moved the readiness by one cycle (91 and 104 in the top's draw) are
now killed by the golden test.

======================================== ================ ===============
Mutants of the top                       Before (979c30f) After (e73beba)
======================================== ================ ===============
All modules                              28 of 30         28 of 30
Control logic                            17 of 20         19 of 20
Readiness after reset moved by one cycle 2 survive        both killed
======================================== ================ ===============

The top's draw replaced one mutant that was proved equivalent, so the
total of all modules stays at 28 of 30. Surviving mutants, on commit
e73beba and in the top's whole run above:

========= ================================================== =====================================================================================================================
Level     Mutant                                             Why it survives
========= ================================================== =====================================================================================================================
peq_slice 0, one bit of lane 2's kernel-digit reset value    The layer-two gains reset to 0, so the digit reaches no output, and the first switch loads digits and gains together.
peq_slice 12, req_toggle flips in ACCEPT without a handshake Only a master that drops valid before ready reaches it, which AXI forbids.
peq_slice 100, swap_timer's reset on the wrong signal        The timer clears from its input within 9 cycles, so only a core reset under its 16-cycle minimum shows it.
peq_lane  103, !rst_n stuck at 0 in active_enable            As mutant 0: the digits keep their power-up value until the first switch, which no output shows.
========= ================================================== =====================================================================================================================

The four-state check now also watches out_data after reset. It found no
unknown on the RTL or on the routed netlists. An unreset kernel digit does
not reach out_data: each layer-two partial-product row ANDs the activation
with the digit selects, which are known 0 while the gains are 0, so a
planted unreset digit passes the check. The check's bad input holds the
output shift out of reset instead, and out_data is then unknown in 592
cycles.

Worst paths
-----------

``make worst-paths`` lists the five worst setup and hold paths of each
level, mode and corner, and the worst path of each class: SRAM (starts or
ends at an SRAM pin), partition boundary (crosses a peq_lane pin or a
port), crossing (launch and capture clocks differ) and datapath. The
sessions time the flat top and the partition alone on the final layouts. The
whole table is ``runs/excerpts/worst_paths.rst``, a copy of what the target
writes. Worst slack of each class in the flat top, func mode, in ps, before
(the layout of commit aa3ddab) and after:

================== =============== ============= =============== =============
Class              SS setup        SS hold       FF setup        FF hold
================== =============== ============= =============== =============
Datapath           +50.9 / +35.2   +26.0 / +21.5 +246.0 / +243.9 +7.2 / +7.4
Partition boundary +75.9 / +73.5   +79.8 / +66.0 +228.7 / +231.1 +25.7 / +21.8
Crossing           +69.9 / +48.1   +42.8 / +45.1 +250.8 / +240.7 +20.0 / +20.4
SRAM (estimate)    +125.8 / +182.7 +95.7 / +80.2 +387.6 / +409.6 +18.2 / +12.7
================== =============== ============= =============== =============

- Datapath: the combiner's activation sums at SS, 25 cells deep behind the
  partitions' outputs, the largest stage an AO222x2 of 66 ps. Hold at FF is
  a scan shift inside a partition, flop to flop with no logic.
- Partition boundary: the scan ports' 50 % budget in func mode, which
  leaves the path into a partition's first scan flop 179 ps in the top and
  99 ps inside.
- Crossing: the axi_clk to core_clk read-data path of the register file, 16
  cells deep, on one edge of the 1:2 ratio.
- SRAM: the history SRAMs' 239.8 ps clock to output on the read side, and
  their 50 ps hold on the write data. Both come from the SRAMs' typical
  view, so these slacks are estimates.

In the partition the worst setup at SS is its adder tree (+84.7 ps, 17
cells, a full adder of 62 ps the largest stage), and the worst hold at FF
is the scan input port into the first flop of a chain (+5.6 ps), held by a
25 ps hold buffer against the port's zero minimum delay.

CI
--

``make ci`` now runs its steps side by side, each with a log of its own in
``build/ci``. The partition's steps stay in order, since they share its
build folder. The design and mutant runs of each level are separate steps
on six cores each. No step was dropped.

============ ======= ======== =========== =========================
Run          Commit  Steps    Time        Machine
============ ======= ======== =========== =========================
Before       1205d79 6 of 6   24 min 22 s nothing else running
After        2ea02f7 10 of 10 12 min 17 s a placement run beside it
After, final db4b11b 10 of 10 12 min 52 s the release run beside it
============ ======= ======== =========== =========================

Sign-off runs
-------------

The partition's whole run with ``--record`` under the new lock (on the
files of commit 930fdf4 and the new limits) ended SIGNOFF FAIL on the goal
alone, since the pending rows were not yet written. Its figures were
committed in 5937573. With the rows, a second whole run ended SIGNOFF OPEN.
The top's whole run with ``--record`` ran in a clone of commit 03e9421 and
ended SIGNOFF OPEN; its figures were committed in e31c336. The excerpts are
``runs/excerpts/peq_lane_open.txt`` and
``runs/excerpts/peq_slice_record.txt``::

    OPEN  levels       0 of 1 items passed, 0 s
            fail peq_lane: build/signoff_lane_full/report.json says OPEN [open: listed at the block's level]
    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF OPEN peq_slice (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Slack in ps, from the whole runs. TNS is 0 in every mode and corner.

=============== ======== ======= ======== ======= ================ ===============
Level, mode     SS setup SS hold FF setup FF hold Before: SS setup Before: FF hold
=============== ======== ======= ======== ======= ================ ===============
peq_lane func   +84.7    +23.1   +160.2   +5.6    +84.7            +5.6
peq_lane shift  +630.2   +26.0   +683.6   +7.3    +630.2           +7.3
peq_slice func  +35.2    +21.5   +227.1   +7.5    +50.9            +7.2
peq_slice shift +821.3   +21.5   +856.3   +7.5    +823.1           +7.2
=============== ======== ======= ======== ======= ================ ===============

Release run
-----------

``make signoff`` then ran in a clean clone of the repository beside a copy of
the locked limits, so that the lock check was judged, with an empty home
folder and its build folder empty. The clone began on commit 4be9379; once
the top's record run above had ended, it was fast-forwarded to commit
e31c336, which adds only the top's recorded rows, before the partition's
record check and before any step of the top. Every step passed (5 of 5 in
100.5 minutes), and both levels rebuilt to the same DEF, byte for byte, as
the layouts above:

========= =========================== ================================= =========================
Level     Verdict                     Open                              Excerpt
========= =========================== ================================= =========================
peq_lane  SIGNOFF OPEN, 27 passed     goals (the tool row)              peq_lane_signoff.txt
peq_slice SIGNOFF OPEN, 28 passed     goals (the tool row), levels      peq_slice_signoff.txt
========= =========================== ================================= =========================

The figures equal those of the runs above, and the record check passed at
both levels. ``make targets`` passed in the same run. ``make handoff`` and
``make handoff-check`` then ran in the clone, on a clean tree of commit
e31c336: every view was written, and every read-back passed
(``runs/excerpts/handoff_release.txt``). ``signoff run --release`` was not
run: it refuses ``--only`` and allows nothing open, so with the goal rows
it can't pass, and release 1.0 is not signed off.

The top lost 15.7 ps of setup at SS. Its worst path is still in the
combiner (flight[294] to activation[86], 25 cells deep); the cause of the
loss was not traced further. Other
figures of the top: IR drop 1.55 % on VSS and 1.41 % on VDD (of 2.5 %),
75.8 mW on the workload, 26,515 placed cells, 3,719.3 um2 of cells, no DRC
marker beyond a stock block's, LVS clean.


What was not run
----------------

- ``signoff run --release`` at either level, for the reason above.
- The partition's second whole run in the working tree used a testbench
  that was then being changed; the release run above used the committed
  one.
- The loss of 15.7 ps of setup at the top was not traced to its cause.
- ``make ci`` ran on commit db4b11b in a clean clone beside the release run
  and passed 10 of 10 steps in 12 min 52 s; it was not timed on an idle
  machine after commit 2ea02f7.
