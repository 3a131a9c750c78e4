Hold as the flow reads it and as sign-off reads it
=================================================

Release 1.2 kept +3.9 ps of hold at sign-off (func, FF, ``u_slot_buffer.rd_data1[17]/SI``),
while the flow's last repair had ended at +5.1 ps. Earlier releases showed the same
gap of 2.6 to 4.2 ps, and the ECO stage's margin of 5 ps had been set from it. We
timed route_07's final database (release 1.2, ``7b9d941``) in a series of sessions
that differ in one thing at a time, to find where the gap comes from. Each session
read the flow's own setup and corners scripts and the committed SDC, with the tree in
place, and gave the worst hold of each loaded corner and the path into
``rd_data1[17]/SI``.

.. list-table::
   :header-rows: 1

   * - parasitics
     - corners loaded
     - worst hold, fast
     - ``rd_data1[17]/SI``
     - worst setup, slow
   * - the router's extraction, handed to the timer (as the ECO stage did)
     - slow and fast
     - 5.12 ps
     -
     - 30.97 ps
   * - the router's extraction, handed to the timer
     - fast
     - 5.12 ps
     - 5.40 ps
     -
   * - the router's extraction, through a SPEF read for each corner
     - slow and fast
     - 5.12 ps
     -
     - 30.97 ps
   * - sign-off's SPEF of run 6
     - fast
     - 3.88 ps
     - 3.88 ps
     -
   * - sign-off's SPEF of run 6, read once or for each corner
     - slow and fast
     - 1.78 ps
     - 3.88 ps
     - 40.77 ps
   * - sign-off (run 6)
     - one corner a session
     - 3.9 ps
     - 3.9 ps
     - 40.9 ps

Two causes show. The first is the extraction. The router's extractor and OpenROAD's
give different wires on the same layout: on the path into ``rd_data1[17]/SI`` the last
wire reads 3.97 ps against 5.02 ps, and the two clock branches differ by up to 2 ps.
The cuts have the same resistance in both (17.2, 11.8 and 8.2 ohm), and the kit has one
set of RC rules, so the difference lies in the extractors themselves. We now extract
in OpenROAD from the stage's DEF (``flow/extract.tcl``), and on route_07's final DEF
its SPEF equals sign-off's line for line (90 s for 97,000 nets).

The second is the session. With both corners loaded, the worst fast hold is an input
path (``s_axis_trace_tvalid`` into ``u_trace_in.accepted``) at 1.78 ps, which reads
9.42 ps with the fast corner alone. The port budgets count from the register that
``at_mean_arrival`` picks, and with two corners it picks the one that is nearest the
mean at both. At the fast corner that register's clock arrives 7.6 ps before the one
picked for the fast corner alone (202.05 ps against 209.70 ps). Input hold then reads
7.6 ps worse than sign-off, and output hold as much better. Register paths agree to
the femtosecond.

The flow now extracts with OpenROAD in the ECO, hold and finishing stages and reads
the SPEF for each corner (``read_spef -corner``). A new hold stage (``flow/hold.tcl``)
repairs hold once more with the fast corner alone, after the ECO stage, so that port
paths are judged with sign-off's budgets. Both stages aim at 7 ps, the top level's
6 ps and one to spare.

Not done: the sessions were run by hand from a scratch script, which is not part of
the project. The script loaded ``flow/setup.tcl`` and ``flow/corners.tcl`` with
``previous_stage 9_final``, then one of ``extract_parasitics -for_timing``, or
``extract_parasitics`` with ``write_spef`` and ``read_spef -corner``, or ``read_spef``
of sign-off's ``parasitics/FF.spef``, and reported ``worst_slack -min`` for each scene
and ``report_checks -path_delay min`` to the pin.
