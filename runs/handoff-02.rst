handoff-02: release 1.1's hand-off views and their compares with 1.0
====================================================================

``make handoff-1.1`` wrote the engine's views of release 1.1 from the ECO's finished database
(eco1-01) with the scripts that write 1.0's, each timing model in a session of its own corner,
and ``make handoff-views-1.1`` copied the abstract, models and constraints to
``views/1.1/ekf_engine/``. Before any view is written, make checks that the ECO folder holds the
tile views that 1.0's layout read, byte for byte.

Checks
------

==============================  ======================================================
check                           result
==============================  ======================================================
``compare-lef-1.1``             ``LEF PASS``: 315 pins, 0 pin or outline differences,
                                obstructions equal
``compare-liberty-1.1``         627 arcs compared at SS and at FF, none missing or
                                extra, all moved (551 by 2 ps or less at SS, 580 at
                                FF), largest 27.9 ps at SS and 14.1 ps at FF
``check-timing-model-1.1``      ``TIMING_MODEL PASS``, the largest gap between model
                                and routed netlist 2.83 ps (``meas_out`` setup at SS)
``handoff-sdc-check-1.1``       all four constraint files read without a warning, and
                                every one of 312 ports keeps its slack within 10 ps
==============================  ======================================================

The 45 arcs that moved by more than 5 ps at SS are outputs: 32 of ``cov_rsp_data``, 10 of
``res_data`` and 3 of ``scan_out``. The ECO rewired the data inputs of the ``cov_rsp_data``
registers, and the new logic reads the result stream's batch number registers, each through a
buffer of its own beside the register. Before those buffers, the new hold multiplexers read the
inverter on the port path of ``cov_rsp_data[32]`` to ``[47]`` and moved those outputs by up to
137 ps at SS (eco1-01). The other arcs moved with neighbouring wires, the clock's among them,
that the router rerouted around the changed nets.

The compares' own faults
------------------------

Both scripts were run on deliberately damaged copies of 1.0's views before they judged 1.1.
``scripts/compare_lef.py`` failed, with exit 2, on one pin rectangle moved by one track and on a
pin removed::

    lef: ekf_engine PIN cov_req_addr[0] PORT 1 LAYER M5 shape 1: RECT 92.16 269.808 92.184 270 against RECT 92.208 269.808 92.232 270
    LEF FAIL
    lef: ekf_engine PIN cov_req_addr[1]: only in the first file
    LEF FAIL

It also failed on a missing file, an unparsed statement and a cut file. ``scripts/compare_liberty.py``
listed a changed table value and a deleted arc, and failed on a cut file, a table of the wrong
size, a value that is not a number, a missing semicolon, a missing time unit and a missing file::

    liberty: MISSING arc ekf_engine: cov_req_valid from clk setup_rising: only in the first file
    liberty: largest difference 2.500 ps, cov_req_ready from clk rising_edge sdf_cond "1'b1", cell_rise at index_1 160, index_2 11.0528: 548.590 against 551.090 ps

On a stand-in ECO folder that held 1.0's own layout, every view of 1.1 came out equal to 1.0's
but for its first line, and both compares found no difference.

Correction at release 2.0
-------------------------

``scripts/compare_liberty.py`` compared two tables entry by entry even where their index values
differed, so for the 113 arcs at SS whose indices differ (constraint arcs whose clock slews moved) it set entries of different clock slews side by side.
It now compares only the entries whose index values are equal in both files. On these views the
largest move stays 27.9 ps at SS, and at FF it is 12.7 ps (``cov_rsp_data[39]``, fall at the
184.32 fF load), not 14.1 ps.

