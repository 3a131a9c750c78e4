Release 1.4 function: the null closing beat on the patched copy
===============================================================

Release 1.4 makes a beat with ``tkeep`` all zero and ``tlast`` high a null closing beat, which ends its chunk with no record and no error (Cavern-MTS interface, section Trace input). The change is a patch in ``eco/``, applied by ``make eco-src`` to a copy in ``build/eco/src``. This run checked the function of that copy. The layout change is not part of it.

The trace input already took no record from a zero ``tkeep`` and ended the chunk on any beat with ``tlast``, so only its ``TKEEP`` term changes. A scratch copy with a zero test of the lower half of ``tkeep`` alone, gated by ``tlast``, also clears ``TKEEP`` for ``FFFF_0000`` with ``tlast``, and the new checks catch it:

.. code-block:: text

   errors:  41189.370 ns MISMATCH irq 0 with ERROR 08 and IRQ_ENABLE 1e
   cases:    4701.370 ns MISMATCH ERROR reads 0x00, expected 0x08 (uncertain 0x00)

The patch therefore tests all 32 bits. The upper half is already tested for zero by the decode of ``0000_FFFF``.

Testbench and model
-------------------

On the RTL of release 1.3 the patched testbench fails in every run that holds a new or changed case (``make eco-bench`` with the RTL hunk reversed in the copy): ``random``, ``errors``, ``registers``, ``reset_core``, ``reset_fabric``, ``reset_both`` and ``cases``. The other six runs pass. The first lines of two of them:

.. code-block:: text

   random:  32423.370 ns MISMATCH ERROR reads 0x00000018, only 0x15 possible
   cases:    3987.370 ns MISMATCH ERROR reads 0x0c, expected 0x04 (uncertain 0x00)

A run stops after 25 mismatches, so a scratch build of the same testbench printed every mismatch and cleared ``ERROR`` before each group of null beats and each reset round. On the RTL of release 1.3 it showed which of the new cases differ.

.. list-table::
   :header-rows: 1

   * - case
     - on the RTL of release 1.3
   * - alone; after 2 to 34 records; after an odd record, with ``ERROR`` cleared between
     - each group reads ``TKEEP``
   * - behind a chunk that ``LENGTH`` ended
     - ``ERROR`` reads ``0x18`` for ``0x10``
   * - against a low ``tready``, three chunks held
     - reads ``TKEEP``
   * - first cycle after a core, a fabric, and both resets
     - each reads ``TKEEP``
   * - core resets swept across a null beat
     - fails at 7, 10 and 12 to 180 cycles; passes at 0 to 6, 8, 9 and 11, where the reset drops the beat or its unreported event
   * - fabric resets swept across a null beat
     - fails when the pin falls 0, 2, 6 or 8 core cycles after the third beat before the null beat; passes at 4 and at 10 to 14, where the snapshot with the event landed before the fabric reset cleared ``ERROR``
   * - zero lower half with a nonzero upper half, and ``null_upper``
     - passes, as it should, because release 1.3 already sets ``TKEEP`` there
   * - ``null_odd``
     - passes, because its one-record beat sets ``TKEEP`` in both releases; the odd-record group of the ``errors`` run, which clears ``ERROR`` before the null beat, is the check that differs
   * - ``null``
     - ``ERROR`` reads ``0x0c`` for ``0x04``

The model of release 1.3 stops at the ``null`` item of the new case files. With the patch, ``make eco-model`` matches all eight case files, ``make eco-xcheck`` passes, and ``make eco-bench`` passes its 13 runs.

Sign-off command on the copy
----------------------------

``signoff run signoff/cavern_mts_eco.toml --only lock,design,bench,coverage,mutants``, on the patch of commit ``f157f90``, gave SIGNOFF PARTIAL, the verdict of a run with ``--only``, with every check that ran passing.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design
     - pass (2 and 14 items)
   * - bench
     - 16 of 16 items, ``bench_chunk_cycles`` 6,224
   * - coverage
     - 100% of lines and 100% of branches
   * - mutants
     - 26 of 30 caught over all modules (86.7%), 18 of 20 in control logic (90%)

The survivors are 2, 19, 22, 31, 92 and 99, the six that the testbench README explains for release 1.2. The base configuration, ``signoff run signoff/cavern_mts.toml --only design,bench``, still passes on the unpatched sources.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (``make synth``)
     - release 1.4 copy (``make eco-synth``)
   * - cells
     - 83,798
     - 83,778
   * - flops
     - 28,241
     - 28,241
   * - clock gates
     - 384
     - 384
   * - cells of ``mts_trace_in`` (``make unit-counts``)
     - 4,455
     - 4,504
   * - flops of ``mts_trace_in``
     - 1,650
     - 1,650

Both register records list the same 28,241 registers, so the change adds none. The cell counts move by less than synthesis moves on its own, because the whole block is restructured for timing on each build. The change itself is a 16-input zero test, an AND with the upper-half term and ``tlast``, and one more input to the error term, about seven gates. Whether release 1.3's spare cells near the trace input can build it is left to the ECO script.
