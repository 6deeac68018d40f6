.. ----------------------------------------------------------------------------
.. 007-engine-signoff-pass.rst : engine whole sign-off, confirming run
.. ----------------------------------------------------------------------------

===================================
Run 007: engine whole sign-off pass
===================================

1 Run
=====

The engine of run 006 (half-pitch grid, build folder ``build/pnr_grid``) was
judged whole again after the two stale open-item rows had been removed, with
the configuration and open items of commit 418a935:

.. code-block:: sh

   signoff run signoff/tnr_engine.toml -D build=build/pnr_grid -j 8 \
       --out build/signoff/tnr_engine_full3

It took 30 minutes, from 02:42 to 03:15 UTC.

2 Result
========

The verdict and the checks are given below, as the command printed them.

.. code-block:: text

   PASS  lock, design, size, coverage, structure, bench, placement, crossings,
         equiv, lvs, grid, electrical, parasitics, slack, corners, macros, rtl,
         power, constrained, clocks, exceptions, sdc, gatesim, ir, routing,
         drc, mutants, goals, record
   N/A   frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tnr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of run 006 within the record's 2%. SRAM timing and
power rest on the macros' typical-only views and are estimates. The DRC deck
is the kit's only deck, and LVS traced metal to cell pins with no device
extraction, as the command notes.

3 Not covered
=============

The top level is not signed off (run 004 and ``signoff/pending``), and was
built against the engine of run 003, not this one. The build came from
the flow's make targets in a build folder of its own, not from ``make
signoff`` on a clean checkout.
