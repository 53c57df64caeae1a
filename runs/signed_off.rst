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

The top's mutants sit exactly at the bar (26 of 30 with 26 required, 15 of
20 with 14 required). The survivors are listed in the runs' reports: at the
top an AXI front end whose link_up or request toggle sticks, a parked flag
that ignores one release bit, reset-synchronizer outputs stuck inactive, a
marker select and a constant bit of the kernel recoding; in the partition a
recoding term, a write synchronizer's first stage and a reset term of the
kernel enable. Each still wants a stronger test.

Own checks across the hierarchy
-------------------------------

From ``make targets`` on the resized layouts (extracted afresh from each
level's DEF and joined at the partition pins):

============================================ ============ ================= ======
Check                                        Limit        Figure            Result
============================================ ============ ================= ======
Flat timing, func SS (setup, hold)           >= 0         +50.9, +26.0 ps   pass
Flat timing, func FF (setup, hold)           >= 0         +228.7, +7.2 ps   pass
Flat timing, shift SS (setup, hold)          >= 0         +823.1, +26.0 ps  pass
Flat timing, shift FF (setup, hold)          >= 0         +856.5, +7.2 ps   pass
core_clk insertion SS / FF                   595 ps       395.2 / 239.1 ps  pass
core_clk skew over all levels SS / FF        100 ps       47.1 / 28.3 ps    pass
fwd_clk insertion to capture flops SS / FF   150 ps       135.1 / 69.4 ps   pass
Lane mismatch spread, worst lane SS / FF     60 ps        1.0 / 0.8 ps      pass
Partition utilization, routed                58 +- 2 %    58.3 %            pass
Channels between partitions                  10 um        3.04 um           pass
SLVT share over both levels                  35 %         1.5 % of 74,765   pass
Scan shift, peq_lane (4 chains)              every chain  2,153 flops       pass
Scan shift, peq_slice (24 chains)            every chain  12,341 flops      pass
Four-state reset check, routed peq_lane      no X         0 of 3,288        pass
Four-state reset check, routed peq_slice     no X         0 of 5,566        pass
============================================ ============ ================= ======

Flat timing lists two unconstrained endpoints in each session: the first
stages of the two reset synchronizers, which only the reset's set_max_delay
bounds (+856.5 ps at FF), as the constraints intend. Clock-path slew is not
measured by a project script, since no constraint sets a clock-path slew
limit; sign-off's clock slew figure is in the table above.

What was not run
----------------

The runs above were made in the working tree, stage by stage. ``make
signoff`` from a clean clone of commit 2526b73 is recorded below once it
has run. ``make ci`` on a clean clone of commit aa3ddab passed 6 of 6 steps
in 27 min 47 s, with a whole sign-off run of the top on the same machine;
CI now includes sign-off's coverage check. The testbench was not extended
for the surviving mutants.
