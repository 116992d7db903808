Top synthesis flat
==================

The top's synthesis with every module kept (``SYNTH_HIERARCHICAL = 1``,
``SYNTH_MINIMUM_KEEP_SIZE = 0``) counted 49,029 cells, buffers and ties
aside, against the size check's 48,000 (run top_grt_24). Module ports kept
the constants and unread bits that cross them: the engines' edge and window
slices, the dispatch's queues and the register block each kept logic whose
value is fixed or never read at the level above.

Runs
----

On commit bdf9281 with the engine views of run engine_rebuild_2's global
route, the top's synthesis was run three ways in build folders of their own
(``make -f $FLOW_HOME/Makefile do-yosys-canonicalize do-yosys do-1_synth``
with the top's ``config.mk``):

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells (``synth_stat.txt``)
     - Flops
   * - every module kept (run top_grt_24)
     - 53,150
     - 10,251
   * - flat, ``SYNTH_HIER_SEPARATOR = /``
     - 50,328
     - 10,232
   * - flat, ``dbf_reset_stage`` kept by ``(* keep_hierarchy *)``
     - 50,233 (four kept modules of 2 cells each)
     - 10,235

The flat netlist's flop names equal the kept one's, the '/' separator
giving the same paths as before (``u_regs/u_bridge/...``,
``u_dispatch/g_out[0].u_queue/...``), with these differences (flop names of
both ``1_synth.odb`` compared):

- 16 flops of the kept netlist are gone in the flat one, as bits that are
  never read or are constant at the level above: four ``access_wdata``
  bits, four ``edge_entry`` bits, two ``beat_pair`` bits, the
  ``chroma_wide_q`` flops of both boundary-strength units, two ``q_pred_q``
  bits, one ``held_rdata`` bit and one ``reg_rdata`` bit.
- The bridge's acknowledge toggle and ``request_seen``, which hold the same
  value, are merged in both; the kept netlist names the flop
  ``request_seen``, the flat one ``ack_toggle``. The crossing entry in
  ``signoff/weta_dbf.toml`` names ``request_seen``. Whether sign-off's
  crossings check finds it under the new name was not run: that check
  reads the routed database, which this synthesis has not reached.
- Engines 0, 1 and 3's reset stages were merged into engine 2's in the
  first flat run. The top's RTL holds them apart on purpose (one flop for
  each engine, ``rtl/weta_dbf.sv``). The attribute on ``dbf_reset_stage``
  keeps the four in the second.

Sign-off's count
----------------

``make synth-weta_dbf`` at commit 3c77dae, then ``signoff run
signoff/weta_dbf.toml --only size``: ``cells: 46155 cells (at most 48000),
buffers and ties aside; 32000 planned``, ``synth_cells=50219``,
``registers=10235``. The item under the pending row
``weta_dbf:size:cells`` passed, so sign-off asked for the row to be
removed. It is removed.

Placement by instance path
--------------------------

The top's placement script gathers the dispatch's send stages and window
queues beside the engines' pins by instance path
(``flow/weta_dbf/port_place.tcl``). Flat, only the flops keep that path in
their names; the other cells are named ``_NNNNN_``. In the first run on the
flat netlist (run top_grt_25, stopped after the tree) the script gathered
167 cells of ``u_dispatch/g_out[0].u_send/`` where run top_grt_24 gathered
1,085, and 496 of the first queue against 2,074. After the tree the
repair began at -772.3 ps on ``u_dispatch/g_out[1].u_send/arrive_data``
(1,605 endpoints) against -363.2 ps in run top_grt_24, and ended at
-225.7 ps against -0.3 ps.

So the modules that the script gathers keep their hierarchy by attribute.
Counts of three netlists (``synth_stat.txt``, buffers and ties aside, this
record's own count):

.. list-table::
   :header-rows: 1

   * - Kept by attribute besides ``dbf_reset_stage``
     - Cells
   * - none
     - 46,151
   * - ``dbf_port_slice`` (not gathered by default)
     - 46,974
   * - ``dbf_win_send``, ``dbf_win_queue``
     - 47,194
   * - all three
     - 48,113

The second-to-last is the one in use (commit b21a08c). ``signoff run
signoff/weta_dbf.toml --only size`` on it: ``cells: 47194 cells (at most
48000), buffers and ties aside; 32000 planned``, ``synth_cells=51479``.
