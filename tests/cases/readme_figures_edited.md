# Planted case of make readme-figures-fail (written by scripts/readme_figures.py from runs/release-1.3.rst
# into README.md's two blocks, then one line typed over): the release-figures block with the worst hold
# slack typed over (+10.5 ps for the record's +10.3 ps).

## Release 1.4

<!-- begin generated release-figures: scripts/readme_figures.py -->

No release run of 1.4 is recorded yet: the figures below are release 1.3's run, the newest record; every 1.4 figure outside this block is of a main-tree run.

Release 1.3 run, from its record [runs/release-1.3.rst](runs/release-1.3.rst) (record digest `e8a2989466d53188...`), written by `scripts/readme_figures.py`; do not edit (`make readme-figures-check`). Clean clone of commit 3a61099, steps one after the other: signoff 100.0 min, exit 0; release 65.4 min, exit 0; handoff 12.7 min, exit 0; atpg 11.8 min, exit 0; 190.0 min in all.

| figure | value |
|---|---|
| `make signoff` | SIGNOFF PASS, 30 checks passed; not applicable: frozen, antenna, levels, record; failed: none |
| `signoff run signoff/rut.toml --release` | SIGNOFF PASS, 31 checks passed; not applicable: frozen, antenna, levels; failed: none |
| worst setup slack, all modes and corners (`setup_slack_ns`) | +181.5 ps |
| worst hold slack, all modes and corners (`hold_slack_ns`) | +10.5 ps |
| placed cells (`placed_cells`) | 74111 |
| synthesized cells (`synth_cells`) | 63522 |
| die area (`die_area_um2`) | 31627.49 um2 |
| utilisation over the core (sign-off's figure) (`utilisation_pct`) | 55.91 % |
| burst power at TT as sign-off counts it (`power_mw`) | 65.70 mW |
| of it, macros (`macro_power_mw`) | 49.86 mW |
| worst static drop (`ir_drop_pct`) | 1.48 % |
| decrements a kcycle, distinct banks (`bench_distinct_dec_per_kcycle`) | 4000 |
| decrements a kcycle, random, victims back to back (`bench_random_dec_per_kcycle`) | 3942 |
| BIST cycles (`bench_mbist_cycles`) | 24579 |
| line coverage (`lines_percent`) | 99.42 % |
| branch coverage (`branches_percent`) | 97.24 % |
| mutants caught (`mutants_percent`) | 86.67 % |
| control mutants caught (`control_mutants_percent`) | 95 % |
| stuck-at test coverage, DT / (all - UD) | 94.36% (DT 576,892, PT 1,107, UD 37,100, AU 33,286, ND 87 of 648,472 faults; fault coverage 88.96%) |
| gate-level validation, all parts | 1,518 of 1,518 patterns (first 0, last 1517) in 8 parts: 20,529,797 bits compared, 0 mismatches, 0 failing patterns (from validate.py's total line of the main run; this record's 'atpg-validate' line gives the first of the 8 parts alone) |
| planted validation runs | PASS, the bench failed on the flipped bit and on the injected DT fault, each where planted |
| fault-sample cross-check, seed 1 | DT 224 of 224 detected; ND/AU 0 of 100; UD 0 of 100 |
| hand-off manifest equal to handoff/MANIFEST.sha256 | yes |

<!-- end generated release-figures -->

## Open items

<!-- begin generated release-open: scripts/readme_figures.py -->
- The release run of 1.4 (clean clone, empty HOME, no build/, `scripts/release_run.sh`, record runs/release-1.4.rst, manifest equal to the committed one) has not been made; every 1.4 figure in this file is of a main-tree run.
<!-- end generated release-open -->
