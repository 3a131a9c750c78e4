Supply feed of the M7 straps
============================

Until release 1.0 the sign-off's IR check fed every M7 strap along its whole
length, since the block gave no sources. That is the ideal top level, and it
read 0.61% on VDD and 0.69% on VSS (sign-off run 4). No top level can give
it, because there is no metal above M7. The straps can be fed only where a
package connection lands on them, through bumps on a redistribution layer
over M7, or at the block's edges. The integration notes of release 1.0 held
by hand that end feeding alone would drop well over 0.1 V, and the question of
the feed was left open (Cavern-MTS design review, R26).

This study ran the sign-off's own IR check on the layout of route_05 for
four feeds, side by side, each with its own output folder, 2 cores each, in
45 minutes. The runs were started by hand from the working tree at commit
``453b8ba`` with ``flow/power_feed.py`` added, with the commands that ``make
-j4 feed_study`` now holds, and the table below was printed afterwards by
that target's ``flow/feed_table.py``. The power is that of
the workload run at the typical corner with 5 mW for each accessed macro, as
in every sign-off run. ``flow/power_feed.py`` writes the feed points from the
final DEF: both ends of each strap (0.3 um inside them), or points on every
strap at a pitch along it, at y = p/2, 3p/2 and so on from the south edge. A
west-leg strap runs the full height of 314.28 um and a south-east strap ends
at 157.21 um, short of the notch, so at 100 um the first carries points at 50,
150 and 250 um and the second at 50 and 150 um.

.. list-table::
   :header-rows: 1

   * - feed
     - points a rail
     - VDD drop
     - VSS drop
     - worst point (VSS)
   * - whole length (sign-off run 4)
     - 
     - 0.61%, 4.3 mV
     - 0.69%, 4.8 mV
     - 
   * - both ends only
     - 108
     - 4.27%, 29.9 mV
     - 4.41%, 30.9 mV
     - (58, 222) um, west leg below tier A
   * - every 150 um
     - 81
     - 5.08%, 35.6 mV
     - 5.11%, 35.8 mV
     - (165, 272) um, macro 7 beside the notch
   * - every 100 um
     - 135
     - 1.61%, 11.3 mV
     - 1.61%, 11.3 mV
     - (237, 105) um, logic band of the south-east leg
   * - every 50 um
     - 243
     - 1.13%, 7.9 mV
     - 1.16%, 8.1 mV
     - (243, 147) um, logic band of the south-east leg

From ``flow/feed_table.py``::

    feed        points               VDD drop               VSS drop  worst point
    ends           108    4.27%  29.9 mV fail    4.41%  30.9 mV fail  (58, 222) um
    150             81    5.08%  35.6 mV fail    5.11%  35.8 mV fail  (165, 272) um
    100            135    1.61%  11.3 mV pass    1.61%  11.3 mV pass  (237, 105) um
    50             243    1.13%   7.9 mV pass    1.16%   8.1 mV pass  (243, 147) um

End feeding misses the 3% by half again, but by far less than the hand
estimate. That estimate took each strap alone, while the M6 mesh and the M5
ladder share the current between neighbouring straps. A 150 um pitch is worse
than the ends. Its last points sit at 225 um in the west leg and at 75 um in
the south-east leg, which leaves the tops of both legs 89 um and 82 um from a
feed, and macro 7 next to the notch draws its 5 mW there with no strap of the
south-east leg beside it. At 100 um no point of either leg is more than 64 um
from a feed, and the drop falls to 1.61%.

We chose the 100 um feed. It is the coarsest of the three that keeps the drop
within the 3%, so it leaves the package the most freedom, and it still leaves
1.39% of the supply (9.7 mV of 0.7 V) to the top level. The grid stays as it
is (M7 at 21.0% and M6 at 15.4% of their tracks), since the feed alone meets
the limit. ``signoff/cavern_mts.feed.toml`` holds the 135 points of each rail
and is written by ``make power_feed``. The sign-off configuration includes it,
so every sign-off run from commit ``b647347`` on judges IR against this feed,
and ``check_power_feed`` fails when the file no longer matches the layout
(seen to fail with a 50 um pitch asked of the same DEF).

Not studied: a pitch between 100 and 150 um, feed points that are not
aligned across the straps, the resistance of the redistribution layer and
bumps, which belong to the top level's 1.39%, and dynamic drop. Every figure
rests on the 5 mW that the specification gives each macro, since the macro
view has no power of its own.
