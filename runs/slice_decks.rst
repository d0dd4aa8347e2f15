=====================================
The slice's deck checks: the third try
=====================================

The sign-off command's drc and lvs checks had not ended at the slice in
three earlier runs (slice-signoff-2, slice-decks-0 and slice-decks-1,
*Sign-off of gldpc_slice*). This record finds the step that grew, its
cause in the project's GDS, and the runs after the fix. Memory was sampled
once a minute by ``scripts/memsample.py``, which runs a command and writes
each process of its tree with its resident set, the newest file of the
run's folder and the tree's total.

Where the memory went
=====================

slice-drc-2 is ``signoff run signoff/gldpc_slice.toml --only drc -j 1`` on
the slice GDS of slice-nodecks-2, the last one that the router wrote. Other
jobs ran beside it (simulations and KLayout runs of at most 4 threads), so
the machine was not otherwise idle. Every sample held one process, the
sign-off command's own, with no deck started:

::

   min  resident   newest file of the run
   1.0    382 MB   decks/database.tsv
   5.0    515 MB   routing/shapes.tsv (written at 4.4 min)
  13.0    771 MB   routing/shapes.tsv
  17.0  11807 MB   routing/shapes.tsv
  22.0  32317 MB   routing/shapes.tsv
  30.0  33413 MB   routing/shapes.tsv

It was stopped by hand at 30.7 minutes and 34.4 GB. The growth is inside
the command's own process, after the trace of the database's shapes and
before it writes the GDS that its decks read (``drc/checked.gds``), which
it never wrote. On the partition the same step takes about seven minutes
(core-signoff-3).

The GDS that the router wrote held every standard cell's shapes twice:
sg13g2_inv_1 had 88 shapes against the kit's 44, sg13g2_fill_8 60 against
30, sg13g2_sdfrbpq_1 494 against 247, in both levels' GDS. The duplicates lie
exactly on top of each other, so the partition's drc and lvs passed on them,
but the slice's GDS carries the partition's 234,000 cells with them.

Two diagnostic runs on copies of the slice's configuration that name other
GDS files (not committed) located the cause:

- With the partition's cell left empty in the slice's GDS, the step wrote
  ``drc/checked.gds`` (24 MB) 24 seconds after the shape trace, and lvs
  ended in 51 seconds with every item passed but ``gds/macros`` (the
  partition's cell differs from its own GDS file, as it must).
- With both levels streamed and merged by KLayout
  (``flow/stream_gds.py``, each cell once), drc wrote its input within
  three minutes and ran its decks in 7.3 GB at most (slice-drc-merged), and
  lvs ended in 89 seconds with every item passed but ``inside/gldpc_core``,
  since no partition run had yet judged that partition GDS
  (slice-lvs-merged).

The flow now streams both levels with ``flow/stream_gds.py``, and the
router writes no GDS.

Runs on the final layout
========================

closure-1 is ``make signoff`` from a clean checkout on an empty build folder
at commit c7e4e49, 19 minutes in all at 8 threads. The partition's whole
run ended ``SIGNOFF PASS gldpc_core: 30 passed``. The slice's whole run
ended for the first time, in about 8 minutes, with both deck checks passed:

::

  PASS  lvs          10 of 10 items passed, 162 s
  PASS  drc          3 of 3 items passed, 268 s
  SIGNOFF FAIL gldpc_slice (not signed off): 29 passed; failed: electrical; open: ir

The one failure was new: the partition's output dec_data[62] loaded its pin
with 313.2 fF (at most 300), because its clamp was placed 1.46 mm away
(*Floorplan*, Placement). The clamps now stand below their pins, and the
second clean run, closure-2, is recorded in *Sign-off of gldpc_slice*.

The diagnostic runs at one thread shared the machine with other jobs, and
their deck ran the extra rules (``sg13g2_maximal.drc``) in one piece on one
core, which had not ended after 40 minutes when it was stopped. In the whole
run at 8 threads the command split the extra rules into six parts run side by
side. Its drc report ran 862 rules with no marker and notes three things: the
partition is a black box, not checked inside, since its own run passed on
that GDS; ``extra_rules = false`` holds only over 10,000 cells and the strip
has 5,311, so the extra rules were run; density was not checked.
