Flat timing 1: both levels after their trees
============================================

``scripts/flat_timing.sh`` timed the top after its tree (run top_cts_1) with
the engine's netlist after its global route (run engine_cts_3) in all four
places, each copy with the engine's placement parasitics by
``read_spef -path``, since neither level was routed. Each corner and mode ran
in a session of its own (437 s for the four).

.. list-table::
   :header-rows: 1

   * - Corner
     - Mode
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Hold TNS (ns)
     - Failing endpoints (setup, hold)
   * - slow
     - func
     - -632.5
     - -801.2
     - -88.9
     - -19.0
     - 5,463, 666
   * - slow
     - shift
     - -269.5
     - -2.0
     - +26.4
     - 0
     - 13, 0
   * - fast
     - func
     - -207.1
     - -2.4
     - -92.5
     - -84.1
     - 36, 2,095
   * - fast
     - shift
     - +90.9
     - 0
     - -14.3
     - -0.02
     - 0, 3

The worst setup paths cross into the engines (``u_engine0`` inputs -632.5 ps
at the slow corner in ``func``), where the top's launching registers are
clocked late by the top's tree and the engines' registers earlier. The hold
misses at the fast corner lie mostly on paths out of the engines (-92.5 ps
out of ``u_engine2``) and inside them at their SRAM inputs. In ``shift``,
OpenSTA takes no rising edge through a clock gate whose test enable is held
at 1, so 39,024 register clock pins, every engine register among them, are
not timed there and the engines' boundaries show no path; sign-off times
them in its own ``shift`` run.

These figures come from placement parasitics on a pass whose trees miss
their budget by hundreds of ps (``runs/clock_1.rst``), and they locate the
closure work rather than measure it.
