CI run 14
=========

``.ci/run`` on a clean clone of commit 15abd2f (the ECO stage's violation
check, the engine's ECO setting that routes every signal net again, the
top's global-route setting), with an empty ``HOME``, at the lowest priority
beside the engine's ECO round and the top's global route: ``ci: 19 passed,
0 failed`` in 25 min 13 s (06:47 to 07:12 by the clock of the machine).
