Release 1.1: the CLIP register as an ECO
=========================================

Release 1.1 adds the CLIP register (Springhare-PEQ interface, section CLIP
register) to the routed top of release 1.0. The released RTL under
``rtl/`` and the release 1.0 scripts are unchanged, so ``make`` still
rebuilds the 1.0 top, and ``make released-top`` holds its database, DEF,
netlist and parasitics to the digests of release 1.0
(``eco/released_top.sha256``). The RTL change is ``eco/rtl.patch`` and the
testbench and model change ``eco/bench.patch``; ``make eco-sources``
applies both to a copy under ``build/peq_slice_eco/src``. The ECO stage
(``flow/peq_slice/backend/eco.tcl``) runs on the 1.0 top's final database
and writes its own database, DEF, GDS, netlist and SPEF under
``build/peq_slice_eco``. Its sign-off configuration is
``signoff/peq_slice_eco.toml`` (level peq_slice_eco).

.. image:: pictures/peq_slice_eco.png
   :width: 360

The picture shows the ECO's layout with the added cells in red: the
activation flags' cones beside the activation registers in the middle of
the datapath, the output flags beside the S10 registers on the east side,
and the register file's cells along the north strip.

How the gate-level change was derived
-------------------------------------

No tool computes a functional patch, so the change has two parts, both
proven by sign-off's equivalence check against the patched RTL's
synthesis (files.synth) and by its rtl check against the patched RTL.

- The 21 new registers (CLIP's eight flags, the register file's new target
  bit and the activation flags' twelve pipeline flops) come with their input
  cones, copied gate for gate from the synthesis of the patched RTL by
  ``scripts/eco_cones.py``. The cones end at registers, which keep their
  names in both netlists, so each cone is joined to the released registers'
  outputs (252 released nets). This gives 935 gates. The activation flags
  are most of them, since their cones carry the requantizing shift and
  saturation of all eight fields again.
- The registers whose next state the patch changes (the acknowledge toggle,
  the response, the read data and the state of the register file) answer a
  CLIP access ahead of every other target. A gate in front of each D pin
  takes the released next state unless CLIP is being answered, and one
  OR5 decodes that case from the state, target and reset registers: 50
  gates, written out in the script. No released gate is removed or
  changed.

Placement, clocks and scan
--------------------------

Each new cell is placed at the weighted mean of the pins it connects to
(nets of more than 16 pins left out) and legalized with every released
cell locked, with two sites of padding each side. New flops are clocked
from the nearest core_clk leaf that clocks registers alone, has fewer than
40 sinks and whose arrival lies within 25 ps of the median leaf arrival.
They are scan flops, stitched into top chains 6 and 7 between two core_clk
flops each, with a hold buffer at both ends of each splice. Repair then
works only on new cells and on released nets whose pins changed, with
released cells locked, and routing is incremental.

The runs that decided it
------------------------

- The first trial placed every new cell at the plain mean of its pins.
  Detailed routing did not converge (2,915 violations after 10 iterations,
  every one within a 40 x 40 um window around the activation registers,
  where the free sites had been packed full). It was stopped. Net weights,
  leaving out the shift select's wide nets, and the padding spread the
  cells, and the next route ended clean in under a minute.
- A quick sign-off run on the next layout failed frozen: repair legalized
  its buffers and moved five released cells by one site. It also failed
  hold by 6.3 ps at FF on the new scan link from level_clip[0] to the
  released swap_timer[1]. Released cells are now locked through repair too,
  each splice has a buffer at both ends, and the ECO's hold margin is
  20 ps.
- ``make targets`` on a later layout measured the top's core_clk skew at
  96.5 ps at SS against the 100 ps budget: clip[4] had taken an advanced
  leaf at 287.6 ps. With the arrival window the skew is 61.4 ps.

The release run
---------------

``make release`` runs the partition from RTL to GDS and its whole sign-off
run, the released top from RTL to GDS, ``make released-top``, ``make
eco``, the ECO's whole sign-off run, ``make targets`` on the ECO's layout,
and ``make handoff`` and ``make handoff-check``, with the whole runs under
``--release``. It ran on commit de8987b in a clean clone beside the
locked limits, with an empty home folder and an empty build folder, on 6
sign-off cores, from 03:21 to 05:13 (111.3 minutes). Every step passed, 9 of 9:

=================== ========================================================
Step                Result
=================== ========================================================
backend-lane        the partition from RTL to GDS
signoff-full-lane   SIGNOFF PASS peq_lane under --release: 28 passed; not
                    applicable: frozen, macros, antenna, rebuilt, levels,
                    faults
backend-slice       the released top from RTL to GDS
released-top        database, DEF, netlist and parasitics equal to release
                    1.0's digests
eco                 patched sources, their synthesis, the cones, the ECO
                    stage, the GDS and the picture
signoff-full-eco    SIGNOFF PASS peq_slice_eco under --release: 31 passed;
                    not applicable: antenna, rebuilt, faults (frozen, equiv,
                    rtl, gatesim and levels passed)
targets             every own check passed on the ECO's layout
handoff             the views of the ECO's top and the partition
handoff-check       every read-back passed
=================== ========================================================

Excerpts: ``runs/excerpts/peq_slice_eco_release.txt``,
``runs/excerpts/peq_lane_release_1_1.txt`` and
``runs/excerpts/handoff_release_1_1.txt``. All 88 figures of the
partition's run equal those of release 1.0's, except rtl_simulation_s, the
bench's run time.

The released top rebuilt byte for byte: ``make released-top`` printed
``final.odb: OK``, ``final.def: OK``, ``final.v: OK`` and ``final.spef:
OK`` against the digests of release 1.0 (the check fails on a copy whose
DEF has one changed character). The released top's whole run is not
repeated in the release: its layout is the one that release 1.0 signed off
on commit 8820f89, and the constraints, limits and partition views that
its run reads are unchanged. ``make signoff-full-slice`` repeats it. The
ECO's layout in the release clone is equal byte for byte to the working
build's (database and DEF), and the ECO stage took 66 s.

The frozen check
----------------

The ``[frozen]`` check of the ECO's whole run, against the 1.0 top's final
DEF (``runs/excerpts/peq_slice_eco_release.txt``)::

  PASS  frozen       7 of 7 items passed
    ports 0 changes, placement 0 changes, pins 0 changes, pin_order 0 changes,
    outline 0 changes, clock_tree 0 changes,
    listed: 0 frozen.except names that match no change
    note: clock_tree: frozen.except allows 21 changes
  figures: cells_added 1385, cells_removed 0, cells_resized 0, cells_moved 0,
    nets_rerouted 1892

``keep`` holds ports, placement, pins, pin_order, outline and clock_tree.
logic and netlist are left out because the change is functional, and
base_layers because cells are added. clock_tree keeps every released tree
cell, its place and its sinks; its ``except`` names the 21 new flops,
which join released leaves as sinks and are the only change there.

============================ ===============================================
Figure                       Value
============================ ===============================================
cells_added                  1,385: 21 flops, 935 cone gates, 50 gates that
                             answer CLIP, 4 scan link buffers and 375
                             repair buffers (goal at most 2,820)
cells_moved                  0 (goal 0)
cells_removed                0 (goal 0)
cells_resized                0
nets_rerouted                1,892 (the new nets and 778 released nets whose
                             pins changed)
============================ ===============================================

Slack before and after
----------------------

Sign-off's whole runs, release 1.0 (commit 8820f89) against release 1.1:

=================== ===================== =====================
Mode, corner        1.0 setup / hold (ps) 1.1 setup / hold (ps)
=================== ===================== =====================
func, SS            +35.2 / +21.5         +30.3 / +21.5
func, TT            +170.6 / +13.4        +169.3 / +13.4
func, FF            +227.1 / +7.5         +226.7 / +7.6
shift, SS           +821.3 / +21.5        +821.3 / +21.5
shift, TT           +845.0 / +13.4        +845.0 / +13.4
shift, FF           +856.3 / +7.5         +856.3 / +7.6
=================== ===================== =====================

The worst setup path of 1.1 is still the combiner's, from
flight[294] to activation[86], now +30.3 ps at SS (+35.2 ps in 1.0). The
worst path through the new logic is from the AXI front's req_addr[2] to
the register file's ack_rdata[6] through the gate that answers CLIP, at
+31.2 ps. The east output ports, which out_data's registers drive against
the 400 ps output delay, keep their slack: the ECO stage times them at
+261.2 ps before and +261.1 ps after at SS (+363.7 ps at FF both times),
since the flags are taken from S10 and load no out_data register.

========================== =================== ===================
Figure (SS unless stated)  release 1.0         release 1.1
========================== =================== ===================
Placed cells               26,515              27,900
Cell area                  3,719.3 um2         3,850.0 um2
Wire length                190,691 um          202,941 um
Power                      75.8 mW             76.3 mW
IR drop                    1.55 %              1.55 %
core_clk skew (own report) 56.8 ps (33.8 FF)   61.4 ps (36.5 FF)
========================== =================== ===================

Not run or open
---------------

- The released top's whole sign-off run is not repeated (see above).
- The testbench's runs cover the new register on the RTL and, in sign-off's
  gate simulation, on the ECO's netlist; the traffic test uses one seed.
- The activation flags' cones repeat the requantizing logic of all eight
  fields (935 gates), where a detector written for the flags alone would
  be smaller; the change was taken from the patched RTL's own synthesis so
  that its gates are those that equivalence compares.
- Continuous integration (``.ci/run`` in a clean clone with an empty home
  folder) passed on commit 7d16c1f, which adds the records of this run to
  the release commit: 10 of 10 steps in 18.1 minutes, of which the ECO
  top's mutant run took 1,083 s. On commit 3fb07c2 the same steps took
  15.0 minutes. That is close to the 20 minute aim; the ECO top's mutant
  run is the step to move out first if CI grows.
