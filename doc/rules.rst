.. ----------------------------------------------------------------------------
.. rules.rst : manufacturability rule script, its derivation and checks
.. ----------------------------------------------------------------------------

===================================
Tawny-TNR manufacturability rules
===================================

1 Design
========

The three manufacturability rules of the specification (section 9) keep
clock nets that drive buffers or gates on their clock layers (rule a), leave
a free site beside each cell with five or more signal pins (rule b) and
leave every fourth track of the upper layers to the SoC (rule c). One script,
``flow/rules/tnr_rules.py``, with its LEF and DEF reader
``flow/rules/layout.py``, keeps all three. In its first use the script
generates the rules of a level from the kit's technology LEF, cell LEFs and
register Liberty files. The flow reads the generated rules in each stage, so
placement pads the listed cells, the router keeps clock nets on their layers
and the floorplan takes the reserved tracks out of the routing grid. In its
second use the script checks a saved DEF against the same rules and fails on
any violation. Rule and check therefore come from one source, and a change of
kit or specification reaches both.

2 Generation
============

2.1 Derivation
--------------

The script takes the choice of layers and the counts from the
specification, and the dimensions from the kit's views. The source of each
value is given below, with the value the ASAP7 views give.

===========================  ==========================================  ==========================
value                        source                                      ASAP7 value
===========================  ==========================================  ==========================
routing layer order          ``LAYER`` blocks of ``TYPE ROUTING`` in     M1 to M9, Pad
                             the technology LEF, in file order
clock layers                 specification, section 9                    M5-M6 engine, M6-M7 top
reserved layers              specification, section 9                    M5 and M6 engine, M7 top
reserved period and index    specification, section 9                    4 and 3
track direction, pitch and   ``DIRECTION``, ``PITCH`` and ``WIDTH`` of   M5 vertical 0.048, 0.024,
width                        the layer, technology LEF                   M6 horizontal 0.064,
                                                                         0.032, M7 vertical 0.064,
                                                                         0.032
clearance to a reserved      ``SPACING`` of the layer, and the           0.024 (M5) or 0.032 (M6,
track                        ``SPACINGTABLE`` row at zero run length     M7), 0.072 for shapes of
                             for the width of the shape                  0.025 (M5) or 0.033 um
                                                                         (M6, M7) and wider
padded masters               cell LEFs, ``CLASS CORE`` with five or      273 masters
                             more pins that are not ``POWER`` or
                             ``GROUND``
padding width                ``SITE`` size of the cell LEFs              0.054 um, one site
register masters             SS Liberty of the sequential cells, cells   69 masters
                             with an ``ff`` or ``latch`` group that are
                             not integrated clock gates
pin access below the clock   script constant                             1.0 um
layers
===========================  ==========================================  ==========================

The five-pin count takes outputs too, so every scan flop (SDFH, SDFL) is
padded along with the wide AND-OR cells. The clearance keeps a shape far
enough from the track's centre line that a wire of the layer's width drawn
on the track would meet the layer's spacing. The LEF58 properties of the
technology LEF (end-of-line spacing, width tables) are not read.

2.2 Outputs
-----------

For each level the script writes a Tcl file, which the flow sources, and a
JSON file, which the checker reads. They are listed below.

===========================================  ===================================
file                                         contents
===========================================  ===================================
``$(BUILD)/rules/tnr_<level>.rules.tcl``     ``set_routing_layers -clock``,
                                             ``rules_clock_layers``,
                                             ``set_placement_padding`` of each
                                             padded master, and
                                             ``rules_reserved_tracks`` (layer,
                                             direction, pitch, width, period,
                                             index)
``$(BUILD)/rules/tnr_<level>.rules.json``    the same values, with the spacing
                                             table, the routing layer order, the
                                             site width and the register masters
===========================================  ===================================

``make rules`` writes both levels. A stamp of the content of the script, its
reader, the technology and cell LEFs and the SS sequential Liberty files
regenerates them when any of these changes, and the stages that read them
rerun when their content changes. The floorplan of each level removes the
reserved tracks from the router's grid, and after the power grid covers each
with a routing blockage the length of the die. Global routing and each ECO round
route the clock nets that drive buffers or gates on the clock layers.

3 Checks
========

3.1 Rule a, clock layers
------------------------

The checker traces the clock nets from ``clk_core`` and ``clk_ring`` through
every cell that is neither a register master nor a block, and judges each
net that drives at least one such cell. A wire of a judged net violates the
rule when it lies above the level's upper clock layer, or lies below its
lower clock layer and is longer than 1.0 um. Shorter wires below are taken as
the way into a pin. A judged net with no wire in a routed database is a
violation too.

Nets that drive only registers, engines or SRAMs are leaf nets and are not
judged, so they may use any layer. Vias are not judged. Supply nets are not
traced. On a placed database (``--placed``) the rule is judged only if the
clock nets already carry wires.

3.2 Rule b, padding
-------------------

Every placed cell of a padded master must have at least one free site to its
nearest neighbour on each side in its row. Neighbours are the placed cells of
every ``CORE`` class, taps included, and fillers (``CORE SPACER``) are not,
so fill may take the padding sites after placement. A cell at the end of a
row, or beside a macro or a blockage, is judged against no neighbour on that
side.

3.3 Rule c, reserved tracks
---------------------------

The reserved tracks of a layer are counted from its first track in the DEF's
own track grid, every fourth from index 3, over the die. Three kinds of
violation are counted for each track.

==========  ==================================================================
kind        violation
==========  ==================================================================
c/track     the reserved track is still in the DEF's track grid, open to the
            router
c/blockage  the routing blockages on the layer do not cover the track's width
            over the whole die
c/shape     a shape on the layer comes closer to the track's centre line than
            half the track's width plus the clearance of section 2.1
==========  ==================================================================

The shapes read are the wires and vias of the nets, the straps and vias of
the supply nets, the block's pins, and the pins and obstructions of each
placed instance, taken from the LEFs read. At the top these are the cells'
LEFs and the engine's abstract.

Since the positions follow the DEF's own first track, a shift of the whole
track grid would move the reserved tracks with it and pass. The flow keeps
the first track where the kit's track script puts it.

3.4 What the checker does not judge
-----------------------------------

The checker reads the DEF of one level and nothing else. It does not read the
GDS, so the merged top GDS is not judged, and at the top each engine is its
abstract, whose interior the engine's own check covers. The top's check judges
M7 alone, so the top's shapes on M5 and M6, its VIA67 landings on the engines'
M6 supply straps among them, are not judged against the engines' reserved
tracks, and those tracks' positions in the top's coordinates are not checked.
Spacing and enclosure rules beyond the clearance of rule c belong to the
sign-off's DRC.

A report lists at most 20 open and 20 unblocked tracks and 50 shapes a
layer, and 50 lines each of rule a's wires and rule b, but all violations are
counted.

4 Targets
=========

The make targets that run the script are listed below. Reports are written
to ``$(BUILD)/tnr_<level>/<stage>.rules.rpt``.

=============================  ==============================================
target                         databases
=============================  ==============================================
``make rules``                 none, generates the rules of both levels
``make engine-rules``          engine route, route_shift, route_eco, final
``make top-rules``             top route, route_shift, route_eco,
                               route_hold, final
``make rules-check STAGE=s``   stage s of both levels, placed for floorplan
                               and place
``make floorplan-check``,      placed engine, placed top
``make top-floorplan-check``
``make signoff``               ``engine-rules`` and ``top-rules`` after both
                               levels' sign-off
``make rules-bad-input``       the bad DEF of section 5
=============================  ==============================================

The checker exits with 0 when a database passes and 1 when it has a
violation. It stops with an error message and a non-zero exit when a reserved
layer has no tracks in the DEF, a clock port has no net, or a placed
instance's master is in no LEF read. ``engine-rules`` and ``top-rules`` stop
at the first database that fails, so the later stages of that level are not
checked in that call.

5 Bad input
===========

``tests/cases/rules/make_bad_def.py`` writes an engine DEF that breaks each
rule, and the committed copy ``tests/cases/rules/bad_engine.def`` is checked
against its output before use. The faults and what the checker found are
given below.

=====  =========================================================  ==========
rule   fault                                                      violations
=====  =========================================================  ==========
a      the clock root drives a buffer and runs 5 um on M3         1
b      an AO22x1 has no free site on its right                    1
c      the M5 grid keeps its reserved tracks, no M5 track is      210
       blocked, a data wire lies on a reserved M5 track, and the
       last reserved M6 track has no blockage
=====  =========================================================  ==========

``make rules-bad-input`` was run on commit 770efe3 in a build folder of its
own, on one core, in about 1 s. It regenerated the engine rules (identical to those of run 010), found
the generated DEF identical to the committed one, and the checker exited with
1, ``violations total: 212`` and ``RULES FAIL``. The target passes only when
the checker fails and each rule has at least one violation. The rule c count
is 104 open M5 tracks, 104 M5 tracks without a blockage, the data wire, and
the M6 track.

6 Results
=========

The checker found no violation on any routed database of run 010, the last
whole run of both levels, nor on the two databases of run 012, the last ECO
round of the top. The reports are kept in ``signoff/reports``. Their figures
are given below.

=====  ======  ===========  ================  ============  ======================  ==========
run    level   database     clock nets        padded cells  shapes read on the      violations
                            judged of traced  judged        reserved layers
=====  ======  ===========  ================  ============  ======================  ==========
010    engine  route        404 of 1,289      36,443        315,284 M5, 111,515 M6  0
010    engine  route_shift  404 of 1,289      36,443        315,297 M5, 111,515 M6  0
010    engine  route_eco    404 of 1,289      36,443        315,297 M5, 111,515 M6  0
010    engine  final        404 of 1,289      36,443        315,297 M5, 111,515 M6  0
010    top     route        393 of 1,017      28,247        547,119 M7              0
010    top     route_shift  408 of 1,032      28,247        548,797 M7              0
010    top     route_eco    407 of 1,031      28,247        549,134 M7              0
010    top     final        407 of 1,031      28,247        549,134 M7              0
012    top     route_hold   407 of 1,031      28,247        551,321 M7              0
012    top     final        407 of 1,031      28,247        551,321 M7              0
=====  ======  ===========  ================  ============  ======================  ==========

The engine has 1,503 reserved tracks on M5 and 706 on M6, and the top 4,618 on
M7. The route_hold stage was added to the top's flow after run 010, so run
010 has no database of it.
