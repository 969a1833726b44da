# Planted case of make release-record-fail (check-commits): a README with a release-figures block

Prose before the block.

<!-- begin generated release-figures: scripts/readme_figures.py -->
| figure | value |
|---|---|
| worst setup slack | +1.5 ps |
<!-- end generated release-figures -->

Prose after the block: hold at FF +1.0 ps.
