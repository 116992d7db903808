Engine rebuild 1: the committed flow from an empty build folder
===============================================================

The build folder was empty at the start of this run's session. ``make
views-grt-dbf_engine`` and then ``make final-dbf_engine`` (eight threads,
beside the top's runs top_cts_14 to top_grt_17) built the engine from
synthesis to GDS in 3 h 6 min; then ``make views-dbf_engine`` and
``signoff run signoff/dbf_engine.toml -j 6`` (22 min).

The rebuild gave the figures of run engine_eco_6 again:

- ECO round 1: ``setup -6.35 ps, hold 1.65 ps`` and no violation left by
  its detailed route; round 2: ``141 cells swapped ... no net routed
  again``, ``all 69946 wired signal nets keep their wires``, ``setup 1.74
  ps, hold 1.65 ps``.
- Sign-off: ``SIGNOFF PASS dbf_engine: 28 passed``, the ``record`` group
  among them (16 of 16 items: the figures equal those of
  ``runs/signoff.csv``); setup slack 1.738 ps, hold slack 1.651 ps, power
  34.805 mW.

So the engine's result stands on the committed files alone, and the
stamps, which hash content, start the flow again where a checkout is laid
anew. The top's sign-off ``levels`` check reads this run's report in
``build/signoff/dbf_engine``.
