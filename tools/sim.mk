# Simulator runs of the router testbench

SIM_DIR := build/tb
SIM_THREADS := 4
SIM_RTL := rtl/router_pkg.sv $(filter-out rtl/router_pkg.sv,$(wildcard rtl/*.sv))
SIM_BENCH := tb/models/asap7_cells.sv tb/router_ref_pkg.sv tb/router_tb.sv
SIM_RUNS := workload latency core_reset ring_reset reset_min ring_handshake link_drop tables ring par contention link_up
SIM_PERIOD := 0.676
SIM_MAKEFILE := $(firstword $(MAKEFILE_LIST))
SIM_DEFINES = $(addprefix -D,$(RTL_DEFINES))

# Two-state builds start from random flop values, as sign-off's runs do
SIM_FLAGS := --binary --timing -j $(SIM_THREADS) --top-module router_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique
SIM_PLUSARGS := +verilator+quiet +verilator+rand+reset+2

# Pass only when the bench's own last line says so
define sim_judge
grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS'
endef

.PHONY: bench throughput xcheck xcheck-fail

# Bench at the depth that the RTL package sets
$(SIM_DIR)/built/router_tb: $(SIM_RTL) $(SIM_BENCH)
	@echo "build bench"
	@mkdir -p $(@D)
	poppy verilate $(SIM_FLAGS) $(SIM_DEFINES) -Mdir $(@D) -o router_tb $(SIM_RTL) $(SIM_BENCH) > $(@D)/build.log 2>&1 \
	  || { tail -n 20 $(@D)/build.log; exit 1; }

# Bench at a chosen depth, for the throughput limits
$(SIM_DIR)/d%/router_tb: $(SIM_RTL) $(SIM_BENCH)
	@echo "build bench at D = $*"
	@mkdir -p $(@D)
	poppy verilate $(SIM_FLAGS) -DROUTER_BUFFER_DEPTH=$* -Mdir $(@D) -o router_tb $(SIM_RTL) $(SIM_BENCH) \
	  > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

# One run: bench-workload, bench-latency and so on
bench-%: $(SIM_DIR)/built/router_tb
	@start=$$(date +%s.%N); \
	$< $(SIM_PLUSARGS) +test=$* +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/$*.log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if $(call sim_judge,$(SIM_DIR)/$*.log); then \
	  printf '%-16s pass  %5.1f s  %s\n' $* $$seconds "$$(grep -h '^FIGURE' $(SIM_DIR)/$*.log | grep -v cycles | tr '\n' ' ')"; \
	else \
	  printf '%-16s FAIL  %5.1f s  see %s\n' $* $$seconds $(SIM_DIR)/$*.log; \
	  grep -m 5 '^ERROR\|BENCH FAIL\|%Error' $(SIM_DIR)/$*.log; exit 1; \
	fi

# Every run, reporting each before judging all
bench: $(SIM_DIR)/built/router_tb
	@failed=0; start=$$(date +%s.%N); \
	for run in $(SIM_RUNS); do $(MAKE) -f $(SIM_MAKEFILE) --no-print-directory bench-$$run || failed=$$((failed + 1)); done; \
	echo "all runs: $$(echo "$$(date +%s.%N) - $$start" | bc) s, $$failed failed"; \
	test $$failed -eq 0

# Workload at D = 4 and D = 2
throughput: $(SIM_DIR)/d4/router_tb $(SIM_DIR)/d2/router_tb
	@for depth in 4 2; do \
	  $(SIM_DIR)/d$$depth/router_tb $(SIM_PLUSARGS) +test=workload +period_ns=$(SIM_PERIOD) \
	    > $(SIM_DIR)/workload_d$$depth.log 2>&1; \
	  $(call sim_judge,$(SIM_DIR)/workload_d$$depth.log) || { echo "workload at D = $$depth failed"; exit 1; }; \
	  echo "D = $$depth: $$(grep -h '^FIGURE flits_per_cycle' $(SIM_DIR)/workload_d$$depth.log)"; \
	done

# Four-state run: no control output unknown after reset
SIM_XCHECK := tb/models/asap7_cells.sv tb/router_ref_pkg.sv tb/router_xcheck_tb.sv

xcheck:
	@mkdir -p $(SIM_DIR)/xcheck
	@echo "four-state run of the router from reset"
	poppy sim $(SIM_DEFINES) $(SIM_RTL) $(SIM_XCHECK) --top router_xcheck_tb --seed 1 --threads $(SIM_THREADS) \
	  > $(SIM_DIR)/xcheck/xcheck.log 2>&1 || { tail -n 20 $(SIM_DIR)/xcheck/xcheck.log; exit 1; }
	@$(call sim_judge,$(SIM_DIR)/xcheck/xcheck.log) || { tail -n 20 $(SIM_DIR)/xcheck/xcheck.log; exit 1; }
	@tail -n 3 $(SIM_DIR)/xcheck/xcheck.log

# The same run without a reset must fail
xcheck-fail:
	@mkdir -p $(SIM_DIR)/xcheck
	@echo "four-state run with reset never asserted, expected to fail"
	! poppy sim $(SIM_DEFINES) $(SIM_RTL) $(SIM_XCHECK) --top router_xcheck_tb --seed 1 --threads $(SIM_THREADS) +no_reset \
	  > $(SIM_DIR)/xcheck/xcheck_fail.log 2>&1
	@grep -m 3 'BENCH FAIL\|unknown' $(SIM_DIR)/xcheck/xcheck_fail.log
