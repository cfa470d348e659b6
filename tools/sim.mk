# TESTBENCH SIMULATORS
# Two-state runs use Verilator, as sign-off does, built so that every register
# and memory starts from a random value. Four-state runs use Poppy, where the
# design starts from X.
SIM_TWO_STATE_BUILD = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O3 \
	--x-assign unique --x-initial unique -j $(THREADS)
SIM_TWO_STATE_TOP = --top-module
SIM_TWO_STATE_FILES = -f
SIM_TWO_STATE_OUT = -Mdir
SIM_TWO_STATE_SEED = +verilator+rand+reset+2 +verilator+seed+
SIM_FOUR_STATE = poppy sim --threads 1
SIM_FOUR_STATE_TOP = --top
SIM_FOUR_STATE_FILES = -f
SIM_FOUR_STATE_SEED = --seed
SIM_VERSIONS = verilator --version; poppy --version 2>&1 | head -n 1
