Springhare-PEQ interface
========================

This document gives what is seen at the ports of ``peq_slice`` and of its lane
partition ``peq_lane``, the register map, the data formats and the outcome
wherever two requests can meet. The arithmetic that produces the output samples
is defined in the specification (Datapath arithmetic). Cycles are core_clk
cycles unless stated otherwise.

The block comes in two grades, with core_clk at 1.125 GHz or at 1.25 GHz
(from release 2.1), and axi_clk and the forwarded clocks at half of core_clk.
Everything in this document holds for both grades.

Top-level ports
---------------

Lane inputs (west edge)
~~~~~~~~~~~~~~~~~~~~~~~

Lane 0 is XI, lane 1 is XQ, lane 2 is YI and lane 3 is YQ. Each lane has the
same ports, shown here for lane N.

=================== ===== ====== ==================================================
Port                Dir   Width  Description
=================== ===== ====== ==================================================
fwd_clkN            in    1      forwarded clock, 562.5 or 625 MHz, data on both
                                 edges
laneN_data          in    12     one sample pair on each fwd_clkN edge
laneN_frame         in    1      frame marker, high with pair 0 of every block
=================== ===== ====== ==================================================

A pair carries two 6-bit two's complement samples: ``laneN_data[5:0]`` is the
earlier sample (index 2p) and ``laneN_data[11:6]`` the later one (2p+1). The
pair on a rising edge precedes the pair on the following falling edge. A block
is 68 pairs (136 samples); the frame marker is high with pair 0 and low with
pairs 1 to 67. Data is valid from 300 ps before to 300 ps after every edge at
the pins. The lanes are frequency-locked to core_clk at an unknown phase, and
may arrive up to 4 pairs (4 UI) apart.

Core clock, reset and output (north and east edges)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====== ==================================================
Port                Dir   Width  Description
=================== ===== ====== ==================================================
core_clk            in    1      core clock, 1.125 or 1.25 GHz
core_rst_n          in    1      core reset, active low, asynchronous to core_clk
out_valid           out   1      high for beats 4 to 67 of every block
out_data            out   80     two output samples of four 10-bit components
fec_trigger         in    1      freeze request from the FEC, sampled on core_clk
=================== ===== ====== ==================================================

``out_data[40*s + 10*c +: 10]`` holds sample s of the beat (0 is the earlier)
and component c (0 X real, 1 X imaginary, 2 Y real, 3 Y imaginary). out_data is
zero whenever out_valid is low. There is no backpressure.

AXI4-Lite slave (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====== ==================================================
Port                Dir   Width  Description
=================== ===== ====== ==================================================
axi_clk             in    1      562.5 or 625 MHz, rising edges aligned with
                                 every second core_clk rising edge
axi_rst_n           in    1      AXI reset, active low, asynchronous to axi_clk
s_axi_awaddr        in    16     write address (byte address, bits 1:0 ignored)
s_axi_awvalid       in    1
s_axi_awready       out   1
s_axi_wdata         in    32
s_axi_wstrb         in    4
s_axi_wvalid        in    1
s_axi_wready        out   1
s_axi_bresp         out   2      OKAY (0), SLVERR (2) or DECERR (3)
s_axi_bvalid        out   1
s_axi_bready        in    1
s_axi_araddr        in    16     read address (byte address, bits 1:0 ignored)
s_axi_arvalid       in    1
s_axi_arready       out   1
s_axi_rdata         out   32
s_axi_rresp         out   2      OKAY (0), SLVERR (2) or DECERR (3)
s_axi_rvalid        out   1
s_axi_rready        in    1
=================== ===== ====== ==================================================

Scan (south edge)
~~~~~~~~~~~~~~~~~

=================== ===== ====== ==================================================
Port                Dir   Width  Description
=================== ===== ====== ==================================================
scan_clk            in    1      100 MHz tester clock, used in shift mode only
test_mode           in    1      1 selects scan_clk at every clock root
scan_en             in    1      1 shifts the scan chains
scan_in             in    24     chains 4N to 4N+3 run through lane N, 16 to 23
                                 through the top
scan_out            out   24
=================== ===== ====== ==================================================

test_mode and scan_en are 0 in functional mode and 1 in shift mode.

Register map
------------

Every register is 32 bits wide and is accessed with full words. The address is
decoded first: an address that no row below covers gets DECERR, whatever the
strobes. A write with ``s_axi_wstrb`` other than ``4'hF`` to a covered address
changes nothing and gets SLVERR. Reserved bits read as 0 and are ignored on
writes. Every register resets to 0 (CONTROL, STAGING, KERNEL_SELECT, LAST_SLOT,
CLIP and the status bits), except ID.

======= ================ ==== ===========================================================
Offset  Name             Type Fields
======= ================ ==== ===========================================================
0x0000  ID               RO   [31:0] 0x5045_5131
0x0004  CONTROL          RW   [3:0] LANE_RESET, one bit per lane; 1 holds the lane in reset
0x0008  STATUS           RO   [0] ALIGNED, [7:4] lane running, [11:8] lane parked,
                              [15:12] lane marker error (sticky until that lane is reset),
                              [16] LOADING, [17] SWITCH_PENDING, [18] FROZEN, [19] ARMED
0x000C  KERNEL_SELECT    RW   write [3:0]: set to load and switch to;
                              read [3:0] active set, [11:8] last requested set
0x0010  HISTORY_CONTROL  RW   write 1 to [0] RELEASE; read [0] FROZEN, [1] ARMED,
                              [7:4] LAST_SLOT, the ring slot (0 to 14) of the last block kept,
                              [17] TRIGGER_MISSED, read-only (new in release 1.3, see History
                              and freeze)
0x0014  BANK_COMMIT      WO   write [5:0]: writes the staging row to that kernel-bank row;
                              reads return 0
0x0018  CLIP             RW1C [3:0] OUTPUT_CLIP, [7:4] ACTIVATION_CLIP, each bit cleared
                              by writing 1 (new in release 1.1, see CLIP register)
0x0020  STAGING0..7      RW   the 256-bit staging row, word w at 0x0020 + 4w
0x1000  KERNEL_BANK      RO   row r (0 to 63), word w (0 to 7) at 0x1000 + 32r + 4w
0x4000  HISTORY          RO   ring position p (0 to 1019), word w (0 to 3) at
                              0x4000 + 16p + 4w, up to 0x7FFF; only while FROZEN
======= ================ ==== ===========================================================

Word w of a 256-bit or 128-bit row is bits ``[32w+31:32w]``. A write to a
read-only window gets SLVERR and changes nothing, and so does a write to ID or
STATUS. A read of BANK_COMMIT returns 0 with OKAY. KERNEL_BANK covers 0x1000 to
0x17FF; HISTORY covers 0x4000 to 0x7FFF, and a read at a position of 1020 to
1023 gets SLVERR. The word after CLIP (0x001C) is not mapped and gets DECERR.

Kernel sets
~~~~~~~~~~~

The kernel bank holds 16 sets. Set s starts at bank row 4s. Its word u
(0 to 4T+2, where T is the tap count) is word ``u mod 8`` of row ``4s + u div 8``.

========== ===========================================================================
Words      Contents
========== ===========================================================================
0 to 4T-1  lane ``u div T``, lane word ``u mod T``
4T         layer two: bytes gxx_re, gxx_im, gxy_re, gxy_im (byte 0 first)
4T+1       layer two: bytes gyx_re, gyx_im, gyy_re, gyy_im
4T+2       [2:0] activation shift, [5:3] requantizing shift, [9:6] output shift
========== ===========================================================================

Byte j of a word is bits ``[8j+7:8j]``. Lane byte i (word ``i div 4``, byte
``i mod 4``, i from 0 to 4T-1) is the weight of kernel ``i div T`` at tap
``i mod T``. At T = 7 a set is 31 words in four rows.

History ring
~~~~~~~~~~~~

The ring holds 1,020 rows, 15 slots of one block each. Ring position p is row
``p mod 256`` of history macro ``p div 256``, and slot n holds positions 68n to
68n+67. The row at position ``68n + k`` holds the input pairs of block position
k and the output beat made from them.

=========== ====================================================================
Bits        Contents
=========== ====================================================================
[47:0]      input pair of lane l at ``[12l+11:12l]``, as read from its buffer
[127:48]    the out_data value for that pair's beat (zero for beats 0 to 3)
=========== ====================================================================

CLIP register
~~~~~~~~~~~~~

CLIP is new in release 1.1. It records which components have reached full
scale (+511 or -512) since you last cleared them. You can use it to tune a
kernel set's requantizing and output shifts (qsh and osh) while traffic runs,
without freezing the history.

======= ================ =======================================================
Bits    Name             Description
======= ================ =======================================================
[3:0]   OUTPUT_CLIP      Bit c is set when out_valid is high and either sample
                         of component c on out_data is +511 or -512.
[7:4]   ACTIVATION_CLIP  Bit 4 + k is set when either sample of a beat that is
                         sent (beats 4 to 67) has its requantized activation
                         q_k at +511 or -512.
[31:8]  reserved         Read as 0.
======= ================ =======================================================

Components and activations are numbered as on out_data (0 X real, 1 X
imaginary, 2 Y real, 3 Y imaginary). q_k is the 10-bit layer-one output that
feeds layer two, as defined in the specification (Datapath arithmetic, step
5). Beats 0 to 3, and every cycle with out_valid low, set no flag.

A flag stays set until you write a 1 to it. Writing 0 leaves a flag as it is,
bits [31:8] are ignored on writes, and a read changes nothing. If a beat sets
a flag at the same core_clk edge at which your write clears it, the flag
stays set. Core reset clears every flag, and axi_rst_n alone leaves them as
they are. A write with ``s_axi_wstrb`` other than ``4'hF`` gets SLVERR and
clears nothing.

To relate a CLIP access to the output stream, number the core_clk rising
edges from the one at which the access is accepted (edge 0). This is the
axi_clk edge at which s_axi_arready and s_axi_arvalid are high for a read,
or s_axi_awready, s_axi_awvalid and s_axi_wvalid for a write. A beat sets its
flags at the edge that loads it into the output register, so they are
visible from the cycle in which the beat is on out_data.

============================ ==================================================
Access                       Relation to the beats on out_data
============================ ==================================================
Read                         Returns the flags of every beat loaded up to and
                             including edge 1. A beat loaded at edge 2 or later
                             shows in the next read.
Write                        Clears at edge 2, so it clears the flags of beats
                             loaded up to and including edge 1. The beat loaded
                             at edge 2 keeps its flags.
============================ ==================================================

Operation
---------

Alignment
~~~~~~~~~

After reset each lane hunts for a frame marker, discarding up to two pairs a
cycle, and parks with the marker pair at the head of its elastic buffer. The
common start is given 8 cycles after the last lane parks, provided that all
four parked within 8 cycles of the first. Otherwise the parked lanes are
released and hunt for their next marker. From the start on, every lane reads
one pair a cycle with no stall, so the latency from the pins to out_data is
fixed for the run. STATUS.ALIGNED is then 1, and it stays 1 while any lane
runs. The common start needs all four lanes, so a lane held in LANE_RESET
holds the start back. If every lane stops running, the alignment starts over.
ALIGNED falls, out_valid falls one cycle later, and the beats still in the
pipeline are not sent. A lane that finds its marker missing at block position
0, or present elsewhere, sets its marker-error bit, which core reset and that
lane's reset clear.

A lane reset alone parks again and is started so that its pair 0 is read
together with the running lanes' pair 0 of a later block. The park window of
this rejoin is 20 cycles: the lane is started if it parked 2 to 21 cycles
before that read. A lane that parks at any other time is released at once and
hunts for its next marker. A lane that parks on a marker other than pair 0
inside the park window is started on it, reads that many pairs off its block
and sets its marker-error bit, until it is reset.

The first out_valid of a run comes with beat 4 of the first block.

Latency
~~~~~~~

A pair that is read out of its elastic buffer in cycle t is in S1 in cycle
t+1, and the beat made from it is in the east output register in cycle t+11.
The latency is therefore 11 cycles, one for each of the register stages S1 to
S11, against the limit of 13 in the specification (Pipeline). It is the same
for every block of a run, after core reset and after a lane rejoins, and it
is 11 cycles in both grades, since they share every register stage.

The testbench measures it on the RTL. For every kept block, its latency
monitor takes the cycle in which a running lane reads pair 0 out of its
buffer and the cycle in which beat 0 of that block is in the output register.
It prints ``FIGURE latency_cycles`` with the largest value, and the run fails
if a value exceeds 13 or differs from the first. The monitor reads the lanes'
read side and the output register inside the design, so it is built only
where ``PEQ_TB_PROBES`` is defined on the RTL. Builds without it print that
the latency was not measured. This applies to sign-off's bench, whose rules
don't allow a bench to reach inside the design, and to every netlist run. The
twelve runs of ``design.json`` on the RTL with the probes all gave 11 cycles.
Because the lane partition is tested inside the same testbench, the figure is
the same for ``peq_lane``.

Kernel switch
~~~~~~~~~~~~~

A write of set s to KERNEL_SELECT starts the loader, which copies set s from
the kernel bank into the shadow registers (LOADING is 1). At the edge at which
the load ends, LOADING falls and SWITCH_PENDING rises. The switch is pending
until it takes effect at the next block boundary:
every kept output of a block is made with one set. SWITCH_PENDING falls, and
the active set in KERNEL_SELECT changes, when the last of the top's fields has
swapped, 7 cycles after the lanes. While no lane runs, the switch takes effect
at once. A refused request leaves the last requested set unchanged. After
reset, every weight and shift is 0 and the active set reads 0.

History and freeze
~~~~~~~~~~~~~~~~~~

After core reset the ring records from slot 0, starting with the first beat 0
after the common start. While aligned and not frozen, the ring writes one row a
cycle. A cycle with fec_trigger high while the ring records arms the freeze
(ARMED is 1). A 1 sampled at the edge that loads beat k of block b into the
output register arms the freeze for block b. The ring then writes up to the
last beat of that block and stops, FROZEN is set, and LAST_SLOT names the
block's slot. The ring then holds 15 complete blocks, the oldest in the slot
after LAST_SLOT. If fewer than 15 blocks were recorded since the ring started,
the slots after LAST_SLOT hold whatever they held before. A write of 1 to
HISTORY_CONTROL.RELEASE clears FROZEN, and recording starts again at slot 0
with the next beat 0.

fec_trigger is ignored while not aligned. From the common start and from
RELEASE up to the next beat 0 the ring does not record, so fec_trigger is
ignored there and sets no flag.

If every lane stops running, the ring writes no row after the last beat sent,
and ARMED clears without a freeze. When the alignment starts over, the ring
starts again at slot 0 with the first beat 0, as after core reset, so the slot
of the block that was cut short is one of those that hold whatever they held
before. FROZEN, LAST_SLOT and the frozen ring are kept while the lanes stop.

TRIGGER_MISSED (HISTORY_CONTROL[17], new in release 1.3) tells you that the
FEC asked for a freeze while the ring was already frozen, so the frozen blocks
belong to an earlier event. A trigger event is a cycle with fec_trigger high
after a cycle with it low, as the history unit samples it. An event while
FROZEN sets TRIGGER_MISSED at the next core_clk edge, whether the lanes are
aligned or not. An event while ARMED does not set it, because the ring still
freezes with that event's blocks, and neither does the rest of a trigger that
is held high across the freeze edge. A write of 1 to RELEASE clears it with
FROZEN, and core reset clears it. axi_rst_n alone leaves it as it is.
TRIGGER_MISSED is 1 only while FROZEN is 1.

Bit 17 is read-only, and a write of 1 to it is ignored. It neither sets nor
clears TRIGGER_MISSED. A write to HISTORY_CONTROL acts on bit 0 alone,
whatever bit 17 holds, so the only write that clears the flag is a RELEASE,
and you can't clear the flag and keep the ring frozen. The testbench has no
case that writes bit 17. The project's own directed test
(``tests/history_control``), which runs outside the testbench, covers it. It
writes 1 to bit 17 after reset and while the ring is frozen, with the flag
clear and set, and 0 to bit 17 while the flag is set, and checks that each
write leaves HISTORY_CONTROL as it was.

Where requests meet
-------------------

=============================================== ================================================
Case                                            Outcome
=============================================== ================================================
AXI read and write arrive in the same cycle     Accesses execute one at a time. With both
                                                waiting, the kind not served last goes first.
                                                After axi_rst_n the write goes first, and
                                                core_rst_n alone keeps the order.
AXI access to KERNEL_BANK or BANK_COMMIT while  It waits until the loader has finished, so the
the loader runs                                 set being loaded is the bank as it stood when
                                                the load started.
BANK_COMMIT to a row of the set being loaded    As above: the load reads the old row.
KERNEL_SELECT while LOADING or SWITCH_PENDING   SLVERR, and the request is dropped.
HISTORY read while not FROZEN                   SLVERR, rdata 0.
HISTORY read at p of 1020 or more               SLVERR, rdata 0.
fec_trigger while ARMED                         Ignored. The ring freezes with the blocks of
                                                the event that armed it.
Trigger event while FROZEN                      The ring stays frozen, and TRIGGER_MISSED is
                                                set at the next core_clk edge.
Trigger event at the edge at which RELEASE      TRIGGER_MISSED stays clear: the clear wins.
clears FROZEN
RELEASE while not FROZEN                        Ignored (OKAY).
Lane reset while the other lanes run            The other lanes run on with unchanged latency.
                                                The reset lane contributes zero samples until it
                                                rejoins at pair 0 of a later block.
CLIP flag set at the edge that clears it        The flag stays set.
CLIP write during traffic                       Clears the flags of the beats loaded up to edge 1
                                                after the write is accepted. Later beats set
                                                their flags as usual (CLIP register).
CLIP read during traffic                        Returns the flags of the beats loaded up to edge 1
                                                after the read is accepted (CLIP register).
=============================================== ================================================

Resets
------

============ ========================================== ===========================================
Reset        Minimum length                             What it resets
============ ========================================== ===========================================
core_rst_n   16 core_clk cycles, with fwd_clk0..3       every core_clk register, the lanes' write
             running                                    sides, the AXI slave's core side
axi_rst_n    8 axi_clk cycles                           the AXI front end in axi_clk
LANE_RESET   none, since the lane holds itself in reset that lane's write side, read side and
             until its write side has acknowledged      alignment state, not its kernels. While the
                                                        bit is 1, fwd_clkN may stop and start again
                                                        at another phase, within 4 UI of the other
                                                        lanes.
============ ========================================== ===========================================

During core reset the AXI slave accepts no access (ready signals low), and an
access already accepted is answered with SLVERR. After axi_rst_n alone, the
front end keeps its ready signals low until the core side has dropped any
access and response left from before the reset, so no old response is
returned.

Readiness after reset
~~~~~~~~~~~~~~~~~~~~~

After a reset is released, s_axi_awready, s_axi_wready and s_axi_arready stay
low up to a fixed rising edge of axi_clk. Edge 1 is the first rising edge of
axi_clk after the release.

================== ==================== ============================
Reset released     Ready may rise at    First transfer accepted at
================== ==================== ============================
axi_rst_n alone    edge 6               edge 7
core_rst_n alone   edge 2               edge 3
both together      edge 6               edge 7
================== ==================== ============================

If the two resets are released apart, the later of the two edges applies. No
ready is high before that edge, so no transfer is accepted before the edge
after it. A request that is waiting at that edge (s_axi_awvalid with
s_axi_wvalid, or s_axi_arvalid), with no earlier access still open, is made
ready at exactly that edge. The ready is then high for one axi_clk cycle and
the transfer is accepted at the next edge. s_axi_awready and s_axi_wready
always rise together. An access that is still open at a core reset alone is
answered first, and the next access is made ready only after that response
has been taken.

axi_rst_n passes the front end's two-flop synchronizer and its two fan-out
registers, so the front end leaves reset at edge 4. At edge 5 it opens the
link to the core side, which has dropped whatever it held, and at edge 6 it
raises the ready. core_rst_n passes the two-flop synchronizer in core_clk,
and the front end samples its output at the next axi_clk edge. Since axi_clk
rises on every second core_clk edge, this is edge 2 whatever the phase. The
edges hold for a release that the first synchronizer flop takes at its first
clock edge. A release inside that flop's setup window can be taken one edge of
its clock later, which moves the ready by at most one axi_clk edge.

The testbench checks both bounds after every reset release in its runs: no
ready is high before the edge, and a request waiting at the edge is made
ready there. In the runs of ``design.json`` on the RTL, the resets run
found a request waiting at 49 of these edges.
