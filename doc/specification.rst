Springhare-PEQ specification
============================

Springhare-PEQ is one slice of the equalizer in a coherent optical DSP. The DSP
carries 64 slices, and each takes one of a series of overlapping sample blocks,
so that together they cover a 64 GBd stream at two samples per symbol. Every 68
core cycles a slice receives a block of 136 samples on each of its four
tributaries (XI, XQ, YI and YQ), runs a two-layer complex convolutional network
on it, and sends 128 equalized dual-polarization samples east.

The slice is built in ASAP7 in two grades with one outline and one pin plan:
a core clock of 1.125 GHz (888.889 ps), and from release 2.1 a core clock of
1.25 GHz (800 ps). The top level, ``peq_slice``, holds four instances of one
hardened lane partition, ``peq_lane``, and five SRAM macros. At the
layer-one tap count of 7, each partition synthesizes to 10,881 cells and the
top's own logic to 16,987, which is 60,511 cells in all (the record First
synthesis and the tap count, commit a4583e7).

What is seen at the ports, the register map, the data formats and the outcome
wherever two requests meet are given in the document Springhare-PEQ interface.
This specification does not repeat them.

Data flow
---------

Each lane partition captures its deserializer's lane (12 sample bits and a
frame marker, on both edges of a forwarded clock) and writes the sample pairs
into an elastic buffer. The buffer is read in core_clk, one pair of 6-bit
samples a cycle. A tap window holds the last T+1 samples, where T is the
layer-one tap count (``TAPS`` in ``peq_pkg``). With 8T multipliers of 6 x 8
bits, the partition forms its four real kernels for both samples of the cycle.
The eight tap sums leave the partition on a registered 112-bit partial-sum bus,
eight fields of 14 bits.

T is 7, which gives 56 multipliers in each partition. The plan set T to 5 and
expected 23,000 cells for each partition and 16,000 for the top. At T = 5 the
partition came out at 8,621 cells, 37 % of its estimate, because its Booth
multiplier rows in carry-save form take fewer cells than the plan assumed. The
tap count moves the partition's size most, so T was raised to 7, the top of
the accepted range of 3 to 7. The partition then has 10,881 cells and the top
16,987. Nothing was added to reach the estimate, and no function was cut. The
RTL, the reference model and the golden vectors all take T from ``TAPS``.

The top registers the four buses in flight registers beside the partitions and
adds them into the complex layer-one outputs X and Y. Leaky ReLU is applied to
each real component, the result is requantized to 10 bits, and a complex 2 x 2
one-tap second layer (32 multipliers of 10 x 8 bits) forms the outputs. The
first 8 outputs (4 beats) of every block are dropped, so out_valid is high for
64 of every 68 cycles. Each beat holds two output samples of four 10-bit
components. Throughput does not depend on T, because the dropped outputs cover
every tap window that reaches into the previous block.

Every lane holds its own four kernels, its share of the complex products.
Kernel k of every lane feeds component k of the four-lane sum. With
``X = hxx * Xin + hxy * Yin`` and ``Y = hyx * Xin + hyy * Yin``, the kernels
hold the following parts of the complex kernels.

====== ============ ============ ============ ============
Lane   Kernel 0     Kernel 1     Kernel 2     Kernel 3
       (X real)     (X imag.)    (Y real)     (Y imag.)
====== ============ ============ ============ ============
XI     hxx re       hxx im       hyx re       hyx im
XQ     -hxx im      hxx re       -hyx im      hyx re
YI     hxy re       hxy im       hyy re       hyy im
YQ     -hxy im      hxy re       -hyy im      hyy re
====== ============ ============ ============ ============

The signs are folded into the stored weights, so the top only adds. Note that
an imaginary part of -128 can't be folded, because its negation does not fit 8
bits. The hardware does not rely on this structure. A kernel set holds 16
independent kernels, and the loader writes each lane's words with that lane's
own write enable.

Units
-----

===================== ===== ===========================================================
Unit                  Level Contents
===================== ===== ===========================================================
Lane capture          lane  DDR capture flops (rising and falling edge) for 12 data
                            bits and the frame marker, fwd_clk scan mux, fwd_clk reset
                            synchronizer
Elastic buffer        lane  16 entries of two pairs with their markers (26 bits), one
                            entry written per fwd_clk cycle, Gray pointers that step by
                            one through two-flop synchronizers
Lane alignment        lane  hunt for the frame marker, park, start on al_start, marker
                            check every block, lane reset handshake
Kernel registers      lane  shadow registers for the lane's four kernels (32T bits,
                            224 at T = 7) and active registers that hold the weights
                            as radix-4 Booth digits (48T bits, 336 at T = 7), swapped
                            on kw_swap
Convolution           lane  8T multipliers (56 at T = 7), eight tap adders, rounding,
                            partial-sum register
Alignment control     top   park window, common start, 68-cycle block counter, lane
                            rejoin, lane status
Combiner and layer    top   flight registers, four-lane sums, leaky ReLU,
two                         requantization, 2 x 2 complex layer, overlap drop, output
                            register, staged swap of the top's kernel-set fields,
                            clip detection (from release 1.1)
Kernel bank           top   64 x 256 SRAM, 256-bit staging row, loader
Block history         top   four 256 x 128 SRAMs as a ring of 1,020 rows, 10-stage delay
                            of the 48-bit input record, freeze, read-out, TRIGGER_MISSED
                            (from release 1.3)
AXI4-Lite slave       top   axi_clk front end, register file and memory windows
                            executed in core_clk, CLIP flags (from release 1.1)
Clocking and reset    both  clock muxes for scan, reset synchronizers, registered reset
                            fan-out, clock-gate and synchronizer wrappers
===================== ===== ===========================================================

Datapath arithmetic
-------------------

Samples, weights and sums are two's complement. ``>>>`` is an arithmetic
shift right (rounding toward minus infinity). ``sat(v, b)`` clamps v to the
range of a b-bit signed number. ``rnd(v, s)`` is ``(v + 2^(s-1)) >>> s`` for
s > 0 and v for s = 0 (round half up).

Let ``x_l[n]`` be sample n of lane l's block (n from 0 to 135, pair p holding
samples 2p and 2p+1), ``w_{l,k}[t]`` the weight of lane l, kernel k (0 to 3) at
tap t (0 to T-1), and T the tap count.

1. Lane sum, 16 bits: ``s_{l,k}[n] = sum over t of w_{l,k}[t] * x_l[n-t]``.
   Samples before n = 0 are the previous samples read by that lane (the end of
   the previous block), or 0 where the lane read none.
2. Partial sum, 14 bits: ``p_{l,k}[n] = rnd(s_{l,k}[n], 2)``. It cannot
   overflow.
3. Four-lane sum, 16 bits: ``a_k[n] = sum over l of p_{l,k}[n]``. Component k
   is X real (0), X imaginary (1), Y real (2) and Y imaginary (3).
4. Leaky ReLU: ``r_k = a_k`` if ``a_k >= 0``, else ``a_k >>> ash``.
5. Requantization, 10 bits: ``q_k = sat(rnd(r_k, qsh), 10)``.
6. Layer two, 20 bits, with ``Xr, Xi, Yr, Yi = q_0, q_1, q_2, q_3``::

     X'r = gxx_re*Xr - gxx_im*Xi + gxy_re*Yr - gxy_im*Yi
     X'i = gxx_re*Xi + gxx_im*Xr + gxy_re*Yi + gxy_im*Yr
     Y'r = gyx_re*Xr - gyx_im*Xi + gyy_re*Yr - gyy_im*Yi
     Y'i = gyx_re*Xi + gyx_im*Xr + gyy_re*Yi + gyy_im*Yr

7. Output, 10 bits: ``o_c = sat(rnd(L_c, osh), 10)`` for each of the four
   layer-two sums L_c.

Beat p of a block carries outputs 2p and 2p+1. Beats 0 to 3 (outputs 0 to 7)
are dropped, since their tap windows reach into the previous block.

The widths hold for every T up to 7. A lane sum is at most 7 x 4096 = 28,672
in magnitude, and a layer-two sum at most 4 x 65,536 = 262,144. The shifts
ash, qsh and osh are fields of the kernel set. The reference model
``model/peq_model.py`` implements these steps bit for bit, and the testbench's
golden vectors are generated from it (see Verification plan).

Pipeline
--------

========= ========================================================== =======
Stage     Register                                                   Level
========= ========================================================== =======
S1        pair read from the elastic buffer (zero when not running)  lane
S2        tap window                                                 lane
S3        multiplier partial products, compressed                    lane
S4        tap sums in carry-save form                                lane
S5        partial sums rounded to 14 bits (ps_data)                  lane
S6        flight register                                            top
S7        four-lane sum and leaky ReLU (activation shift)            top
S8        requantized activation (requantizing shift), layer-two     top
          partial products (layer-two weights)
S9        layer-two sums in carry-save form                          top
S10       rounded and saturated outputs (output shift)               top
S11       output register (out_valid, out_data)                      top
========= ========================================================== =======

If pair p is in S1 in cycle t, its partial sums are on ps_data in cycle t+4
and its beat is in the output register in cycle t+10. The lanes' kernels swap
at the edge after which pair 0 of the new block is in S2. The top's activation
shift, requantizing shift with layer-two weights, and output shift swap 4, 5
and 7 cycles later, at the edges after which beat 0 of that block is in S6,
S7 and S9, so that each field changes just before the logic that feeds S7, S8
and S10 uses it.

The 64 slices must rejoin aligned, so the latency is fixed. At most 13
register stages are allowed from the elastic-buffer read to the east output
register. The design uses 11 and keeps 2 in reserve for timing or a second
flight stage. If a stage is added, the swap offsets above move with it and
the latency stays fixed.

Both grades run the same netlist, so the latency is 11 core_clk cycles at
1.125 GHz and at 1.25 GHz. No stage has been added for the 1.25 GHz grade. A
stage added later would lengthen the latency of both grades against release
2.0, so the integration notes (Grades) and the interface document (Latency)
give the latency of each grade.

Clip flags
~~~~~~~~~~

Release 1.1 adds the CLIP register, whose flags are taken from S8 and S10.
The interface document (CLIP register) defines the bits and their access.

Each activation flag compares the requantized values q_k of both samples
with +511 and -512. It is registered in S8 with the layer-two partial
products made from the same q_k, and is carried with its beat through S9 and
S10. Each output flag compares the rounded outputs of both samples in S10
with the same two values. Both kinds are masked with the beat's out_valid
decision, the value that S11 loads into out_valid, and CLIP takes them at the
edge that loads the beat into S11. A flag is therefore visible in the cycle
in which its beat is on out_data.

The output flags are taken from S10, not from out_data, to avoid loading the
output registers, which drive the east ports against the 400 ps output
budget. The change adds 21 flops to the top's RTL: 12 that carry the
activation flags from S8 to S10, the 8 of CLIP, and one bit of the register
file's decoded target, which answers a CLIP access in the cycle after the
request is taken, ahead of every other target. CLIP is clocked in every
cycle, outside the register file's clock gate, because a beat can set a flag
in any cycle.

Lane alignment
--------------

The write side of the elastic buffer runs on the lane's fwd_clk. Each fwd_clk
cycle it writes one entry, holding the pair of the rising edge and the pair of
the following falling edge with their frame markers (26 bits). Its Gray write
pointer steps by one per entry and is passed to core_clk through a two-flop
synchronizer, and the read pointer is passed back the same way. The 16 entries
hold 32 pairs. Because the lanes are frequency-locked to core_clk, the read
side takes exactly one pair per cycle once it runs, and the occupancy stays
constant for the run.

Hunting
~~~~~~~

After reset, and after al_release, the read side hunts for a frame marker. It
examines both halves of the entry at its head every cycle. If neither half has
the marker, it discards the whole entry. If the marker is in the second half,
it discards the first half only. It then parks with the marker pair at the
head and raises al_parked. Hunting reads two pairs a cycle against one pair
written, so a backlog left in the buffer drains by one pair a cycle, and a
lane that is released always reaches its next marker with an almost empty
buffer.

Common start
~~~~~~~~~~~~

The alignment control notes the cycle in which each lane parks. If all four
park within 8 cycles of the first, it gives al_start to all four exactly 8
cycles after the last one parked. Pair 0 of every lane is in S1 two cycles
later, and the 68-cycle block counter starts with it. Otherwise it pulses
al_release to the parked lanes, which drop their marker and hunt for the next
one, 68 pairs later.

The window of 8 cycles covers 4 UI (4 cycles) of lane-to-lane skew, up to 3
cycles of pointer synchronizer uncertainty and the one cycle that a marker in
the second half of an entry adds. Markers of different blocks are 68 cycles
apart, so two lanes can never start a block apart.

The fixed delay of 8 cycles after the last park leaves room for a lane that
rejoins alone (see Lane reset). It also sets the occupancy. The first lane
waits at most 8 + 8 + 2 = 18 cycles with its marker at the head, and the write
side adds one pair a cycle, plus up to 4 pairs in flight through the pointer
synchronizer. A lane therefore holds at most about 22 of its 32 pairs for the
whole run.

From the start on, every lane checks that the pair in S1 at block position 0
has the marker and that no other pair has one. A lane that finds otherwise
sets its sticky al_marker_err and runs on.

Lane reset
~~~~~~~~~~

A lane reset (CONTROL.LANE_RESET, on al_lane_rst) resets the lane's write side
through a synchronizer into fwd_clk. The read side and the alignment state are
held in reset until a synchronized acknowledge shows that the write side has
left reset, so no stale entry is ever read. While a lane is not running, its
S1 register is zero and it contributes zero samples.

The lane then hunts and parks alone. The alignment control gives it al_start
at the block-count position of the run's common start, so that its pair 0
enters S1 together with the other lanes' pair 0 of a later block. The other
lanes run on, and their latency does not change. Because the common start
came 8 cycles after the last lane parked, a lane whose data returns up to
4 UI later than before still parks ahead of that position. A lane that can't
be started within the park window of that position is released and hunts
again, so its buffer never overflows.

The park window of a rejoin is the 20 cycles up to the start, block positions
46 to 65 of the count. At the common start the last lane parked at position
58. A lane that comes back within 4 UI of the others arrives at most 8 UI
before that lane did, and its pointer synchronizer and entry half, drawn
again, can take up to 4 cycles less, so it parks at position 46 or later. The
alignment control releases at once a lane that parks at any other position.
A lane therefore waits at most 21 cycles with its marker at the head, and
holds at most about 25 of its 32 pairs.

Kernel switch
-------------

A kernel set is written into the kernel bank over AXI, one 256-bit row at a
time through the staging row (BANK_COMMIT). A write of set s to KERNEL_SELECT
starts the loader. It reads the set's rows from the bank and writes the
shadow registers: each lane's T words over kw_we, kw_addr and kw_data, and the
top's layer-two weights and shifts. At T = 7 a set is 4T + 3 = 31 words, which
fill four bank rows (the interface document, Kernel sets, gives the layout).

The switch then waits for the next block boundary. The alignment control
raises kw_swap while pair 67 of the old block is in S1, and the lanes swap
their active kernels at the edge after which pair 0 of the new block is in S2.
The top's fields swap 4, 5 and 7 cycles later, as given in Pipeline. Every
kept output is therefore made entirely with the old set or entirely with the
new one. Outputs of beats 0 to 3 may mix the sets, and they are dropped.

SWITCH_PENDING stays 1 until the top's last field (the output shift) has
swapped, 7 cycles after the lanes. A new request in that time is refused, and
the loader writes no shadow register between a switch request and the last
field's swap. This avoids a load that starts just after a block boundary
overwriting top fields that have not yet swapped. The active set reported in
KERNEL_SELECT changes when SWITCH_PENDING falls.

While no lane runs, the switch takes effect as soon as the load is complete,
and every field swaps in the same cycle.

History ring
------------

The history ring keeps the last 15 blocks of input and output for firmware.
The four lanes' S1 pairs (smp_pair, 48 bits) pass through a delay of 10
stages (480 flops), so that they reach the ring with the beat made from them
in the output register. While the run is aligned and not frozen, the ring
writes one 128-bit row a cycle, with the beat's out_data above the input
pairs, at ring position 68n + k for block position k in slot n. Rows of beats
0 to 3 hold zero output. The row layout and the position mapping are given in
the interface document (History ring).

Position p is row p mod 256 of history macro p div 256, so 1,020 of the 1,024
rows are used and rows 252 to 255 of macro 3 stay unused. Storing the input of
a position beside its own output (and not beside the output leaving in the
same cycle) is what makes 15 complete blocks fit in 1,020 rows.

A cycle with fec_trigger high arms the freeze. The ring writes up to beat 67
of the block being written, then stops and sets FROZEN and LAST_SLOT. The ring
then holds 15 complete blocks, and the oldest is in slot LAST_SLOT + 1 (mod 15).
AXI reads of the HISTORY window are served only while FROZEN, because the
single-port macros are written every cycle while the ring records. RELEASE
clears FROZEN, and recording starts again at slot 0 with the next beat 0.

The run at the output register ends with the alignment. When every lane stops,
the output register's run flag falls with out_valid, so the ring writes no row
after the last beat sent, and the history unit ends its recording and drops
ARMED. The next run then starts at slot 0, as after RELEASE.

Trigger missed
~~~~~~~~~~~~~~

Release 1.3 adds TRIGGER_MISSED, a sticky read-only flag at
HISTORY_CONTROL[17] (interface document, History and freeze). The history unit
keeps the sampled trigger of the cycle before in one flop (fec_prev). This
flop has no reset, because it only feeds the flag and follows the sampled
trigger, which core reset holds at 0. A trigger event is a cycle in which the
sampled trigger is high and fec_prev is low. The flag's next state is (flag or
event) while FROZEN, with core reset released and no RELEASE request. RELEASE,
core reset and a clear FROZEN therefore all clear it at the next edge, and a
clear wins over an event at the same edge. The flag is synchronous to core_clk
and takes the history unit's core reset in its next-state logic.

The flag is read through the register file's HISTORY_CONTROL term as bit 17 of
the read data. The register file decodes RELEASE from bit 0 of a write alone,
so bit 17 of the write data reaches no logic. Release 1.3 placed the flag at
bit 17 because that bit's read-data register had the most setup slack on the
release 1.2 layout among all reserved bits of STATUS and HISTORY_CONTROL (the
run record of release 1.3 gives the table). The flag adds two flops and
changes no port, pipeline stage, ring row, latency or port budget.

Clocks, resets and modes
------------------------

The periods are given for the functional modes of both grades, func at
1.125 GHz and func_1250 at 1.25 GHz. scan_clk runs in shift mode alone.

=========== ================== ============ ============ ===========================================
Clock       Port               func         func_1250    Use
=========== ================== ============ ============ ===========================================
core_clk    core_clk (north)   888.889 ps   800 ps       every datapath register, the SRAMs, the
                                                         elastic buffers' read side
axi_clk     axi_clk (north)    1777.778 ps  1600 ps      AXI4-Lite front end
fwd_clk0..3 fwd_clk0..3 (west) 1777.778 ps  1600 ps      lane capture and elastic-buffer write side,
                                                         one per lane, data on both edges
scan_clk    scan_clk (south)   unused       unused       every register in shift mode, 10 ns period
=========== ================== ============ ============ ===========================================

The setup uncertainty is 25 ps on core_clk and the forwarded clocks and 45 ps
on axi_clk, and the hold uncertainty 10 ps on every clock, in both grades.

axi_clk comes from the same clock unit as core_clk, with its rising edges
aligned to every second core_clk rising edge. Paths between the two are timed
as synchronous, so a transfer between them needs no synchronizer, and every
such path has one core_clk period. The four forwarded clocks are
frequency-locked to core_clk at an unknown phase, so they are treated as
asynchronous to core_clk and to each other. Only the elastic buffers' pointers
and the lane reset handshake cross from them, through two-flop synchronizers,
and the entry data is read only after its pointer has been synchronized. These
paths keep a maximum delay bound.

Three modes are timed. func and func_1250 are the functional modes of the
1.125 GHz and 1.25 GHz grades, and differ only in the periods above and the
figures derived from them. In both, test_mode and scan_en are 0. Each mode of
each level has a constraints file of its own that reads no other
(``constraints/<level>_<mode>.sdc``), and every figure taken from a period is
derived there from that mode's periods. Synthesis and layout close at
func_1250 and repair hold in every mode, and sign-off judges setup in both
functional modes and hold in all three. Power is judged in func_1250, the
grade with the most power, with the activity of the workload run. The power
of the 1.125 GHz grade is therefore not measured, and the integration notes
(Grades) give it as an estimate scaled by frequency.

In shift, test_mode and scan_en are 1, a clock mux at each clock root selects
scan_clk, and every register shifts on it. The top muxes core_clk and
axi_clk. A partition receives scan_clk on its core_clk pin, and its fwd_clk
mux selects that pin in test mode, so the partition has no scan_clk port.
Scan is full scan with SDFH and SDFL flops. Chains are kept within one
functional clock's flops where possible, and lockup latches join them where
they are not. There are 24 chains, four
through each partition (538 or 539 flops each) and eight through the top (474
flops each, the 42 spare flops among them), with two lockup latches in each
partition and two in the top. At both levels core_clk is the last scan domain
in the stitching order, so every chain starts and ends on a core_clk flop and
the scan ports are timed against one clock. The top's chains are stitched by
place after placement and again after the clock tree, so that the flops of one
leaf of the tree follow one another. A scan link between two leaves can miss
hold where the second leaf is clocked later, and these links are kept few. Capture runs on scan_clk with scan_en 0 and is not a timed
mode.

core_rst_n and axi_rst_n are active low and can change at any time relative to
their clocks. Each passes through a two-flop reset synchronizer in its domain,
and every register uses a synchronous reset from a registered fan-out tree.
Each lane's fwd_clk domain is reset from core reset, or from its lane reset,
through a synchronizer inside the partition. The minimum reset lengths and what
each reset clears are given in the interface document (Resets). They cover
each domain's synchronizer and fan-out, and for core_rst_n the fwd_clk
synchronizers, which run at half the core rate.

Clock gates (ICG cells, with SE tied to scan_en) sit on the kernel shadow and
active registers, the staging row, the register file and the history write
path. Clock gates, synchronizers and SRAMs are instantiated through wrappers.

Memories
--------

============ ================ ============= ================== ==========================================
Instance     Macro            Words x bits  Size (um)          Use
============ ================ ============= ================== ==========================================
Kernel bank  fakeram7_64x256  64 x 256      33.25 x 46.8       16 kernel sets, set s from row 4s, two
                                                               rows at T = 3, three at T = 4 or 5 and
                                                               four at T = 6 or 7
History 0..3 fakeram_256x128  256 x 128     16.72 x 84.0       ring of 1,020 rows (15 blocks of 68)
============ ================ ============= ================== ==========================================

The macros are single-port, have no write mask and only a typical timing view.
AXI writes to the bank therefore go through the 256-bit staging row, and every
figure that rests on the macros' timing is an estimate. Each wrapper clocks its
macro through a clock gate of its own, enabled by the macro's ce_in, which is
a register in both users, so a macro sees a clock edge only in the cycles that
access it. The macros' views draw their clock pin's power on every edge, ce_in
or not (3.03 mW a macro at 1.125 GHz). While the history ring records, only
the one macro that is written is clocked in a cycle, and the kernel bank only
when it is loaded or read. Between accesses rd_out holds its last value, and
no reader uses it except in the cycle after an access. Their pins are on the
west edge on M4. They are placed R0 or MY and never rotated, and they need
about 50 ps of hold margin on every input. For the IR analysis, each history
macro draws 3 mW and the kernel bank 1 mW.

Ports
-----

The top's ports and their timing are specified in the interface document
(Top-level ports). They are grouped by edge as follows.

=============================== ============================================================ =======
Interface                       Ports                                                        Edge
=============================== ============================================================ =======
Lanes 0 to 3 (XI, XQ, YI, YQ)   fwd_clkN, laneN_data[11:0], laneN_frame                      west
Core clock and reset            core_clk, core_rst_n                                         north
AXI4-Lite                       axi_clk, axi_rst_n, s_axi_*                                  north
Output stream and FEC trigger   out_valid, out_data[79:0], fec_trigger                       east
Scan                            scan_clk, test_mode, scan_en, scan_in[23:0], scan_out[23:0]  south
=============================== ============================================================ =======

From release 2.1 every pin of the top is placed from release 2.0's pin plan
(``flow/peq_slice/pins_release_2_0.csv``), and the floorplan stage fails if
a pin's shape differs from it. The pin placer would otherwise place each
north and south group anywhere in its region, by the pull of the netlist.

Lane partition ports
--------------------

The lane inputs (fwd_clk, lane_data and lane_frame) are on the west edge and
every other port is on the east edge. Every port except the lane inputs is in
the core_clk domain.

================ ===== ====== ==========================================================
Port             Dir   Width  Description
================ ===== ====== ==========================================================
fwd_clk          in    1      forwarded clock
lane_data        in    12     sample pair on each fwd_clk edge
lane_frame       in    1      frame marker
core_clk         in    1      core clock (scan_clk in shift mode)
rst_n            in    1      core reset, synchronous, active low
al_lane_rst      in    1      lane reset request (level)
al_start         in    1      pulse (pair 0 is in S1 two cycles later)
al_release       in    1      pulse that makes a parked lane drop its marker and hunt on
al_parked        out   1      parked on a marker and waiting for al_start
al_running       out   1      reading one pair a cycle
al_marker_err    out   1      sticky marker error, cleared by reset
kw_we            in    1      shadow kernel word write
kw_addr          in    3      lane word (0 to T-1)
kw_data          in    32     lane word data
kw_swap          in    1      high while pair 67 of the old block is in S1
ps_data          out   112    partial sums of S5, field 2k+s at [14f+13:14f]
smp_pair         out   12     the pair in S1 (zero when not running)
test_mode        in    1
scan_en          in    1
scan_in          in    4
scan_out         out   4
================ ===== ====== ==========================================================

Floorplan
---------

The floorplan follows the data flow from west to east. The partition's sizes
are derived below from the first synthesis, as described in the record
Placement of both levels (commit 226987f). Release 2.0 derived the top's
outline again, smaller, from the partition column and the macros, and the
run record Compact top (release 2.0) holds its trials. The picture of the
routed top is ``runs/pictures/peq_slice_2_0.png``. From release 2.1 the
partition's outline is fixed instead of derived from the netlist (see
Sizes), so both outlines and every pin stay those of release 2.0.

The four partitions form a column at the west edge, XI at the north and YQ at
the south, all R0 at x = 4.32 um. Blocked channels of 3.04 um separate them.
Between the die's west edge and the partitions, a strip 4.32 um wide holds
top rows for the lane port buffers. Each lane's top pins lie level with the
partition pins that they feed, with fwd_clk in the middle of its 13 data pins,
so the lane's wires cross the strip straight and alike.

Inside each partition, the capture fence at the west edge is 1.998 um wide and
holds only the 26 capture flops, their 13 input buffers and the head of the
fwd_clk tree. It spans the lane pins and 2 um beyond them. A keep-out holds
the multiplier array at least 5 um east of the fence, so the elastic buffer
and the control logic can use that band. At placement the nearest multiplier
cell was 15.7 um east of the fence (13.1 um on the first outline). The rest
of the partition is placed freely. The lane pins are on the west edge and every other pin on the east
edge, with the partial-sum bus across the middle.

East of the partitions, the logic column is 40.82 um wide. The kernel bank
stands at its north end with a 7.02 um pin channel in front of its west edge,
under a band of 8.64 um (32 rows) that is kept along the north edge for the
AXI front end, whose pins are on that edge. The alignment control, the loader,
the flight registers, the combiner and the output register are placed freely
in the column. East of the column stand two columns of history SRAMs, H0 and
H1 north and H2 and H3 south, each SRAM flush with the north or south core
edge, so that a column leaves a gap of 4.8 um between its two SRAMs. The west
column (H0, H2) is mirrored (MY) and the east column (H1, H3) is R0, so both
columns show their pins to one 10 um channel between them, which holds the
SRAMs' drivers and hold buffers. The west column's back stands 1.66 um from
the kernel bank, and the east column is flush with the east core edge. The
partitions and the kernel bank are R0.

The SRAMs obstruct M1 to M4 only, so the output stream and fec_trigger reach
the east edge over them, on M6 pins at every second M6 track (0.128 um),
centred on the gap between the north and south SRAMs, from 83.41 to 93.78
um. The history read selects its 32-bit word on each side of the columns
before it selects the side, so only the two words cross between the north
and south SRAMs (design review, DR-30).

The top also carries 252 spare cells (34.7 um2) in 14 clusters spread over
its rows, for later changes in the metal layers alone. They are described
in ``doc/spare_cells.rst``.

The stock tap step leaves row segments shorter than 14 um untapped. These are
the west strip, the pin channels and the strip beside the kernel bank, so a
script places a tap in every such segment that has none. In the built
floorplans the tap step had already reached every short segment (1,577 at the
top), and the script added none.

Sizes
~~~~~

The partition's outline is fixed at release 2.0's, and the flow derives the
top's outline from the partition and the macros. The floorplan scripts
(``flow/peq_lane/floorplan.tcl`` and ``flow/peq_slice/floorplan.tcl``) compute
or check the sizes below and print them in their logs. The partition's placed
figures are from the record Resized partition and signed-off levels, and the
top's from the run record Compact top (release 2.0).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Derivation
   * - Partition
     - Through release 2.0 the outline was derived from the netlist. The
       floorplan counted 1,809.9 um2 of cells (the synthesized netlist
       with its port buffers, each flop counted as its scan flop). The clock
       tree, hold buffers and repair add about 2.6 points, so the floorplan
       sized the outline at 55.5 %, which needs 3,261 um2. A 2:1 core of that
       area is 40.4 um high, which was rounded up to 150 rows (40.5 um), and
       the width was rounded up to 1,492 sites (80.568 um). The outline held
       55.5 % at the floorplan, 56.6 % placed and 58.3 % routed.

       That rule gives 1,492 sites only for 1,809.75 to 1,810.97 um2 of
       cells, and the 800 ps synthesis counts 1,813.2 um2. A wider partition
       would exceed the 3,264 um2 die area goal and move the top's outline
       and east pins (design review, DR-35). From release 2.1 the outline is
       therefore fixed at 80.568 x 40.500 um, 1,492 sites by 150 rows
       (``DIE_WIDTH`` and ``DIE_HEIGHT`` in ``flow/peq_lane.mk``), and the
       floorplan only checks that it is a whole number of sites and rows.
       The layout check compares the outline and all 193 signal pins exactly
       with release 2.0's pin plan (``flow/peq_lane/pins_release_2_0.csv``).
   * - Capture fence
     - 37 sites (1.998 um) wide, for about 30 um2 of cells. The keep-out line
       lies 5 um further east, at x = 7.02 um.
   * - Partition column
     - The partition height and a 3 um channel, rounded up to the 0.048 um M4
       pitch so that every copy's pins stay on track, give a pitch of 43.536 um
       and channels of 3.036 um. The column is 3 x 43.536 + 40.5 = 171.108 um
       tall.
   * - Core height
     - The partition column sets it. Rounded up to 2.16 um (8 rows and 45 M4
       tracks, so that the macros' M4 pins sit on the top's tracks), 171.108
       um becomes 172.80 um, and the partition column is centred in it. Two
       84 um history SRAMs need 168 um, so a column of two fits with a gap
       of 4.8 um and no middle band.
   * - History columns
     - An SRAM's pins face a channel of 7 um, and two columns whose pins
       face each other share one of 10 um. With the west column mirrored,
       the two columns take 16.72 + 10 + 16.72 = 43.44 um, and the west
       column's back keeps two halos (1.08 um) to the logic column.
   * - Logic column
     - The floorplan counts 2,898.7 um2 of cells (the synthesized netlist,
       each flop counted as its scan flop) and 34.7 um2 of spare cells.
       Taps take about 1.1 % of the rows (146.7 of 13,308.9 um2 on release
       1.2), so a placed utilization of 60 % needs 4,980.3 um2 of rows. The
       rows outside the logic column and the macros in it leave a column
       27.95 um wide for them. The kernel bank with its pin channel and halo
       needs 40.79 um, so the bank sets the width, which rounds up to 40.824
       um of whole sites.
   * - Core width
     - 3.24 um of west-strip rows, an 80.568 um partition, the 40.824 um
       logic column, 1.08 um and the 43.44 um of history columns give 169.152
       um, which rounds up to 169.182 um of whole sites.
   * - Die
     - 2.16 um is added above, below and east of the core, and 1.08 um west of
       it. The die is 172.422 x 177.12 um (30,539.4 um2), with the core from
       (1.08, 2.16) to (170.262, 174.96). Release 1.3's die was 175.50 x
       207.36 um (36,391.7 um2).
   * - Top logic
     - The rows cover 7,514.6 um2. The placed top holds 3,011.2 um2 of cells
       and 128.9 um2 of taps there (41.8 %), and the routed top 3,690.1 um2
       of cells (50.8 % with taps). The kernel bank, not the target, sets the
       logic column, so the placed rows stay under the 60 % that the column
       was derived for.

After the clock trees and repair, the routed partition holds 1,903 um2 of
cells, 58.3 % of its core (58.8 % by sign-off's own figure). The layout
targets check (see Other checks) holds the routed partition to between 56
and 60 %, on the fixed outline from release 2.1 as before. On the first
outline, sized for 58 % at the floorplan, the routed partition reached 60.6 %
and failed that check.

Power grid and routing layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ============================== ===================================
Item             peq_lane                       peq_slice
================ ============================== ===================================
Rails            M1 and M2                      M1 and M2
Straps           M5, 0.12 um at a 5.4 um pitch  M5 at a 2.16 um pitch, M8 and M9
                                                1.6 um wide at a 5.4 um pitch
Supply pins      the M5 straps                  the M9 straps
Signal layers    M2 to M5                       M2 to M7
Clock layers     M4 and M5                      M4 to M7
Pins             M4, west and east edges        M4 on the west edge, M6 on the
                                                east edge, M5 on the north and
                                                south edges
================ ============================== ===================================

The top's M8 straps reach its own M5 straps and the partitions' M5 straps
through stacked vias with two rows of cuts, which keep the landings on M6 and
M7 small so that those layers stay free for signals. The SRAMs' M4 supply pins
are reached from the M5 straps that run over them. Sign-off feeds the M9
straps at 16 points on each rail, in four rows 44 um apart, which stands in
for the chip's grid above.

Budgets
-------

The budgets hold in both grades. The routed column gives the figures of the
resized layouts of both levels, from the record Resized partition and
signed-off levels. Unless stated otherwise they were measured by ``make
targets`` (see Other checks). Clock figures are late latencies with the 5 %
derate, at the slow corner unless stated. The run record of the 1.25 GHz
grade gives the figures of the release 2.1 layouts, and the record of release
2.2 those of its layouts.

.. list-table::
   :header-rows: 1
   :widths: 18 24 30 28

   * - Item
     - Budget
     - Split
     - Routed
   * - Fixed latency
     - 13 stages
     - 11 used, 2 spare, in both grades
     - 11
   * - core_clk insertion
     - 595 ps from the pin
     - top tree to the partition pins, then the partition tree
     - 395.2 ps (239.1 ps at the fast corner)
   * - core_clk skew
     - 100 ps over all registers of all levels
     - top 50 ps, partition 40 ps, 10 ps margin
     - 47.1 ps in all, 32.7 ps at the top with the SRAMs, 21.9 ps in each
       partition
   * - fwd_clk insertion
     - 150 ps to the capture flops
     - port buffer, scan mux and one buffer level
     - 135.1 ps
   * - Lane data-to-clock mismatch
     - 60 ps spread over 13 bits, at both corners
     - top 30 ps, partition 30 ps
     - 1.0 ps (0.8 ps at the fast corner)
   * - Static IR drop
     - 3 % per rail
     - top 2.5 %, partition 0.5 %
     - partition 0.243 %, top 1.55 % (VSS) and 1.41 % (VDD), by sign-off
   * - SLVT cells
     - 35 % of the cells of the top's own logic, of the partition and of the
       whole hierarchy
     - setup repair swaps cells to LVT first, then to SLVT, and only then
       sizes and buffers
     - 1.5 % of 74,765 cells
   * - Partition utilization
     - 58 % within 2 points
     - outline fixed at release 2.0's
     - 55.5 % at the floorplan, 58.3 % routed
   * - Channels between partitions
     - 10 um
     - 3 um planned
     - 3.04 um

The IR drops come from the whole sign-off run of the partition that ended at
05:19 and from the top's run of ir alone that ended at 05:35.

The static IR drops of the two levels add, because the partitions' grid is fed
from the top's. The partition, with its short M5 straps and no macros, gets
0.5 % and the top 2.5 %.

Clock trees
~~~~~~~~~~~

Each level builds its own trees in functional mode. The top's core_clk tree
starts at its scan mux and reaches the four partitions' core_clk pins at about
180 ps. Each partition's tree adds about 170 to 200 ps to its 1,705 registers.
The top's own 3,634 flops are balanced to the partitions' flops rather than to
their pins, so that the registers of both levels see the clock at about the
same time. The SRAMs are taken off the tree while it is built, because the
tree builder would otherwise put them on one macro tree with the partitions
and clock them well before the flops. Each SRAM's clock gate is then hung on
a leaf buffer of its own, placed beside the SRAM's clock pin and fed two tree
levels above the nearest ungated leaf, so the SRAM is clocked ahead of the
flops around it, which the 50 ps of hold on its write data needs. The gate is
the tree's faster cell (ICGx4, LVT), since its delay adds to the SRAM's
clock.

At the top, each lane's data, frame and fwd_clk pass the same port buffer cell,
placed level with its pin in the west strip, straight to the partition pins.
Inside the partition, a port buffer, the scan mux and one buffer level sit in
the capture fence beside the pin and drive the 26 capture flops. The elastic
buffer's write side (420 registers) hangs on a branch of its own, which starts
just east of the fence and does not load the capture branch. A second level of
buffers would take the capture path to about 165 ps derated, over the 150 ps
limit.

axi_clk reaches its 95 flops far sooner than core_clk reaches its own. Because
the two are timed together across the 1:2 crossing, a chain of nine buffers
after the axi_clk scan mux delays it to core_clk's mean arrival.

The figures below are from the top's layout report of the routed top (with
each partition by its timing view) and, where marked flat, from the clock
report of ``make targets`` (both levels' routed netlists and parasitics). They
come from the same routed layouts as the Budgets table and are still to be
recorded.

====================================== ========================= =========================
Figure (ps)                            Slow corner               Fast corner
====================================== ========================= =========================
core_clk at the partition pins         178.1 to 183.3            107.5 to 109.4
core_clk at the top's flops            355.8 to 383.9            206.2 to 225.1
core_clk at the SRAM clock pins        369.6 to 391.2            214.8 to 230.9
core_clk at partition flops, flat      352.9 to 379.6            213.4 to 227.5
core_clk insertion and skew, flat      400.7 and 47.8            238.7 and 25.9
axi_clk mean less core_clk mean        -2.3                      -6.9
fwd_clk at the partition pins          29.3                      16.7
fwd_clk at the capture flops, flat     117.8 to 134.4            64.3 to 69.1
Lane data-to-clock spread, flat        1.3 at most               1.0 at most
====================================== ========================= =========================

At the lane pins, data is valid from 300 ps before to 300 ps after each
fwd_clk edge, in both grades. Clock and data pass through matched buffers and
routes, so the capture flops keep that window less the 60 ps spread budget and
the 25 ps setup uncertainty, about 215 ps on each side for the flops' own setup
and hold. The top's lane input delay is derived from the window as 300 ps to
half the fwd_clk period less 300 ps, on both edges against the pin: 300 to
588.9 ps in func and 300 to 500 ps in func_1250.

The window is a requirement on the chip. At 625 MHz it leaves 200 ps of each
unit interval for the data's transition, against 289 ps at 562.5 MHz (design
review, DR-45). A window of 256 ps a side, which would keep the 289 ps, would
still leave the capture flops about 170 ps on each side, but the block is
timed with 300 ps.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition's port budgets are derived from the top's paths and set in
``constraints/peq_lane_func.sdc``, ``constraints/peq_lane_func_1250.sdc`` and
``constraints/peq_lane_shift.sdc``. Both levels count a port delay from the
mean clock arrival at their own registers, as sign-off holds port budgets,
and the trees keep the two levels' means within the skew budget. A share of
the period given to the outside is therefore what the top's side of the path
may take, and the rest is the partition's. Each mode takes the share of its
own period.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 20 42

   * - Ports
     - Dir
     - Mode
     - Outside delay
     - Derivation
   * - rst_n, al_lane_rst, al_start, al_release, kw_we, kw_addr, kw_data,
       kw_swap
     - in
     - all
     - 40 % (355.6 ps in func, 320 ps in func_1250)
     - These leave top registers in the logic column and reach the farthest
       partition over about 100 um of buffered top wire. The top keeps 40 %
       for its clock-to-output and that wire. The partition has 60 % to fan
       kw_swap and kw_we out to its kernel registers.
   * - ps_data, smp_pair, al_parked, al_running, al_marker_err
     - out
     - all
     - 55 % (488.9 ps in func, 440 ps in func_1250)
     - These leave partition registers near the east edge, and ps_data is
       captured by the top's flight registers. The top keeps 55 % for its wire
       and their setup, so the partition's clock-to-output must fit in 45 %
       less uncertainty.
   * - lane_data, lane_frame
     - in
     - func, func_1250
     - 270 ps minimum, and 618.9 ps maximum in func and 530 ps in
       func_1250, from both fwd_clk edges at the pin
     - Data is valid 270 ps either side of each edge. This is the top's
       300 ps less 30 ps kept for the top's port buffers and fwd_clk wiring
       (half of the lane's 60 ps mismatch budget). The maximum is half the
       fwd_clk period less 270 ps, rounded up to 0.1 ps so that it is never
       easier than the figure of the sign-off configuration (0.6189 ns in
       func, 0.530 ns in func_1250).
   * - lane_data, lane_frame
     - in
     - shift
     - 40 % of scan_clk
     - The capture flops that take these pins include falling-edge flops,
       which sample half a period after launch, so the budget must stay under
       50 %.
   * - scan_in, scan_out
     - both
     - func, func_1250
     - 70 %
     - The top's scan ports have 50 % in the functional modes, and the top's
       wiring to the partition takes up to 20 % more.
   * - scan_in, scan_out
     - both
     - shift
     - 45 % of scan_clk
     - The top's scan ports have 40 % in shift, and the top's port buffers and
       wiring take up to 5 % more.
   * - test_mode, scan_en
     - in
     - all
     - none
     - constant in each mode (case analysis)

Note that the top's lane ports keep the 50 % of the top's other ports in
shift mode, which fills the whole half period to the partitions'
falling-edge capture flops. In shift, scan_en deselects those flops'
functional inputs, so the path carries no data: the scan shift simulation
drives the lane ports at random and every chain still shifts its pattern.
Flat timing reads ``constraints/peq_slice_shift_flat.sdc`` after the top's
shift constraints, which declares setup to the falling edge and hold from
the lane ports false in shift, each with its reason. It failed by 457.7 ps
of setup at SS before. Sign-off at the top times the partitions by their
views, in which these paths don't exist.

The east output and FEC trigger (400 ps on core_clk) and the AXI ports
(710 ps on axi_clk) are given by the chip and are the same in both grades.
Their values at the top's pins are listed in Springhare-PEQ integration
notes.

Verification plan
-----------------

The reference model and golden vectors come first. ``model/peq_model.py``
computes the datapath arithmetic bit for bit for any T from 3 to 7, and it
also holds the kernel-set layout, the history ring mapping and the window
addresses. ``model/make_golden.py`` generates the golden vectors in
``tests/cases/golden/`` for the package's TAPS. You run the model's own tests
with ``python3 -m unittest discover -s tests/model``, and
``python3 model/make_golden.py --check`` fails if the committed vectors are
stale.

Testbench runs
~~~~~~~~~~~~~~

The self-checking testbench ``tb/peq_tb.sv`` must be written from this
specification and the interface document by someone other than the RTL's
author. It compares every kept beat with its own reference of the arithmetic
(``tb/peq_ref_pkg.sv``) and ends each run with BENCH PASS only if every check
held. The twelve runs are listed in ``design.json`` and must together stay under
40 seconds. The partition has no testbench of its own. It is tested where it
stands, and its sign-off runs the workload run of the same testbench with
``dut.u_lane0`` as its instance (``designs/peq_lane.json``).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - What it checks
   * - +test=workload
     - Sustained traffic at random lane phases and up to 4 UI of skew, with
       four random kernel sets switched in mid-traffic while the next is
       loaded. Every kept beat matches the reference, out_valid is high for 64
       of every 68 cycles, the latency never changes, and at least 100 blocks
       are matched. The run prints ``FIGURE block_cycles N``, the cycles from
       one block's first kept beat to the next (68 at most), and gives the
       activity for power.
   * - +test=golden
     - Checks the testbench's reference against ``expected.hex``, loads
       ``kernel_set.hex`` over AXI (staging row, BANK_COMMIT, KERNEL_SELECT),
       drives the eight blocks of ``samples.hex`` after two blocks of random
       data, and compares every kept beat with ``expected.hex``.
   * - +test=align +seed=1, +test=align +seed=2
     - Repeated realignment at random phases: lanes without skew that park in
       the same cycle, a sweep of the hunt's start across the marker spread of
       a lane 4 UI ahead (which must land on both sides of its marker), a lane
       without its marker so that the parked lanes are released, markers
       missing on two lanes in turn, and a start held back by a lane in reset.
       ALIGNED is set with every lane running and no marker error, and the
       latency is constant within each trial. The seeds move the lanes and the half of an
       entry that carry the missing markers.
   * - +test=switch
     - Switches between five sets with distinct kernels in every lane, among
       them the identity equalizer and a cross-polarization impulse. Requests
       land at every second offset from 10 cycles before to 10 cycles after a
       block boundary. Every kept beat is made with exactly one set, a request
       while LOADING or SWITCH_PENDING gets SLVERR, and a request right after a
       switch is taken.
   * - +test=freeze
     - fec_trigger while not aligned, while armed and while frozen, HISTORY
       reads refused while recording, a freeze in mid-block after more than 15
       blocks, and a read-out of all 15 slots (input pairs and outputs) against
       the reference with LAST_SLOT and the oldest slot. Reads past position
       1019 and writes are refused. RELEASE in mid-block and while not frozen,
       then a second freeze after the restart.
   * - +test=axi
     - Every row of the register map (reset values, reserved bits, partial
       strobes, read-only writes, unmapped addresses) and every case of the
       interface document (Where requests meet) that involves the AXI port,
       among them a read and a write in the same cycle, a bank access and a
       BANK_COMMIT while the loader runs, and a switch while no lane runs.
   * - +test=resets +verilator+rand+reset+2
     - Starts from a random state. Both resets at their minimum length, alone
       and together, core_rst_n alone and axi_rst_n alone in mid-traffic with
       an access in the first cycle after each, accesses held during core
       reset, and each reset swept over every cycle of a transfer between
       axi_clk and core_clk. No old response is returned and the bus never
       hangs.
   * - +test=lane_reset
     - A lane reset pulse, a held lane reset whose data returns 3.6 UI later
       (4 UI with the lanes' own skew), missing and extra markers that set the
       marker errors until the lane's own reset or core reset clears them, and
       a reset of every lane. The other lanes keep their latency, and a reset
       lane contributes zero samples and rejoins at pair 0 of a later block.
   * - +test=clip, +test=clip_traffic
     - The cases of ``tests/cases/clip`` (one block each, with activations
       and outputs at or one code inside full scale) against the CLIP bits
       that each must set, reads swept across the edge of a full-scale beat
       so that no read sees a beat after one that it missed, then random
       reads and clears of CLIP in mid-traffic, with loud blocks, lone
       full-scale beats and a set switch, against the reference.
   * - +test=trigger_missed
     - A trigger event while FROZEN sets TRIGGER_MISSED, a trigger held high
       across the freeze edge and an event while ARMED leave it clear, and a
       second event keeps it set. RELEASE while ARMED changes nothing, RELEASE
       while FROZEN clears it with FROZEN, an event on the clearing edge leaves
       it clear, core reset clears it and axi_rst_n alone keeps it. Traffic,
       latency and CLIP stay as without the flag.

Every write of the testbench to HISTORY_CONTROL is 0x1 (RELEASE), so no run
of it checks that bit 17 of a write leaves TRIGGER_MISSED as it is (interface
document, History and freeze). The project's own directed test
(``tests/history_control``, ``make history-control``) covers this outside the
testbench. It writes 1 to bit 17 in every state of the flag, and 0 to it
while the flag is set, and checks that each write leaves HISTORY_CONTROL as it
was and that RELEASE clears the flag (see Other checks).

Other checks
~~~~~~~~~~~~

The project's own checks cover what sign-off does not judge. Each has a
self-test (``make targets-self-test``, ``make check-lane`` and the scripts'
``--self-test``), which gives it bad inputs and passes only if the check
fails on each of them.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Check
     - How you run it
     - What it covers
   * - Four-state reset check
     - ``tools/xcheck.sh lane``, ``tools/xcheck.sh slice`` (``tests/xcheck``)
     - A short simulation of each level from an unknown state, in which no
       control output (out_valid, the AXI ready, valid and response signals,
       scan_out, and the partition's status outputs and buses) is unknown once
       reset has acted. ``make targets`` runs it on the routed netlists of
       both levels.
   * - Scan shift check
     - ``tools/scan_shift.sh`` (``tests/scan``)
     - Traces each of the 24 chains through the stitched netlist and simulates
       shift mode with every functional input at random, checking each
       chain's length, latency and inversion at scan_out. ``make targets``
       runs it on the routed netlists of both levels.
   * - Layout check
     - ``make check-lane`` (``scripts/check_layout.py``)
     - The placed partition against this floorplan and the flow's settings:
       utilization, the outline and all 193 signal pins exactly against
       release 2.0's pin plan, capture fence, multiplier keep-out, pin sides,
       routing and clock layers, scan chains and the scan enable's fanout. Its
       self-test also plants a wider outline and a pin one track up. It runs
       in CI.
   * - Equivalence
     - ``make equivalence-lane``
     - Proves the placed partition equal to its RTL with scan_en at 0. The
       top's routed netlist is proved by sign-off's own equivalence checks
       only.
   * - Flat timing
     - ``make targets`` (``scripts/flat_timing.tcl``)
     - Times the whole design from both levels' routed netlists and freshly
       extracted parasitics, in func, func_1250 and shift at the slow and fast
       corners, with the flat shift additions described under Partition port
       budgets. The worst-path tables cover the same modes.
   * - Clock report
     - ``make targets`` (``scripts/clock_report.tcl``)
     - core_clk insertion and skew across the hierarchy and fwd_clk insertion
       at both corners, against the Budgets.
   * - Lane skew report
     - ``make targets`` (``scripts/lane_skew.tcl``)
     - Each lane's data-to-clock spread over its 13 bits at both corners,
       against 60 ps.
   * - Layout targets
     - ``make targets`` (``scripts/check_targets.py``)
     - The routed partition's utilization, the channels between partitions and
       the SLVT share of the top's own cells, of the partition and over the
       hierarchy, each against 35 % (design review, DR-44).
   * - Top layout targets
     - ``make targets`` (``scripts/check_top_layout.py``)
     - The routed top against this floorplan: pin sides and the east pins on
       M6, the partitions' column, the kernel bank and history SRAM
       orientations and places, signal wiring at most M7, the die area goal
       and the row utilization.
   * - Buffer report
     - ``make targets`` (``scripts/cell_classes.py``,
       ``scripts/buffer_goal.py``)
     - The top's buffers and inverters by master, inserted ones (timing, DRV
       and hold) and synthesis ones, reported against release 2.0's 7,636
       and 3,533 without a goal (design review, DR-34). Release 2.0 held
       them to at most 8,703 and 3,537, the release 1.2 base's figures.
   * - HISTORY_CONTROL write test
     - ``make history-control`` (``tests/history_control``)
     - A directed test of the top outside the testbench. Writes of 1 to
       HISTORY_CONTROL[17] after reset and while frozen with the flag clear
       or set, and of 0 while TRIGGER_MISSED is set, leave the register as it
       was, and RELEASE clears the flag. Its self-test runs it on two
       patched copies of the register file, one in which a write of 1 sets
       the bit and one in which a write of 0 clears it. It runs in CI (own
       tests).
   * - Lane stop and rejoin tests
     - ``make lane-stop`` (``tests/lane_stop``)
     - Five directed tests of the top outside the testbench. A trigger while
       no lane runs, or while the run stops with the freeze armed, freezes
       nothing. After every lane stops and the alignment starts over, the ring
       records from slot 0 and writes no row after the last beat sent. A
       lane that parks on an extra marker outside the park window is
       released and rejoins on its block's marker, and lanes that return 8 UI
       later or earlier than before still rejoin. Lanes that park at
       positions 46 and 65 are started, and lanes that park at 44, 45, 66
       and 67 never are. A lane reset at 23 phases of the block, with
       markers on every pair sent while the lane is held, never reads an
       entry written before its reset. Its self-test runs the tests on six
       patched copies of the RTL, each with one of these rules undone or the
       window moved by one position. It runs in CI (own tests).
   * - Hand-written mutants of TRIGGER_MISSED
     - ``make flag-mutants`` (``scripts/flag_mutants.py``)
     - Twelve faults of the flag's logic, each of which the testbench must
       catch; three differ only in the cycle after FROZEN falls and are
       caught by the probe build. It runs in CI.

The limits that ``make targets`` applies are set in ``flow/checks.mk`` from the
Budgets above. The clock-path slew target is not measured yet, because no SDC
sets a clock-path transition limit.

Sign-off runs each level's configuration in ``signoff/``, with the testbench on
the RTL and the netlists, coverage, mutants, equivalence, crossings, timing in
the three modes at the slow and fast corners with the port budgets above,
placement, routing, the power grid, IR drop, DRC and LVS. It requires 90 % of
the RTL's lines and branches to be covered, and the runs to catch 26 of 30
mutants over all modules and 14 of 20 more in control logic. In release 2.2's
run the top's runs cover 99.5 % of the lines and 99.6 % of the branches,
and the runs catch the following mutants, drawn from each level's netlist.
The survivors of the first signed-off levels are discussed in the record
Resized partition and signed-off levels, and those of release 2.2 in its
record.

============ ====================== ======================
Level        Over all modules       In control logic
============ ====================== ======================
peq_slice    27 of 30               19 of 20
peq_lane     30 of 30               19 of 20
============ ====================== ======================
