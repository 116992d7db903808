Engine rebuild 2: the engine laid out on the RTL after the H.266 changes
=======================================================================

The build folder was empty. ``make final-dbf_engine NUM_CORES=8`` started
at commit 1bfe843 (the engine's RTL of ``runs/rtl_h266_fixes.rst``; later
commits change no file that the engine's stages read), beside the top's run
top_grt_24 at six threads and CI at low priority.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 8 min
     - 66,396 cells, 12,017.5 um2 (65,489 cells before the change)
   * - Floorplan to detailed placement
     - 15 min
     -
   * - Clock tree and its repair
     - 11 min
     - setup -14.42 ps, hold +10.00 ps (flow estimate)
   * - Global route and its repair
     - 18 min
     - ``Clock clk slack -19.895``, no overflow
   * - Detailed route
     - 2 h 28 min
     - violations by iteration 26,044, 3,866, 3,037, 146, 28, 11, 3, 1, 0
   * - ECO round 1, repair
     - a few minutes
     - ``routed: setup -16.12 ps, hold 2.55 ps, setup TNS -77.4 ps``, then
       2,735 cells resized (2,499 of them threshold swaps), 269 pin swaps,
       -16.1 to +15.0 ps on the estimate
   * - ECO round 1, route
     - about 2 h 15 min, in a later run from the routed database
       (the stamps kept the stages before it)
     - ``71148 nets to route again`` (``ECO_REROUTE=all``), violations by
       iteration 26,585, 4,146, ... 25, 0; then ``round 1, eco: setup -4.76
       ps, hold 5.65 ps, setup TNS -4.8 ps``, 0 slew and capacitance
       violations
   * - ECO round 2 as set before (threshold swaps, no route)
     - a few minutes
     - ``round 2, routed: setup -4.76 ps``; 64 iterations of swaps left
       ``u_c_high.u_macro/addr_in[5]`` at -4.756 ps, then the repair's last
       pass sized three buffers up and swapped pins on 25 cells; the round
       stopped with ``FLW-0995`` (``place14877 changed from BUFx4f to
       BUFx6f``), since a round that routes nothing takes same-footprint
       swaps only
   * - ECO round 2 with sizing and the changed nets routed (commit 71018bd)
     - over 1 h 20 min, not ended
     - 16 cells resized (8 up, 8 threshold), 57 pin swaps, -4.76 to +20.2 ps
       on the estimate; ``147 nets to route again``. The detailed route met
       ``DRT-1231`` (a pin without access point: a scan enable pin beside a
       changed cell) twice, and the script routed the nets of those cells
       too (``FLW-0993``, retries 1 and 2, about 20 minutes each). The
       second retry's route went 2,192 and 1,681 violations after
       iterations 0 and 1, and stopped on ``DRT-1231`` again in iteration
       2 (an SI pin in the filter's tail); the third and last retry was
       routing at landing. After it the script routes every signal net
       again

   * - ECO round 2 with sizing and every signal net routed (commit
       2635f2d), from the first round's database
     - 2 h 27 min at eight threads, with the top's run at four beside it
     - the same repair as the row above (16 cells resized, 57 pin swaps,
       -4.76 to +20.2 ps on the estimate); ``71148 nets to route again``,
       violations by iteration 18,852, 3,909, 2,967, 195, 56, 10, 8, 8, 0;
       ``round 2, eco: setup 4.17 ps, hold 5.03 ps, setup TNS 0.0 ps``,
       ``eco: 3 slew, 0 capacitance violations``
   * - Final stage (``make final-dbf_engine``)
     - about 6 min
     - ``6_final.odb``, ``6_final.gds``
   * - Sign-off (``signoff run signoff/dbf_engine.toml -j 8 --record``)
     - 26 min
     - ``SIGNOFF FAIL dbf_engine (not signed off): 26 passed; failed:
       electrical``: ``slew/func/FF: 3 pins over; worst _088480_/A2 0.321
       ns (at most 0.32)``, on one net of 100 loads behind a BUFx10
       (``place13037``)
   * - ECO round 3 (commit 7a9a0e8: the driver of each net past the slew
       limit to SLVT, no route), on a copy of the build folder at four
       threads, then the final stage again
     - 8 min and 6 min
     - ``1 drivers of nets past the slew limit swapped to SLVT``, ``all
       71148 wired signal nets keep their wires``; ``round 3, eco: setup
       4.17 ps, hold 5.03 ps``, ``eco: 0 slew, 0 capacitance violations``
   * - Sign-off again
     - 28 min
     - ``SIGNOFF PASS dbf_engine: 27 passed``

The round that routed only the changed nets was stopped before it ended.
Routing every signal net costs one pass of the router over the
whole engine, which a single DRT-1231 retry of the other mode costs as well,
so the second round now routes every signal net (``dbf_engine_ECO2`` in the
``Makefile``). Its first round had ended with the settings that stand, and
its output was kept: the second round was run by the recipe's own command,
and the stage's stamp was then set to the new hash, as a rebuild from the
committed files would leave it.

Run engine_rebuild_1 went from synthesis to GDS in 3 h 6 min; here the
detailed route alone took 2 h 28 min at the same thread count, with the
top's global route and CI running beside it. Each ECO round routes every
signal net again from the guides, so each takes about as long.

Sign-off
--------

``signoff run signoff/dbf_engine.toml -j 8 --record`` on the database of
the third round, which recorded its figures in ``runs/signoff.csv``::

  SIGNOFF PASS dbf_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  figures: bench_window_cycles=527 bench_filter_cycles=1104 synth_cells=66392 die_area_um2=21098
    core_area_um2=20569 cell_area_um2=9997 wire_length_um=4.8545e+05 power_mw=32.846 period_ns=0.943
    setup_slack_ns=0.004174 hold_slack_ns=0.005033 timed_endpoints=39990 exceptions=1 excepted_endpoints=0

.. list-table::
   :header-rows: 1

   * - Figure
     - engine_eco_6 (RTL before the change)
     - engine_rebuild_2
   * - Setup, SS / TT / FF
     - +1.7 / +109.3 / +154.1 ps
     - +4.2 / +110.2 / +154.1 ps
   * - Hold, FF / TT / SS
     - +1.7 / +12.5 / +25.5 ps
     - +5.0 / +12.6 / +23.3 ps
   * - Worst slew at FF (limit 320 ps)
     -
     - 318.3 ps (``_088480_/A2``)
   * - Cells, sign-off's count at synthesis
     - 65,489
     - 61,557 buffers and ties aside, 66,392 in all
   * - Power
     - 34.81 mW
     - 32.85 mW
   * - IR drop at 1.0 times, VDD / VSS (limit 0.8%)
     - 0.370% / 0.416%
     - 0.443% / 0.325%
   * - Mutants, all / control
     - 93.3%, 70%
     - 93.3% (28 of 30), 70% (14 of 20)

The worst setup path runs inside the filter (``u_filter.g_line[0].u_line.chroma_2``
to ``u_filter.g_line[1].u_line.q_out[49]``), the worst hold at FF inside the
unload stage. The port registers' skew is 27.5 ps at SS. The views for the
top were written from this layout with ``make views-dbf_engine`` (4 min 15 s).

The worst slew at FF stands 1.7 ps inside its limit after the swap. The
control draw of the mutation check leaves six survivors (94, 98, 100, 101,
106, 109), the same mutants at the same lines as in ``runs/mutants_2.rst``,
which reads each of them: 94 and 109 only slow the engine and are caught by
the engine unit bench's cycle ceilings, the other four change no output or
cycle count. They were not read again here.
