Springhare-PEQ integration notes
================================

Springhare-PEQ is delivered as a routed block, ``peq_slice``, with its four lane
partitions (``peq_lane``) and five SRAM macros inside. The DSP places 64 of
them so that they abut in the sample flow: the lanes enter on the west edge,
the output stream leaves on the east edge, and AXI4-Lite and the core clock
come from the north. The ports and registers are specified in Springhare-PEQ
interface, and the design in Springhare-PEQ specification.

Status
------

Release 2.2 is signed off: on commit ed66318 ``make release`` ended
SIGNOFF PASS at both levels under ``--release``, with nothing open, and the
hand-off below was written and read back in the same run (record Run end and
rejoin window, release 2.2). Take a production hand-off from that commit.
Releases 2.0 (commit 5e49f21), 1.1 (de8987b) and 1.0 (8820f89) are signed
off too, and each is handed off from its release commit. Releases 1.2
(026743d) and 1.3 (6b70737) stayed candidates on the release 1.2 goals that
they missed, and release 2.1 (84fdae7) stayed a candidate.

The release 2.2 top (final DEF 742e440d) carries the mend of the end of a
run and of the rejoin window (interface document, Alignment and History and
freeze). The release 2.1 candidate (commit 84fdae7) and release 2.0 do not:
with them, a trigger while no lane runs can freeze the first block of the
next run, and a lane that rejoins on an extra frame marker can run off its
block until it is reset. Release 2.2 keeps release 2.1's pins, pin order,
grades, partition layout and port budgets, so you place and time it as
you did release 2.1, with the views of the release 2.2 hand-off. The tables
below are written from that hand-off.

Grades
------

Release 2.1 adds a 1.25 GHz grade to the 1.125 GHz grade of release 2.0. Both
grades share one layout with release 2.0's outline, pins and pin order, so you
place the block as you placed release 2.0. You time it with the constraints of
the grade that you run it at, mode func for 1.125 GHz or func_1250 for
1.25 GHz, and the timing views, netlists and parasitics serve both. The run
record of the 1.25 GHz grade gives the sign-off figures of the release 2.1
layouts, and the record of release 2.2 those of its layouts.

=================================== ============================== ==============================
Item                                1.125 GHz grade                1.25 GHz grade
=================================== ============================== ==============================
Mode                                func                           func_1250
core_clk period                     888.889 ps                     800 ps
axi_clk period                      1777.778 ps                    1600 ps
fwd_clk0..3 period                  1777.778 ps                    1600 ps
Lane window at the pins             300 ps either side of each     300 ps either side of each
                                    edge                           edge
Lane input delay at the pin         300 to 588.9 ps, both edges    300 to 500 ps, both edges
Transition time left in each UI     289 ps                         200 ps
Budget of out_*, fec_trigger        400 ps                         400 ps
Budget of s_axi_*                   710 ps                         710 ps
Latency                             11 core_clk cycles             11 core_clk cycles
Slice power at the testbench's      63.2 mW, an estimate scaled    68.81 mW, sign-off's power run
workload                            by frequency                   on the release 2.2 layout
=================================== ============================== ==============================

The lanes' window of 300 ps either side of every fwd_clk edge is a requirement
on the chip in both grades, and the block is timed with it. At 625 MHz it
leaves 200 ps of each unit interval for the data's transition, against 289 ps
at 562.5 MHz, so your deserializer and its wiring to the west edge must
deliver the window with that shorter transition. A window of 256 ps a side,
which would keep the 289 ps, would still leave the capture flops about 170 ps
on each side, but the block is not timed with it.

No register stage was added for the 1.25 GHz grade, so the latency is 11
core_clk cycles in both grades (interface document, Latency). The budgets of
the output stream, fec_trigger and AXI4-Lite are the same in both grades.
Sign-off measures power in func_1250 alone, the grade with the most power,
so the 1.125 GHz grade's power is an estimate: the SRAMs' 13.0 mW that the
limits fix stay, and the rest of the 68.81 mW is scaled by 1125/1250.

Release 2.0
-----------

Release 2.0 is a derivative of the top with a smaller outline, 172.422 x
177.12 um instead of 175.50 x 207.36 um, and the function of release 1.3.
The partition is release 1.0's. What changes for you:

- The outline and every pin's place. The pins keep their edges and their
  order along each edge (lanes west, AXI4-Lite, clocks and resets north,
  the output stream and fec_trigger east, scan south), but every place
  moves with the new outline (see Pins and the pin table). The east pins
  are now on M6, every second M6 track from 83.41 to 93.78 um, reached over
  the SRAMs, which obstruct M1 to M4 only. ``make lef-pins`` compares the
  hand-off abstract with the pin plan of release 2.0
  (``flow/peq_slice/pins_release_2_0.csv``).
- The timing views, netlists, parasitics and GDS are those of a new layout,
  so you take them from the hand-off of the release 2.0 run, never mixed
  with an earlier release's. The port budgets are unchanged.
- The register map is release 1.3's: TRIGGER_MISSED at HISTORY_CONTROL[17]
  is read-only, and a write of 1 to the bit is ignored (interface document,
  History and freeze).
- The top carries 252 spare cells, all free (``doc/spare_cells.rst``).

Release 1.3
-----------

Release 1.3 adds one register bit to release 1.2: TRIGGER_MISSED at
HISTORY_CONTROL[17], read-only, which firmware reads with FROZEN (interface
document, History and freeze). It is made in the metal layers alone on the
release 1.2 layout, so nothing changes at the pins. What changes for you:

- Nothing at the block's edge. The outline, every pin shape, the pin order
  and the port budgets are those of release 1.2, which are those of release
  1.1 (``make lef-pins`` compares the hand-off abstract with release 1.1's).
- The timing views, netlists, parasitics and GDS are those of the ECO's
  layout. Every cell keeps its master and place, and only the 29 nets that
  the change touches are routed again, so the figures move by a few ps at
  most. You take the views from the hand-off of the release 1.3 run.
- 15 of the 252 spare cells are now in use (``doc/spare_cells.rst`` lists
  them), so 237 stay free for a later change.

Release 1.2
-----------

Release 1.2 is a new base of the top for the next tape-out. It has the
function of release 1.1, the same outline, pins, pin order and port
budgets, and the lane partition of release 1.0, so you place it as you
placed release 1.1. ``make lef-pins`` compares the hand-off abstract's
outline and every pin shape with release 1.1's and finds them equal. What
changes for you:

- The timing views, netlists, parasitics and GDS are those of a new layout
  of the top, so every figure of the top's timing changes. You take them
  from the hand-off of the release 1.2 run, never mixed with release 1.1's.
- The slice draws less power at the testbench's workload, mainly because
  each SRAM is now clocked only in the cycles that access it. The SRAMs'
  figures for the IR analysis (3 mW per history SRAM, 1 mW for the kernel
  bank) are unchanged.
- The top carries 252 spare cells in 14 clusters (``doc/spare_cells.rst``,
  with their list in ``doc/spare_cells.csv``) for later changes in the metal
  layers alone. Each of the top's eight chains now ends on a spare flop,
  and they hold 472 to 476 flops each (see Scan).

Release 1.1
-----------

Release 1.1 adds one register, CLIP, which flags output samples and
layer-one activations that reach full scale. It is a functional change made
on the routed top of release 1.0 and changes no pin. The ports, their order
along the edges, the outline and the port budgets stay as in release 1.0.
You find the register in Springhare-PEQ interface, section CLIP register,
and where its flags are taken in Springhare-PEQ specification, section
Pipeline.

Hand-off
--------

You build the hand-off with ``make handoff``. It reads the final routed
layouts of the top in ``build/peq_slice`` and of the partition and writes
every view into ``build/handoff``. The views are written by a make that
holds no layout rule, so a missing final file stops it with the file's
name. Earlier releases are handed off from their release commits. The tools that
run each step are listed in ``tools/README.rst``.

=============== ================================================ ============================================
Folder          Files                                            Contents
=============== ================================================ ============================================
``gds``         ``peq_slice.gds``, ``peq_lane.gds``              the top with the partitions merged in, and
                                                                 the partition alone
``lef``         ``peq_slice.lef``, ``peq_lane.lef``              abstracts
``lib``         ``<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``     timing views
``netlist``     ``<level>.v``, ``<level>_pg.v``                  netlists without fill and taps, and with
                                                                 every cell and its supply pins (for LVS)
``spef``        ``<level>_ss.spef``, ``_tt.spef``, ``_ff.spef``  parasitics
``sdc``         ``<level>_<mode>_<corner>.sdc``,                 constraints of func, func_1250 and shift,
                ``peq_slice_shift_flat.sdc``,                    and the additions for timing the
                ``peq_slice_func_flat.sdc``,                     partitions flat
                ``peq_slice_func_1250_flat.sdc``
``pins``        ``pins.csv``, ``pins.rst``                       every pin of both levels
``reports``     ``lane_skew.txt``, ``clocks_slow.txt``,          the lane skew report and the clock report
                ``clocks_fast.txt``
(top)           ``MANIFEST.txt``                                 each file with its size, digest and the
                                                                 command that made it, and the commit
=============== ================================================ ============================================

The corners are the kit's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C). Each timing view was written in a session with its own
corner's libraries alone, because with several corners loaded every view
takes the slow corner's clock-to-output. The hand-off checks this from the
session's log. The three SPEF files of a level carry the same wire RC,
because the kit has one set of extraction rules and no RC corners, so the
corners differ only in the cells' timing.

The constraints read no other file. The signed-off constraints count every
port budget from the mean clock arrival at the level's registers, which a
sign-off helper measures in each session. In the hand-off those arrivals are
numbers, measured on the final layout at each corner, so there is one file
per level, mode and corner. Each file names the run and the reference
register in a comment. Inputs are timed exactly as at sign-off. Outputs are
stricter by up to the early-late spread at the reference register, because
a number can't take the credit for the clock path that the launching
register shares with it.

Where you time the block flat, with the partitions as netlists, read each
mode's addition after that mode's constraints: ``peq_slice_func_flat.sdc``
after func, ``peq_slice_func_1250_flat.sdc`` after func_1250 and
``peq_slice_shift_flat.sdc`` after shift. The two functional additions repeat
the partitions' own bounds on their fwd_clk to core_clk crossings, each at one
core_clk period of its own mode. The shift addition declares two checks of
the lane ports false in shift: setup to the falling-edge capture flops, which
the 50 % port budget fills, and hold, whose zero delay counts from an earlier
clock arrival than the capture flops see. In shift, scan_en deselects those
flops' functional inputs, and the scan shift simulation drives the lane ports
at random while every chain still delivers its pattern.

Read-back checks
~~~~~~~~~~~~~~~~

``make handoff-check`` reads the hand-off back in fresh sessions that see
only the hand-off folder and the kit. Each level is timed in func, func_1250
and shift at all three corners: the top from its netlist, with the partition
as its abstract and timing view and the SRAMs as the kit's views. Each session
fails on a view whose pins differ from its abstract, on a loaded net without
parasitics, on a constraint that matches no object, on an unconstrained
endpoint or unclocked register, and on negative slack. It also checks every
stream, abstract and timing view against the final DEF, and that no
constraint file reads another. ``make handoff-self-test`` runs each check on
a broken view from ``tests/cases/handoff_*`` and requires it to fail for the
stated reason.

Two groups of endpoints are accepted as unconstrained. The synchronizers'
first stages behind core_rst_n and axi_rst_n are bounded by set_max_delay
alone. In shift, the partitions' lane pins are checked by their functional
timing views against fwd_clk only, which the shift constraints hold at 0.

Note that OpenSTA passes no rising edge through a clock gate whose SE is held
at 1, so every gated register is unclocked in shift mode. The read-back
reads run-time copies of the kit's sequential libraries without the gate
arc's ``when`` condition. Do the same in your own OpenSTA sessions of shift
mode.

Outline and abutment
--------------------

============ ============================ =========================================
Level        Outline                      Core
============ ============================ =========================================
peq_slice    172.422 x 177.12 um          (1.08, 2.16) to (170.262, 174.96)
peq_lane     80.568 x 40.500 um           the whole outline
============ ============================ =========================================

The block's pins are on M4 on the west edge, on M6 on the east edge and on
M5 on the north and south edges. Its abstract blocks M1 to M9 over the whole outline,
so the chip's wires can't cross it below the pad layer. The partition's
abstract blocks M1 to M5, and the top routes over the partitions on M6 and
M7. The four partitions form a column at x = 4.32 um, XI at the north and YQ
at the south, with channels of 3.04 um between them.

Pins
----

The pin table below is generated. The table of every pin of both levels,
with the centre of each, is ``pins/pins.rst`` and ``pins/pins.csv`` in the
hand-off. Each lane's pins sit level with the partition pins that they feed,
at a 0.48 um pitch, with fwd_clk in the middle of its 13 data pins.

.. generated: pins (scripts/handoff_doc.py, make handoff-doc)

================== ====== ================== ===== ==================== =================================
Pins               Dir    Edge               Layer Centres (um)         Clock or reset
================== ====== ================== ===== ==================== =================================
lane0_frame        input  west               M4    y 156.972            fwd_clk0, both edges
lane0_data[11:6]   input  west               M4    y 156.492 to 154.092 fwd_clk0, both edges
fwd_clk0           input  west               M4    y 153.612            clock fwd_clk0
lane0_data[5:0]    input  west               M4    y 153.132 to 150.732 fwd_clk0, both edges
lane1_frame        input  west               M4    y 113.436            fwd_clk1, both edges
lane1_data[11:6]   input  west               M4    y 112.956 to 110.556 fwd_clk1, both edges
fwd_clk1           input  west               M4    y 110.076            clock fwd_clk1
lane1_data[5:0]    input  west               M4    y 109.596 to 107.196 fwd_clk1, both edges
lane2_frame        input  west               M4    y 69.900             fwd_clk2, both edges
lane2_data[11:6]   input  west               M4    y 69.420 to 67.020   fwd_clk2, both edges
fwd_clk2           input  west               M4    y 66.540             clock fwd_clk2
lane2_data[5:0]    input  west               M4    y 66.060 to 63.660   fwd_clk2, both edges
lane3_frame        input  west               M4    y 26.364             fwd_clk3, both edges
lane3_data[11:6]   input  west               M4    y 25.884 to 23.484   fwd_clk3, both edges
fwd_clk3           input  west               M4    y 23.004             clock fwd_clk3
lane3_data[5:0]    input  west               M4    y 22.524 to 20.124   fwd_clk3, both edges
s_axi_awaddr[0:15] input  north              M5    x 90.924 to 92.364   axi_clk
s_axi_awready      output north              M5    x 92.460             axi_clk
s_axi_awvalid      input  north              M5    x 92.556             axi_clk
s_axi_wdata[0:31]  input  north              M5    x 92.652 to 95.628   axi_clk
s_axi_wready       output north              M5    x 95.724             axi_clk
s_axi_wstrb[0:3]   input  north              M5    x 95.820 to 96.108   axi_clk
s_axi_wvalid       input  north              M5    x 96.204             axi_clk
s_axi_bready       input  north              M5    x 96.300             axi_clk
s_axi_bresp[0:1]   output north              M5    x 96.396 to 96.492   axi_clk
s_axi_bvalid       output north              M5    x 96.588             axi_clk
axi_clk            input  north              M5    x 96.684             clock axi_clk
axi_rst_n          input  north              M5    x 96.780             reset, asynchronous to axi_clk
core_clk           input  north              M5    x 96.876             clock core_clk
core_rst_n         input  north              M5    x 96.972             reset, asynchronous to core_clk
s_axi_araddr[0:15] input  north              M5    x 97.068 to 98.508   axi_clk
s_axi_arready      output north              M5    x 98.604             axi_clk
s_axi_arvalid      input  north              M5    x 98.700             axi_clk
s_axi_rdata[0:31]  output north              M5    x 98.796 to 101.772  axi_clk
s_axi_rready       input  north              M5    x 101.868            axi_clk
s_axi_rresp[0:1]   output north              M5    x 101.964 to 102.060 axi_clk
s_axi_rvalid       output north              M5    x 102.156            axi_clk
out_data[79:0]     output east               M6    y 93.776 to 83.664   core_clk
out_valid          output east               M6    y 83.536             core_clk
fec_trigger        input  east               M6    y 83.408             core_clk
scan_clk           input  south              M5    x 84.972             clock scan_clk (shift)
test_mode          input  south              M5    x 85.068             static in each mode
scan_en            input  south              M5    x 85.164             static in each mode
scan_in[0:23]      input  south              M5    x 85.260 to 87.468   scan_clk (shift), core_clk (func)
scan_out[0:23]     output south              M5    x 87.564 to 89.772   scan_clk (shift), core_clk (func)
VDD                inout  straps (31 shapes) M9                         supply
VSS                inout  straps (32 shapes) M9                         supply
================== ====== ================== ===== ==================== =================================

Written by ``scripts/handoff_pins.py`` from the layouts whose final DEF
digests begin 742e440d8041 (peq_slice) and 339062c858c9 (peq_lane).

.. end of generated: pins

Supply
------

The block takes VDD and VSS from its M9 straps, 1.6 um wide at a 5.4 um pitch,
32 for each supply over the height of the core. The partitions take
theirs from M5 straps that the top reaches through stacked vias. Sign-off
feeds the M9 straps at 16 points on each rail, about 50 um apart, which
stands in for the chip's grid, so the block's drop figures hold for feed
points at least that dense.

The static IR drop of the block is held to 3 % per rail, of which the top
takes 2.5 % and each partition 0.5 %. The drop in the chip's grid above comes
on top of that.

========= ====== ====================== ===========================================================================
Level     Budget Measured               Run
========= ====== ====================== ===========================================================================
peq_lane  0.5 %  0.243 %                whole sign-off run of the partition, record Closure under the outline goals
peq_slice 2.5 %  1.55 % VSS, 1.41 % VDD whole sign-off run of the top on commit 03e9421, same record
========= ====== ====================== ===========================================================================

For the IR analysis, each history SRAM draws 3 mW and the kernel bank 1 mW.
The cells' power comes from the sustained-workload simulation: sign-off's
figures in the same runs are 75.8 mW for the top and 7.41 mW for the
partition.

Clocks
------

=========== ================== ====================================================================
Clock       Frequency          Relation
=========== ================== ====================================================================
core_clk    1.125 or 1.25 GHz  main clock, from the clock unit, north edge
axi_clk     562.5 or 625 MHz   from the same clock unit, rising edges aligned with every second
                               core_clk rising edge, timed against core_clk
fwd_clk0..3 562.5 or 625 MHz   from the tributary deserializers, west edge, data on both edges.
                               Frequency-locked to core_clk at an unknown phase, asynchronous to
                               core_clk and to each other
scan_clk    100 MHz            from the tester, shift mode only
=========== ================== ====================================================================

The first frequency is that of the 1.125 GHz grade (func), the second that of
the 1.25 GHz grade (func_1250).

You must deliver axi_clk edge-aligned with core_clk, because the paths between
them are timed as synchronous and have no synchronizer. Inside the block,
axi_clk is delayed to core_clk's mean arrival at the registers. The forwarded
clocks may take any phase, and the lanes may arrive up to 4 UI apart. The
core_clk insertion inside the block must stay within 595 ps of the pin, the
skew over all registers of all levels within 100 ps, the forwarded clocks'
insertion to the capture flops within 150 ps, and the spread of a lane's
data-to-clock arrival over its 13 bits within 60 ps.

The figures of the final layouts are generated below. The lane skew report
(``reports/lane_skew.txt``) gives each bit at both corners. The mean arrivals
are measured in func and in func_1250, and ``make handoff-doc`` fails unless
they are equal, so one row stands for both grades.

.. generated: clocks (scripts/handoff_doc.py, make handoff-doc)

=========== ======================================================================== ======== ======== ========
Clock       Figure (ps, from the block's pin)                                        SS       TT       FF
=========== ======================================================================== ======== ======== ========
core_clk    mean arrival at the top's registers, which the port budgets count from   321.2    237.2    190.2
core_clk    insertion to the latest register of any level                            393.9    not run  230.8
core_clk    skew over the registers of all levels                                    75.8     not run  47.8
axi_clk     mean arrival at its registers                                            320.1    233.9    183.2
fwd_clk0..3 insertion to the capture flops, worst lane                               134.4    not run  68.9
fwd_clk0..3 lane data-to-clock spread over the 13 bits, worst lane                   1.0      not run  0.9
scan_clk    mean arrival at the top's registers in shift                             411.8    306.9    248.0
core_clk    mean arrival at a partition's registers from its own pin                 176.8    130.2    103.9
=========== ======================================================================== ======== ======== ========

Measured on the layouts whose final DEF digests begin 742e440d8041 (peq_slice)
and 339062c858c9 (peq_lane) by ``make handoff``: the mean arrivals by
``scripts/handoff_arrivals.tcl``, the rest by the clock and lane skew reports
of ``make targets`` (``scripts/clock_report.tcl`` and
``scripts/lane_skew.tcl``), which are not run at TT.

.. end of generated: clocks

Resets
------

core_rst_n and axi_rst_n are active low and can be asserted and released at
any time relative to their clocks. Each enters through a two-flop
synchronizer, and its wire to the first stage is bounded to one core_clk
period.

============ ============================================= ============================================
Reset        Minimum length                                What it resets
============ ============================================= ============================================
core_rst_n   16 core_clk cycles, with fwd_clk0..3 running  every core_clk register, the lanes' write
                                                           sides, the AXI slave's core side
axi_rst_n    8 axi_clk cycles                              the AXI front end in axi_clk
============ ============================================= ============================================

What each reset does to a running block is given in Springhare-PEQ
interface (Resets). core_rst_n must be held with the four forwarded clocks
running, because it
also resets the lanes' write sides through synchronizers in fwd_clk. A
normal start-up goes as follows:

1. Start core_clk, axi_clk and the four forwarded clocks.
2. Hold core_rst_n and axi_rst_n low for at least their minimum lengths, then
   release them in either order.
3. Wait for STATUS.ALIGNED. The lanes hunt for their frame markers and start
   together, which takes a few blocks.
4. Write the kernel sets into the bank (staging row, BANK_COMMIT) and select
   one with KERNEL_SELECT. Until then every weight is 0, so out_data carries
   zeros in the valid beats.

A lane that must be restarted (after its deserializer has been reset, say) is
reset with its CONTROL.LANE_RESET bit. It rejoins the running lanes without
changing their latency.

Port budgets
------------

Each budget is the delay outside the block. It counts from the mean clock
arrival at the block's registers, except on the lane inputs, which are timed
against the forwarded clock at the pin. Inputs are timed with a BUFx4 driver
and outputs with a 5 fF load.

================================== ====== ============= ======================================
Ports (func, func_1250)            Dir    Clock         Budget outside the block
================================== ====== ============= ======================================
laneN_data, laneN_frame            in     fwd_clkN      valid from 300 ps before to 300 ps
                                                        after each edge, both edges, at the pin
out_valid, out_data                out    core_clk      400 ps
fec_trigger                        in     core_clk      400 ps
s_axi_*                            both   axi_clk       710 ps
scan_in, scan_out                  both   core_clk      50 %, idle (444.4 ps in func,
                                                        400 ps in func_1250)
core_rst_n, axi_rst_n              in     none          asynchronous, one core_clk period to
                                                        the first synchronizer stage (888.9 ps
                                                        in func, 800 ps in func_1250)
test_mode, scan_en                 in     none          0
================================== ====== ============= ======================================

================================== ====== ============= ======================================
Ports (shift)                      Dir    Clock         Budget outside the block
================================== ====== ============= ======================================
scan_in, scan_out                  both   scan_clk      4000 ps (40 %)
every other data port              both   scan_clk      5000 ps (50 %)
core_rst_n, axi_rst_n              in     none          as in func
test_mode, scan_en                 in     none          1
fwd_clk0..3                        in     none          held at 0
================================== ====== ============= ======================================

The 400 ps budgets assume that carrier recovery, which receives out_data and
drives fec_trigger, sits close to the east edge.

Scan
----

========== ========= ======= ================================================
Mode       test_mode scan_en Clocks
========== ========= ======= ================================================
func       0         0       core_clk, axi_clk, fwd_clk0..3 (1.125 GHz grade)
func_1250  0         0       core_clk, axi_clk, fwd_clk0..3 (1.25 GHz grade)
shift      1         1       scan_clk at every clock root
========== ========= ======= ================================================

The block has full scan in 24 chains. Chains 4N to 4N+3 run through lane
partition N, with 538 or 539 flops each, and chains 16 to 23 through the top,
with 472 to 476 flops each. Every chain starts and ends on a core_clk flop,
and each of the top's chains ends on a spare flop.
To shift, set test_mode and scan_en to 1, run scan_clk at up to 100 MHz, and
drive scan_in and sample scan_out within the shift budgets above. The scan
flops are SDFH and SDFL cells, which have only an inverted output, so a chain
may invert the data that you shift through it. Lockup latches join chains
where they pass from one functional clock's flops to another's. The lane
ports may carry any value while the chains shift. Capture runs on
scan_clk with scan_en 0 and is not timed at speed.

SRAM views
----------

The kit has a typical timing view of each SRAM only (fakeram7_64x256 for the
kernel bank, fakeram_256x128 for the four history macros), which serves all
three corners. The constraints derate the SRAMs' cell delays by 0.90 early
and 1.10 late, but every path into or out of an SRAM remains an estimate. The
kit has no layout of the SRAMs either, so the stream holds each as the
outline and pins that its LEF draws. Replace them with the memories' real
layout before you stream the chip.

Known weaknesses
----------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Weakness
     - Figure and run
   * - The SRAMs have typical views only, so their paths are estimates, and the stream holds them as abstracts
     - see SRAM views
   * - scan_clk has no insertion budget
     - 501.4 ps insertion and 73.0 ps skew over all registers in shift at SS (own clock report of make targets on the final layouts)
   * - scan_en reaches the partitions' flops through their own trees
     - 263.1 ps arrival spread at SS, held through each 10 ns shift
   * - Flat shift timing rests on two exceptions for the lane ports, which no timing check covers
     - ``peq_slice_shift_flat.sdc``, proven by the scan shift simulation of both routed netlists
   * - The hand-off's output budgets are stricter than sign-off's
     - up to the early-late spread at the reference register, given in each constraint file
   * - All corners carry the same wire RC
     - one set of extraction rules in the kit
   * - Four mutants survive the testbench, each judged to change no defined behaviour
     - whole sign-off runs of the record Closure under the outline goals
   * - The top's setup slack above the flow's 10 ps repair margin is not held: the route stage's repair gives it back for area and leakage
     - +35.2 ps at SS on the worst combiner path (whole sign-off run of release 1.0); traced in the record Release 1.0, section The top's setup loss
   * - The top's own abstract and timing views are checked against the layout's pins and corners, but not timed in a session
     - ``make handoff-check``
   * - Sign-off measures power in func_1250 alone
     - the 1.125 GHz grade's power is an estimate scaled by frequency (see Grades)

