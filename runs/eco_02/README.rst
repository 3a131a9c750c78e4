Release 1.4: null closing beat
==============================

Release 1.4 lets a trace source close a chunk with a null closing beat, a beat with ``tkeep`` all zero and ``tlast`` high, once it learns after its last records have gone out that the chunk has ended. Such a beat carries no record, ends the chunk and sets no error bit. With ``tlast`` low a zero ``tkeep`` stays illegal and sets ``TKEEP``. The rule is given in Cavern-MTS interface, section Trace input, which also says what release 1.3 did.

The change was made on the final layout of release 1.3, in metal only and from its spare cells, by run eco_02 and signed off by sign-off run 10. Until release 1.5 the function change was kept in ``eco/`` as patches that make applied to a copy of the sources, so that make still rebuilt release 1.3. Release 1.5 holds the change in the sources, and commit ``62a3f04`` builds both releases as they were signed off. This folder keeps the change's own connection lists and their generator. The stages that made the change are the flow's metal-only change (``flow/metal``).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - holds
   * - ``spares_used.txt``, ``rewired.txt``
     - each spare pin and each pin of the block's own cells that the change connects, with its net
   * - ``spares_plan.py``
     - writes ``spares_used.txt`` from release 1.3's netlist, and fails if a net that the plan reads has another driver

RTL change
----------

The trace input already does the rest of the new rule. The head of its input queue takes a record only from a ``tkeep`` of ``FFFF_FFFF`` or ``0000_FFFF``, so a zero ``tkeep`` adds no record, and any beat with ``tlast`` ends the chunk there. A chunk that a null beat closes after a whole block ends with the empty block that already marks such a chunk's end. The only term that differs is the error, which the patch clears for a zero ``tkeep`` with ``tlast``:

.. code-block:: verilog

   assign accepted_null = accepted_beat[E_KEEP +: 32] == 32'd0 && accepted_last;
   err_tkeep <= accepted && !accepted_two && !accepted_one && !accepted_null;

The zero test must cover all 32 bits of ``tkeep``. A test of the lower half alone, gated by ``tlast``, would also clear ``TKEEP`` for beats such as ``FFFF_0000`` with ``tlast``, which stay illegal, and the ``errors`` and ``cases`` runs fail on it (run eco_01). The decode of ``0000_FFFF`` already tests the upper half for zero. Where release 1.3's netlist keeps that test as a net of its own, the ECO adds only the zero test of the lower half, one AND with the upper-half term and ``tlast``, and one more input to the error term. Otherwise it needs a second 16-input zero test for the upper half. No register is added.

Metal change
------------

The netlist of release 1.3 has no net for the zero test of ``tkeep``'s lower half. The lower bits reach the error term only through the ``0000_FFFF`` decode, which tests them per entry and for all ones, in groups of four inside ``OR4`` cells. The change therefore tests each entry's 16 lower bits for zero from their flops' ``QN`` outputs and selects the accepted entry, rather than testing the accepted beat. The upper half and ``tlast`` come from the decode's own terms (the ``OR`` trees of the upper half and the selected ``tlast`` low), so no second 16-input test is needed.

.. code-block:: text

   eco_zeroE_N         four QN of entry E all high        AND4, or NAND2 + AOI22 (as NAND2) + NOR2
   eco_lower_zeroE     the four groups of entry E          AND4
   eco_lower_nonzero   the accepted entry's lower half     AOI22 on accepted_ptr and its complement
   eco_upper_or_open   tlast low or upper half not zero    OR4 of the decode's terms
   eco_not_null        either of the two                   OR2
   eco_tkeep_error     release 1.3's term and eco_not_null AND2, into err_tkeep's D

It takes 24 spare gates from six groups: the four groups next to the entry flops (x0y7, x0y8, x0y9 and x1y8) make the eight four-bit tests, each group once with its ``AND4`` and once with its ``NAND2``, ``AOI22`` and ``NOR2``, and x1y9, next to ``err_tkeep``, and x1y7 make the rest. The pointer and its complement are taken from a spare inverter and buffer next to ``accepted_ptr``, and the decode's four terms from the ``OR4`` of the group next to their drivers. A first trial that tied the pointer's own inverter and the decode's ``OR5`` output straight to the group by ``err_tkeep`` cost an existing path from ``accepted_ptr`` to ``port_count`` 52 ps of setup (+2.5 ps left). Each group holds one ``AND4``, so a 32-input zero test needs four groups more than the ten-gate change that the spare grid was sized for. No cell is added, removed, resized or moved, and the spare flops stay free.

Every net whose pins change (73 on release 1.3's layout, 32 of them the entries' ``QN``) is routed again, in a scratch session from the DEF in which every other net becomes a special net with its wires as special shapes, so that the router can only route around them. The new wiring of the changed nets is then spliced into the DEF of the change, and every other line of that DEF stays as release 1.3 has it.

Expected results that change
----------------------------

Two cases of release 1.3 expected ``TKEEP`` from a beat with ``tkeep`` zero and ``tlast``: the interrupt steps of the ``registers`` run, and the error held through the core resets of the ``reset_core`` run. Under the patch that beat is a null closing beat and sets nothing. Both cases keep the beat, now expect ``ERROR`` to stay clear after it, and send an illegal beat (``tkeep`` of ``0000_0001`` with ``tlast``) behind it, which gives the ``TKEEP`` that the rest of the case uses. The closing beat of the ``busy_dropped`` run becomes a null beat too, and its expected result stays the same, since the illegal beat ahead of it sets ``TKEEP``. Every other case expects what it did.

The model's ``illegal`` item now refuses a zero ``tkeep`` with ``tlast``, which is written as ``null``. No case file of release 1.3 holds one.

Limits of the change
--------------------

A null closing beat does not make an earlier beat legal. A source with an odd number of records must put its last one in a beat of ``0000_FFFF``, which is legal only with ``tlast``. A source that learns of the chunk's end late therefore loses that record and sets ``TKEEP``, and the ``null_odd`` case and the ``errors`` run check exactly that. Making such a beat legal would need the trace input to hold back a record until the next beat, which is more than a metal-only change can build.
