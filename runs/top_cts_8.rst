Top clock tree 8: a register slice on each engine's output (not kept)
=====================================================================

A trial on commit 42721e2's flow with one RTL change: a
``dbf_port_slice`` of 163 bits on each engine's ``win_out`` (the engine
drives the slice, the slice drives the dispatch), so that ``win_out_ready``
would leave the top from a flop at the engine's pin. The top's bench,
coverage and mutant groups passed on it (``signoff run --only
design,bench,coverage,mutants``: ``window_cycles`` 592, ``filter_cycles``
1370).

``make cts-weta_dbf NUM_CORES=4`` in a separate work tree: the tree stage
ended at setup -453.2 ps by the flow's own estimate, with 3,464 hold buffers
and 1,483 buffers moved into the channel between the engine columns, against
-104.57 ps of run top_route_7 without the slices. The paths were not read
before the work tree and its logs were lost with the machine's build cache.

The change is not kept: 652 more flops whose outputs feed the dispatch,
placed by the global placer between the engines' pins and the dispatch, made
the worst slack four times worse by the flow's estimate. The engine's budget
for ``win_out_ready`` (the open setup item of run engine_eco_3) stays as it
is.
