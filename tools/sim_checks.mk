# SIMULATOR, CHECK RUNS
# The scan, reset and other check runs pin the simulator's threads for both
# the compile and the run. A gate netlist runs as zero-delay logic, without
# the cells' paths and timing checks.
SIM_CHECK_RUN = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS)
SIM_GATE_OPTIONS := -nospecify
