# BENCH IN THE TEAM SIMULATOR
POPPY ?= poppy

# file list, top module, seed; the run's plusargs follow
# Each run takes one thread, since tb/run_bench.sh runs several side by side.
# The kit's cell models run without their specify blocks, whose delays are zero.
BENCH_SIM = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --threads 1 --build-threads 1 \
	--timescale 1ns/1ps -nospecify
