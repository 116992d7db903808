CI run 18
=========

``.ci/run`` on a clean clone of commit 3a9cdeb in a new folder, with an empty
``HOME``, beside the engine's sign-off run and the top's global route:
``ci: 19 passed, 0 failed`` in 21 min 16 s. It is the first CI run with the
window output credit stage (the top's synthesis, its early sign-off and
``signoff run --only lock,design,bench,coverage,mutants`` at both levels).
