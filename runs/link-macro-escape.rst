Link macro pin escapes (R5-1)
=============================

How the rotated link macro (``fakeram7_2048x39``, orientation ``FE``, pin edge
north at y = 21.432 um) is reached against the kit's abstract as delivered, and
why the chosen escape. The layout of each trial is that of this commit's flow
up to global routing (``7_grt``); the trials are not flow stages.

Trial 1: the kit abstract as delivered, the router's own pin access
----------------------------------------------------------------------

``detailed_route`` on ``7_grt.odb`` with the kit abstract and no routing view
(a one-off laypnr session, 4 threads): the route ends with 196 router
violations, all at the link macro's pin edge.

.. list-table::
   :header-rows: 1

   * - router violation
     - count
     - where
   * - Short
     - 92
     - each pin's net against the macro's M4 obstruction: an access shape
       84 x 24 nm (for example 72.709 to 72.793 x 21.408 to 21.432 um on
       ``clk``) around the 24 nm pin square, inside the outline
   * - Metal Spacing
     - 80
     - those access shapes against the M4 VDD/VSS straps
   * - Lef58SpacingEndOfLine
     - 12
     - the same
   * - Corner Spacing
     - 12
     - the same

Rejected: every pin would carry own-net M4 on the memory outside its pin.

Trial 2: a wrong-way M4 escape (reasoned, deck run on a test case)
------------------------------------------------------------------

An M4 wire 24 nm wide from the pin straight north through the pin edge to a
VIA45 outside the outline. The technology LEF allows the wire
(``WIDTHTABLE``; ``RIGHTWAYONGRIDONLY`` binds right-way wires only), but the
kit's KLayout deck (``$PLATFORM_DIR/drc/asap7.lydrc``, the deck sign-off's drc
runs) does not: run on the GDS of ``tests/cases/link_macro_legal.def`` (one
such escape) it gives ``M4.W.5`` (min. horizontal width of M4, 44 nm) twice
and ``M4.AUX.3`` (M4 may not bend) twice at the escape. Rejected.

Trial 3 (chosen): a VIA45 outside the pin edge
----------------------------------------------

Each pin is reached by a VIA45 centred 12 nm north of the pin edge, on the
pin's M5 track: its M4 enclosure (46 x 24 nm, right-way) abuts the pin's outer
edge and lies wholly outside the outline, its cut too, and its M5 landing
reaches 11 nm over the memory, where the kit abstract has no obstruction. No
metal of the net but the pin lies on the memory's M4, and the union of pin and
enclosure is the shape the memory's own pin end meets. The same deck on the
GDS of ``tests/cases/link_macro_escape.def`` (two such escapes) gives no
marker at the escapes (its one marker, ``M4.W.2``, is the case's own 2 um VDD
test stripe, present in all three cases). The router cannot draw it (trial
1), so:

- ``flow/derive_views.py`` writes a routing view ``fakeram7_2048x39_route``:
  the kit abstract with each pin's shapes replaced by the via's M4 enclosure
  and M5 landing;
- ``flow/link_escape.tcl``, around every detailed route (``8_route`` and the
  repair route of ``9_final``), swaps the instance to that view, and after the
  route back to the kit's abstract, and draws each pin's VIA45 into its net
  (the router drops such vias from the nets it routes, since they lie on the
  view's pin shapes; they are drawn again after each route).

Deck runs, for the record: ``klayout -b -r $PLATFORM_DIR/drc/asap7.lydrc -rd
in_gds=CASE.gds -rd report_file=CASE.lyrdb`` on GDS written by ``flow/gds.py``
from each case DEF; the ``link_macro_overhang.def`` case (the release 1.1
access, a VIA45 on the pin) is also clean in the deck, which does not know the
memory's obstruction: that is what ``make link-macro-check`` measures.

Result on the layout: see README and doc/integration.rst ("Link memory:
against the kit's abstract"), RESULT_PLACEHOLDER.
