# four-state simulator, elaborates and runs in one call
SIM_RUN = poppy sim
SIM_TOP = --top
SIM_THREADS = --threads
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)

# compiled two-state simulator
SIM_BINARY = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --threads 1
SIM_BINARY_JOBS = --build-jobs
SIM_BINARY_TOP = --top-module
SIM_BINARY_DIR = -Mdir
