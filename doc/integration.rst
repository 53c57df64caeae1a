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

================================ ==================================================================
Item                             Contents
================================ ==================================================================
Layout                           GDS of the routed top with its four partition instances
Abstract                         LEF of ``peq_slice``
Timing views                     Liberty at the slow and fast corners
Netlist                          the routed top's Verilog netlist, with each partition's
Parasitics                       SPEF of the top and of each partition
Constraints                      SDC for func mode and for shift mode
Pin order                        written by a script in ``flow/``
Lane skew report                 each lane's data-to-clock spread at both corners, in ``runs/``
================================ ==================================================================

The pin order script and the lane skew report are added with the first
layout. The project's Makefile builds the views from a clean checkout. Check
the README for the sign-off status of the release that you take.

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
them are timed as synchronous and have no synchronizer. The forwarded clocks
may take any phase, and the lanes may arrive up to 4 UI apart. The core_clk
insertion inside the block is at most 595 ps from the pin, and the skew over
all its registers at most 100 ps.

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
scan_in, scan_out, scan_en         both   scan_clk      40 % of the period, shift mode only
test_mode                          in     none          static in each mode
================================== ====== ============= ======================================

Inputs are timed with a BUFx4 driver and outputs with a 5 fF load. The
400 ps budgets assume that carrier recovery, which receives out_data and
drives fec_trigger, sits close to the east edge.

Scan
----

========== ========= ======= ==============================================
Mode       test_mode scan_en Clocks
========== ========= ======= ==============================================
func       0         0       core_clk, axi_clk, fwd_clk0..3
shift      1         1       scan_clk at every clock root
========== ========= ======= ==============================================

The block has full scan in 24 chains. Chains 4N to 4N+3 run through lane
partition N, and chains 16 to 23 through the top. The scan flops are SDFH and
SDFL cells, which have only an inverted output, so a chain may invert the data
that you shift through it. Lockup latches join chains where they pass from one
functional clock's flops to another's. Capture runs on scan_clk with scan_en 0
and is not timed at speed.

Power
-----

The block takes its supply from M9 straps. Sign-off feeds them at points on a
50 um grid, which stands in for the chip's grid, so the block's drop figures hold for
feed points at least that dense. The static IR drop is held to 2.5 % per
rail in the top and 0.5 % in each partition, 3 % in all, so the drop in the
chip's grid above comes on top of that.

For the IR analysis, each of the four history macros draws 3 mW and the
kernel bank 1 mW. The cells' power comes from the sustained-workload
simulation (``+test=workload``).
