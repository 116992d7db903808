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
``u_dispatch/g_out[0].u_queue/...``). The first flat run lost 19 flops. Of
these, 16 were bits that are never read or are constant: four
``access_wdata`` bits, four ``edge_entry`` bits, two ``beat_pair`` bits, the
``chroma_wide_q`` flops of both boundary-strength units and two
``q_pred_q`` bits. The other three were engines 0, 1 and 3's reset stages,
merged into engine 2's, which the top's RTL holds apart on purpose (one flop
for each engine, ``rtl/weta_dbf.sv``). The attribute on ``dbf_reset_stage``
keeps the four.

Sign-off's count
----------------

``make synth-weta_dbf`` at commit 3c77dae, then ``signoff run
signoff/weta_dbf.toml --only size``: ``cells: 46155 cells (at most 48000),
buffers and ties aside; 32000 planned``, ``synth_cells=50219``,
``registers=10235``. The item under the pending row
``weta_dbf:size:cells`` passed, so sign-off asked for the row to be
removed. It is removed.
