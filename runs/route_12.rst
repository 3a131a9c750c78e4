Route 12: the network's clock gates on one leaf (not kept)
=========================================================

On route_11 the ten network stage gates sit at their registers, within a few um of their neighbours, but the tree builder hung them from nine different leaves, and consecutive stages met 4 to 9 levels below the root, out of 8 to 10 (from its final DEF):

.. list-table::
   :header-rows: 1

   * - stage pair
     - shared levels
   * - level 0 step 0, level 1 step 0
     - 7 of 9
   * - level 1 step 0, level 1 step 1
     - 9 of 9 (same leaf)
   * - level 1 step 1 to level 2 step 0, level 2 step 0 to step 1, step 1 to step 2
     - 4 each
   * - level 2 step 2 to level 3 step 0, and on to steps 1, 2 and 3
     - 7, 8, 6 and 7

This run tried the plan's second clock tree change on route_11's placement: after the tree was built, the clock pins of the ten gates were moved onto the leaf that fed the middle stage (``clknet_leaf_21_core_clk``), and the seven clock buffers left without loads were removed. Launch and capture of every stage pair then share the tree down to that leaf.

.. list-table::
   :header-rows: 1

   * - after the tree (slow corner, placement parasitics)
     - route_11
     - route_12
   * - setup WNS, TNS
     - -37.6 ps, -223.6 ps
     - -39.3 ps, -190.6 ps
   * - core insertion at SS, mean (range)
     - 384.0 ps (367.4 to 400.0)
     - 417.6 ps (370.5 to 447.8)
   * - hold buffers of the tree stage
     - 712
     - 2,832

The one leaf drives ten gates spread over 96 um as well as its own registers, so the network's registers came some 48 ps later than the rest of the block. The tree's evening-out round does not rebalance a branch that was edited by hand, and the skew between the network and the key former, the run writer and the merge tree cost four times the hold buffers. The run was stopped after the tree, and the change was not kept. On route_11 no network path comes within 25 ps of failing, so we leave the gates where the tree builder puts them. A shared leaf would need the tree builder to balance it, for example by building the network's ten gates as one cluster with their own latency target, which this flow does not do yet.
