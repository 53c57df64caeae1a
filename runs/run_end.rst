Run end and rejoin window (release 2.2)
=======================================

Release 2.2 is release 2.1 with three faults of the top's control mended.
Each was reached with input that the interface document allows, and release
2.0 and the release 2.1 candidate both carry them. The partition's RTL and
layout are unchanged. The top was laid out again from its new netlist on
release 2.0's outline and pins, and both levels were signed off again at
both grades.

Faults and mend
---------------

=========================== ============================================= =================================================
Fault                       Seen on the RTL of 84fdae7                    Cause
=========================== ============================================= =================================================
A trigger while no lane     STATUS 0x00080000 (ARMED) with ALIGNED 0, and The history unit set its recording flag with the
runs arms the freeze        the ring froze at the end of the first block  first beat 0 of a run and cleared it only by a
                            of the next run                               freeze or core reset, so it never saw a run end
After every lane stops,     the new run went on in the slot after the     The same flag, so the next run took the next
the ring keeps a slot       cut block, which held that block's first      slot. The output register's run flag also
stitched from two blocks    beats, 9 rows written after out_valid fell    followed the alignment through the 9 pipeline
                            and the rest of an older block                stages, so the ring wrote 9 rows too many
A rejoining lane that       it parked on an extra marker e pairs ahead    In RUN the alignment control started every
parks too early is never    of its block's marker, waited past its 32-    parked lane at position 65, whenever it had
released                    pair buffer, and read pair p + 32 - e at      parked, and never released one
                            position p for the rest of the run
=========================== ============================================= =================================================

The output register's run flag now falls with out_valid, one cycle after
the alignment ends. The history unit ends its recording and drops ARMED when
that flag falls, so the next run records from slot 0, as after core reset
and RELEASE. The alignment control starts a rejoining lane only if it parked
at block positions 46 to 65, the 20 cycles up to the start, and releases a
lane that parks at any other position at once (specification, Lane reset,
gives the window's derivation). Lanes that still report parked in their
start cycle are masked as well, so a started lane gets no release pulse.
The latency stays 11 cycles and the block 68 cycles. The interface document
states the end of a run and the rejoin window (Alignment, History and
freeze).

Tests
-----

``make lane-stop`` runs three directed tests of the top outside the
testbench (``tests/lane_stop``), and CI runs them with the other own tests.
Each lane pair carries its lane, block position and stream block, so the
ring's rows are checked without a model of the arithmetic.

================ ================================================== ================ =========
Test             What it drives                                     RTL of 84fdae7   Mended
================ ================================================== ================ =========
trigger_idle     triggers with no lane running, triggers held up    FAIL, 22 errors  pass
                 to beat 0, a freeze armed just before every lane
                 stops, then real triggers
restart_slot     every lane stopped in block 18 and restarted, a    FAIL, 8 errors   pass
                 trigger in block 2 of the new run, the whole ring
                 read back
rejoin_window    extra markers 22, 31 and 40 pairs ahead of a       FAIL, 9 errors   pass
                 rejoining lane's marker, and lanes that return 8
                 UI later or earlier than before
lane_reset_phase each lane reset at every third beat of a block,    pass             pass
                 with markers on every pair sent while it is held
window_edges     lanes made to park at positions 44 to 46 and 65    not run          pass
                 to 67, each position confirmed by a probe
================ ================================================== ================ =========

The self-test applies four patches to copies of the RTL, three of them each
undoing one part of the mend (the history unit's end of a run, the output
register's run flag, the rejoin window), and requires the tests that each
names to fail with the bench's own errors. The fourth test was added after
the mutant check below, and its patch leaves a lane's write pointer where it
was at a lane reset. The fifth, window_edges, parks lanes on both sides of
each edge of the park window, with offsets far beyond the skew that the
interface allows, and two more patches move the window's first position to
45 and to 47; it also fails the patch without the window. It reads the park
position inside the design, so it runs on the RTL only, where it takes 3 s. The first four tests also pass on the routed netlists of
both levels. On them lane_reset_phase took 274 s with ``RUN_SECONDS=900``,
after a first run beside CI had passed the default limit of 300 s. The locked testbench passes its 21 runs on the
mended RTL, in sign-off's design run and in the whole runs below. The
excerpt is ``runs/excerpts/lane_stop_2_2.txt``.

Layout
------

The partition's inputs did not change, and its build rebuilt release
2.1's layout byte for byte (final DEF 339062c8). The top was synthesized
again and laid out at three placement seeds, twice: first with the mend
without the start-cycle mask, then with it. The figures are the flow's
after the hold ECO, and sign-off's slack and electrical checks, which
passed on the four layouts that they were run on. Seeds 2 and 3 of the
first set were not judged by sign-off, and the buffers were counted on the
chosen layout only.

====== ==== ============ =========== =========== ============ ============
Set    Seed Setup CTS    Setup flow  Setup       Cell area    Hold at FF,
            (ps, SS)     (ps, SS)    sign-off    (um2)        sign-off (ps)
====== ==== ============ =========== =========== ============ ============
first  1    +31.4        +6.8        +22.5       3,850.0      +7.4
first  2    +34.5        +9.1                    3,828.6
first  3    +33.7        +28.9                   3,917.1
final  1    +27.6        +39.8       +44.4       3,798.2      +10.0
final  2    +32.9        +31.3       +35.5       3,837.1      +6.4
final  3    +27.5        +43.7       +52.1       3,860.9      +4.9
====== ==== ============ =========== =========== ============ ============

The first set shows how far a small change moves a layout: at seed 1 the
worst setup path became an axi_clk to core_clk read of the register file,
with three hold buffers at its start, and its seed 3 missed the area goal of
3,900 um2. The flow keeps seed 1, which in the final set has the smallest
area, the best hold and +44.4 ps of setup in sign-off. Its top has 8,474
timing, DRV and hold buffers and 3,609 synthesis buffers by master, against
8,715 and 3,741 in release 2.1.

The partition's timing views are written one corner a session, and from
constraints without the driving cell, as before.

Sign-off figures
----------------

The partition's whole run with ``--record`` on the working tree ended
SIGNOFF PASS (27 passed) and wrote release 2.1's figures again. The top's
whole run with ``--record`` on the seed-1 layout ended SIGNOFF PASS (29
passed), every goal met:

.. code-block:: text

   SIGNOFF PASS peq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=17787 cell_area_um2=3798.2 wire_length_um=2.023e+05 power_mw=68.809
            setup_slack_ns=0.044418 hold_slack_ns=0.010047 top_cell_power_mw=18.824

=============================================== ============== ============== ==============
Figure of the top                               Goal           Release 2.1    Release 2.2
=============================================== ============== ============== ==============
Setup at SS, func_1250 (ps)                     >= +10         +48.3          +44.4
Setup at SS, func (ps)                          >= +10         +93.5          +125.0
Hold at FF, every mode (ps)                     >= 0           +9.5           +10.0
Cell area (um2)                                 <= 3,900       3,803.8        3,798.2
Power, func_1250 (mW)                           <= 72.5        68.99          68.81
The top's own cells (mW)                        <= 19.5        19.01          18.82
Static IR drop                                  <= 2.5 %       1.68 %         1.69 %
Wire (um)                                                      198,452        202,303
Synthesized cells                                              17,882         17,787
Mutants, all and control logic                  26/30, 14/20   28/30, 19/20   27/30, 19/20
=============================================== ============== ============== ==============

The own checks of ``make targets`` on the same layouts all passed: core_clk
skew 75.8 ps and insertion 393.9 ps across the hierarchy at SS, fwd_clk
insertion 134.4 ps, lane spread 1.0 ps, SLVT 5.6 % of the top's own cells,
1.8 % of the partition's and 3.2 % over the hierarchy, latency 11 cycles in
every run, flat timing met in the three modes (func_1250 setup +44.4 ps at
SS, hold +9.1 ps at FF), scan shift through all 24 chains and no unknown
control output after reset. The excerpts are
``runs/excerpts/peq_lane_record_2_2.txt`` and
``runs/excerpts/peq_slice_record_2_2.txt``.

The mutants are drawn from the netlist, so the new netlist drew a new set.
Four survive in the top's run:

========= ===================================================== ==========================================================================================
Mutant    Fault                                                 Why it survives
========= ===================================================== ==========================================================================================
0         one bit of lane 2's kernel-digit reset value          The layer-two gains reset to 0, so the digit reaches no output, and the first switch loads
                                                                digits and gains together (as in release 1.0).
13        req_toggle flips in ACCEPT without a handshake        Only a master that drops valid before ready reaches it, which AXI forbids (as mutant 12 of
                                                                release 1.0).
19        lane 2's write pointer never reset by its lane reset  The old entries hold the lane's own latest pairs in order, so the rejoin window starts the
                                                                lane on the right block or releases it. The own test lane_reset_phase, which sends
                                                                markers while the lane is held in reset, kills it (23 of 92 resets fail on the planted
                                                                fault ``write_pointer_unreset.patch``); the testbench, which sign-off's check runs, has no such case.
100       swap_timer's reset on the wrong signal                The timer clears from its input within 9 cycles, so only a core reset under its 16-cycle
                                                                minimum shows it (as in release 1.0).
========= ===================================================== ==========================================================================================

Release run
-----------

``make release`` began at 14:25 in a clean clone of ed66318 beside the
locked limits, with an empty home and build folder and 8 sign-off cores,
and ended at 16:03 with 9 of 9 steps passed. Both levels rebuilt byte for
byte (final DEF 339062c8 and 742e440d). The partition's whole run under
``--release`` ended SIGNOFF PASS (28 passed, record 16 of 16) and the
top's SIGNOFF PASS (30 passed, record 17 of 17, goals 11 of 11), with the
figures of the runs with ``--record`` and the same four mutant survivors:

.. code-block:: text

   SIGNOFF PASS peq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS peq_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   release: 9 passed, 0 failed

``make targets`` gave the figures above again. ``make handoff`` wrote 46
files with the manifest of ed66318 on a clean tree, ``make handoff-check``
read every view back and found the integration notes' generated tables
equal to the hand-off, ``make lef-pins`` found the outline and the 307 pins
equal to release 2.0's pin plan, and ``make targets-self-test`` saw every
own check fail its bad input. The excerpts are
``runs/excerpts/peq_lane_release_2_2.txt``,
``runs/excerpts/peq_slice_release_2_2.txt`` and
``runs/excerpts/targets_release_2_2.txt``.

``make signoff``, the same steps without ``--release``, then ran in the same
clone from 16:11 to 17:49, beside the second CI run, and passed 9 of 9
steps with the layouts unchanged: SIGNOFF PASS for the partition (28
passed) and the top (30 passed), and every own check, hand-off and
read-back as above.

Continuous integration
----------------------

``.ci/run`` passed 12 of 12 steps in clean clones of 7512ff4 and of
2fc38e2, outside the project's folder and beside the partition's whole
sign-off runs in the release clone (the slowest step, the top's mutants,
979 and 1,017 s). The own tests take 75 and 91 s there, the lane stop tests
included. Later commits change only documents and the runs table.

What failed or went unchecked
-----------------------------

- The goals sit inside the layout-to-layout spread. The first set of top
  layouts, from a netlist that differed only by the start-cycle mask, gave
  seed 1 22 ps less setup and 52 um2 more cells than the final seed 1, and
  its seed 3 missed the area goal. The top's own power is 0.68 mW under its
  goal.
- The early edge of the rejoin window (position 46) is derived from the
  alignment's timing. The lanes of rejoin_window that come back 8 UI away
  park at positions 50 and 61, and window_edges reaches the edges only with
  offsets beyond the allowed skew, on the RTL alone.
- Mutant 19 survives sign-off's mutant check, whose testbench is locked.
  The own lane_reset_phase test kills it at about a quarter of its resets,
  where the read side reaches a stray marker inside the park window, and
  only with the stray markers; plain lane resets never show it.
- The lane stop tests take a beat's stream block from the cycle of its beat
  0 (27 to 33 cycles after pair 0 at the pins in these runs), so a design
  with a block more of latency would be misread rather than failed.
- restart_slot cuts one block at one beat (after beat 35). Other cut points
  were not run.
- A trigger sampled at the edge that loads the last beat sent arms the
  freeze, and ARMED then reads 1 for one cycle after the run ends before it
  clears. No test reads STATUS in that cycle.
- The 1.125 GHz grade's power, 63.2 mW, is an estimate scaled by frequency,
  as in release 2.1 (design review, DR-41). Power was judged on the chosen
  layout only.
- Seeds 2 and 3 of the first set were not judged by sign-off, and their
  buffers were not counted.
