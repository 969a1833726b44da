Link macro pin escapes against the kit's abstract (R5-1)
========================================================

Whether the rotated link macro (``fakeram7_2048x39``, orientation ``FE``, pin
edge north at y = 21.432 um, pins 24 nm M4 squares inside the kit abstract's M4
obstruction) can be reached with the kit's abstract as delivered. Each trial
below was run on the layout of the flow at fa4a1f0 (pins as release 1.1); the
trials are not flow stages. Outcome: no connection passes all three of the
router's rules (``drt::check_drc``, which sign-off's ``routing`` check runs),
the kit's KLayout deck (``$PLATFORM_DIR/drc/asap7.lydrc``, which sign-off's
``drc`` runs) and ``make link-macro-check``; release 1.2 keeps the derived
abstract of release 1.1 (0.300 um edge strip) and its via on each pin.

Trial 1: the router's own pin access
------------------------------------

``detailed_route`` on ``7_grt.odb`` with the kit abstract, 4 threads: 196
router violations, all at the pin edge.

.. list-table::
   :header-rows: 1

   * - router violation
     - count
     - where
   * - Short
     - 92
     - each pin's net against the macro's M4 obstruction: an access shape
       84 x 24 nm (for example 72.709 to 72.793 x 21.408 to 21.432 um on the
       clock pin's net) around the pin square, inside the outline
   * - Metal Spacing
     - 80
     - the access shapes against the M4 VDD/VSS straps
   * - Lef58SpacingEndOfLine, Corner Spacing
     - 12, 12
     - the same

Trial 2: a VIA45 outside the pin edge (layout of fa4a1f0)
----------------------------------------------------------

Each pin reached by a VIA45 centred 12 nm north of the pin edge on its M5
track: its M4 enclosure (46 x 24 nm) abuts the pin's outer edge, nothing of the
net lies on the memory's M4 but the pin. Detailed routing took a routing view
whose pins were the via's M4 enclosure and M5 landing; after each route the
instance took the kit abstract back and the 92 vias were drawn into their nets
(``flow/link_escape.tcl`` and ``flow/derive_views.py`` at fa4a1f0). Routed clean
(0 router violations in 8_route and 9_final), ss_func setup +132.6 ps at
9_final.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make link-macro-check`` (kit abstract)
     - 0 faulty shapes; 59 counted apart (enclosure 0.048 um from a strap that
       needs 0.072 um, farther than the kit's own pin, 0.024 um); 92 of 92 pins
       reached
   * - kit deck on the GDS of ``tests/cases/link_macro_escape.def`` (no pin
       shapes: the macro is an empty cell)
     - no marker at the escapes
   * - ``signoff run --only drc,lvs,routing,macros`` (kit abstract in
       ``[[macro]]``)
     - lvs PASS (the abutting enclosure is traced to the pin), macros PASS,
       routing FAIL with 636 markers: 276 Short (the enclosure touches the
       obstruction beside the pin at the edge), 276 Rect Only (pin and
       enclosure form a T), 59 Metal Spacing (the kit's pin 0.024 um from its
       strap, now part of a routed shape), 24 Lef58Enclosure, 1
       Lef58EolKeepOut; drc FAIL: ``M4.AUX.3`` (M4 may not bend) 20 times at
       the pin edge in the 68 of 336 windows it ran on, since sign-off's deck
       takes a black box's LEF pins as metal and pin and enclosure form a T

Trial 3: a via whose M4 continues the pin
-----------------------------------------

Cut 24 x 24 nm centred 1 nm inside the pin edge, M4 24 x 84 nm from the pin's
inner end outward (its part inside the outline is the pin; 84 nm for the
0.002 um2 minimum area), M5 24 x 46 nm; on 7 pins of the routed layout of
fa4a1f0 and in ``tests/cases/link_macro_along.def``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make link-macro-check`` on the case
     - 0 faulty shapes, 1 counted apart
   * - ``drt::check_drc`` on the 7 pins
     - no Short, Spacing, Rect Only or Min Area; RightWayOnGridOnly on each
       (the wrong-way 24 nm M4)
   * - kit deck on the GDS of the case
     - ``M4.W.5`` (min. horizontal width of M4, 44 nm) on each escape; with
       the pin as metal, as sign-off's drc takes it, the pin and escape form
       one 24 x 108 nm M4 rectangle, which breaks the same rule

A wrong-way M4 escape to a VIA45 outside the outline (the case
``tests/cases/link_macro_legal.def``) fares worse: ``M4.W.5`` and ``M4.AUX.3``
(M4 may not bend) in the deck, Metal Spacing and Rect Only in the router's
rules.

Why no escape passes
--------------------

The deck wants M4 at least 44 nm across vertical edges; the router's rules
want the net's M4 merged with the pin to be a rectangle (``LEF58_RECTONLY``)
that does not touch the obstruction outside the pin. The pin is 24 nm across
and lies at the edge inside the obstruction, so a rectangle containing it and
44 nm across overlaps the obstruction beside the pin, and one that does not is
24 nm across. The rotated memory's own pin breaks ``M4.W.5`` the same way.
Trial 3 is the best figure (no metal but the pin on the memory's M4, the
router's rules kept); what limits it is the deck's wrong-way M4 width. It is
lifted by a link memory whose pins, with the macro rotated, are M4 at least
44 nm across or lie on M5, or by a die tall enough to place the macro
unrotated (166.6 um against 132.57 um).

How the trials were run
-----------------------

- Trial 1: a laypnr session reading ``7_grt.odb`` with the kit abstract in
  ``MACRO_LEFS``, ``detailed_route -output_drc``.
- Trial 2: the flow at fa4a1f0 (``make gds views``), then ``signoff run
  signoff/rut.toml --only drc,lvs,routing,macros -j 4`` with its own ``--out``.
- Trial 3 and the variants: a laypnr session reading that layout's
  ``9_final.odb``, replacing five pins' wiring by each variant (dbWireEncoder,
  a block via for the rotated enclosure), ``drt::check_drc -box`` over the pin
  edge.
- Deck: ``flow/gds.py`` on each case DEF, then ``klayout -b -r
  $PLATFORM_DIR/drc/asap7.lydrc -rd in_gds=CASE.gds -rd
  report_file=CASE.lyrdb``. Every case also shows ``M4.W.2`` once: its own
  2 um VDD test stripe.
