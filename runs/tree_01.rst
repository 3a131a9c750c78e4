The merge tree's leaf nodes in the core clock tree (route_17)
=============================================================

A first reading for the next release's work on the leaf nodes (design review
row R54), made on route_17, release 1.5's layout, after sign-off run 12. For
each of the four leaf nodes, ``runs/tree_01/leaf_branches.py`` traces its
eleven clock gates (the node's head gate and, for its two ways, each way's head
gate and four entry gates) from the clock port through the tree of
``6_cts.def``, counts the buffers that all eleven share, attributes the hold
buffers of the final DEF to the leaf node whose cells they reach first, and
reads the worst setup of the node's head registers at SS from the hold stage's
list (ends under 60 ps, timed by OpenROAD). Its output is in
``runs/tree_01/route_17.txt``.

.. list-table::
   :header-rows: 1

   * - leaf node
     - levels of the tree that its eleven gates share, from the port
     - hold buffers that reach its cells first
     - worst setup at SS of its head registers
   * - 0
     - 2 (of 7 to 10)
     - 281
     - +21.8 ps
   * - 1
     - 2 (of 8 to 10)
     - 223
     - +8.1 ps (the block's worst)
   * - 2
     - 8 (of 9 to 10)
     - 5
     - over +60 ps
   * - 3
     - 6 (of 8 to 9)
     - 63
     - +24.1 ps

The leaf node whose gates the tree builder happened to keep on one branch
(leaf 2) needs almost no hold repair and keeps over 60 ps of setup, while the
two whose gates part just below the root carry nearly all the leaf nodes' hold
buffers and the block's worst setup. This supports the cause that R54 names, on
the layout that release 1.6 will be judged against. It is one layout, and the
attribution of hold buffers is a heuristic that leaves 1,013 of the 1,585
unassigned, so it is no measurement of what a shared branch would give.
