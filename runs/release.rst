Release 1.0
===========

The locked limits now bound sign-off's own die_area_um2 figure at each
level (``figure = "die_area_um2"`` with ``max = 3264`` for the partition
and ``max = 36392`` for the top, and no formula), which sign-off reads.
Commit 8820f89 took the lock in, dropped both 'tool:' rows for the goal
(the pending list is now empty and its file is gone), took the project's
die-area check and its cases out of ``make targets`` and the repository,
and added ``make release``. ``signoff lock`` passed. Nothing else changed:
the RTL is that of commit ec3b2df, the partition's layout that of commit
aa3ddab and the top's that of commit ddadad5.

.. image:: pictures/peq_slice_routed.png
   :width: 360

The release run
---------------

``make release`` runs ``make signoff``'s steps with both whole runs under
``--release``, then ``make handoff`` and ``make handoff-check``. It ran on
commit 8820f89 in a clean clone of the repository beside a copy of the
locked limits, with an empty home folder and an empty build folder, on 6
sign-off cores, from 20:00 to 21:38 (97.8 minutes). Every step passed, 7
of 7:

=================== ========================================================
Step                Result
=================== ========================================================
backend-lane        the partition from RTL to GDS
signoff-full-lane   SIGNOFF PASS peq_lane under --release: 28 passed; not
                    applicable: frozen, macros, antenna, rebuilt, levels,
                    faults
backend-slice       the top from RTL to GDS
signoff-full-slice  SIGNOFF PASS peq_slice under --release: 30 passed; not
                    applicable: frozen, antenna, rebuilt, faults (levels
                    passed on the partition's PASS)
targets             every own check passed
handoff             39 files, the manifest names commit 8820f89 and a clean
                    tree
handoff-check       every read-back passed (12 timing sessions, views,
                    constraints and the integration notes' tables)
=================== ========================================================

Excerpts of both reports: ``runs/excerpts/peq_lane_release.txt`` and
``runs/excerpts/peq_slice_release.txt``; the manifest and the read-back
lines: ``runs/excerpts/handoff_release.txt``. The goals check passed at
both levels: die_area_um2 is 3,263.004 um2 of at most 3,264 for the
partition and 36,391.68 um2 of at most 36,392 for the top (sign-off prints
both rounded, 3263 and 36392), and at the top bench_block_cycles is 68 of
at most 68. The record check passed at both levels (16 of 16).

Continuous integration (``.ci/run`` in a clean clone with an empty home
folder) passed on commit f62ac09, which adds the records of this run to
the release commit: 10 of 10 steps in 740 s (12.3 minutes).

Same layouts, same figures
--------------------------

Both levels rebuilt to the same layouts as the record runs: final DEF,
database, netlist and parasitics are equal byte for byte to the working
build's, and the abstract and timing views of the partition too. The GDS
files differ only in the date stamps of their library and structure
records (every other record is equal). Every figure of both reports
equals that of the previous release run on commit e31c336 (88 figures of
the partition, 93 of the top), except rtl_simulation_s, which is the
bench's run time. Every line of ``make targets`` equals that run's,
except the die-area lines, whose check is gone. The hand-off's files
equal that run's except the GDS date stamps and the one header line of
each constraint file that names the commit. No figure moved.

========================== ================== ==================
Figure (SS unless stated)  peq_lane           peq_slice
========================== ================== ==================
Setup, func, SS / FF       +84.7 / +160.2 ps  +35.2 / +227.1 ps
Hold, func, SS / FF        +23.1 / +5.6 ps    +21.5 / +7.5 ps
Setup, shift, SS / FF      +630.2 / +683.6 ps +821.3 / +856.3 ps
Hold, shift, SS / FF       +26.0 / +7.3 ps    +21.5 / +7.5 ps
Die area                   3,263.0 um2        36,391.7 um2
Placed cells               11,867             26,515
IR drop                    0.243 %            1.55 % VSS, 1.41 % VDD
Power (workload)           7.41 mW            75.8 mW
========================== ================== ==================

The top's setup loss
--------------------

The top's worst setup slack at SS fell from +50.9 ps on the layout of commit
aa3ddab to +35.2 ps on that of commit ddadad5. Both figures are flat
timing of the final layouts with the partition of commit aa3ddab (sign-off's
slack is the same). The layout of commit aa3ddab is a copy of its final
database kept from that run; its flat timing repeats its recorded +50.9 ps.
``make trace-setup`` times the worst core_clk path and named paths with
launch and capture clocks expanded (``scripts/trace_path.tcl``), and
``scripts/trace_table.py`` sets the layouts side by side with each cell's
location; the whole comparison is in ``runs/excerpts/setup_trace.rst``. A
trial on commit ddadad5's placement with ``SLICE_SRAM_CLOCK_ADVANCE=0``
(the scan_clk trunk alone, without the earlier SRAM clocks) was taken to
the final layout to part the two changes of commit ddadad5.

The worst path is not the same path. On commit aa3ddab it ran from
``u_combiner.flight[224]`` to ``activation[5]``; on commit ddadad5 it runs
from ``flight[294]`` to ``activation[86]``, whose slack was +63.5 ps
before, while the old worst path gained 11.8 ps:

=============================== ======= ========== =======
Slack at SS (ps)                aa3ddab trunk only ddadad5
=============================== ======= ========== =======
flight[294] to activation[86]   +63.5   +25.3      +35.2
flight[224] to activation[5]    +50.9   +56.5      +62.7
Worst of the top                +50.9   +25.3      +35.2
=============================== ======= ========== =======

The new worst path, term by term (ps; cells / wires):

=================== ============= ============= ============= ======
Term                aa3ddab       trunk only    ddadad5       Change
=================== ============= ============= ============= ======
Launch clock        331.0 / 46.3  327.7 / 38.5  328.2 / 38.3  -10.8
Data path           763.0 / 2.1   811.1 / 2.1   801.7 / 2.0   +38.6
Capture clock       284.4 / 35.0  281.8 / 30.0  281.9 / 30.1  -7.4
Pessimism removed   39.3          46.6          47.0          +7.7
Setup time          16.7          17.6          17.6          +0.9
Slack               +63.5         +25.3         +35.2         -28.3
=================== ============= ============= ============= ======

The clocks net 11.1 ps in the path's favour; the loss is in the data
path's cells, not its wires (2 ps in all) and not its placement: the 26
cells sit within 0.6 um of where they sat before, around (92, 113) um.
The same logic cells carry other threshold flavours. The two last stages,
``_2698_`` (AO32x1) and ``_2699_`` (AO222x2), are RVT on commit ddadad5
and LVT on commit aa3ddab, which costs 29.4 ps; the carry cells ``_2621_``
and ``_2655_`` went from SLVT to LVT. The databases after each stage show
where they changed:

============ ====================== ====================== =====================
Cell         After the clock trees  After global routing   Routed and final
============ ====================== ====================== =====================
``_2621_``   FAx1 SLVT              FAx1 SLVT              FAx1 LVT
``_2655_``   FAx1 SLVT              FAx1 SLVT              FAx1 LVT
``_2698_``   AO32x1 LVT             AO32x1 LVT             AO32x1 RVT
``_2699_``   AO222x2 LVT            AO222x2 LVT            AO222x2 RVT
============ ====================== ====================== =====================

They change in the repair that the route stage runs after global routing.
That repair sizes every cell against the top's setup margin of 10 ps
(``SLICE_SETUP_MARGIN``) for slack and area at once, so it gives back slack
above the margin for area and leakage wherever a path has it. On commit
aa3ddab the same cells were LVT in the final layout. The flow's own slack
after each stage (worst of the top, func at SS, ps):

=============================== ======= ========== =======
Stage                           aa3ddab trunk only ddadad5
=============================== ======= ========== =======
Clock trees, repaired           +47.0   +39.4      +33.7
Global route                    +42.9   +30.5      +28.2
Global route, repaired          +39.5   +18.5      +29.7
Final (the flow's extraction)   (none)  +20.9      +30.8
Flat timing of the final layout +50.9   +25.3      +35.2
=============================== ======= ========== =======

The saved database of commit aa3ddab has no final-stage line in its log
copy, so that field is empty.

Cause. The loss comes from the scan_clk trunk's change to placement, not
from the earlier SRAM clocks. The one placement input that commit ddadad5
changed is set_dont_touch on scan_clk ahead of timing-driven global
placement, which keeps the placement stage from buffering that net (eight
repair buffers stood on it before). With that net changed, the global
placement, the trees and the repairs all took other turns (the placed cell
area went from 3,418.7 to 3,408.6 um2), and the slack after the clock trees
fell from +47.0 to +39.4 ps. From there the route stage's repair, free to
trade slack above its 10 ps margin, slowed the combiner's last stages. The
earlier SRAM clocks then gave 9.9 ps back on the same path (+25.3 to +35.2
ps) through a different clock tree, whose launch arrival and pessimism
removal favour it.

This is no fault: every repair kept its margin, and the path meets with
+35.2 ps at SS in sign-off. What holds the top's final slack is the 10 ps
margin of the repairs; anything above it depends on which paths the area
recovery reaches. If the next release wants the top to keep more setup in
hand, for instance for the SRAM paths, which are estimates, it should raise
``SLICE_SETUP_MARGIN`` for the route stage's repair (to about 30 ps) and
judge the leakage and the SLVT share at global route. Release 1.0 keeps its
layout.

What was not run
----------------

- The trace's layout of commit aa3ddab is the final database kept from that
  commit's run, not a rebuild; its flat timing repeats the recorded figure.
- The trial with the trunk alone was taken to the final layout and timed
  flat; no sign-off run was made on it.
- ``make release`` did not run ``make targets-self-test`` or ``make
  handoff-self-test``; the first ran in the working tree for the new table
  script's self-test only.
