GDS by content, and the release runs on it
==========================================

Cause
-----

The GDS rules of both revisions went by file dates, with the GDS script
among their inputs, and the merge stamped every cell with the time of
writing. A new checkout beside an existing build therefore wrote every GDS
again, and the new files differed from those that the sign-off runs had
judged, although no layout had changed. Revision B's final views and the
two layout pictures went by dates in the same way.

Change
------

Commit ``6fababa`` gives each of these steps a content sum like the other
stages: the GDS takes the final DEF, the GDS script and the partition's GDS;
revision B's views take the final database, parasitics, constraints and view
script; each picture takes its database and the picture script. The merge
writes no time stamps, so the same inputs give the same file.

On the build of commit ``97b8fac`` (record of revision B's slew repair),
``make LEVEL=wse_part gds``, ``make LEVEL=wse_top gds`` and ``make
revb-all`` wrote the four GDS files again and nothing else. Each has the
size of the file before and the same records apart from the date fields
of its library and cells:

================= ============= ================ ==============
GDS               bytes         records          bytes changed
================= ============= ================ ==============
``wse_part``      118,677,372   13,418,346       2,618
``wse_part_revb`` 118,679,206   13,418,560       2,618
``wse_top``       277,701,674   31,411,316       3,024
``wse_top_revb``  277,852,278   31,428,411       3,024
================= ============= ================ ==============

The partition's GDS, written a second time after its sum was removed, had
the same SHA-256 as the first. A second ``make`` of each ran nothing.
Revision B's views sum is the one that the hand-off's rule had already
written into the same folder, so the views were not written again. The
placement picture of the partition and both levels' routed pictures were
drawn again by the new rules, and the committed pictures came out byte for
byte the same.

Own checks and hand-off on the new GDS
--------------------------------------

- ``xor-revb``, both levels: PASS, 0 differences on 16 layers below M1.
- ``xor-revb-fails``, top: the spare moved by one site gives 52
  differences and fails, as it must.
- ``make handoff`` and ``make handoff REVISION=b`` wrote both hand-offs
  again with the new GDS, and ``make handoff-check`` read each back: PASS,
  14 sessions, for both revisions (revision B's read-back was stopped once
  while the two tops' runs filled the memory, and run again after their
  simulations). ``make handoff-check-fails REVISION=b`` fails the damaged
  views, as it must. The flat timing and its comparison with the views
  read no GDS and were not run again.

The other own checks read no GDS and were not run again; their figures
stand from the record of revision B's slew repair.

Release runs
------------

All four configurations were judged at the release bars by ``make
signoff-level-NAME SIGNOFF_CORES=7``, in a clone of commit ``6fababa``
beside the same build, each partition's run followed by its top's in the
same stream, the two streams side by side:

- ``wse_part``, 21:21 to 22:28 (4,021 s): SIGNOFF PASS (29 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults). Setup +27.5 ps,
  hold +7.2 ps, 93.1 mW, record 19 of 19, mutant survivors 14, 17 and 26
  of ``all`` and 96 and 101 of ``control`` as before.
- ``wse_part_revb``, 21:21 to 22:30 (4,152 s): SIGNOFF PASS (30 passed;
  not applicable: antenna, rebuilt, levels, faults). Same timing and
  power, frozen 13 of 13, record 19 of 19, survivors 14, 17, 26 and 96 as
  before.
- ``wse_top``, 22:28 to 01:35 (11,220 s): SIGNOFF PASS (30 passed; not
  applicable: frozen, antenna, rebuilt, faults), with ``levels`` taking the
  partition's run above::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  crossings    8 of 8 items passed, 379 s
      PASS  bench        16 of 16 items passed, 2176 s
      PASS  slack        42 of 42 items passed, 2348 s
      PASS  lvs          7 of 7 items passed, 3759 s
      PASS  mutants      2 of 2 items passed, 6648 s
      PASS  drc          3 of 3 items passed, 11220 s
      PASS  levels       1 of 1 items passed, 0 s
      PASS  record       34 of 34 items passed, 0 s
      SIGNOFF PASS wse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  Setup +94.4 ps at SS, hold +6.3 ps at FF, 431.5 mW, 68,917 synthesized
  cells, rate 7,708 points a kcycle, mutant survivors 14, 17 and 26 of
  ``all`` and 97 and 100 of ``control``, all as in the runs before.
- ``wse_top_revb``, 22:30 to 01:47 (11,797 s): SIGNOFF PASS (31 passed;
  not applicable: antenna, rebuilt, faults), with ``levels`` taking
  revision B's partition run above::

      PASS  lock         1 of 1 items passed, 0 s
      PASS  crossings    9 of 9 items passed, 477 s
      PASS  slack        42 of 42 items passed, 1524 s
      PASS  frozen       11 of 11 items passed, 1623 s
      PASS  equiv        6 of 6 items passed, 2720 s
      PASS  bench        16 of 16 items passed, 3517 s
      PASS  lvs          7 of 7 items passed, 4100 s
      PASS  mutants      2 of 2 items passed, 7167 s
      PASS  drc          3 of 3 items passed, 11763 s
      PASS  levels       1 of 1 items passed, 0 s
      PASS  record       35 of 35 items passed, 0 s
      SIGNOFF PASS wse_top_revb: 31 passed; not applicable: antenna, rebuilt, faults

  Setup +90.5 ps at SS, hold +6.3 ps at FF, 431.6 mW, 69,294 synthesized
  cells, rate 7,721 points a kcycle, mutant survivors 14, 17 and 26 of
  ``all`` and 100 of ``control``, all as in the runs before.

So every configuration passed its whole sign-off at the release bars again,
on GDS files that a later build from the same inputs writes byte for byte
the same. The tops took longer than in the runs before (11,220 s and 11,797
s against 11,370 s and 9,830 s) beside the hand-off read-back and a run of
continuous integration. As before, these were runs started by
configuration, two streams side by side, not one ``make signoff``.

Continuous integration
----------------------

``.ci/run`` in a clean clone of ``6fababa`` with an empty ``HOME`` passed
in 2,062 s, beside the tops' DRC.
