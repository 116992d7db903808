CI run 15
=========

``.ci/run`` on a clean clone of commit d2a34e9 (since CI run 14: the top's
global-route script ``flow/lib/grt_weta_dbf.tcl`` with its ``Makefile``
steps, and records), with an empty ``HOME``, at the lowest priority beside
the top's detailed route at twelve threads: ``ci: 19 passed, 0 failed`` in
42 min 9 s (09:56 to 10:38 by the clock of the machine). The longest steps:
``signoff_top`` 1,989 s, ``engine_place`` 1,896 s and ``signoff_engine``
1,374 s, each in its own lane.
