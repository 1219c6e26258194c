# BENCH IN THE TEAM SIMULATOR
POPPY ?= poppy

# file list, top module, seed; the run's plusargs follow
# Each run takes one thread, since tb/run_bench.sh runs several side by side.
# The kit's cell models run without their specify blocks, whose delays are zero.
BENCH_SIM = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --threads 1 --build-threads 1 \
	--timescale 1ns/1ps -nospecify

# BENCH BUILD IN VERILATOR
# Sign-off builds the bench the same way, with unique initial values so that a
# run can start from a random state. BENCH_TOP and BENCH_JOBS come from tb/tb.mk.
VERILATOR ?= verilator
BENCH_BUILD_FLAGS = --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	--top-module $(BENCH_TOP) -j $(BENCH_JOBS)

# The mark of an error in a build log or in a compiled bench's run log.
BENCH_ERROR_MARK := %Error

# file list, object folder, log: builds <object folder>/bench with the bench's top module
BENCH_BUILD = $(VERILATOR) $(BENCH_BUILD_FLAGS) --Mdir $(2) -o bench -f $(1) \
	> $(3) 2>&1 || { grep -m 20 '$(BENCH_ERROR_MARK)' $(3); exit 1; }

# top module, object folder, log, sources: builds <object folder>/bench with its own top module
UNIT_BUILD = $(VERILATOR) $(subst --top-module $(BENCH_TOP),,$(BENCH_BUILD_FLAGS)) --top-module $(1) \
	--Mdir $(2) -o bench $(4) \
	> $(3) 2>&1 || { grep -m 20 '$(BENCH_ERROR_MARK)' $(3); exit 1; }
