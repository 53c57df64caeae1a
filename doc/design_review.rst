Springhare-PEQ design review
============================

The plan was reviewed against the requirements before any design work. Each
finding was shown with a concrete failing case, and the plan was fixed before
the specification was written. No requirement was eased. The table gives each
finding, its fix, and what covers it: a testbench run (``+test=NAME`` in
``design.json``), one of the project's own checks, or a sign-off check. All of
them are described in the specification (Verification plan).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - With one set of kernels common to all lanes, the identity equalizer (hxx = hyy =
       1, hxy = hyx = 0) gives X real = k0 * (XI + XQ + YI + YQ), so the
       polarizations can't be separated.
     - Every lane holds its own four kernels (16 per set), written by the
       loader with a lane select.
     - +test=switch, +test=golden
   * - DR-2
     - serious
     - 32 one-pair slots written two pairs per fwd_clk cycle make the Gray
       pointer step by two. From 2 to 4 (000011 to 000110) the synchronizer
       can sample 000111 (5), so the read side parks on a stale marker 32
       pairs off.
     - 16 entries of two pairs, written once per fwd_clk cycle, so the
       pointer steps by one. The read side takes one pair per core cycle.
     - +test=align, +test=workload
   * - DR-3
     - serious
     - XI is 4 pairs ahead of YQ and the hunt starts just after XI's marker of
       block k. YQ parks on block k and XI on block k+1, 66 pairs later, so
       YQ's buffer overflows or the lanes run a block apart unnoticed.
     - The common start is given only if all four lanes park within 8 cycles
       of the first. Otherwise they are released and park on their next
       marker.
     - +test=align
   * - DR-4
     - serious
     - One swap strobe for the whole set. The fields are used at stages 3, 7,
       8 and 10, so every choice of swap cycle leaves kept beats that mix old
       layer-one weights with a new output shift (up to 10 samples a switch).
     - Staged swap. The lanes swap on the strobe and the top's fields 4, 5
       and 7 cycles later, as beat 0 of the new block reaches each stage.
     - +test=switch
   * - DR-5
     - serious
     - A ring row paired a cycle's input with the beat leaving in that cycle,
       which was made 10 rows earlier. Fifteen complete blocks then need
       1,030 rows of the 1,024, so a freeze keeps only 14.
     - The 48-bit input record is delayed by the pipeline depth (480 flops),
       and the ring stops at the block boundary after the trigger.
     - +test=freeze
   * - DR-6
     - serious
     - The lane reset cleared only the write side. In mid-traffic the write
       pointer jumps from 23 to 0, three Gray bits change at once, and the
       read side reads stale entries into X and Y.
     - The read side and alignment state stay in reset until a synchronized
       acknowledge from the write side. The lane then parks and rejoins alone
       at pair 0 of the running block count.
     - +test=lane_reset
   * - DR-7
     - serious
     - A 15 um capture fence and a 5 um keep-out took 960 of the partition's
       4,656 um2 for about 30 um2 of cells. The rest would be at 68 to 72 %
       before taps, tree and repair, where 74 % does not route.
     - Only the capture flops and their buffers are fenced, in about 2 um,
       and the keep-out applies to the multiplier array alone.
     - layout check (``make check-lane``)
   * - DR-8
     - serious
     - fwd_clk through port buffer, scan mux and two buffer levels is 157 ps
       at SS and 165 ps derated, over 150 ps. core_clk at 350 + 200 ps is
       577.5 ps derated, only 17.5 ps under 595 ps.
     - One buffer level after the fwd_clk mux (about 132 ps derated), with
       the write side on its own branch. The top trunk is budgeted at 300 ps,
       525 ps derated in all.
     - clock report (``make targets``)
   * - DR-9
     - minor
     - The 7 um pin channels, the strip beside the kernel bank and the
       1.26 um east of H1 and H3 are row segments under 14 um. The stock tap
       step leaves them untapped, so hold buffers there break the tap
       distance.
     - A script taps every short row segment, the logic column is 41 um
       wide, and H1 and H3 sit flush with the east core edge.
     - sign-off check placement
   * - DR-10
     - no fault
     - The east output delay of 400 ps was read against the clock at the
       pin, which with 550 ps of insertion gives -75 ps or worse.
     - None. Port budgets count from the mean clock arrival at the
       registers, as sign-off holds them, and the budget is met on that
       basis.
     - sign-off checks sdc and slack

Second review
-------------

A second review worked through the alignment, kernel switch and reset
changes of the first. It found four more faults, all fixed in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SR-1
     - serious
     - A lane that was 4 UI ahead missed its marker at reset. The others were
       released at about cycle 9 and, read at one pair a cycle, stayed 9 pairs
       behind. Their gap to that lane stayed above 8 cycles, so the window
       never closed and the buffers overflowed.
     - While hunting, the read side discards a whole entry (two pairs) a
       cycle and checks both halves, so the backlog drains before the next
       marker.
     - +test=align
   * - SR-2
     - serious
     - With the start about 3 cycles after the last park, a lane reset alone
       whose data returned 4 UI later parked after the others had read pair 0.
       It then had to wait about 67 cycles with a 32-pair buffer.
     - The common start is given exactly 8 cycles after the last lane parks,
       which leaves a rejoining lane room to park in time.
     - +test=lane_reset
   * - SR-3
     - serious
     - A kernel load requested a few cycles after a block boundary overwrote
       the top's shadow fields before they had swapped, so the switch took
       the new set's layer two and shifts.
     - The loader writes no shadow register between a switch request and the
       swap of the top's last field, 7 cycles after the lanes.
     - +test=switch
   * - SR-4
     - serious
     - A reset of only the core domain or only the AXI domain could hang the
       bus, or return a response to an access made before the reset.
     - During core reset the slave holds its ready signals low and answers
       accepted accesses with SLVERR. After an AXI reset, ready stays low
       until the core side has dropped its old access.
     - +test=resets

Changes after the plan
----------------------

These changes were worked through the same way, against the requirements and
the failing case that each could bring.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 32 18

   * - Id
     - Severity
     - Change and the case checked
     - Outcome
     - Covered by
   * - CH-1
     - minor
     - T set to 7, the top of the accepted range, since the partition came
       out at 8,621 cells at T = 5. A kernel set grows to 31 words in four
       bank rows; kept outputs still depend only on their own block, since
       the 8 dropped outputs cover up to 8 taps.
     - No fault. The partition is 10,881 cells, under half of the plan, and
       the shortfall is reported, not padded.
     - +test=golden, +test=switch
   * - CH-2
     - minor
     - The outlines follow the placed area: partition 78.7 x 39.7 um, die
       173.6 x 207.4 um. The height is now set by the history columns, and
       the partitions' column has spare rows above and below it.
     - No fault. Channels stay about 3 um and H1 and H3 flush with the east
       edge. The routed partition reached 60.6 %, over 58 +- 2 %, so the
       floorplan now sizes the outline at 55.5 % for 58.3 % routed: 80.6 x
       40.5 um, and the die 175.5 x 207.4 um.
     - make check-lane, make targets
   * - CH-3
     - serious
     - The partition's first scan chain began on fwd_clk flops, so the top
       would time scan_in[0] against a forwarded clock it cannot see in
       shift.
     - Every chain now starts and ends on core_clk flops, with a lockup latch
       at each change of clock.
     - the scan shift check, sign-off check constrained

Release 1.2
-----------

Release 1.2 implements the top again from RTL as a new base (see
``runs/recovery.rst``). Its plan was reviewed before the work started, and
the changes that came from the causes measured on release 1.1 were then
reviewed by two reviewers who had no part in them, one on function and one
on physical design, timing and power. They had the requirements, the plan,
the causes and the list of changes, and worked concrete cases through them.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-11
     - serious
     - The RTL patch folded into ``rtl/`` while the testbench stayed a patch
       on a copy: the copy step would apply the RTL patch twice and fail, and
       the bench patch also edits the model.
     - Both patches are folded into ``rtl/``, ``tb/`` and ``model/``, and
       ``eco/`` holds none. Release 1.1 rebuilds from its release commit.
     - sign-off lock, design and bench on the tree (CI)
   * - DR-12
     - serious
     - Spare scan flops with every pin tied are off every chain and
       unclocked, which the scan check and sign-off's constraint check fail.
     - Spare flops have D tied low, a clock from the core_clk tree, scan_en
       from its tree and a place on a chain. Gates have tied inputs.
     - placed and routed trial through sign-off's structure, equiv and rtl;
       the scan shift check on every chain
   * - DR-13
     - serious
     - A goal missed after three attempts cannot end ``make release``, which
       allows nothing open.
     - A release needs SIGNOFF PASS under ``--release``. Otherwise 1.2 is a
       candidate (``make signoff``) and 1.1 stays the signed-off release.
     - the release or candidate run in ``runs/recovery.rst``
   * - DR-14
     - serious
     - A slice power goal of 72.5 mW asked the top's own cells for 11 %,
       more than removing buffers can give.
     - Goal 74.0 mW. See CR-4 for what the SRAMs' clock gates do to it.
     - sign-off goal power_mw
   * - DR-15
     - serious
     - An area goal of 3,300 um2 did not follow from the buffer goal.
     - Goal 3,450 um2, with the spare cells' 35 um2 counted. A register stage
       is taken only where it removes more than it adds.
     - sign-off goal cell_area_um2
   * - CR-1
     - serious
     - Stitching the chains again after the tree, with the order read from
       the placement's record: a second run of the clock tree stage on the
       same placement reads the record that the first run rewrote, while the
       database still holds the placement's order, so the new order can
       leave a net with two scan loads or a record that differs from the
       netlist.
     - The script traces each chain's order from the netlist and takes only
       the set of flops from the record.
     - the scan shift check and its record comparison, which fail on a
       record with two flops swapped
   * - CR-2
     - minor
     - With one level of advance, the SRAM's clock gate and its buffer put
       the SRAM level with the flops, so the hold of its write data gets
       worse.
     - The gate is fed two levels above its leaf.
     - clock report of the layout (SRAM clock pins against the flops)
   * - CR-3
     - serious
     - The clock gate as synthesized (ICGx2, RVT) drives the SRAM's clock pin
       in about 105 ps at SS, so the SRAMs come up to 59 ps after the latest
       flop, their write data misses hold by up to 16 ps, and the clock slew
       at their pins is about 145 ps.
     - The flow swaps each SRAM's gate to ICGx4 in LVT and places it beside
       the pin, fed two levels above its leaf.
     - clock report (SRAM clock pins ahead of the flops); sign-off's clocks
       and slack checks
   * - CR-4
     - serious
     - Each SRAM's view draws 3.03 mW on its clock pin on every edge. With the
       clock gates the slice falls to about 64 mW, so the 74.0 mW goal no
       longer says anything about the top's own cells.
     - A second goal holds the top's own standard cells (clock, sequential
       and combinational power) to 15.3 mW, release 1.1's 17.61 mW less
       2.3 mW.
     - sign-off goal top_cell_power_mw
   * - CR-5
     - serious
     - The listed changes cannot reach 4,600 repair and hold buffers: the
       groups that they touch hold at most 1,768 of release 1.1's 9,657, and
       the large groups (layer two, history SRAM pins, partial sums,
       combiner) stay.
     - Three attempts aimed at those groups were made and measured. The
       goal stays open with its best figure.
     - make targets (buffer goal); ``runs/recovery.rst``
   * - CR-6
     - serious
     - Keeping none of the placer's repair buffers was tried in release 1.0
       and cost 744 cells after the repair on global routes; judged at
       placement, the change looks better than it is.
     - Each change is judged on the routed layout's cell classes. With the
       slack given back for area, the change saves 1,091 cells there.
     - cell classes of the trial layouts in ``runs/recovery.rst``
   * - CR-7
     - minor
     - With slack given back for area in every repair, the repair on global
       routes can leave 10 ps or less, and the drift to extracted wires then
       misses the +10 ps goal.
     - The repair on global routes keeps all the slack it gains, with a
       margin of 20 ps.
     - sign-off goal setup_slack_func_SS_ns
   * - CR-8
     - minor
     - The spare flops add about 0.1 mW of clock power, which the power
       derivation did not count.
     - Counted in the top's own power, which the second power goal judges.
     - sign-off goal top_cell_power_mw
   * - CR-9
     - no fault
     - Held SRAM outputs between accesses, the CLIP fold, the spare flops in
       the four-state check and the latency monitor's names; port budgets,
       insertion delay, IR drop and the SRAMs' write-side setup.
     - None.
     - testbench runs freeze, axi, switch and resets; the four-state check;
       the latency check; make targets

Release 1.2, fourth attempt
---------------------------

A fourth attempt at the three recovery goals that the release 1.2
candidate left open was planned from the candidate's causes and reviewed
before any work, against the requirements, the candidate's record and
causes, the RTL of layer two, the history and the kernel bank, the flow's
placement, clock tree and route scripts and the sign-off documentation.
The review showed that the attempt could not reach the goals, so it was
withdrawn. The goals stay open on the candidate with their best figures,
and the pending rows state why.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-16
     - serious
     - The goals ask for 4,103 fewer buffers and 331.2 um2, and the
       candidate's buffers average 0.085 um2. Removing every layer-two
       buffer (2,395, 193.8 um2) and the 705 hold buffers at the kernel
       bank's SRAM pins (about 58 um2) gives 3,100 buffers and about
       252 um2. The other 1,003 would have to come from the partial sums,
       the combiner and the history bus, where no working change is known
       and attempt 3 moved them by less than the spread between two layouts
       of one netlist.
     - The pending rows state this bound, with every class and group of
       the remaining buffers. Outcome: the attempt was withdrawn, and the
       buffer and area goals stay open.
     - pending rows ``buffers_peq_slice`` and
       ``peq_slice:goals:cell_area_um2``; ``runs/recovery.rst``, sections
       Changes and trials and The candidate run
   * - DR-17
     - serious
     - The top's own cells must lose 1.28 mW (16.58 to 15.3 mW), and a
       buffer takes only its own internal and leakage power with it. That
       is 1.435 mW over the groups of the candidate's causes, of which the
       groups within the plan's reach hold about 0.49 mW. The kernel bank's
       buffers drive quiet nets (0.001 mW).
     - As DR-16. The power row's reason states that removing buffers
       cannot give the figure, and that the clock tree, the registers or
       shorter bus wire would have to. Outcome: withdrawn with DR-16, and
       the power goal stays open.
     - pending row ``peq_slice:goals:top_cell_power_mw``;
       ``runs/recovery.rst``, section Causes (Where the goals come from)
   * - DR-18
     - serious
     - A write-data register beside each history SRAM adds 384 scan flops
       (about 140 um2) to save at most the group's 125.8 um2. The bus wire
       stays, because each bit still crosses both SRAM columns (at least
       about 166 um) and the core's height leaves the macros no other
       place. A copy beside its macro also needs an early clock or new hold
       buffers at 512 pins.
     - Copies of the write-data register and moved SRAMs are dropped as
       options. Outcome: not taken.
     - pending rows ``buffers_peq_slice`` and
       ``peq_slice:goals:cell_area_um2`` (history SRAM pins)
   * - DR-19
     - serious
     - Fanout built in synthesis turns repair buffers into synthesis
       buffers, which the project's buffer count leaves out, so the count
       falls while area and power stay. A copy of the requantizer for each
       component costs about 390 um2, twice the layer-two group's area.
     - Neither is used, and a later buffer goal counts buffers of every
       origin. Outcome: not taken.
     - pending row ``buffers_peq_slice`` (layer-two datapath);
       ``runs/recovery.rst``, section The candidate run
   * - DR-20
     - minor
     - Clocking the kernel bank early to meet its write hold spends skew at
       SS, about 35 to 50 ps of lead with 37.9 ps left under the 100 ps
       limit. The flow's only setting for it moves all five SRAMs by a
       whole tree level (about 76 ps at SS).
     - The bank's clock keeps its schedule. If it is taken up again, a
       delay for that one macro is sized at FF and checked at SS. Outcome:
       not taken, and the 705 hold buffers at the bank's pins stay.
     - pending row ``buffers_peq_slice`` (kernel bank SRAM pins);
       ``runs/recovery.rst``, section Release 1.2 against release 1.1

Release 1.3
-----------

Release 1.3 adds a sticky read-only status flag, TRIGGER_MISSED, to the
release 1.2 base as a change in the metal layers alone. The spare cells
that release 1.2 placed take the new logic, and no cell is added, removed,
moved or resized (the architecture, section Release 1.3). The plan was
reviewed against the requirements, the interface document, the RTL of the
history and the register file, the spare-cell list, the ECO of release
1.1 and the sign-off documentation.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-21
     - serious
     - A flag set by a trigger while ARMED or FROZEN fails the locked
       testbench, which holds fec_trigger high for three cycles. ARMED is
       set after the first cycle, so the second sets the flag although the
       ring freezes with that event's blocks, and the testbench's STATUS
       read fails on its reserved-bit mask (bit 20). A RELEASE while ARMED
       would also clear the flag, although RELEASE is ignored while the
       ring is not FROZEN.
     - The flag is set only by a trigger event (a rising edge of the
       sampled trigger) while FROZEN. RELEASE, which acts only while
       FROZEN, and core reset clear it, and the clear wins on a shared
       edge, so the flag is 1 only while FROZEN. A second spare flop holds
       the sampled trigger's previous value. Outcome: built so in
       ``eco/rtl.patch``. +test=trigger_missed passes with every case of
       the flag, and the 12 hand-written mutants of the new logic are all
       caught (three of them only by the probe build, since they differ
       from the RTL only in the cycle after FROZEN falls).
     - +test=trigger_missed (``eco/bench.patch``), +test=freeze, ``make
       meco-mutants``
   * - DR-22
     - serious
     - The read term changes a released register, the chosen bit's
       read-data register, which the cone copy does not produce. A plain
       AND-OR term in front of its D loads 1 when the register file is idle
       with STATUS still the held target and a trigger sets the flag, so
       the equivalence and RTL checks fail on that register.
     - A hand-written gate in front of D carries the RTL's whole read
       qualification (state, target and both resets), about seven gates in
       a cluster of their own, and the equivalence checker proves it.
       Outcome: state, target and both resets were not enough. Sign-off's
       equivalence check compares next states over every register value,
       reachable or not, and failed on the read-data register with that
       term. The term now also takes the CLIP target and the read-data
       registers' load enable, which covers the AXI reset and the waiting
       accesses, and equiv passes (``runs/meco.rst``, The first edit
       failed equivalence).
     - the read term of the ECO stage
       (``flow/peq_slice/backend/meco.tcl``); sign-off's equiv check of
       level peq_slice_meco
   * - DR-23
     - serious
     - The read-data registers end the top's worst setup path (+49.8 ps at
       SS, axi_clk to core_clk). The term adds about 45 to 50 ps (an
       inverter, an OAI21, more load and wire), and no cell can be added or
       resized afterwards, so the +10 ps goal can fail.
     - The D pin of every reserved bit's read-data register is timed on
       the base and the term is costed before the bit is chosen. The bit
       with the most slack among STATUS [31:20] and the reserved bits of
       HISTORY_CONTROL is taken, and the late signal takes the gate's
       fastest input. Outcome: bit 17 of HISTORY_CONTROL had the most
       slack (+172.7 ps at SS on the base) and an estimated +122.0 ps
       after the term. The ECO's layout gives +109.9 ps there on the flow's
       extraction, and the top's worst setup at SS is +46.9 ps in
       sign-off's timing.
     - slack table of the reserved bits' read-data registers in
       ``runs/meco.rst`` (``make meco-slack``, ``make meco-cost``)
   * - DR-24
     - serious
     - With only its own goals, the ECO's level would pass ``make
       release`` on a layout with the base's 3,781.2 um2, 16.58 mW of the
       top's own cells and 8,703 buffers, which release 1.2 left open.
     - Level peq_slice_meco carries the three goals as pending rows.
       Release 1.3 ends SIGNOFF OPEN on them alone and goes on from the
       ECO's routed database, and the README states that it is not signed
       off. Outcome: done so, and the other checks and the ECO's own goals
       pass (``runs/meco.rst``).
     - pending rows of peq_slice_meco; the README's status
   * - DR-25
     - minor
     - A nets_rerouted goal of twice the plan's count had no count.
     - The change touches about 25 nets (released nets that it taps, the
       tie nets of the used spares, the chosen bit's old D net and the new
       nets), and the goal allows at most 60. Outcome: the change touched
       29 nets, and sign-off counts 34 rerouted.
     - goal nets_rerouted in ``signoff/peq_slice_meco.toml``

In release 2.0 the change was folded into ``rtl/`` and ``tb/``. The ECO
flow, its patch files, the peq_slice_meco level and ``make meco-mutants``
left the tree, and the 12 hand-written mutants of the flag run on the
repository's sources with ``make flag-mutants``. Release 1.3 is rebuilt from
commit 6b70737.

Release 2.0
-----------

Release 2.0 is a derivative of the top with a smaller outline, carrying
release 1.3's function (the architecture, section Release 2.0). The
partitions stay a column at the west edge and set the core height, the two
history SRAMs of a column fit in it without a middle band, and the logic
column's width is derived from a utilization target. The plan was reviewed
against the requirements, the whole plan and the earlier findings, the
floorplan, pin, clock-tree and placement scripts, the history and register
file RTL, the recovery record of release 1.2, the SRAM abstracts and the
sign-off documentation. With a 10 um channel the die is 171.5 x 177.12 um
(30,376 um2), the 168 um history columns fit the 172.80 um core, and about
2,600 M6 tracks over the SRAM columns serve the 82 east nets.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-26
     - serious
     - The plan carried the release 1.2 recovery goals, which need 4,103
       fewer buffers, 331.2 um2 and 1.28 mW. A smaller outline shortens
       only the history nets (the history pins and u_history hold 1,779
       buffers, 164.3 um2 and 1.30 mW with their nets). The partial sums and
       the kernel load (1,064 buffers) run from the same partition column to
       the same combiner. With all 2,843 of those buffers gone, 5,860
       buffers and 3,525 um2 would remain.
     - The goals of 2.0 are its own: the die area and no loss against the
       release 1.2 base in cell area, power, buffers and setup. The 1.2
       recovery goals stay missed and open in the records of releases 1.2
       and 1.3, and the README says so.
     - goals in ``signoff/peq_slice.toml``, ``make targets`` (buffer
       goals), the README's status
   * - DR-27
     - serious
     - A write-data copy costed at placement, before hold repair, would miss
       its hold buffers, since each copy drives SRAM inputs about 10 um
       away, like the kernel bank's staging row (705 hold buffers on 264
       inputs). A copy per column would also put its two SRAMs' pins 88.8
       um apart.
     - The copy is one per north pair (H0, H1) and one per south pair (H2,
       H3), is optional, and is judged on hold-repaired layouts over three
       seeds with its hold buffers and input trunk counted. Outcome: not
       tried, because the arrangement without it met the buffer goals.
     - run record Compact top (release 2.0)
   * - DR-28
     - minor
     - With the top's own power at 15.3 mW, the fixed 46.40 mW of the
       partitions and SRAMs gives 61.70 mW, so a slice goal of 63.0 mW
       would add nothing.
     - Moot after DR-26: the power goals are the 1.2 base's figures, 63.0
       mW for the slice and 16.6 mW for the top's own cells.
     - goals power_mw and top_cell_power_mw
   * - DR-29
     - minor
     - The rows fall from 13,309 to about 7,460 um2, and a 41 um logic
       column taken from release 1.0 would not follow the cells.
     - The logic column's width is derived by query from a placed
       utilization target of 60 %, taps and spare cells included. Outcome:
       the target asks for 27.95 um and the kernel bank with its pin channel
       for 40.79 um, so the bank sets the column at 40.824 um, and the
       placed rows are at 41.8 %.
     - floorplan log, the specification (Sizes), ``make targets`` (row
       utilization)
   * - DR-30
     - minor
     - The history read selected the macro before the word, so 128 to 256
       read nets, 128 write-data nets and 9 address and enable nets crossed
       between the north and south SRAMs, against about 580 vertical tracks
       on M3, M5 and M7 less straps.
     - The word is selected on each side first, so 32 read nets cross. The
       interface's read timing stays.
     - +test=freeze, the whole run's equivalence and gate simulation
   * - DR-31
     - minor
     - Eight supply feed points at y = 178.68 um lie outside a 177.12 um
       die, so the IR check cannot run.
     - The feed points are four rows 44 um apart, inside the new die.
       Outcome: the static drop is 1.52 % on VDD and 1.45 % on VSS (at
       most 2.5 %).
     - sign-off's ir check
   * - DR-32
     - minor
     - make release's outline and pin step compared the abstract with
       release 1.1's, which 2.0 changes by design.
     - It compares with 2.0's own pin plan (``flow/peq_slice/pins_release_2_0.csv``),
       written once from the 2.0 layout's abstract.
     - ``make lef-pins``, ``make lef-pins-self-test``
   * - DR-33
     - minor
     - The clock-tree script placed each SRAM clock gate just west of its
       clock pin, which is over an MY macro, and the pin script required M4
       east pins in the middle band that 2.0 removes.
     - The gate and its leaf buffer go on the side of the SRAM's clock pin,
       and the east pins go on M6 over the SRAMs. Outcome: the 82 east
       pins route on M6 with no DRC marker, and the top's layout check
       passes.
     - ``make targets`` (top layout, clock report), sign-off's placement
       and drc checks
   * - DR-34
     - minor
     - Cell classes are assigned by instance name, so a buffer that a script
       adds under another name would count as neither repair nor synthesis.
     - Buffers and inverters are counted by master on both layouts: an
       inserted one counts whatever its name. Outcome: the release 1.2 base
       has 8,636 inserted and 3,538 synthesis buffers by master, and the 67
       remapped gates that its name classes counted are logic.
     - ``make targets`` (buffer goals), ``make targets-self-test``

Release 2.1
-----------

Release 2.1 adds a 1.25 GHz grade to release 2.0 on the same outline and
pins. It is timed as the functional mode func_1250 at both levels, with
core_clk at 800 ps, axi_clk and the forwarded clocks at 1600 ps and the
uncertainties of func. The 1.125 GHz grade stays as func, and shift is
unchanged. Synthesis and layout close at func_1250 and repair hold in every
mode. The plan was reviewed against the requirements, release 2.0's
layouts, constraints, flow settings and run record, and the sign-off
documentation. Where a row needs a figure of the 2.1 layouts, the run
record of the 1.25 GHz grade gives it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-35
     - serious
     - The plan derived the partition's outline from the synthesized area at
       55.5 %, which gives release 2.0's 1,492 sites only for 1,809.75 to
       1,810.97 um2 of cells. An 800 ps synthesis, or a stage that adds
       1.1 um2, would widen the partition by a site to 3,265.2 um2, over the
       locked 3,264 um2, take the top to 30,548.9 um2 and fail ``make
       lef-pins``. The lane check in CI tested only the 2:1 aspect.
     - The outline is fixed at release 2.0's 80.568 x 40.500 um
       (``DIE_WIDTH`` and ``DIE_HEIGHT`` in the partition's settings). The
       layout check compares the outline and all 193 signal pins exactly
       with release 2.0's pin plan (``flow/peq_lane/pins_release_2_0.csv``).
       Outcome: the 800 ps synthesis counts 1,813.2 um2 of cells, which
       would have moved the outline.
     - ``make check-lane`` in CI, whose self-test plants a wider outline and
       a pin one track up; sign-off goal die_area_um2 of both levels;
       ``make lef-pins``
   * - DR-36
     - serious
     - A cell area goal of 3,800 um2 for the top was release 2.0's best seed
       and 3 %, but the three seeds gave 3,732.7, 3,689.3 and 3,788.5 um2, so
       another layout of the same netlist could miss it. The power goals
       were rounded down.
     - The cell area goal is 3,900 um2, release 2.0's worst seed and 3 %.
       The power goals are rounded up and count one pipeline stage at each
       level (DR-40). The README states whether the released figures lie
       within the seeds' spread, and the run record of the 1.25 GHz grade
       gives each seed's figures.
     - sign-off goals cell_area_um2, power_mw and top_cell_power_mw; the
       README's status
   * - DR-37
     - minor
     - One constraints file with the period as a variable serves sign-off
       alone, and the top's lane input delay was a literal 588.9 ps, which
       holds at 1.125 GHz only.
     - Each mode of each level has a self-contained constraints file, in
       which every figure taken from a period is derived from that mode's
       periods. The top's lane input delay is 300 to 588.9 ps in func and
       300 to 500 ps in func_1250, and the partition's 270 to 618.9 ps and
       270 to 530 ps. Flat timing, the worst-path tables and the hand-off
       cover func, func_1250 and shift.
     - sign-off's sdc and slack checks in the three modes; ``make targets``
       (flat timing and worst paths); ``make handoff-check``, which times
       each level in the three modes at three corners
   * - DR-38
     - minor
     - The partition's hold at FF was +5.6 ps, on the first flop behind a
       scan input, and sign-off's extraction gives up to 8 ps less hold
       there than the flow's. The partition has no hold ECO stage to add
       margin after routing.
     - The partition's hold repair keeps a margin of 10 ps. Outcome: the run
       record of the 1.25 GHz grade gives the hold slack at FF in each mode.
     - sign-off goals hold_slack_func_FF_ns, hold_slack_func_1250_FF_ns and
       hold_slack_shift_FF_ns of peq_lane
   * - DR-39
     - minor
     - The top's hold ECO buffered a pin only where it kept 40 ps of setup
       slack at SS, 30 ps more than the +10 ps goal needs, so pins that
       could take a buffer and still meet the goal were left unfixed.
     - The floor is 25 ps: the goal's 10 ps and the 15 ps that a BUFx2 with
       its short wire adds at SS.
     - sign-off goals setup_slack_func_1250_SS_ns, setup_slack_func_SS_ns
       and the hold goals of peq_slice
   * - DR-40
     - minor
     - The power goals left out the cost of a pipeline stage (0.37 mW in a
       partition, 0.48 mW in the combiner), which the latency budget allows.
     - The goals count one stage at each level. The slice's 72.5 mW is
       release 2.0's 62.92 mW with everything but the SRAMs' fixed 13.0 mW
       scaled by 1250/1125 (68.47 mW), 3 % for the threshold mix and sizing
       (70.52 mW) and 4 x 0.37 + 0.48 mW for the stages (72.48 mW). The
       top's own cells get 18.93 + 0.48 mW, rounded up to 19.5 mW, and the
       partition 8.48 + 0.37 mW, rounded up to 8.9 mW.
     - sign-off goals power_mw of both levels and top_cell_power_mw
   * - DR-41
     - minor
     - Power is judged in func_1250, so the 1.125 GHz grade's power is never
       measured.
     - The grade table of the integration notes gives it as an estimate
       scaled by frequency, marked as such.
     - the integration notes (Grades)
   * - DR-42
     - minor
     - The plan judged its trials on power after the clock trees, but the
       power figure needs the routed netlist and the workload's activity.
     - Trials are judged on setup, buffers by master and cell area, and
       power only on routed layouts.
     - the trial tables of the run record of the 1.25 GHz grade; ``make
       targets`` (buffers by master against release 2.0's 7,636 inserted
       and 3,533 synthesis buffers)
   * - DR-43
     - minor
     - The plan called the grade a drop-in, which holds for the outline and
       pins alone, since an added stage changes the latency.
     - The grade table of the integration notes and the interface document
       state each grade's latency, 11 cycles at both.
     - the integration notes (Grades); the interface document (Latency);
       the latency monitor of the testbench (``FIGURE latency_cycles``)
   * - DR-44
     - minor
     - The SLVT share of 1.8 % was counted over all 73,256 cells of the
       hierarchy, not over the top's own cells.
     - The layout targets check counts the share of the top's own cells, of
       the partition and over the hierarchy, each against 35 %.
     - ``make targets`` (layout targets)
   * - DR-45
     - minor
     - At 625 MHz the lanes' window of 300 ps either side of each edge
       leaves 200 ps of each unit interval for the transition, against
       289 ps at 562.5 MHz.
     - The integration notes state the window as a requirement on the chip.
       With 256 ps a side, which keeps the 289 ps of transition, the capture
       flops would still keep about 170 ps a side.
     - the integration notes (Grades); sign-off's lane budgets of func_1250
