Runs
====

Each row is a run that decided something, and its record gives the paths,
the diagnosis and the figures. Slack is at the slow corner in ps, and area is
the standard cells' area in um2. "work" marks a run on the working tree
before its files were committed. An empty field was not measured at that
stage.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

Records: first_synthesis, placement, routed_signoff, signed_off, closure, release, eco, recovery, meco, compact_top, grade_1250, run_end.
