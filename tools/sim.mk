# four-state simulator, elaborates and runs in one call
SIM_RUN = poppy sim
SIM_TOP = --top
SIM_THREADS = --threads
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)
SIM_PARAMETER = -G
