Springhare-PEQ integration notes
================================

Springhare-PEQ is delivered as a routed block, ``peq_slice``, with its four lane
partitions (``peq_lane``) and five SRAM macros inside. The DSP places 64 of
them so that they abut in the sample flow: the lanes enter on the west edge,
the output stream leaves on the east edge, and AXI4-Lite and the core clock
come from the north. The ports and registers are specified in Springhare-PEQ
interface, and the design in Springhare-PEQ specification.

Deliverables
------------

You build every view from a clean checkout with the project's Makefile. The
layout stages of the top read the partition's views, so the partition is
built first. Check the README for the sign-off status of the release that you
take.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Item
     - File
     - Made by
   * - Layout
     - ``build/peq_slice/final.gds``
     - ``make final-slice``
   * - Routed design
     - ``build/peq_slice/final.def``
     - ``make final-slice``
   * - Netlist
     - ``build/peq_slice/final.v``
     - ``make final-slice``
   * - Parasitics
     - ``SS.spef``, ``TT.spef`` and ``FF.spef`` in
       ``build/signoff_slice_full/parasitics``
     - ``make signoff-full-slice``
   * - Abstract
     - ``build/peq_slice/views/peq_slice.lef``
     - ``make views-slice``
   * - Timing
     - ``build/peq_slice/views/peq_slice_slow.lib``, ``peq_slice_typical.lib``
       and ``peq_slice_fast.lib``
     - ``make views-slice``
   * - Constraints
     - ``constraints/peq_slice_func.sdc`` and
       ``constraints/peq_slice_shift.sdc``
     - committed
   * - Flat shift additions
     - ``constraints/peq_slice_shift_flat.sdc``
     - committed
   * - Pin order
     - ``flow/peq_slice/pins.tcl``
     - committed

The GDS holds the routed top with the partitions' layout merged in. The kit has
no layout of the SRAMs, so they are streamed as their LEF draws them. The
netlist instantiates ``peq_lane`` four times, and the partition's own netlist
is ``build/peq_lane/final.v``. The top's timing views are written the same
way as the partition's (below): one corner a session, from the functional
constraints without ``set_driving_cell``, with the partition's view of the
same corner inside. The SRAMs have a typical view only, which serves every
corner, so the top's views are estimates where an SRAM path binds.

Where you time the block flat, with the partitions as netlists, read
``constraints/peq_slice_shift_flat.sdc`` after the shift constraints. In
shift the lane ports reach only the capture flops' functional inputs, which
scan_en deselects. The top's 50 % shift budget on those ports fills the
whole half period to the flops that sample on the falling edge, and its zero
hold delay counts from an earlier clock arrival than the capture flops see.
The file declares those two checks false, with the reasons in it.

Partition views
~~~~~~~~~~~~~~~

The top is built on these views of the hardened partition. They are written
by ``make backend-lane``, the parasitics by ``make signoff-full-lane``.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - View
     - File
     - Use
   * - Abstract
     - ``build/peq_lane/views/peq_lane.lef``
     - the top's floorplan, placement and routing
   * - Timing
     - ``build/peq_lane/views/peq_lane_slow.lib``, ``peq_lane_typical.lib``
       and ``peq_lane_fast.lib``
     - the top's timing and sign-off at each corner
   * - Layout
     - ``build/peq_lane/final.gds``
     - merged into the top's GDS
   * - Routed design
     - ``build/peq_lane/final.def``
     - sign-off and the flat checks
   * - Netlist
     - ``build/peq_lane/final.v``
     - the flat checks
   * - Parasitics
     - ``SS.spef``, ``TT.spef`` and ``FF.spef`` in
       ``build/signoff_lane_full/parasitics``
     - the partition's own timing at each corner, as sign-off extracts it
   * - Constraints
     - ``constraints/peq_lane_func.sdc`` and ``constraints/peq_lane_shift.sdc``
     - the partition's port budgets, derived in the specification

Each timing view is written in a session with its corner alone, because with
several corners loaded every view takes the slow corner's clock-to-output. The
views are written from a copy of the functional constraints without
``set_driving_cell``, since the top drives the partition's ports itself and a
driving cell would be counted into every arc.

Pin order
---------

Two scripts place the pins, and the top's script checks that the partition's
pins are where it expects them.

=============================== ===========================================================
Script                          Order
=============================== ===========================================================
``flow/peq_lane/pins.tcl``      West edge: lane_frame, lane_data[11:6], fwd_clk and
                                lane_data[5:0] on M4 at a 0.48 um pitch, centred on the
                                edge. East edge: the kernel writes and alignment ports,
                                the partial-sum bus across the middle, then smp_pair,
                                core_clk, rst_n, test_mode, scan_en, scan_in and scan_out.
``flow/peq_slice/pins.tcl``     West edge: each lane's pins level with the partition pins
                                that they feed. North edge: AXI, clocks and resets over
                                the logic column. East edge: fec_trigger, out_valid and
                                out_data in the middle band. South edge: scan under the
                                logic column.
=============================== ===========================================================

The top's pins are on M4 on the west and east edges and on M5 on the north and
south edges. The top's script stops if fwd_clk is not in the middle of a
partition's 13 lane pins.

Clocks
------

=========== ============ ====================================================================
Clock       Frequency    Relation
=========== ============ ====================================================================
core_clk    1.125 GHz    main clock, from the clock unit, north edge
axi_clk     562.5 MHz    from the same clock unit, rising edges aligned with every second
                         core_clk rising edge, timed against core_clk
fwd_clk0..3 562.5 MHz    from the tributary deserializers, west edge, data on both edges.
                         Frequency-locked to core_clk at an unknown phase, asynchronous to
                         core_clk and to each other
scan_clk    100 MHz      from the tester, shift mode only
=========== ============ ====================================================================

You must deliver axi_clk edge-aligned with core_clk, because the paths between
them are timed as synchronous and have no synchronizer. Inside the block,
axi_clk is delayed to core_clk's mean arrival at the registers. The forwarded
clocks may take any phase, and the lanes may arrive up to 4 UI apart. The
core_clk insertion inside the block is at most 595 ps from the pin, and the
skew over all its registers at most 100 ps. The routed figures are given in
the specification (Clock trees).

Resets
------

core_rst_n and axi_rst_n are active low and can be asserted and released at
any time relative to their clocks. Their minimum lengths and what each one
clears are given in the interface document (Resets). Note that core_rst_n
must be held with the four forwarded clocks running, because it also resets
the lanes' write sides through synchronizers in fwd_clk.

A normal start-up goes as follows:

1. Start core_clk, axi_clk and the four forwarded clocks.
2. Hold core_rst_n and axi_rst_n low for at least their minimum lengths, then
   release them in either order.
3. Wait for STATUS.ALIGNED. The lanes hunt for their frame markers and start
   together, which takes a few blocks.
4. Write the kernel sets into the bank (staging row, BANK_COMMIT) and select
   one with KERNEL_SELECT. Until then every weight is 0, so out_data carries
   zeros in the valid beats.

Each reset can also be applied alone in mid-traffic, with the outcome given in
the interface document. A lane that must be restarted (after its deserializer
has been reset, say) is reset with its CONTROL.LANE_RESET bit. It rejoins the
running lanes without changing their latency.

Port budgets at the top's pins
------------------------------

The budgets count from the mean clock arrival at the block's registers,
except the lane inputs, which are timed against the forwarded clock at the
pin.

================================== ====== ============= ======================================
Ports                              Dir    Clock         Budget outside the block
================================== ====== ============= ======================================
laneN_data, laneN_frame            in     fwd_clkN      valid from 300 ps before to 300 ps
                                                        after each edge, both edges, at the pin
out_valid, out_data                out    core_clk      400 ps output delay
fec_trigger                        in     core_clk      400 ps input delay
s_axi_*                            both   axi_clk       710 ps input and output delay
core_rst_n, axi_rst_n              in     none          asynchronous, synchronized inside
scan_in, scan_out                  both   scan_clk      40 % of the period in shift mode
test_mode, scan_en                 in     none          static in each mode
================================== ====== ============= ======================================

Inputs are timed with a BUFx4 driver and outputs with a 5 fF load. The
400 ps budgets assume that carrier recovery, which receives out_data and
drives fec_trigger, sits close to the east edge. In shift mode every
functional port has 50 % of the scan_clk period.

Lane skew report
----------------

The lane skew report gives, for each lane and each of its 13 bits, the data
arrival at the capture flop less the clock arrival, both counted from the
top's pins, at the slow and fast corners. The spread over the 13 bits must
stay within 60 ps. ``make targets`` writes it to
``build/checks/targets/lane_skew.txt`` from both levels' routed netlists and
parasitics, and it fails if any lane is over the limit. Its figures go into
the run record of the routed layout.

Scan
----

========== ========= ======= ==============================================
Mode       test_mode scan_en Clocks
========== ========= ======= ==============================================
func       0         0       core_clk, axi_clk, fwd_clk0..3
shift      1         1       scan_clk at every clock root
========== ========= ======= ==============================================

The block has full scan in 24 chains. Chains 4N to 4N+3 run through lane
partition N, with 538 or 539 flops each, and chains 16 to 23 through the top,
with 466 or 467 flops each. The scan flops are SDFH and SDFL cells, which have
only an inverted output, so a chain may invert the data that you shift through
it. Lockup latches join chains where they pass from one functional clock's
flops to another's, and every chain starts and ends on a core_clk flop.
Capture runs on scan_clk with scan_en 0 and is not timed at speed.

Power
-----

The block takes its supply from M9 straps. Sign-off feeds them at 16 points on
each rail, about 50 um apart, which stands in for the chip's grid, so the
block's drop figures hold for feed points at least that dense. The static IR
drop is held to 2.5 % per rail in the top and 0.5 % in each partition, 3 % in
all, and the drop in the chip's grid above comes on top of that. The
measured drops are given in the specification (Budgets).

For the IR analysis, each of the four history macros draws 3 mW and the
kernel bank 1 mW. The cells' power comes from the sustained-workload
simulation (``+test=workload``).
