CI run 11
=========

``.ci/run`` on a clean clone of commit bbbfd22 (the engine's scan-out gate at
the stitching, its slew margin, the new pin order and pin spacing), with an
empty ``HOME``, at the lowest priority beside the engine's detailed route and
the top's clock-tree stage: ``ci: 19 passed, 0 failed`` in 31 min 12 s
(22:59:22 to 23:30:34 by the clock of the machine). The longest steps:
``signoff_top`` 1,177 s and ``engine_place`` 1,076 s. Later commits of the
same session change the ECO script (not run in CI), records and documents.
