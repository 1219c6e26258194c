# FOUR-STATE SIMULATION
POPPY ?= poppy
CHECK_SIM_THREADS ?= 4

# file list, top module, seed
# The kit's models run without their specify blocks. Their delays are zero
# anyway, and a timing check that fires on a zero-delay race would set its
# flop to X through the notifier. The simulator takes every clock edge of a
# time step before a flop's output moves, so a chain shifts correctly from a
# flop on the bare clock to one behind buffers and a clock gate, where Icarus
# Verilog passes the bit through both.
CHECK_SIM = $(POPPY) sim -f $(1) --top $(2) --seed $(3) \
	--threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS) \
	--timescale 1ns/1ps -nospecify
