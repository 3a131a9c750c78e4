Placement repair and cell count
===============================

Release 1.0 (route_05) placed 97,201 instances against the 87,710 of the
scan netlist, taps aside, and finished with 99,946. We followed the 9,491
cells that placement adds, step by step on route_05's own placement, and
changed two settings of ``flow/place.tcl``. The RTL, synthesis, the outline
and the later stages are those of route_05. Counts come from a counter
written for this run (``flow/count_cells.py``, not kept), which classes each
cell of a DEF by its master and by whether the synthesized netlist holds it.
Its totals equal those of ``make cell_classes``, which the project kept.

What placement added
--------------------

.. list-table::
   :header-rows: 1

   * - step of route_05's placement
     - cells added
     - cells removed
     - net
   * - timing-driven global placement, its repair passes kept
     - 4,911 inverters, 3,416 buffers, 5 gates
     - 266 inverters, 54 buffers
     - +8,012
   * - input buffers, and 2 output buffers
     - 287 buffers
     -
     - +287
   * - design repair (48 slew misses)
     - 827 ties, 301 buffers
     -
     - +1,128
   * - setup repair, aim 25 ps
     - 897 buffers, 913 rebuilt gates
     - 805 buffers, rebuilt gates
     - +64

Most of it comes from the placer. With ``-timing_driven`` it buffers and
sizes twice on its way, at overflow 0.3 and 0.18, and keeps the result. The
repair after it works on the spread placement and took out 805 of those
buffers again. The 8,587 buffers and inverters of the placer and of design
repair sit on these nets:

.. list-table::
   :header-rows: 1

   * - nets
     - nets
     - loads
     - cells
   * - write data to the SRAM port registers (``fill_wr_data0``, ``fill_wr_data1``, ``write_record_q``)
     - 338
     - 10,477
     - 2,451
   * - logic with 32 loads or more (selects and enables)
     - 451
     - 47,594
     - 2,082
   * - logic with fewer loads
     - 743
     - 7,772
     - 1,415
   * - other register outputs
     - 578
     - 8,785
     - 1,056
   * - SRAM read data (``rdata_q``)
     - 509
     - 1,018
     - 908
   * - ``scan_en``, rebuilt at the tree stage
     - 1
     - 30,249
     - 634
   * - core reset
     - 1
     - 314
     - 39

The write data bits run to all 24 macro channels, so they need repeaters
whatever the flow does. The read data nets have two loads each and got 1.8
cells each for timing. The 744 ties of the 827 are one for each unused upper
write data pin of every macro (31 bits on each of 24).

Changes
-------

The placer's repair passes are no longer kept
(``global_placement -keep_resize_below_overflow 0``). Its timing weights
still see the buffering that it plans, and design and setup repair then buffer
the spread placement. Alone this gave 95,122 instances at placement and
+65.5 ps.

Setup repair at placement sizes cells and rebuilds logic but adds no buffers
(``repair_timing -sequence {size swap vt_swap remap}``). Its buffering pass
works on nets across the whole block, and on the unbuffered placement it
added 2,915 buffers and took out 309 for 110 ends that sizing had left short
of the aim. A second full repair after the sizing one still added 2,271
buffers for a single end. Sizing alone reaches +37.7 ps, and the tree stage
repairs with buffering allowed, as before.

Tried and dropped, each on the placement alone (``-few_cells`` and
``-skip_buffering`` changed nothing, ``-skip_register_spreading`` changed
nothing):

.. list-table::
   :header-rows: 1

   * - trial
     - instances
     - setup WNS
   * - route_05
     - 97,201
     - +69.3 ps
   * - placer passes not kept
     - 95,122
     - +65.5 ps
   * - the same, aim 10 ps
     - 95,048
     - +52.6 ps
   * - placer passes not kept, no buffering in setup repair (adopted)
     - 92,775
     - +37.7 ps
   * - the same, then a full setup repair
     - 94,384
     - +71.2 ps

The aim of 25 ps costs 74 cells at placement against an aim of 10 ps, so it
stays. At the tree stage, setup repair without buffering left +4.4 ps
against +27.6 ps with it, and was dropped.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route_05
     - place_02
   * - instances at placement
     - 97,201
     - 92,775
   * - setup WNS at placement, slow
     - +69.3 ps
     - +37.7 ps
   * - tree stage: setup slow, hold fast
     - +26.3 / +2.5 ps
     - +27.6 / +2.1 ps
   * - hold buffers, tree / route / ECO
     - 506 / 33 / 52
     - 833 / 515 / 197
   * - global route overflow
     - 0
     - 0
   * - final setup WNS, slow
     - +46.2 ps
     - +33.3 ps
   * - final hold WNS, fast
     - +5.1 ps
     - +5.1 ps
   * - core_clk insertion, slow; port registers from the mean
     - 331.3 ps; 10.0 ps
     - 338.3 ps; 24.0 ps
   * - SLVT share
     - 4.8%
     - 8.9%
   * - final instances (``cell_counts``)
     - 99,946
     - 97,440

.. list-table::
   :header-rows: 1

   * - final cells by class
     - route_05
     - place_02
   * - inverters
     - 25,824
     - 21,975
   * - buffers from synthesis
     - 53
     - 86
   * - port buffers
     - 259
     - 277
   * - repair buffers
     - 3,189
     - 3,160
   * - ``scan_en`` and reset trees
     - 1,308
     - 1,336
   * - flops
     - 29,858
     - 29,858
   * - clock gates
     - 391
     - 391
   * - clock tree
     - 1,461
     - 1,525
   * - hold buffers
     - 686
     - 1,634
   * - other logic
     - 35,941
     - 36,222
   * - ties
     - 952
     - 952
   * - macros
     - 24
     - 24

The inverters that the placer added on register outputs are gone (4,841 to
712). Part of the gain goes back into hold buffers. Without the placer's
inverters the short paths between registers on different gate branches got
shorter: with the hold buffers taken out at the tree stage, 256 such ends
missed hold against 58 in route_05, and after global routing the setup repair
sized 2,720 cells for 7 ends, which left 440 ends under the hold margin. The
output buffer rule now also places 19 port buffers in place of 2, because no
repair buffer stands between those registers and their ports any more.

Macro ties
----------

The 744 ties that design repair adds for the unused write data pins (31 on
each macro) all sit on the macro's pin edge. After design repair one tie of
each kind now serves every tied pin of a macro, and 720 of the 744 go. The
first trial of this, on route_06 with the two changes above, lost them again
at the tree stage, whose design repair separated the ties once more
(RSZ-9912, 720 added). The kept ties and their nets are now marked so that
no later repair touches them. On that trial the final block then had 96,777
instances against 97,603, with ties at 232 in place of 952.

Not done
--------

The run passed ``make all`` and ``check_final``. A sign-off run with
``--only slack,electrical`` had not finished when this record was written, so
the hold figure at sign-off (+2.0 ps on route_05) is not known for this
layout on its own. The two changes and the macro ties went into release 1.2
with the RTL of run rtl_01 (layout route_07), and sign-off judged them there.
The hold buffers at routing were not followed to their ends.
