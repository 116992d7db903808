CI run 24
=========

``.ci/run`` on a clean clone of commit c98de4c, with an empty HOME, beside
the top's run top_grt_27 (four threads, in its repair on the global route):
``ci: 20 passed, 0 failed``, ``real 20m0.315s``. It is the first CI run on
the RTL of ``runs/rtl_sbt_fixes.rst`` with the seven-picture case
``h266_sbt_lengths`` and ``h266_sbt_motion``. The longest steps were the
top's sign-off group (``lock,design,bench,coverage,mutants``, 849 s), the
engine's placement (683 s) and the engine's sign-off group (474 s). The
commits after it change only run records and the README.
