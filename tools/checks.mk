# simulator command lines of the project's own checks; the targets are in mk/checks.mk

CHECK_SIM_THREADS := 4

# $(1) file list, $(2) top module, $(3) plusargs, $(4) log; a four-state run
# from unknown register values, whose compiled netlists one cache keeps
check_sim = poppy sim -f $(1) -Itb --top $(2) --seed 1 --threads $(CHECK_SIM_THREADS) \
  --cache $(CHECK_DIR)/sim_cache $(3) > $(4) 2>&1

# the hierarchy of the partition's shift harness in the simulator's activity dump
SHIFT_POWER_SCOPE := scan_shift_partition/dut
