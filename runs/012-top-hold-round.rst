.. ----------------------------------------------------------------------------
.. 012-top-hold-round.rst : last top ECO round with wider margins
.. ----------------------------------------------------------------------------

==================================================
Run 012: a last top ECO round with wider margins
==================================================

1 Run
=====

Run 010's sign-off failed the top's slack check by a few picoseconds, where
the flow's timer had read positive slack on the same database. A further
functional ECO round was run on run 010's routed top (its ``route_eco``
database and parasitics, copied to ``build/top10``) with 20 ps of setup and
25 ps of hold margin, then its final stage, on 8 threads pinned to cores 0
to 7. The round is now the ``route_hold`` stage of ``flow/top_backend.mk``
(``ECO_MARGINS=final``), ahead of the final stage. The sign-off's slack and
electrical checks alone were then run on it:

.. code-block:: sh

   signoff run signoff/tnr_top.toml -j 8 -D build=build/top10 -D engine=<run 010 build> \
       --only slack,electrical --out build/signoff/top10_slack

2 Results
=========

The round changed 13,513 cells, most of them hold buffers, and routed 26,925
nets again with no router violation. The register tree's balance chains kept
their lengths. The table compares the two databases (SS setup, FF hold, ps).

===============================  ==============  ==============
figure                           run 010 final   run 012 final
===============================  ==============  ==============
flow's timer, setup / hold       +4.3 / +6.4     +23.1 / +15.2
sign-off, setup / hold           -4.3 / -5.7     +12.7 / +4.1
sign-off slack items             39 of 42        every item
sign-off slew, pins over at SS   50              52
placed cells                     63,560          77,031
SLVT share                       9.3%            7.7%
rule checker, final database     0               0
===============================  ==============  ==============

The slack check passed every item of both modes and all three corners; it
reported failures only for the three pending rows that no longer apply. The
slew misses on the nets across the engines stay (worst 437.6 ps at
``rebuffer2319/A``).

3 Not run
=========

Only slack and electrical were run on this database, and the rule checker
on its ``route_hold`` and final DEFs. The whole sign-off, the GDS merge,
drop, DRC and the own checks were not run on it, so the slack rows of
``signoff/pending`` stay until a whole run confirms them.
