CI run 16 (failed; not a fault of the commit)
=============================================

``.ci/run`` on a clean clone of commit d24cfaf, with an empty ``HOME``:
``ci: 18 passed, 5 failed`` in 19 min 40 s. The one step that failed is
``signoff_engine``, in 1 s::

  SIGNOFF ERROR: build/signoff/dbf_engine holds files that signoff did not write; give another --out

The folder held ``bench.traceback``, ``coverage.traceback``,
``design.traceback``, ``mutants.traceback`` and a ``report.json``, all
written at 12:16:24, six seconds after the clone: they came from an earlier
CI run in the same folder on the commit before, stopped by hand a moment
before the folder was removed and cloned again, whose sign-off process wrote
its tracebacks as it died. The other four failures are the lane summaries of
that step. CI run 17 ran in a new folder.
