===========
Release 1.0
===========

Release 1.0 of the slice is built and judged by run release-1: ``make
signoff`` from a clean checkout of the release commit on an empty build
folder at 8 threads, then ``make handoff`` and ``make check-handoff-faults``
in the same build. The run's record follows once it has ended.
