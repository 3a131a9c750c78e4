SRAM timing bound
=================

The macro has a typical view only, and sign-off times it at the slow and fast
corners with that view and a 10% derate in place of the cells' 5%. The kit's
own cells run about 1.4 to 1.6 times slower at SS and 0.67 to 0.75 times as
fast at FF, so the 10% could be far from the truth. ``make macro_bound``
(``flow/macro_bound.tcl`` and ``flow/macro_bound.py``, from commit
``eb0f55f``) gives a bound. It does not change the sign-off's view or
constraints.

It first measures the SS/TT and FF/TT ratios of delay and transition in the
kit's Liberty at the input slew and load of every arc next to a macro in the
routed block, read at the typical corner. These are the port registers and
the inverters that drive the macro inputs and the buffers on the read data
(10,340 pins on route_06). The largest SS ratio and the smallest FF ratio then
scale the macro's clock to ``rd_out``, its output transition and its setup.
Its hold is divided by the FF ratio, so that it grows at FF as well. The view
says nothing on the direction of the hold, and the kit's scan flops gain hold
at FF (``SDFHx1_ASAP7_75t_L`` 2.9 ps at TT, 5.5 ps at FF), so we took the
harder one. Every path into and out of a macro is then timed again with the
scaled view, and the macro takes the cells' 5% derate, because its extra 5%
stood for the corner that the scaled view now carries.

.. list-table::
   :header-rows: 1

   * - route_06
     - typical view
     - slow bound (SS)
     - fast bound (FF)
   * - delay ratio taken (measured range)
     - 
     - 1.511 (1.286 to 1.511)
     - 0.712 (0.712 to 0.803)
   * - transition ratio taken (measured range)
     - 
     - 1.571 (1.248 to 1.571)
     - 0.712 (0.712 to 0.844)
   * - clock to ``rd_out``
     - 218.0 ps
     - 329.3 ps
     - 155.1 ps
   * - setup, hold
     - 50.0 ps, 50.0 ps
     - setup 75.5 ps
     - hold 70.3 ps
   * - derate on the macro
     - 10%
     - 5%
     - 5%

The extreme delay ratios both come from an ``INVx1_ASAP7_75t_L`` driving
11.6 fF from an 8.2 ps input. The scan flops' clock to output lies at 1.34 to
1.45 (SS) and 0.73 to 0.79 (FF).

.. list-table::
   :header-rows: 1

   * - macro pins
     - route_05 SS setup, sign-off / bound
     - route_06 SS setup, sign-off / bound
     - route_05 FF hold, sign-off / bound
     - route_06 FF hold, sign-off / bound
   * - address
     - +331.5 / +306.3 ps
     - +349.1 / +323.6 ps
     - +36.5 / +16.5 ps
     - +33.6 / +13.3 ps
   * - enables
     - +346.1 / +320.9 ps
     - +326.2 / +300.7 ps
     - +36.3 / +16.3 ps
     - +33.5 / +13.2 ps
   * - write data
     - +277.5 / +252.3 ps
     - +291.1 / +265.6 ps
     - +32.1 / +12.1 ps
     - +38.5 / +18.2 ps
   * - read data
     - +313.9 / +205.2 ps
     - +308.6 / +199.6 ps
     - +115.5 / +66.9 ps
     - +103.7 / +54.5 ps

Route_05 was measured at SS x1.504 and FF x0.714. On route_06 the worst setup
at SS is +199.6 ps, on the read data of ``g_sram[18]`` into ``rdata_q[27]``,
and the worst hold at FF is +13.2 ps, at ``ce_in`` of ``g_sram[14]``. No slack
is negative, so nothing in the flow changed for it. The hold bound rests on
each macro's clock lead over its port registers, 53.2 to 61.4 ps at FF on
route_06 (52.3 to 64.4 ps on route_05), and the lead plus about 50 ps of
register and inverter delay covers the 70.3 ps hold. The flow aims the lead
at 40 ps from the typical 50 ps hold, so a later layout with smaller leads is
caught here rather than in the flow. ``make macro_bound`` fails on a negative
slack.

From ``build/cavern_mts/reports/macro_bound.txt`` of route_06::

    view  slow    clock to rd_out  329.3 ps  transition  14.1 to 356.7 ps  setup  75.5 ps  hold  50.0 ps  (delay x1.511, ...)
    view  fast    clock to rd_out  155.1 ps  transition   6.4 to 161.5 ps  setup  35.6 ps  hold  70.3 ps  (delay x0.712, ...)
    bound slow setup worst 199.6 ps at u_chunk_buffers.g_sram[18].u_sram.u_macro/rd_out[27]
    bound fast hold worst 13.2 ps at u_chunk_buffers.g_sram[14].u_sram.u_macro/ce_in
    macro_bound PASS

On route_07, the layout of release 1.2, the ratios came out at 1.501 (SS)
and 0.716 (FF). Setup at SS keeps +210.2 ps (read data of ``g_sram[20]``),
and hold at FF falls to +3.6 ps at ``ce_in`` of ``g_sram[15]``, the macro
whose clock leads its port registers least (46.7 ps at FF, 46.7 to 73.4 ps
over the 24). The bound still holds, but with little to spare. Its cause is
the lead, which the flow aims at 40 ps from the typical hold, while the scaled
hold asks for about 50 ps plus the register's own delay. A later layout should
aim the lead at the scaled hold.

The check was seen to fail three times on route_05. A copy of the view
without the hold group of ``we_in`` stopped the scaling. A copy with 80 ps of
typical hold gave -29.9 ps at FF and ended in ``macro_bound FAIL``. An output
with its ``fast hold worst`` section removed stopped the report.

Not covered: shift mode, setup at FF and hold at SS. The view's read delay
does not grow with load, while a real macro's would. ``rd_out[11]`` of
``g_sram[5]`` on route_05 drives 48.8 fF with 191 ps of wire delay at SS, and
the scaled flat table does not show what that load costs inside the macro.
The minimum periods in the slow and fast timing views still rest on the
typical view.
