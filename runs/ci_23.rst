CI run 23
=========

``.ci/run`` on a clean clone of commit 71018bd, with an empty HOME, at low
priority beside the engine's second ECO round (eight threads) and the top's
global route (five threads, paused for part of the run): ``ci: 20 passed, 0
failed``, ``real 29m39.320s``. The top's synthesis in it is the flat one of
``runs/top_synth_flat.rst``; its early sign-off (``top_early``) passed.
