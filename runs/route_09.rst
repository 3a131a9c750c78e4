Route 09: the layout of release 1.3
===================================

Route_09 is the final layout of release 1.3. It differs from route_08 (runs/route_08.rst)
in one change to the flow: the stages after routing read the constraints again after each
extraction, as sign-off does, so that the port budgets count from the register that sign-off
picks (sign-off run 7 failed its hold goal on an AHB input that the flow had read 1.2 ps
better). Placement, the tree and global routing do not read the parasitics that way, and their summaries are those of route_08. The
ECO stage then repaired the inputs that it now read under 7 ps.

.. list-table::
   :header-rows: 1

   * - figure (flow's reading, OpenROAD's SPEF)
     - route_08
     - route_09
   * - ECO stage: cells edited, of them hold buffers
     - 185, 170
     - 190, 169
   * - hold stage: cells edited
     - 0
     - 0
   * - setup WNS slow, hold WNS fast, after the hold stage
     - +55.0 / +7.1 ps
     - +55.0 / +7.1 ps
   * - final instances, of them spares
     - 95,012, 1,008
     - 95,011, 1,008
   * - hold buffers at the tree, global route, ECO
     - 1,180, 188, 170
     - 1,180, 188, 169
   * - SRAM bound, SS setup / FF hold
     - +231.4 / +16.1 ps
     - +231.4 / +16.1 ps
   * - largest view minus routed difference, over the corners
     - 0.19 ps
     - 0.19 ps (``m_axis_row_tdata[0]``, SS)
   * - SLVT share
     - 11.6%
     - 11.6%

On route_09 the flow's fast-corner session, with the constraints read after the SPEF, reads
the worst hold at +7.1 ps, and ``ahb_haddr[9]`` no longer limits it. ``check_final``,
``check_scan_enable``, ``check_power_feed``, ``check_spares``, ``make handoff_checks`` and
``make macro_bound`` pass on it. The final DEF and GDS have the SHA-256 in
``runs/signoff_08.sha256``, from which release 1.4's change starts. Leakage and the leakage
trial are given in the hand-off notes, section Estimates.
