Release 1.4: null closing beat
==============================

Release 1.4 lets a trace source close a chunk with a null closing beat, a beat with ``tkeep`` all zero and ``tlast`` high, once it learns after its last records have gone out that the chunk has ended. Such a beat carries no record, ends the chunk and sets no error bit. With ``tlast`` low a zero ``tkeep`` stays illegal and sets ``TKEEP``. The rule is given in Cavern-MTS interface, section Trace input, which also says what release 1.3 did.

The change is made on the final layout of release 1.3, in metal only and from its spare cells. The sources of release 1.3 stay as they are, so that make still rebuilds that layout. This folder holds the change to the function as a patch, which make applies to a copy in ``build/eco/src``, and the design description of that copy. The layout change and its frozen table belong to the ECO script and to ``signoff/cavern_mts_eco.toml``.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - change
   * - ``rtl.patch``
     - ``mts_trace_in`` leaves a null closing beat out of the ``TKEEP`` error term
   * - ``model.patch``
     - the reference model takes a null closing beat as legal, and its case files get a ``null`` item
   * - ``tb.patch``
     - the testbench's beat rule, the new cases in its runs, a ``+case_dir`` plusarg for the case files, and its README
   * - ``files/tests/cases/``
     - the case files ``null``, ``null_odd`` and ``null_upper``, with rows written by the patched model and checked by hand against the interface
   * - ``design.json``
     - the design description of the copy, with the bench's plusargs and the case files of the copy
   * - ``eco.mk``
     - the make rules below

RTL change
----------

The trace input already does the rest of the new rule. The head of its input queue takes a record only from a ``tkeep`` of ``FFFF_FFFF`` or ``0000_FFFF``, so a zero ``tkeep`` adds no record, and any beat with ``tlast`` ends the chunk there. A chunk that a null beat closes after a whole block ends with the empty block that already marks such a chunk's end. The only term that differs is the error, which the patch clears for a zero ``tkeep`` with ``tlast``:

.. code-block:: verilog

   assign accepted_null = accepted_beat[E_KEEP +: 32] == 32'd0 && accepted_last;
   err_tkeep <= accepted && !accepted_two && !accepted_one && !accepted_null;

The zero test must cover all 32 bits of ``tkeep``. A test of the lower half alone, gated by ``tlast``, would also clear ``TKEEP`` for beats such as ``FFFF_0000`` with ``tlast``, which stay illegal, and the ``errors`` and ``cases`` runs fail on it (run eco_01). The decode of ``0000_FFFF`` already tests the upper half for zero. Where release 1.3's netlist keeps that test as a net of its own, the ECO adds only the zero test of the lower half, one AND with the upper-half term and ``tlast``, and one more input to the error term. Otherwise it needs a second 16-input zero test for the upper half. No register is added.

Make targets
------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - target
     - what it does
   * - ``eco-src``
     - copies ``rtl``, ``model``, ``tb`` and ``tests`` to ``build/eco/src``, applies every patch here without fuzz, and adds ``files/``; a patch that does not apply cleanly stops the build
   * - ``eco-bench``
     - ``make bench`` of the copy's own ``tb/bench.mk``, logs in ``build/eco/bench``
   * - ``eco-model``
     - ``make model`` of the copy, every case file against its rows
   * - ``eco-xcheck``
     - the four-state check on the copy's RTL
   * - ``eco-synth``
     - synthesis of the copy's RTL to ``build/eco/synth.v`` (rules in ``tools/``)
   * - ``eco-function``
     - the model, the four-state check and the bench on the copy, run by ``make ci`` and ``make signoff``

``eco-bench`` runs whatever ``bench`` means in the copy's make files, so a run added to ``make bench`` also runs on the copy. A bench rule kept in another make file is added to ``ECO_BENCH_MAKEFILES``, and a target that ``bench`` does not reach to ``ECO_BENCH_TARGETS``.

Expected results that change
----------------------------

Two cases of release 1.3 expected ``TKEEP`` from a beat with ``tkeep`` zero and ``tlast``: the interrupt steps of the ``registers`` run, and the error held through the core resets of the ``reset_core`` run. Under the patch that beat is a null closing beat and sets nothing. Both cases keep the beat, now expect ``ERROR`` to stay clear after it, and send an illegal beat (``tkeep`` of ``0000_0001`` with ``tlast``) behind it, which gives the ``TKEEP`` that the rest of the case uses. The closing beat of the ``busy_dropped`` run becomes a null beat too, and its expected result stays the same, since the illegal beat ahead of it sets ``TKEEP``. Every other case expects what it did.

The model's ``illegal`` item now refuses a zero ``tkeep`` with ``tlast``, which is written as ``null``. No case file of release 1.3 holds one.

Limits of the change
--------------------

A null closing beat does not make an earlier beat legal. A source with an odd number of records must put its last one in a beat of ``0000_FFFF``, which is legal only with ``tlast``. A source that learns of the chunk's end late therefore loses that record and sets ``TKEEP``, and the ``null_odd`` case and the ``errors`` run check exactly that. Making such a beat legal would need the trace input to hold back a record until the next beat, which is more than a metal-only change can build.
