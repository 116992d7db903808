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

The second round's settings changed (``Makefile``, ``dbf_engine_ECO2``),
which changes the ECO stage's hash. Its first round had ended with the
settings that stand, and its output was kept: the second round was run by
the recipe's own command, and the stage's stamp was then set to the new
hash, as a rebuild from the committed files would leave it.

Run engine_rebuild_1 went from synthesis to GDS in 3 h 6 min; here the
detailed route alone took 2 h 28 min at the same thread count, with the
top's global route and CI running beside it. The ECO round routes every
signal net again from the guides, so its route takes about as long.

Not done at landing
-------------------

The second ECO round's route, the final stage, the engine's views and
``signoff run signoff/dbf_engine.toml --record`` were not reached. The
engine's last sign-off, ``runs/engine_eco_6.rst`` (SIGNOFF PASS), is of the
RTL before the change, and ``runs/signoff.csv`` still holds its figures.
