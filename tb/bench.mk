# Seed sweep of the bench; included by the top Makefile.
# bench-seeds: +test=lists and +test=random over seeds 1 to 20 (doc/design_review.rst, R3-2), and
# +test=reset, whose reset phases against the clocks vary with the seed; one build, 12 simulations
# at a time (each one thread; the build takes 4), in build/bench-seeds.
# Fails if any seed fails.
BENCH_SEEDS ?= 1-20
BENCH_SEED_RUNS ?= test=lists test=random test=reset
BENCH_SEED_JOBS ?= 12

.PHONY: bench-seeds
bench-seeds:
	$(PYTHON) scripts/bench.py --out build/bench-seeds --threads 4 --jobs $(BENCH_SEED_JOBS) \
	  --seeds $(BENCH_SEEDS) $(BENCH_SEED_RUNS)
