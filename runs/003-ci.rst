.. ----------------------------------------------------------------------------
.. 003-ci.rst : continuous integration time and the flow's stops
.. ----------------------------------------------------------------------------

=========================================
Run 003: CI time and the flow's own stops
=========================================

1 Run
=====

``make ci`` runs the benches, the engine flow through placement, the
equivalence of the placed engine netlist with the RTL, the early sign-off of
the placed engine DEF and of the top's synthesized netlist, and the floorplan
check, in that order. It was run through ``.ci/run`` on a fresh clone of
commit 5711981, with an empty home folder and 8 threads. The bench check
failed on the top's bench, which is still being finished, so the rest of the
list was timed on its own in the same clone:

.. code-block:: sh

   HOME=$(mktemp -d) .ci/run
   make engine-place engine-equivalence early floorplan-check THREADS=8

2 Time
======

The table below gives the time of each part. The whole list takes under 6
minutes, against the 20 minutes that CI aims at. The bench check and the two
early runs were timed in the clone, the other parts alone in the working
checkout, and the total is that of the clone.

===================================================  ======  ========
part                                                 time    result
===================================================  ======  ========
bench check of both levels, with the package check   52 s    fail
engine synthesis, floorplan and placement            28 s    pass
equivalence of the placed engine netlist             13 s    pass
engine abstract and top synthesis                    34 s    pass
early sign-off of the placed engine                  177 s   partial
early sign-off of the top's netlist                  48 s    partial
floorplan, rule and threshold checks of the engine   12 s    pass
all but the bench check                              294 s
===================================================  ======  ========

The whole ``make -k ci`` was run again on a fresh clone of commit dd69c59,
which carries the engine's new power grid, with an empty home folder. It took
340 s, bench check included, with the same verdicts, and the engine placed
there with a setup WNS of +47.9 ps.

At commit 5711981 the engine placed with a setup WNS of -38.1 ps, the same
DEF as in run 002.
The early sign-off ends with SIGNOFF PARTIAL at both levels, the best verdict
that it gives, and the equivalence check with an EQUIVALENT verdict. The top's
bench check failed its design and bench items.

3 Stops of the flow
===================

The flow through placement must stop on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply.
Each fault was put into a scratch copy of ``flow/`` and ``constraints/`` with
the synthesized netlist of the same commit, and the engine's floorplan and
placement stages were run on it. The table below gives the outcome. Two of the
faults passed at first, which led to the two checks that the flow now has:
the constraints are read with every object search checked, and
``check_supply_pins`` follows every supply pin.

=======================================================================  =========  ==============================================
fault                                                                    stage      outcome
=======================================================================  =========  ==============================================
``ctl_frame_done`` left out of the clk_core output group                 place      stops, ``place.setup.rpt`` names it
``set_false_path -hold -from [get_ports {win_valid no_such_port}]``      floorplan  passed with a warning, now stops with
                                                                                    ``get_ports no_such_port matches nothing``
motion-state bank 1 placed over bank 0                                   floorplan  stops, the macro placement is refused
motion-state bank 1 placed half out of the core                          floorplan  stops, the macro placement is refused
core grid without its M2 to M5 connection                                place      stops at the grid check of VDD
one cell's VDD pin taken off its net                                     place      passed, now stops with ``1 supply pins on
                                                                                    no supply net``
SRAM grid left out                                                       place      stops with ``28 macro supply pins that no
                                                                                    via reaches``
=======================================================================  =========  ==============================================

A turned macro and a cell in a macro's keep-out are caught by the floorplan
check, which ``make floorplan-bad-input`` shows failing. ``make
equivalence-bad-input`` shows the equivalence check failing with exit 1 on the
placed netlist with one AND2 gate before a flop changed to an OR2; that run
took 72 s.

4 Not covered
=============

The top is not placed in CI, so only its constraints are held to their limits
there. The equivalence check compares functional mode with scan shift held
off, and with several clocks it checks neither glitches nor crossings. The
scratch copies of the faults are not kept.
