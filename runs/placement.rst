Placement of both levels
========================

Both levels were taken through the floorplan, scan insertion, global
placement, scan stitching and detailed placement, and timed at the slow
corner (SS, 0.63 V, 100 C) with ideal clocks, 5 % OCV derates, the setup and
hold uncertainty of the specification, scan flops and clock gates in place.
Commands: ``make place-lane timing-lane check-lane equivalence-lane`` and
``make place-slice``, on commit 226987f with the partition of commit a4583e7.

.. image:: pictures/peq_lane_placed.png
   :width: 600

.. image:: pictures/peq_slice_placed.png
   :width: 360

Results
-------

========================= ======================= =========================
Figure                    peq_lane                peq_slice
========================= ======================= =========================
Outline (core)            78.68 x 39.69 um        170.37 x 203.04 um
                                                  (die 173.61 x 207.36 um)
Utilization               58.0 % at the           22.3 % of the top's rows at
                          floorplan, 59.1 % placed the floorplan, 26.4 % placed
Placed cells              11,428                  16,987 in the netlist
Setup WNS / TNS           +38.3 ps / 0            +38.8 ps / 0
Hold WNS                  -4.4 ps (before the     +0.5 ps
                          clock tree)
Scan chains               4: 538, 538, 538, 539   8 of the top's own: 466 to
                          flops, 2 lockup latches 467 flops, 2 lockup latches
Equivalence to the RTL    equivalent (placed      not run
                          netlist, scan_en = 0)
Layout check              pass                    not run (no top check yet)
========================= ======================= =========================

The aim for this stage was a placed WNS no worse than -44 ps, 5 % of the
period. Both levels meet the period outright.

Worst paths
-----------

In the partition the first three paths end at scan_out, where the chains'
last flops sit far from the east pins (depth 2, +38 to +62 ps). The worst
internal path runs from the kernel registers' Booth digits into the S3
partial-product rows (depth 8 to 9, +65 ps). At the top the worst paths run
from the requantizing-shift field into the S8 layer-two rows (depth 19,
+38.8 ps), through the four-lane sum and leaky ReLU into S7 (depth 28,
+58.2 ps) and from the output-shift field into S10 (depth 25, +61.6 ps).

Before the last change to the top's scan stitching the top missed by
-60.4 ps (TNS -92.7 ps): a chain ran from an AXI flop at the north edge to
scan_out[23] at the south edge through five small buffers. Listing core_clk
last among the scan domains, so that every chain starts and ends on a core
flop, and one setup repair after stitching, removed the miss.

Floorplan
---------

The partitions form a column at the west edge, XI at the north, all R0, with
3.03 um blocked channels between them and a 4.32 um strip of top rows west of
them for the lane port buffers. The capture fence is 1.998 um wide and holds
the 26 capture flops and their 13 input buffers. The nearest multiplier cell
is 13.1 um east of the fence, against the 5 um keep-out. The kernel bank sits
at the north end of a 41.0 um logic column with a 7.02 um pin channel, and the
history SRAMs stand in two columns (H0 and H1 north, H2 and H3 south) with
7.0 um pin channels and a 35.0 um middle band. H1 and H3 are flush with the
east core edge. Every macro is R0.

What was not run
----------------

The top has no layout check of its own yet, and its placed netlist was not
checked for equivalence (the partition's was). These figures rest on
estimated wires and ideal clocks; the routed records supersede them.
