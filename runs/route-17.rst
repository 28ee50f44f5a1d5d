route-17: two repairs of route-16's short in the third ECO, neither completed
=============================================================================

Route-16's third ECO met setup and the SRAM slew but left a Metal2 short between ``_10912_``, a net of the
resized ``u_mbist.cell_167``, and the FIXED wire of ``bank_rdata[157]``, which runs over that gate's new pin.
Route-17 added the router's checker to the stage, run on the stage's written database in a session of its own
after the route, and a repair of what it finds. It was three ``make signoff RECORD=--record`` attempts on
route-15's build folder, each beginning at the third ECO, since no input of an earlier stage changed. None got
past the stage.

============ ======== ================================================================================
Attempt      Commit   Outcome
============ ======== ================================================================================
1 (11:33)    88d0962  The checker found the short (2 markers) and the stage freed ``bank_rdata[157]``.
                      The open-net loop, nested at the script's top level in the loop of rounds, then kept
                      going after it found no open net and past its own limit of three passes. We stopped
                      the run after ten passes.
2 (11:58)    12d29b5  The rounds in a procedure with while loops. The freed ``bank_rdata[157]`` came out of
                      the route in pieces and was still open after two routes of its own from its guides,
                      and the stage stopped on it.
3 (12:48)    a44c7e8  A resized cell whose outline holds a marker goes back to its old size. With
                      ``u_mbist.cell_167`` a ``nor4_1`` again, its rerouted nets ``_10912_`` and ``_10917_``
                      still ran into the same FIXED wire (5 markers, 4 of them shorts). The stage then freed
                      ``bank_rdata[157]``, which was open again after the next route. We stopped the run.
============ ======== ================================================================================

.. code-block:: none

    FLOW ECO3 round 1: router's checker, 2 markers on nets routed here, 5 on other nets
    FLOW ECO3 round 1: u_mbist.cell_167 back from sg13g2_nor4_2 to sg13g2_nor4_1
    FLOW ECO3 round 2: router's checker, 5 markers on nets routed here, 5 on other nets
    FLOW ECO3 round 2: net bank_rdata\[157\] set free
    FLOW ECO3 round 3: wires of 74411 nets marked FIXED, 29 nets free
    FLOW ECO3 route pass 1: 1 open nets

The router places the pin access of a rerouted net under a FIXED wire and does not count the short; a net it
may move comes out in pieces, as every net did in the first trial of route-16, when nothing was FIXED. The
cause of the first attempt's loop was not found. The same code at the top level, with the router stubbed and
the real open-net search on route-16's final database, ended as it should. A run with the real router was
stopped before it reached the loop. The procedure of the second attempt, with the real router on route-16's
final database, also ended as it should.

The five markers on other nets are Metal Spacing markers on three clock nets of a non-default rule, which were
in the block before and which sign-off does not count, since it holds such nets to the LEF's spacing.

Outcome
-------

Commit 7064d85 keeps route-16's single route in the stage, with the checker's markers on the stage's nets
printed and left to sign-off, and runs the route in a procedure. Run on route-15's second-ECO database (18 minutes,
13:25 to 13:43 UTC) it wrote route-16's database byte for byte, and printed the short:

.. code-block:: none

    FLOW ECO3 checker marker on nets routed here: _10912_ and bank_rdata\[157\] at 1279.1000 1030.1150 1279.3000 1030.4050 um
    FLOW ECO3 checker marker on nets routed here: _10912_ and bank_rdata\[157\] at 1279.1000 1030.1600 1279.3000 1030.3600 um
    FLOW ECO3 router's checker: 2 markers on nets routed here, 5 on other nets
    FLOW ECO3: patches of the 74412 nets held FIXED unchanged

So route-16's results downstream of the stage are those of this commit. The short stays in ``signoff/pending``. A repair needs a route that can move the
FIXED wire over the resized gate without the router's pieces, or a resize that keeps every new pin clear of a
held wire.
