Springhare-PEQ release 1.0
==========================

Release 1.0 hands off the routed equalizer slice: the top level
``peq_slice`` with its four ``peq_lane`` partitions, one kernel-bank SRAM and
four history SRAMs, in ASAP7 at 1.125 GHz. The RTL is that of commit
ec3b2df, unchanged since RTL freeze. The layouts are the partition's of
commit aa3ddab and the top's of commit ddadad5.

Contents
--------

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
------

Every check of the sign-off command passes at both levels except one. The
locked die_area_um2 goal names its formula after a figure that the command
already measures, and the command stops on it, so both levels end SIGNOFF
OPEN with a row starting 'tool:' in the pending list, and ``signoff run
--release`` can't pass. The project's die-area check stands in: 3,263.0 um2
of 3,264 for the partition and 36,391.7 um2 of 36,392 for the top. Release
1.0 is therefore handed off unsigned, with that row as its only open item.

The release run is commit e31c336. ``make signoff`` from a clean clone beside
a copy of the locked limits rebuilt both levels to the same layouts byte for
byte and ended SIGNOFF OPEN at both levels on that row alone, and the
project's own checks passed. ``make handoff`` and ``make handoff-check``
then passed in the same clone. The figures are in the record Closure under
the outline goals and in the README's table of targets.

Known weaknesses
----------------

You will find each weakness with its figure in Springhare-PEQ integration,
section Known weaknesses. The main ones are the SRAMs' typical-only views,
which make every SRAM path an estimate, the flat shift timing's two
exceptions for the lane ports, and four surviving mutants, each judged to
change no defined behaviour.
