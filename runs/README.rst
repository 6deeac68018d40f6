.. ----------------------------------------------------------------------------
.. README.rst : table of the runs that decided something
.. ----------------------------------------------------------------------------

==============
Tawny-TNR runs
==============

1 Runs
======

Each run that decided something has a row below and a record beside this
file. Timing is setup at the SS corner, in ps, on the engine unless the stage
names the top. A synthesis slack is the estimate with ideal clocks, before any
repair. Area is that of the standard cells and macros in um2. A dash marks a
figure that the stage reached does not give.

===  ==========  =======================  ======  =======  ====  ========  =====  ======  ===========================
run  date        stage reached            WNS     TNS      hold  overflow  DRC    area    record
===  ==========  =======================  ======  =======  ====  ========  =====  ======  ===========================
001  2026-12-23  synthesis, 4 to 8 lanes  -73.8   -13,232  -     -         -      26,472  ``001-first-synthesis.rst``
===  ==========  =======================  ======  =======  ====  ========  =====  ======  ===========================
