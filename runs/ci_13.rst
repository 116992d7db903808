CI run 13
=========

``.ci/run`` on a clean clone of commit aa24c39 (records, the README and the
engine's pending row since CI run 12), with an empty ``HOME``, at the lowest
priority beside the engine's ECO round: ``ci: 19 passed, 0 failed`` in
19 min 50 s (05:21:59 to 05:41:49 by the clock of the machine). The longest
steps: ``signoff_top`` 929 s, ``engine_place`` 725 s and ``signoff_engine``
476 s.
