CI run 12
=========

``.ci/run`` on a clean clone of commit bb37fd3 (the engine's ECO round routes
the swapped cells' nets again, with a 40 ps setup margin), with an empty
``HOME``, at the lowest priority beside the engine's detailed route and the
top's global route: ``ci: 19 passed, 0 failed`` in 36 min 8 s (01:00:22 to
01:36:30 by the clock of the machine). The longest steps: ``signoff_top``
1,481 s, ``engine_place`` 1,470 s and ``signoff_engine`` 894 s. Later
commits of the same session change records and documents only.
