Release 1.3: TRIGGER_MISSED as a metal-only change
==================================================

Release 1.3 adds TRIGGER_MISSED, a sticky read-only flag at
HISTORY_CONTROL[17] (Springhare-PEQ interface, section History and freeze),
to the release 1.2 base with its spare cells alone. The tree keeps the
base's RTL and testbench, so ``make`` rebuilds the base byte for byte, and
``make base-top`` holds its database, DEF, netlist and parasitics to the
digests in ``eco/base_top.sha256`` (final DEF e9ee00c4, the same as the
release 1.2 candidate's on 026743d). The change is ``eco/rtl.patch`` and
``eco/bench.patch``, which ``make eco-sources`` applies to a copy under
``build/peq_slice_meco/src``. The ECO stage
(``flow/peq_slice/backend/meco.tcl``) runs on the base's routed database
and writes the layout under ``build/peq_slice_meco``, and
``signoff/peq_slice_meco.toml`` (level peq_slice_meco) signs it off.

.. image:: pictures/peq_slice_meco.png
   :width: 360

The picture shows the ECO's layout with the 15 used spare cells in red and
the 237 free ones in blue. The used ones sit in cluster 6, beside the
register file's read-data registers, and cluster 13, west of the register
file's state and target registers.

Choosing the bit
----------------

The read-data registers (``u_regfile.ack_rdata``) end the top's worst setup
paths, the crossing from axi_clk to core_clk, and nothing can be added or
resized after the change. Before the change was placed, ``make meco-slack``
timed the D pin of every reserved bit's read-data register on the base's
extracted parasitics at SS and FF (``flow/peq_slice/backend/meco_slack.tcl``),
and ``make meco-cost`` estimated from the slow corner's tables what the read
term costs there (``scripts/meco_cost.py``): the released D runs on to an
inverter in the nearest cluster (the extra load on its driver, and the
wire), and the inverter drives the fast B input of the term's OAI21, which
drives D back at the register. The D pin's slew stands for the driver's
input slew. The candidates are STATUS[31:20] and HISTORY_CONTROL[3] and
[31:8], so the registers of bits 3 and 8 to 31. Slack and cost are in ps,
the distance in um.

=== ======================= ======== ======== ======= ========= ======== ==== ========
Bit Reserved in             SS setup FF setup FF hold D driver  Distance Cost SS after
=== ======================= ======== ======== ======= ========= ======== ==== ========
3   HISTORY_CONTROL         102.4    451.4    40.7    INVx1_R   4.5      42.0 60.4
8   HISTORY_CONTROL         59.5     461.1    39.4    AO32x1_R  8.0      47.5 12.0
9   HISTORY_CONTROL         65.3     457.3    35.7    AO32x1_L  9.2      44.9 20.4
10  HISTORY_CONTROL         54.6     451.6    39.3    AO32x1_R  8.8      49.3 5.3
11  HISTORY_CONTROL         45.5     448.4    38.9    AO32x1_R  8.5      49.1 -3.6
12  HISTORY_CONTROL         152.4    509.2    38.7    AO32x1_R  7.8      47.8 104.6
13  HISTORY_CONTROL         72.2     460.6    38.0    AO32x1_R  9.0      49.6 22.6
14  HISTORY_CONTROL         45.2     451.1    39.7    AO32x1_R  7.8      47.3 -2.1
15  HISTORY_CONTROL         31.7     443.8    39.6    AO32x1_R  6.5      46.7 -15.0
16  HISTORY_CONTROL         50.8     468.4    29.0    OAI21x1_R 2.9      42.4 8.4
17  HISTORY_CONTROL         172.7    527.8    37.1    AO32x1_R  9.8      50.7 122.0
18  HISTORY_CONTROL         83.4     480.4    28.0    OAI21x1_R 5.8      48.1 35.3
19  HISTORY_CONTROL         155.9    510.2    36.2    AO32x1_R  10.6     52.2 103.7
20  STATUS, HISTORY_CONTROL 51.3     467.9    44.3    AO32x1_R  9.1      49.7 1.6
21  STATUS, HISTORY_CONTROL 57.9     456.4    39.0    AO32x1_R  8.2      48.0 9.9
22  STATUS, HISTORY_CONTROL 65.8     461.1    27.2    OAI22x1_R 6.5      51.1 14.7
23  STATUS, HISTORY_CONTROL 49.1     453.0    49.9    BUFx2_R   7.8      35.6 13.5
24  STATUS, HISTORY_CONTROL 91.1     483.0    37.9    AO32x1_R  11.8     54.2 36.9
25  STATUS, HISTORY_CONTROL 54.9     463.1    39.2    BUFx2_R   9.3      37.6 17.3
26  STATUS, HISTORY_CONTROL 80.7     469.5    38.8    AO32x1_R  12.0     54.7 26.0
27  STATUS, HISTORY_CONTROL 42.1     445.8    44.9    BUFx2_R   13.1     42.1 -0.0
28  STATUS, HISTORY_CONTROL 56.0     456.5    39.7    AO32x1_R  14.5     60.4 -4.4
29  STATUS, HISTORY_CONTROL 79.0     482.1    38.0    AO32x1_R  13.2     56.8 22.2
30  STATUS, HISTORY_CONTROL 60.9     459.4    26.6    OAI22x1_R 9.6      56.5 4.4
31  STATUS, HISTORY_CONTROL 118.7    481.5    37.8    BUFx2_R   10.8     39.4 79.3
=== ======================= ======== ======== ======= ========= ======== ==== ========

Bit 17, reserved only in HISTORY_CONTROL, has the most slack (+172.7 ps
against +155.9 ps for bit 19) and keeps an estimated +122.0 ps. Its nearest
cluster is cluster 6 (9.8 um away). The ECO stage then measured +109.9 ps
at SS on the flow's extraction, so the tables' estimate of 50.7 ps was
12.2 ps short of the 62.8 ps that the term costs there.

The edit
--------

The cone copy (``scripts/eco_cones.py``) gives two new registers from the
patched RTL's synthesis, ``u_history.fec_prev`` and
``u_history.trigger_missed``, whose next state reads four released nets:
the sampled trigger (fec_seen), FROZEN, the release request and the history
unit's reset. The synthesized cone uses an AND3 and an AO32, which have no
spare master, so the ECO stage writes the same functions in the spare gates
and checks that they read the nets that the cone copy names. The read term
is written by hand in front of bit 17's D pin. The equivalence check of
sign-off proves both against the patched synthesis.

=================== ============== ======= ================ =====================================
Spare               Master         Cluster Place (um)       Signal
=================== ============== ======= ================ =====================================
spare_6_sdfh_0      SDFHx1 (LVT)   6       89.910, 193.590  fec_prev, the sampled trigger's last value
spare_6_sdfh_2      SDFHx1 (LVT)   6       89.910, 193.320  TRIGGER_MISSED
spare_6_inv_0       INVx2          6       90.504, 194.940  the sampled trigger, fec_prev's D
spare_6_nand2_0     NAND2x1        6       89.478, 193.860  no trigger event
spare_6_nor2_0      NOR2x1         6       90.882, 194.400  FROZEN and out of reset
spare_6_nand2_1     NAND2x1        6       90.018, 194.400  clear (not frozen, reset or RELEASE)
spare_6_aoi21_0     AOI21x1        6       90.396, 193.050  TRIGGER_MISSED's next state
spare_6_inv_1       INVx2          6       90.180, 193.050  the released D, inverted
spare_6_oai21_0     OAI21x1        6       90.396, 194.670  bit 17's new D
spare_6_aoi22_0     AOI22x1        6       90.720, 193.860  not loading the read data (a NAND2,
                                                            its second pair left on the tie)
spare_13_nor2_0     NOR2x1         13      56.322, 198.720  flag and target HISTORY_CONTROL
spare_13_nor2_1     NOR2x1         13      57.186, 198.720  state bit 0 and out of reset
spare_13_nand2_0    NAND2x1        13      57.618, 198.180  read qualification, low true
spare_13_nand2_1    NAND2x1        13      55.836, 198.180  WAIT state or CLIP target
spare_13_inv_0      INVx2          13      56.808, 197.100  neither WAIT nor CLIP
=================== ============== ======= ================ =====================================

The gates are RVT. Each used spare flop keeps its clock leaf, its scan
enable and its place on chain 7 (``spare_6_sdfh_0`` and ``spare_6_sdfh_2``
are its third and second last flops), and only its D moves from the tie to
the new logic. ``spare_6_sdfh_1`` stays the chain's end. Cluster 6 holds the
trigger logic and the term's last gates beside the read-data registers, and
cluster 13, the next one west, the read qualification beside the register
file's state and target registers.

The first edit failed equivalence
---------------------------------

The first edit qualified the read as design review DR-22 put it: the flag,
target HISTORY_CONTROL, state EXECUTE and both resets released (six
literals, in 14 spares). Sign-off's equivalence check failed on that register
alone:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 244 s
           fail registers: 1 of 3767 registers' next states differ from the
           synthesised netlist: u_regfile.ack_rdata[17]

The check compares each register's next state over every value of the
registers, reachable or not. The RTL loads rdata_next only in EXECUTE, with
no CLIP target and with the access finished, so a state that is never
reached, such as a target code with two bits set, can tell the two apart.
The term now takes the read-data registers' load enable, which the base
already computes for all 32 bits (the select of the AO32 in front of each D
pin), and the CLIP target: flag, target HISTORY_CONTROL, state EXECUTE
(state[0] set, state[1] clear), no CLIP target, core reset released and the
load enable. The enable covers the AXI reset and the accesses that wait.
With it, equiv passed 6 of 6 items, at the cost of one more spare (15
against 14).

Routing
-------

The ECO stage starts an incremental global route, connects the spares,
destroys the wires of every net whose pins changed, and routes again. Fill
stays. It touched 29 nets: the new nets (13), the released nets that the
logic taps (the sampled trigger, FROZEN, the release request, both resets'
copies, the target and state registers' outputs and the load enable), the
two spare flops' outputs, which the chain already used, the three tie nets
that the used spares left, and bit 17's old D net. Their wire grew from
118.0 um to 434.8 um (316.8 um added). The router left no violation, and
sign-off counts 34 nets rerouted, so the detailed router also changed the
wiring of 5 neighbours. No cell was added, removed, moved or resized.

.. code-block:: text

   meco: 15 spare cells used, 29 nets touched
   meco: edited, every cell kept its master and place
   route: 0 violations and 0 antenna violations after the ECO's routing
   meco: routed, every cell kept its master and place
   meco: touched nets' wire 118.0 um on the base, 434.8 um routed
   meco: runtime 25 s

New paths
---------

The ECO stage timed the new paths on the layout's own extraction. Slack in
ps:

================================= ============= ============= ============= =============
Endpoint                          SS setup      SS hold       FF setup      FF hold
================================= ============= ============= ============= =============
bit 17 read-data register D, base +172.7        +88.4         +527.8        +37.1
bit 17 read-data register D       +109.9        +123.5        +498.2        +44.7
TRIGGER_MISSED D                  +655.9        +80.2         +760.5        +31.7
fec_prev D                        +713.3        +75.7         +788.0        +29.6
================================= ============= ============= ============= =============

The load enable now drives one more gate input, and the top's worst setup
at SS moved from +49.8 to +46.9 ps in sign-off's timing (working-tree run
``--only`` of the ECO's layout). Hold at FF stays +7.7 ps.

Release run
-----------

``make signoff`` ran in a clean clone beside the locked limits, with an
empty home and build folder and 4 sign-off cores, followed by ``make
handoff``, ``make handoff-check``, ``make lef-pins`` and ``make
targets-self-test``. The clone was begun at 580d741 and fast-forwarded to
6b70737 while the partition's whole run was going, before any step of the
top. The two commits differ in the hand-written mutant script (which ``make
signoff`` does not run), the integration and release notes, and the ECO
level's rows of ``runs/signoff.csv``, which the partition's run does not
read. The partition's layout and views were built at 580d741 from the same
inputs. The run took 3 h 16 min from 13:29 (the ECO level's whole run 117
min of it).

=================== ========================================================
Step                Result
=================== ========================================================
backend-lane        the partition from RTL to GDS
signoff-full-lane   SIGNOFF PASS peq_lane: 28 passed; not applicable: frozen,
                    macros, antenna, rebuilt, levels, faults
backend-slice       the base top from RTL to GDS
base-top            ``final.odb: OK``, ``final.def: OK``, ``final.v: OK``,
                    ``final.spef: OK`` against the release 1.2 base
eco                 patched sources, their synthesis, the cone copy, the ECO
                    stage (13 s), the GDS and the picture; final DEF 63f78ed3,
                    equal byte for byte to the working build's
signoff-full-eco    SIGNOFF OPEN peq_slice_meco: 30 passed; open: goals (the
                    two carried rows alone); not applicable: antenna,
                    rebuilt, faults. frozen 7 of 7, equiv 6 of 6, rtl,
                    gatesim, drc, lvs and record passed
targets             every own check passed on the ECO's layout; the buffer
                    goal stays open under its pending row
handoff             the views of the ECO's top and the partition, 39 files
handoff-check       every read-back passed, and the integration note's
                    tables match this hand-off
lef-pins            outline and 307 pins equal release 1.1's
targets-self-test   every own check failed its bad input
=================== ========================================================

An earlier ``make targets`` was started in the same clone while the ECO
level's whole run was going, to save time, and ended as that run ended. The
targets step of ``make signoff`` then ran the clock reports and the worst
paths again and found the rest up to date. A ``make targets`` run alone
in the clone after the release steps found every result up to date and
passed.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   OPEN  goals        10 of 12 items passed
           fail cell_area_um2: 3781.2 (at most 3450) [open: ...]
           fail top_cell_power_mw: 16.58 (at most 15.3) [open: ...]
   PASS  record       17 of 17 items passed
   SIGNOFF OPEN peq_slice_meco (not signed off): 30 passed; open: goals;
   not applicable: antenna, rebuilt, faults

Excerpts: ``runs/excerpts/peq_slice_meco_release_1_3.txt``,
``runs/excerpts/peq_lane_release_1_3.txt``,
``runs/excerpts/meco_stage_1_3.txt`` and
``runs/excerpts/meco_slack_1_3.txt``.

Against the release 1.2 candidate
---------------------------------

Both columns come from ``make signoff`` in a clean clone, on 026743d and
6b70737.

============================================ ================ ================
Figure of the top                            1.2 candidate    1.3
============================================ ================ ================
cells added, removed, moved, resized         (base)           0, 0, 0, 0
nets rerouted (goal at most 60)              (base)           34
func setup at SS, hold at FF (ps)            +49.8, +7.7      +46.9, +7.7
func setup at FF, hold at SS (ps)            +211.2, +29.3    +211.2, +29.3
shift setup and hold at SS (ps)              +830.8, +29.3    +830.8, +29.3
standard-cell area (um2, goal 3,450)         3,781.2          3,781.2
slice power (mW, goal 74.0)                  62.98            62.98
top's own cells (mW, goal 15.3)              16.58            16.58
timing, DRV and hold buffers (goal 4,600)    8,703            8,703
wire length (um)                             221,741          222,056
synthesized cells                            17,291           17,516
core_clk insertion and skew, all levels (ps) 397.9, 62.1      397.9, 62.2
static IR drop                               1.50 %           1.50 %
coverage, lines and branches                 99.5 %, 99.6 %   99.5 %, 99.6 %
mutants, all and control                     28 of 30, 19/20  28 of 30, 19/20
latency (cycles)                             11               11, in 22 runs
spare cells                                  252 free         15 used, 237 free
============================================ ================ ================

CI
--

``.ci/run`` in clean clones passed 11 of 11 steps on 6b70737 in 1,129 s
(18.8 min, beside the partition's whole run of the release run) and on
6d9179d in 1,256 s (20.9 min). The longest steps are sign-off's mutants and
design checks of the ECO level on the patched copy (1,255 and about 1,060
s). The hand-written mutants of the new logic took 236 s and killed 12 of
12.

What was not run or stays open
------------------------------

- The three carried goals stay open for peq_slice_meco with the base's
  figures (``signoff/pending``), so release 1.3 is not signed off, and
  release 1.1 stays the last signed-off release. ``make release``, whose
  whole runs allow nothing open, was not run.
- The base's whole run was not repeated. Its layout rebuilt byte for byte,
  and ``make signoff-full-slice`` repeats the candidate's run.
- Three mutants of the flag's clear (RELEASE, core reset, and the clear
  winning over an event) change the flag only in the cycle after FROZEN
  falls, which no register read reaches, so only the probe build of
  ``make meco-mutants`` catches them. Sign-off's bench does not run that
  build, and sign-off's own draw of 30 mutants did not land in the new
  lines.
- Whether a write of 1 to HISTORY_CONTROL[17] clears the flag is not
  specified. The RTL ignores the write, and no test covers it.
- The router also rewired 5 neighbours of the touched nets, which sign-off
  counts but does not name.
- The SRAMs' power figures rest on typical-only views and are estimates.
