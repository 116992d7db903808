Placement and floorplan checks on bad inputs
============================================

``make ci-place`` ends at global placement and runs two checks on it.
``scripts/check_placed.tcl`` legalizes a copy, then fails on an SDC name that
matches nothing (in the flow's logs or on a fresh reading), an unconstrained
endpoint, a macro that is not fixed, leaves the core, lies off the grid,
overlaps another or has rows under it, any ``check_placement`` violation, and
a supply pin off its net. ``scripts/check_floorplan.py`` holds the legal copy
to the outline, utilization, keep-outs, pin edges, macro orientation, routing
layers and scan chains. Each was run once on a damaged input, all on the
database of engine placement run 1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Damage
     - Result
   * - none (the flow's own database before the supply hook)
     - ``FAIL: 6496 supply pins unconnected in all``
   * - SDC copy with ``set_multicycle_path 2 -to [get_pins
       u_filter/no_such_register*/D]``
     - ``FAIL: sdc: [WARNING STA-0363] pin 'u_filter/no_such_register*/D' not
       found.``
   * - SDC copy without its ``set_output_delay`` lines
     - ``FAIL: 200 unconstrained endpoints``
   * - database copy with ``u_l_high`` moved onto ``u_c_high`` and one cell's
       VSS pin cut
     - ``FAIL: u_l_high.u_macro overlaps u_c_high.u_macro``, ``FAIL: row
       ROW_1_2 runs under u_l_high.u_macro``, ``FAIL: check_placement:
       DPL-0033``, ``FAIL: _082268_/VSS is not on a GROUND net``
   * - database copy with ``u_l_high`` turned to R0 (pins west)
     - ``FAIL: u_l_high.u_macro (fakeram7_256x32, R0) has its pins west,
       wanted east``, and 2,053 cells in its keep-out

Every run ended with exit status 2 from make. The damaged files were made by
hand under ``build/dbf_engine/bad`` and the commands were::

  make check-placed-dbf_engine CHECK_DB=... CHECK_SDC=...
  make check-floorplan-dbf_engine CHECK_ODB=...

The floorplan check also fails on the flow's own databases today: the outline
is 111.5 x 222.5 um against the plan's 75 x 150 um, and run 2's utilization is
43.6%. The scan chain count is not judged until scan flops are in the
database, and the check says so.
