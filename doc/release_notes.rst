Springhare-PEQ release notes
============================

Release 2.2
-----------

Release 2.2 mends three faults of the top's control that release 2.0 and
the release 2.1 candidate carry, and changes nothing else: the register
map, the ports, the pin plan, both grades, the latency of 11 cycles and the
partition's layout are release 2.1's.

- When every lane stops running, out_valid falls one cycle after ALIGNED
  and the history ring writes no row after the last beat sent. ARMED clears
  without a freeze, and the next run records from slot 0, as after core
  reset and RELEASE. Before, a trigger while no lane ran armed a freeze
  that hit the first block of the next run, and the next run went on in
  the slot after the cut block, which kept parts of two blocks.
- A lane that rejoins is started only if it parked within the 20-cycle park
  window, and a lane that parks at any other time is released and hunts for
  its next marker. Before, a lane that parked on an extra marker too early
  waited until its buffer wrapped and ran off its block until it was reset.
- The interface document states these rules and seven behaviours at the
  ports that it left unstated: the edge at which a trigger counts, triggers
  from the common start and from RELEASE up to beat 0, SWITCH_PENDING as
  LOADING falls, the forwarded clock during LANE_RESET, out_valid when
  every lane stops, the request order after each reset, and a lane started
  on an extra marker inside the window.
- Five directed tests (``tests/lane_stop``) run outside the testbench.
  Three cover the mend and fail on the design before it, one parks lanes at
  both edges of the park window, and one resets each lane at every third
  beat of a block and kills a mutant of the lane's write pointer that
  sign-off's check leaves alive.
- The top was laid out again at three placement seeds and takes seed 1.

Release 2.2 is signed off on commit ed66318. ``make release`` passed its 9
steps in a clean clone, both levels' whole runs ended SIGNOFF PASS under
``--release`` (28 and 30 passed), and every goal of both grades is met:
func_1250 setup at SS +44.0 ps in the partition and +44.4 ps at the top,
func setup +70.7 and +125.0 ps, hold at FF +9.1 and +10.0 ps in every mode,
3,798.2 um2 of the top's cells (at most 3,900), 68.81 mW for the slice,
18.82 mW for the top's own cells and 8.22 mW for a partition (at most 72.5,
19.5 and 8.9). The record is Run end and rejoin window (release 2.2).

Release 2.1
-----------

Release 2.1 adds a 1.25 GHz grade to release 2.0. One layout of both levels,
on release 2.0's outline, pins and pin order, is signed off at 1.125 GHz in
mode func and at 1.25 GHz in mode func_1250 (core_clk 800 ps, axi_clk and
the forwarded clocks 1600 ps), with shift unchanged, so a chip can use
either grade with the same GDS, abstract and pin order. The register map,
the port budgets of the output stream, fec_trigger and AXI4-Lite, and the
latency of 11 cycles do not change. The lanes' window of 300 ps either side
of every fwd_clk edge now leaves 200 ps of transition per unit interval at
625 MHz, a requirement on the chip that the integration notes state.

- Each level has a self-contained constraints file per mode, and every
  figure taken from a period is derived from the mode's period.
- Synthesis and the layout flow close at func_1250. Setup repair swaps the
  cells of failing cones to LVT first, then to SLVT, and sizes and buffers
  only what is left. No pipeline stage was needed.
- The partition's outline and pins are fixed at release 2.0's and compared
  exactly with its pin plan. The partition repairs hold to 10 ps, and the
  top's hold ECO takes pins whose setup keeps 25 ps.
- Both levels were laid out again at three placement seeds each, and seed 2
  was taken at both.
- A directed test covers writes to HISTORY_CONTROL[17] outside the
  testbench, and the CLIP cases' generator runs from a clean checkout.

- The top's pins are placed from release 2.0's pin plan and checked shape
  by shape, and its scan enable tree is built of BUFx12f.

Release 2.1 stayed a candidate, and release 2.0 the last signed-off
release. Every goal of both grades is met: func_1250 setup at SS +44.0 ps
in the partition and +48.3 ps at the top, func setup +70.7 and +93.5 ps,
hold at FF +9.1 and +9.5 ps in every mode, 3,803.8 um2 of the top's cells
(at most 3,900), 68.99 mW for the slice, 19.01 mW for the top's own cells
and 8.22 mW for a partition (at most 72.5, 19.5 and 8.9). Each level's
whole sign-off run ended SIGNOFF PASS, the partition's also under
``--release`` in a clean clone, but ``make release`` was stopped in the
top's steps and not run again, so release 2.1 is not signed off. The record
is The 1.25 GHz grade (release 2.1). Release 2.2 replaces it.

Release 2.0
-----------

Release 2.0 is a derivative of the top with a smaller outline: 172.422 x
177.12 um (30,539.4 um2) against 175.50 x 207.36 um (36,391.7 um2), 16 %
less die area for each of the 64 slices. It carries release 1.3's function
and the lane partition of release 1.0. The register map, the port budgets,
the pin order along each edge and the latency of 11 cycles do not change,
but every pin's place does, and the east pins move to M6.

- TRIGGER_MISSED is folded into the sources: the RTL and testbench changes
  of release 1.3 are now in ``rtl/`` and ``tb/``, and the metal-only ECO
  flow and its patch files are gone. A write of 1 to HISTORY_CONTROL[17] is
  ignored, which no test covers.
- The partition column sets the core height, the two history SRAMs of a
  column fit in it without a middle band, and the west history column is
  mirrored so that both columns face one pin channel. The kernel bank sets
  the logic column's width (40.824 um), wider than the 60 % row target asks.
- The history read selects its word on each side of the SRAM columns before
  the side, so only 32 read nets cross between the north and south SRAMs.
- A hold ECO stage on the routed layout buffers the few pins that the
  flow's extraction leaves under 10 ps of hold at the fast corner.
- Buffers and inverters are counted by master, so a buffer under any name
  counts.

Release 2.0 is signed off. On commit 5e49f21, ``make release`` ran in a
clean clone beside the locked limits with an empty home and build folder.
Its whole sign-off runs under ``--release`` ended SIGNOFF PASS for
``peq_lane`` (28 passed) and ``peq_slice`` (30 passed), with every goal of
the release met: 30,539.4 um2 of die (at most 32,000), 3,690.1 um2 of
standard cells (at most 3,785), 62.92 mW for the slice and 16.54 mW for the
top's own cells (at most 63.0 and 16.6), func setup +54.5 ps at SS and hold
+8.9 ps at FF, and 7,636 timing, DRV and hold buffers and 3,533 synthesis
buffers by master (at most 8,703 and 3,537). ``make targets``, ``make
handoff``, ``make handoff-check``, ``make lef-pins`` and ``make
targets-self-test`` passed in the same run. The record is Compact top
(release 2.0).

The release 1.2 goals that releases 1.2 and 1.3 missed (3,450 um2, 15.3 mW
and 4,600 buffers) are not goals of release 2.0 and stay open in their
records. The goals of 2.0 sit within the spread between layouts of one
netlist: the release takes the best of three placement seeds.

Release 1.3
-----------

Release 1.3 adds one read-only bit to release 1.2: TRIGGER_MISSED at
HISTORY_CONTROL[17] tells firmware that the FEC asked for a freeze while the
ring was already frozen, so the frozen blocks belong to an earlier event
(interface document, History and freeze). RELEASE and core reset clear it,
and it is 1 only while FROZEN is 1. No pin, port budget, pipeline stage,
ring row or latency changes.

The change is made in the metal layers alone on the release 1.2 layout:
15 of its 252 spare cells take the flag, the sampled trigger's previous
value and the read term, only the 29 nets that the change touches are
routed again, and every cell keeps its master and place. The tree's
sources stay those of the base. The RTL and testbench changes are
``eco/rtl.patch`` and ``eco/bench.patch``, and the record is Release 1.3:
TRIGGER_MISSED as a metal-only change (``runs/meco.rst``).

The delivered top keeps the base's cells, so it also keeps the three goals
that release 1.2 left open (standard-cell area, the top's own power and the
timing, DRV and hold buffers). Release 1.3 is therefore not signed off, and
release 1.1 stays the last signed-off release. On commit 6b70737, ``make
signoff`` in a clean clone ended SIGNOFF PASS for the partition and SIGNOFF
OPEN for the ECO's top on the two carried goal rows alone, with every goal
of the change met: no cell added, removed, moved or resized, 34 nets
rerouted, func setup +46.9 ps at SS and hold +7.7 ps at FF. The project's
own checks passed on the ECO's layout, and the hand-off was written from it
and read back, with the abstract's outline and pins equal to release
1.1's.

Release 1.2
-----------

Release 1.2 is a new base of the top for the next tape-out. It implements
``peq_slice`` again from RTL with the function of release 1.1, the same
outline, pins, pin order and port budgets, and the lane partition of release
1.0. The CLIP register is now part of the sources under ``rtl/``, ``tb/`` and
``model/``, so ``eco/`` holds no patch.

What changed, and why, is recorded in Release 1.2: area and power recovery
(``runs/recovery.rst``), which starts from the causes measured on release
1.1:

- Each SRAM is clocked through a clock gate of its own, enabled by its
  registered ce_in, so a macro sees a clock edge only in the cycles that
  access it. This is the one change of the RTL, and it takes the slice's
  power at the testbench's workload from 76.30 to about 63 mW.
- Placement keeps none of the timing-driven placer's own repair buffers,
  setup is repaired behind the clock tree, slack beyond the repair targets
  is given back for area and power, and the top's scan chains are stitched
  again leaf by leaf after the tree.
- 252 spare cells in 14 clusters allow later changes in the metal layers
  alone. Each of the top's chains ends on a spare flop.

Three goals of the release were missed after three attempts each: the
standard-cell area (3,450 um2), the top's own standard-cell power (15.3
mW) and the count of timing, DRV and hold buffers (4,600). They stand in
``signoff/pending`` with their figures, so release 1.2 is a candidate and
release 1.1 stays the signed-off release. The figures of the candidate's
run are in the README and in the record.

Release 1.1
-----------

Release 1.1 adds one register to release 1.0. CLIP, at offset 0x0018, flags
each output component that reaches full scale on out_data, and each
requantized layer-one activation that reaches full scale, in the beats that
are sent. The flags stay set until firmware clears them by writing ones, so
a kernel set's requantizing and output shifts can be tuned during traffic
without freezing the history. Springhare-PEQ interface, section CLIP
register, defines it. Everything else behaves as in release 1.0, and the
ports, pin order, outline and port budgets are unchanged.

The change is a functional ECO on the routed top of release 1.0, and the
partitions are those of release 1.0. The released RTL under ``rtl/`` stays
frozen. The change is kept as patches in ``eco/``, which the build applies
to a copy of the released RTL, testbench and model. The patched top has
its own sign-off configuration, ``peq_slice_eco``, beside the top's
configuration of release 1.0.

Release 1.1 is signed off. On commit de8987b, ``make release`` ran in a
clean clone beside the locked limits with an empty home and build folder.
Its whole sign-off runs under ``--release`` ended SIGNOFF PASS for
``peq_lane`` and ``peq_slice_eco``, with the ``[frozen]`` check passing
(1,385 cells added, none moved, removed or resized). The released top
rebuilt byte for byte, ``make targets`` passed on the ECO's layout, and the
hand-off was written from it and read back. The figures are in the record
Release 1.1: the CLIP register as an ECO, and in the README's table of
targets.

Release 1.0
-----------

Release 1.0 hands off the routed equalizer slice: the top level
``peq_slice`` with its four ``peq_lane`` partitions, one kernel-bank SRAM and
four history SRAMs, in ASAP7 at 1.125 GHz. The RTL is that of commit
ec3b2df, unchanged since RTL freeze. The layouts are the partition's of
commit aa3ddab and the top's of commit ddadad5.

Contents
~~~~~~~~

``make handoff`` builds every view of both levels into ``build/handoff``
from the final layouts, and ``make handoff-check`` reads each view back in a
fresh timing session. Springhare-PEQ integration describes the views, the
pin table, clocks, resets, port budgets, scan chains and the SRAM views.

=================== =========================================================
View                Files
=================== =========================================================
Layout              GDS of the top with the partitions merged in, and of the
                    partition
Abstracts           LEF of the top and of the partition
Timing              Liberty at SS, TT and FF, each written with its corner
                    alone
Netlists            Verilog with and without supply pins
Parasitics          SPEF at SS, TT and FF from the flow's own extraction
Constraints         func and shift at each corner, with the clock arrivals
                    written as numbers, and the flat shift additions
Pins                every top and partition pin, from the final DEF
Reports             lane skew at SS and FF, and the clock report
=================== =========================================================

Status
~~~~~~

Release 1.0 is signed off. On commit 8820f89, ``make release`` ran in a
clean clone of the repository beside a copy of the locked limits, with an
empty home folder and an empty build folder. It rebuilt both levels to the
same layouts as the record runs, and the sign-off command's whole runs under
``--release``, where nothing may stay open, ended SIGNOFF PASS for
``peq_lane`` (28 checks passed, none open) and for ``peq_slice`` (30
passed, none open, its levels check on the partition's PASS). The project's
own checks (``make targets``) passed, and ``make handoff`` and ``make
handoff-check`` wrote and read back every view in the same run: 7 of 7
steps in 97.8 minutes. The pending list is empty. Later commits add only the
records of that run, a trace of the top's setup slack and these documents.

The locked outline goals bound the command's own die_area_um2 figure:
3,263.0 um2 of at most 3,264 for the partition and 36,391.7 um2 of at most
36,392 for the top. Every figure of the release run equals that of the
record runs; they are in the record Release 1.0 and in the README's table
of targets.

Known weaknesses
~~~~~~~~~~~~~~~~

You will find each weakness with its figure in Springhare-PEQ integration,
section Known weaknesses. The main ones are the SRAMs' typical-only views,
which make every SRAM path an estimate, the flat shift timing's two
exceptions for the lane ports, four surviving mutants, each judged to
change no defined behaviour, and the top's setup slack at SS (+35.2 ps),
which the flow holds only down to its 10 ps repair margin.
