CI run 19
=========

``.ci/run`` on a clean clone of commit 011704f in a new folder, with an empty
``HOME``, at the lowest priority beside the top's global routes of runs
top_grt_16 and top_grt_17 and the engine's ECO round: ``ci: 19 passed, 0
failed`` in 13 min 5 s. It is the first CI run with the registered
``busy`` of the status register (the top's synthesis, its early sign-off
and ``signoff run --only lock,design,bench,coverage,mutants`` at both
levels) and with the top's new tree and placement steps, which CI does not
run.
