ECO 02: the metal change of release 1.4
=======================================

The change of release 1.4 (run eco_01 for its function) was first built on route_08 and
then on route_09, release 1.3's final layout, each rebuilt by make in the project's build.
The figures below are those of route_09, whose final DEF and GDS have the SHA-256 of
``runs/signoff_08.sha256``, so ``eco-base`` let the change start. The scripts are those of
commit ``022991f``. On route_08 the change connected the same pins and routed the same 73
nets, with the same timing figures.

Release 1.3's netlist has no net for the zero test that the change needs. The lower half
of ``tkeep`` reaches the error term only through the ``0000_FFFF`` decode, which tests each
entry's lower bits for all ones in groups of four. We test each entry's 16 lower bits for
zero from their flops' ``QN``, select the accepted entry, and take the upper half and
``tlast`` from the decode's own terms (``eco/README.rst``, section Metal change). The
connections come from ``eco/spares_plan.py``, which finds the nets in release 1.3's netlist
and checks their drivers.

.. code-block:: text

   change: 91 pins connected, 24 new nets, 73 nets touched
   route_held: 96846 nets held with 2505280 shapes, 73 nets to route
   [INFO DRT-0199]   Number of violations = 0.
   splice_routes: 73 nets from build/eco/layout/routed.def into build/eco/layout/final.def

A first trial connected the select to ``accepted_ptr``'s own inverter and the decode's
``OR5`` output straight to the group next to ``err_tkeep``, 25 to 30 um away. It left the
patch's paths ample slack but slowed an existing path from ``accepted_ptr`` through that
inverter and ``OR5`` to ``port_count[6]`` by 52 ps, to +2.5 ps. The final change takes the
select from a spare inverter and buffer next to ``accepted_ptr`` and ORs the decode's terms
in the group next to their drivers, so each existing net gains one short branch.

.. list-table::
   :header-rows: 1

   * - figure (flow's reading, OpenROAD's SPEF)
     - base
     - first trial (on route_08)
     - final change (on route_09)
   * - setup WNS, slow
     - +55.0 ps
     - +2.5 ps
     - +55.0 ps
   * - hold WNS, fast
     - +7.1 ps
     - +7.1 ps
     - +7.1 ps
   * - paths through the changed nets, setup slow / hold fast
     - 
     - +2.5 / +20.5 ps
     - +69.7 / +20.5 ps
   * - router and rule markers, slew and load faults
     - 0, 0
     - 0, 0
     - 0, 0

Sign-off was run on the change on route_08 in parts, each with its own output folder, while
sign-off run 7 ran: frozen passed with 0 cells added, removed, resized or moved and 73 nets
routed again, against route_08's final DEF; equiv passed against the patched RTL's
synthesis and rtl against the patched RTL (6 of 6 items each). A part run of routing was
stopped to leave memory to run 7, and gave no verdict. These part runs were not repeated on
route_09, whose change the sign-off of ``make signoff`` judges whole. ``make eco-checks`` passed:
the connections equal the plan on release 1.3's netlist, ``check_spares`` passed with the
change's list (24 gates of six groups used, every other spare pin on its tie), and the three
hand-off checks passed on the change's views, with at most 0.19 ps between view and routed
block.

The change uses one ``AND4`` from each of six groups, and builds one more four-input AND in
each of four of them from the group's ``NAND2``, ``AOI22`` and ``NOR2``. A group holds one cell of each kind, so a
wide zero test spreads over more groups than the ten-gate change that the grid was sized
for. That is a finding on the spare mix, which has one four-input gate of each sense.
