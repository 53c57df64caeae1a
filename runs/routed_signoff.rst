First routed layouts and whole sign-off runs
============================================

Both levels were taken through the clock trees, routing, fill and the GDS
merge, the partition's views were written one corner a session, and the
sign-off command was run whole on each level. The partition's run finished
at 00:40 and the top's at 01:42, both on the working tree after commit
5e1f453, whose back-end scripts were then committed in 40faf4a. The project's
own checks across the hierarchy (``make targets``) ran on the layouts of
01:44 (partition) and 01:48 (top).

.. image:: pictures/peq_slice_routed.png
   :width: 360

.. image:: pictures/peq_lane_routed.png
   :width: 600

Sign-off verdicts
-----------------

Both runs ended SIGNOFF FAIL. An excerpt of the top's report is in
excerpts/peq_slice_signoff.txt.

========== ============== ==========================================================
Level      Check          Failing item
========== ============== ==========================================================
peq_lane   structure      the two scan lockup latches were not listed
peq_lane   slack          shift setup -867.7 ps: 13 lane pins to the falling-edge
                          capture flops, at 55 % of the shift period
peq_lane   sdc            lane pins' late window edge 618.889 ps, 0.011 ps under the
                          0.6189 ns of the configuration
peq_slice  structure      s_axi_awaddr[1:0] and s_axi_araddr[1:0] unread and unlisted
peq_slice  ir             a feed point at (172.18, 28.68) on no VDD wire
peq_slice  drc            134 M4.S.2 markers along H0's west pins at x = 131 um
peq_slice  levels         the partition's whole run had not passed on this GDS
both       record         runs/signoff.csv has no rows
========== ============== ==========================================================

Every other check passed on both levels, among them bench, coverage, mutants,
gate-level simulation, equivalence with the synthesized netlist and with the
RTL, crossings, placement, routing, LVS, power, slack in func at every corner,
clocks, electrical, sdc and constrained at the top.

Fixes that followed: the lockup latches and the byte-address bits are listed
with their reasons (commits 7758096 and 2e2718b); the late edge
of the partition's lane window is rounded up to 618.9 ps; the partition's
shift budget for the lane pins is 40 %, since their capture flops sample
half a period after launch. The top's feed points, the M4 spacing at H0 and
the shift budget at the top stay open in signoff/pending.

Figures
-------

================================ =================== =====================
Figure                           peq_lane            peq_slice
================================ =================== =====================
Setup slack func SS / FF         +70.8 / +157.8 ps   +34.8 / +214.1 ps
Hold slack func SS / FF          +21.7 / +5.6 ps     +21.4 / +6.5 ps
Setup slack shift SS             -867.7 ps           +819.6 ps
Clock skew (own registers)       59.9 ps             49.4 ps
Clock slew at registers (TT)     28.9 ps             29.1 ps
Placed cells                     11,862              27,246
Utilization (sign-off's figure)  61.1 %              68.2 %
Router violations                0                   0
DRC markers beyond stock         0                   134
IR drop                          0.215 %             not computed
Power on the workload            7.37 mW             47.0 mW
================================ =================== =====================

Own checks across the hierarchy
-------------------------------

============================================ ============ =============== ======
Check                                        Limit        Figure          Result
============================================ ============ =============== ======
Flat timing, func SS (setup, hold)           >= 0         +38.3, +22.0 ps pass
Flat timing, func FF (setup, hold)           >= 0         +218.0, +6.4 ps pass
Flat timing, shift SS (setup)                >= 0         -457.7 ps       fail
Flat timing, shift FF (setup, hold)          >= 0         -357.2, -2.5 ps fail
core_clk insertion SS / FF                   595 ps       380.0 / 226.1   pass
core_clk skew over all levels SS / FF        100 ps       37.9 / 30.0     pass
fwd_clk insertion to capture flops SS / FF   150 ps       134.9 / 69.4    pass
Lane mismatch spread, worst lane SS / FF     60 ps        2.1 / 1.1       pass
Partition utilization, routed                58 +- 2 %    60.6 %          fail
Channels between partitions                  10 um        3.03 um         pass
SLVT share over both levels                  35 %         1.0 %           pass
============================================ ============ =============== ======

The flat shift failures all end at the partitions' falling-edge capture
flops, reached from the lane ports at the top's 50 % shift budget. In shift
mode scan_en selects every flop's scan input, so the path carries no data,
but the limit holds every top port to 50 % in shift and the item stays open.
The partition's utilization rose from 59.1 % placed to 60.6 % routed through
the clock tree and repair; the outline is sized for 58.0 % at the floorplan.

Second whole run of the partition
---------------------------------

After those fixes the partition was rebuilt and run whole again (report at
02:24, working tree after commit 323c37d). Every check passed but record,
which needs a first recorded run: setup +71.4 ps at SS (func) and +631.5 ps
(shift), hold +6.4 ps at FF, IR drop 0.222 %, no DRC marker beyond a stock
block, LVS clean, 11,853 placed cells, 61.1 % utilization by sign-off's
figure. An excerpt is in excerpts/peq_lane_signoff.txt. The next step is a
whole run with ``--record``, whose rows go into runs/signoff.csv.

Third whole run of the top
--------------------------

The top's run that ended at 03:30 (working tree after 4fd2972, SRAMs streamed
as outline-only stand-ins) cleared the 134 M4.S.2 markers: the first stand-in
had drawn the SRAMs' LEF pins as metal beside their own supply straps. DRC now
has no marker beyond a stock block and LVS passes. Setup slack is +38.3 ps and
hold +6.65 ps. The ir check stayed open because the VDD feed column at
x = 172.18 um lies on no M9 strap (VSS read 0.93 %); the column was moved onto
the last VDD strap at x = 166.78 um and has not been run since. levels stays
open until the partition has a passing recorded run.

What was not run
----------------

``make signoff`` has not yet run from a clean checkout; the layouts above
were built stage by stage. Clock-path slew is not measured by a project
script, because the constraints set no clock-path slew limit (sign-off's own
clock slew figure is given above). The top has no LEF or Liberty view of its
own yet.
