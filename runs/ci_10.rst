CI run 10
=========

``.ci/run`` on a clean clone of commit 25833d2, with an empty ``HOME``, at
the lowest priority beside the engine's detailed route and the top's global
route: ``ci: 19 passed, 0 failed`` in 29 min 52 s.
