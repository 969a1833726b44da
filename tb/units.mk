# Unit benches and the top bench's collision check; included by the top Makefile.
# unit-benches: tb/unit/rut_*_tb.sv, each built in build/unit/<name> and run over seeds 1 to 5
#   (decpath 1 to 20); UNIT_BENCHES narrows the set, UNIT_SEEDS sets the seeds of all. Up to
#   UNIT_JOBS builds or runs at a time, 12 threads in all (scripts/unit_bench.py).
# bench-collision: the 12 runs of design.json's bench with the count-bank collision checker
#   bound in (tb/rut_tb_collision_bind.sv), in build/bench-collision; BENCH_RUNS narrows it.
#   Kept out of design.json because sign-off's bench check refuses a bench that binds inside
#   the design. Both fail if any run fails.
UNIT_BENCHES ?=
UNIT_SEEDS ?=
UNIT_JOBS ?= 4
COLLISION_FILES := tb/rut_tb_collision.sv tb/rut_tb_collision_bind.sv
# one build of 4 threads, then 6 one-thread simulations at a time
COLLISION_JOBS ?= 6

.PHONY: unit-benches bench-collision
unit-benches:
	$(PYTHON) scripts/unit_bench.py --out build/unit --jobs $(UNIT_JOBS) \
	  $(if $(UNIT_SEEDS),--seeds $(UNIT_SEEDS)) $(UNIT_BENCHES)

bench-collision:
	$(PYTHON) scripts/bench.py --out build/bench-collision --threads 4 --jobs $(COLLISION_JOBS) \
	  $(BENCH_RUNS) --extra $(COLLISION_FILES)
