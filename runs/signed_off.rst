Resized partition and signed-off levels
=======================================

This pass resized the partition's outline for the utilization target,
rebuilt both levels from the floorplan to GDS, and ran the sign-off command
whole on each level with ``--record``. The project's own checks
(``make targets``) ran on the same layouts. Both levels were built with the
layout inputs of commit 314a2c2, and the later commits changed none of them.
The partition's whole runs used the files of commits d0656d0 and aa3ddab,
and the top's whole run those of commit aa3ddab with the pending list
emptied, as committed in be1d9f0.

.. image:: pictures/peq_slice_routed.png
   :width: 360

.. image:: pictures/peq_lane_routed.png
   :width: 600

Partition outline
-----------------

The first routed partition read 60.6 % utilization against 58 +- 2 %: the
outline had been sized for 58.0 % at the floorplan, and the clock tree, hold
buffers and repair add about 2.6 points. The floorplan now sizes the outline
at 55.5 % (``FLOORPLAN_UTILIZATION``), and the routed partition reads 58.3 %
by the project's layout check (cell area over the outline, taps and fill
left out) and 58.8 % by sign-off's figure. The outlines are now:

============ =============================== ===============
Level        Outline                         Area
============ =============================== ===============
peq_lane     80.568 x 40.500 um              3,263.0 um2
peq_slice    175.500 x 207.360 um            36,391.7 um2
============ =============================== ===============

These are the outlines that 58 % partition utilization gives, reported for
the die_area_um2 goal; the limits do not hold the goal yet.

Flat timing in shift
--------------------

On the first layouts, flat shift timing failed: setup -457.7 ps at SS and
hold -2.5 ps at FF. On the resized layouts it read hold -0.4 ps at FF. Every
failing path ran from a lane port of the top to a partition's capture flop.
The top's limits give every port 50 % of the shift period, and half of the
capture flops sample on the falling edge of scan_clk, so the budget alone
fills the half period. The zero hold delay counts from the mean arrival of
scan_clk at the top's registers, and the capture flops behind the partition's
tree and scan mux see it about 24 ps later at FF.

In shift, scan_en selects every flop's scan input, so a value on a lane port
reaches no register. The scan shift simulation now drives every functional
input, the lane ports among them, with new random values ahead of each shift
clock edge, and every chain of both routed netlists still delivers its
pattern; a planted fault whose scan enable follows a data input passes with
the inputs held at 0 and fails with them at random. On that evidence
``constraints/peq_slice_shift_flat.sdc`` declares the two checks false for
flat timing, each with its reason. Sign-off at the top times the partition by
its views, in which these paths don't exist, and reads only the top's
constraints. Flat shift timing then passes.

Sign-off verdicts
-----------------

peq_lane, run with ``--record`` (ended at about 04:35): every check passed but
record, which failed only because the pending row ``peq_*:record`` then had
nothing under it. With the row narrowed to the top, the next whole run (ended
05:19) gave **SIGNOFF PASS**: 27 checks passed, and frozen, macros, antenna,
rebuilt, levels, goals and faults had nothing to judge. Excerpt:
excerpts/peq_lane_signoff.txt.

peq_slice: a run of ir alone (ended 05:35) on the moved feed points read a
drop of 1.41 % on VDD and 1.55 % on VSS against 2.5 %, and failed only on
its pending row, which was then removed with the levels row. The whole run
with ``--record`` ended at 06:49 with **SIGNOFF PASS**: 29 checks passed,
levels among them on the partition's run of 05:19, and frozen, antenna,
rebuilt, faults and record (which wrote the top's rows) had nothing to
judge. Excerpt: excerpts/peq_slice_signoff.txt.

Figures
-------

From the two whole runs that passed (sign-off's figures; slack at SS and FF
in ps, TNS 0 wherever slack is positive):

================================ ===================== =====================
Figure                           peq_lane              peq_slice
================================ ===================== =====================
Setup slack func SS / TT / FF    +84.7 / +133.7 /      +50.9 / +168.6 /
                                 +160.2                +225.0
Hold slack func SS / TT / FF     +23.1 / +10.8 / +5.6  +27.0 / +14.9 / +7.2
Setup slack shift SS / FF        +630.2 / +683.6       +823.1 / +856.5
Hold slack shift SS / FF         +26.0 / +7.3          +27.0 / +7.2
TNS, setup and hold, every mode  0                     0
Clock skew (own registers)       60.1 ps               65.3 ps
Clock slew at registers (TT)     27.5 ps               29.9 ps
Port register skew               55.4 ps               14.4 ps
Placed cells                     11,867                27,297
Utilization (sign-off's figure)  58.8 %                69.1 %
Router violations                0                     0
DRC markers beyond a stock block 0                     0
LVS shorts / opens               0 / 0 of 13,581 nets  0 / 0 of 30,707 nets
IR drop                          0.243 %               1.55 % VSS, 1.41 % VDD
Power on the workload            7.39 mW               76.4 mW
Coverage, lines / branches       96.8 / 97.1 %         99.4 / 99.5 %
Mutants, all / control           28 of 30 / 19 of 20   26 of 30 / 15 of 20
================================ ===================== =====================

The top's clock latency figure, 676.8 ps, is scan_clk in shift: scan_clk
passes eight repair buffers before the core clock mux. No budget covers
scan_clk's insertion, and shift timing passes with +823.1 ps; core_clk
reaches the top's registers at 346.1 ps on average by sign-off's figure.

The top's mutants sat exactly at the bar in these runs (26 of 30 with 26
required, 15 of 20 with 14 required). The testbench was then strengthened
(commit 979c30f, no RTL change) and sign-off's mutants check was run alone
on each level:

============ ==================== ==================== ====================
Level        Draw                 Whole runs above     After 979c30f
============ ==================== ==================== ====================
peq_slice    all modules          26 of 30             28 of 30
peq_slice    control logic        15 of 20             17 of 20
peq_lane     all modules          28 of 30             30 of 30
peq_lane     control logic        19 of 20             19 of 20
============ ==================== ==================== ====================

Five mutants survive, each judged to change no behaviour that the
specification or the interface defines. Two leave a lane's kernel digits
unreset by core reset, but the layer-two gains reset to zero and the next
switch replaces both together. One holds the AXI request toggle in an
ACCEPT state that ends without a handshake, which only a master that drops
valid before ready can cause. Two move the AXI front end's readiness after a
reset by one axi_clk cycle, a latency that the interface leaves open. The
last shortens a swap timer's reset, which shows only under a core reset
shorter than its 16-cycle minimum. The new latency check of the testbench
depends on lane offsets off core_clk edges, and one alignment trial on an
extra marker at pair 51, inside a window of pairs 48 to 54 in which the
mutant it aims at shows.

What was not run
----------------

The runs above were made in the working tree, stage by stage. ``make
signoff`` then ran from a clean clone of commit 2526b73 with an empty home
folder and passed 5 of 5 steps in 97.5 minutes. Both levels rebuilt to the
same DEF as above, byte for byte, and ended SIGNOFF PASS with the same
figures (record passed at the top against the rows committed here). Its
lock check had nothing to compare, since the clone has no copy of the
locked limits beside it. ``make targets`` passed in it as well. ``make ci`` on a clean clone of commit aa3ddab passed 6 of 6 steps
in 27 min 47 s, with a whole sign-off run of the top on the same machine;
CI now includes sign-off's coverage check. On commit 1205d79, with the
stronger testbench and nothing else running, ``make ci`` on a clean clone
passed 6 of 6 steps in 24 min 22 s, over the 20 minutes aimed at. The whole runs and the clean run
used the testbench before commit 979c30f; on that commit bench, coverage and
mutants were run alone, not as a whole run.
