RTL changes for the subblock transform and the register bridge
==============================================================

Two faults of the edge unit with wrong output for legal input, and one
change of the register bridge for the top's timing. All three are in the
top; the engine's RTL is unchanged.

Causes
------

A subblock edge takes its luma class from the transform block edges 4 and 8
samples away on each side. ``luma_class_of`` in ``dbf_edge`` counted the near
side from ``tu_left`` or ``tu_top`` and took the far side from the size of
the Q block. The metadata rounds that size down for the 12, 24 and 48 blocks
of a subblock transform, so the far edge fell at 8, 16 or 32. A subblock edge
8 samples before the end of a 24 block took the strong filter, and the edge
24 samples into a 48 block the normal one.

``dbf_bs`` set bS 1 for differing motion at every luma edge. ITU-T H.266
clause 8.8.3.5 does so only at a prediction edge (a CU edge or a subblock
edge). The split of a subblock transform 4 or 12 samples into a CU is a
transform edge only, and takes bS 1 only for coefficients.

The top's worst endpoints on the global route's parasitics included the
bridge's read word behind the read select (``held_rdata[7]``, -572.0 ps
after the design repair in run top_grt_24), whose address came from the
``reg_clk`` half under the one-period bound of the crossing.

Changes
-------

==========  ===================================================================
Commit      Change
==========  ===================================================================
95aa834     Cases ``h266_sbt_lengths`` (seven 64x64 pictures: 32x64 and 64x32
            CUs split at 24 and 8, 16x16 CUs split at 12 across and down, 64x64
            CUs split 16, 48 across and down) and ``h266_sbt_motion`` (16x16 and
            8x8 CUs split 4 or 12 samples in, vectors 12 apart between 4x4
            units) in ``+test=review``, each with the samples that H.266 fixes;
            the model's bS compares motion only at prediction edges, and
            ``doc/function.rst`` says so.
6b9d230     ``luma_class_of`` marks the wider block when the offset passes the
            rounded size, and at 24 samples into a block of size 32 reads the
            transform edge 8 samples on. ``dbf_meta_in`` queues the ``tu_left``
            bits of unit columns 8 and 12 and the ``tu_top`` bits of unit rows
            8 and 12 of each bank in the order that the edge unit reads columns
            and rows 6 and 10, and hands them with the unit word. ``dbf_bs``
            takes a prediction-edge input.
ebe7e34     The bridge takes the held write enable and address into ``clk``
            flops a cycle before the access, so the register decode and the
            read select run from ``clk`` flops. The acknowledge toggle follows
            the access, and the crossing entries of ``signoff/weta_dbf.toml``
            name ``ack_toggle`` and the held words.
==========  ===================================================================

Results
-------

``+test=review`` built with Verilator as ``scripts/dense_rates.sh`` builds
the bench, on the cases of 95aa834:

.. list-table::
   :header-rows: 1

   * - RTL
     - Mismatching beats
   * - cea8c69 (before)
     - 562 (``h266_sbt_lengths`` 392, ``h266_sbt_motion`` 170)
   * - 6b9d230 with the far-edge bits tied to 1
     - 96 (``h266_sbt_lengths``)
   * - ebe7e34
     - 0

::

  SUMMARY review: 7912 beats checked, 40 windows, 0 mismatching beats, 52106 cycles, 1252 register accesses (5 to 7 reg_clk cycles)
  BENCH PASS

``tests/unit/run_front.sh`` on ebe7e34: 94 passed, 0 failed (the edge unit
bench against the model on every case, the same in Icarus, the bridge bench
at seven clock pairs, the register bench). At 943 and 4000 ps the bridge
bench reads 6 to 7 ``reg_clk`` cycles an access, as before.

``signoff run signoff/weta_dbf.toml --only
lock,design,bench,coverage,mutants -j 3`` on the RTL of ebe7e34 with the
first five pictures of ``h266_sbt_lengths``: lock, design, bench (16 of 16)
and coverage pass, ``bench_window_cycles`` 527 and
``bench_filter_cycles`` 1104 as before. Mutants pass: all 29 of 30 caught
(2 equivalent, 1 set aside), control 15 of 20 caught (1 equivalent). The
survivors are those of ``runs/mutants_2.rst`` (6; 93, 98, 101, 106, 108),
none in the changed logic.

``signoff run --only size`` on the flow's synthesis (``make
synth-weta_dbf``):

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells, sign-off's count (limit 48,000)
     - Registers
   * - b21a08c (run top_synth_flat)
     - 47,194
     - 10,235
   * - far-edge bits in flops with a decoded enable each
     - 48,018 (FAIL)
     -
   * - ebe7e34 (far-edge bits in shift queues)
     - 47,817
     - 10,388

Not checked
-----------

The crossings check of sign-off reads the routed database, so the new
crossing names are not yet checked against a netlist.
