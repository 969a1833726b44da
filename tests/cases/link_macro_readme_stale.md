README excerpt, stale (test case of make link-macro-doc-fail)
==============================================================

The targets row and the open item R5-1 of README.md as committed at 12dfc1f
(release 1.2), copied by hand: the row does not say which view the link macro
is judged against nor give the R5-1 figure, and the open item gives no reach,
keep-off or margin. The README check must fail on the row.

| target | specification | measured | state |
|---|---|---|---|
| DRC, LVS, routing, equivalence, crossings, gate-level bench | clean | pass; 0 DRC, 0 router violations | met |

## Open items

- Link memory against the kit's abstract (R5-1, open): the link macro is used
  with a derived abstract (M4 straps and obstruction 0.300 um off the pin
  edge). Against the kit's own abstract the release layout has 210
  faulty M4 shapes (`make link-macro-check`, not in checks-final for that
  reason): the layout is legal only with a link memory that keeps all M4 metal
  but its pins at least 0.300 um off the pin edge (doc/integration.rst, "Link
  memory"). No escape is legal against the kit abstract as delivered; the best
  of three (a via whose 24 nm M4 continues the pin) is clean in the kit check
  and the router's rules but breaks the deck's 44 nm M4 width, as the rotated
  pin itself does (runs/link-macro-escape.rst). A memory whose rotated pins are
  44 nm across or on M5, or a die tall enough to place it unrotated, lifts it.
