..
   ----------------------------------------------------------------
   13_checks_on_damaged_layouts.rst: layout checks on planted faults
   ----------------------------------------------------------------

==========================================
Run F1: Layout Checks on Planted Faults
==========================================

The floorplan check (``scripts/check_floorplan.tcl``) and the design
report (``scripts/design_report.tcl``) had only been seen to pass. Run F1
gave each a copy of the placed database of run P7 with one fault planted
by ``tests/cases/bad_layout.tcl``, and the clean database for comparison.
Each check ran in a session of its own at 2 threads.

============ ============================================ ===========================
Input        Planted fault                                Result
============ ============================================ ===========================
clean        none                                         both pass
``macro``    the NPH0 SRAM turned to MX                   floorplan check fails, 6 faults
``chain``    the scan input of one flop tied to            floorplan check fails, 3 faults
             ``scan_in[1]``
``slvt``     77,224 LVT cells swapped for SLVT twins      design report fails
============ ============================================ ===========================

The lines that each check printed:

.. code-block:: text

   FAIL u_np_queue.u_nph0.u_macro in MX
   FAIL _172309_ inside the keep-out of u_np_queue.u_nph0.u_macro
   check_floorplan: 6 faults

   FAIL chain 1: 2 scan loads after scan_in
   FAIL chain 3: 0 scan loads after lane1_beat\[123\]$_DFFE_PP_
   FAIL chains per domain {lclk 10 rx_ck0 2 rx_ck1 2}, expected {lclk 12 rx_ck0 2 rx_ck1 2}; 35895 of 41971 scan flops on chains
   check_floorplan: 3 faults

     SLVT share                        40.76 %  at most 32 %             FAIL

The other checks of the project were seen to fail on real inputs earlier:
the scan shift simulation on a broken chain of run P5
(``07_scan_and_buffer_removal.rst``), the four-state reset check on
``rsp_error`` (commit dc381c5), and the clock report on the ``lclk`` tree
of run T4 (``09_leaf_gates_and_lane_leaves.rst``).
