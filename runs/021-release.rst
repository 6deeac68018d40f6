.. ----------------------------------------------------------------------------
.. 021-release.rst : release 1.0, the release runs of both levels
.. ----------------------------------------------------------------------------

=========================================
Run 021: release 1.0, release runs
=========================================

1 Run
=====

The build of run 019 (a clean checkout of commit 9ad9747, built with
``make signoff`` and ``make handoff``, ``/var/cache/tawny/clean_build2``)
was judged with the sign-off's release bars, under which no item may stay
open, one level at a time:

.. code-block:: sh

   signoff run signoff/tnr_engine.toml -j 8 --release --out build/signoff/release_engine
   signoff run signoff/tnr_top.toml -j 8 --release --out build/signoff/release_top

The engine's run went from 19:52 to 20:19 in the checkout of 9ad9747, with
the top's figures that run 019 had written to ``runs/signoff.csv`` not yet
committed. The top's went from 20:37 to 22:12 in a checkout of commit
def8e31, which adds to 9ad9747 the rule reports, the top's recorded figures,
the pending rows and the records of runs 019 and 020; no file that a build
stage reads changed. Both reports carry ``release: true``.

2 Engine
========

.. code-block:: text

   PASS  slack        42 of 42 items passed, 898 s
   PASS  ir           2 of 2 items passed, 1194 s
   PASS  drc          3 of 3 items passed, 1612 s
   PASS  mutants      2 of 2 items passed, 1731 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tnr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The engine is signed off at release 1.0.

3 Top
=====

The record check now passes against the figures committed from run 019, and
every other check but two passes as in run 019. Under the release bars the
two open items fail:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1252 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   FAIL  electrical   7 of 13 items passed, 2928 s
           fail slew/func/SS: 77 pins over; worst load_slew15959/A 0.4612 ns (at most 0.32), load_slew15524/A 0.4354 ns (at most 0.32)
           fail slew/func/TT: 56 pins over; worst load_slew15959/A 0.4497 ns (at most 0.32), load_slew15524/A 0.4221 ns (at most 0.32)
           fail slew/func/FF: 45 pins over; worst load_slew15959/A 0.4433 ns (at most 0.32), load_slew15524/A 0.4151 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 2939 s
   PASS  clocks       16 of 16 items passed, 4302 s
   PASS  ir           2 of 2 items passed, 4979 s
   PASS  drc          3 of 3 items passed, 5495 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL tnr_top (not signed off): 28 passed; failed: mutants, electrical; not applicable: frozen, antenna, rebuilt, faults

The shift mode's slew items read the same as the functional ones. The top
is not signed off at release 1.0.

4 Release
=========

Release 1.0 gives the engine signed off and the top not signed off. What
stays open at the top, each with its figure and cause in
``signoff/pending``:

- slew: 77 pins over 320 ps at SS, 56 at TT and 45 at FF (runs 019 and
  020);
- mutants: 23 of 30 caught against 26, seven survivors with their reasons
  (runs 013 and 019);
- the flat timing check over both levels (own check): insertion 723.1 ps at
  SS against 595, and skew 108.1 ps at FF against 100 (run 019).

The hand-off views of this build were written and read back by ``make
handoff`` in run 019; they are not committed, and the README says how to
build them.
