# Depth range and links between depths on the derivative's sources

DEPTH_BUILD := $(BUILD)/depths
DEPTH_THREADS := 3
DEPTH_BENCH = $(D4_SRC)/tb/models/asap7_cells.sv $(D4_SRC)/tb/router_ref_pkg.sv $(D4_SRC)/tb/router_tb.sv
depth_rtl = $(1)/rtl/router_pkg.sv $(filter-out $(1)/rtl/router_pkg.sv,$(patsubst rtl/%,$(1)/rtl/%,$(wildcard rtl/*.sv)))

# Depth and throughput target in flits a cycle. The specification sets 8 at D = 2 and 11 at D = 4, D = 3 is held
# to the figure of D = 2 and D = 5 to that of D = 4.
DEPTH_TARGETS := 2:8 3:8 5:11
DEPTH_SLOW_LOG := tests/cases/depth_workload_slow.log

# Judge a workload log against a target: its own verdict, then a figure at or above the target
define depth_throughput
( log=$(1); depth=$(2); target=$(3); \
  if ! $(call sim_judge,$$log) 2>/dev/null; then echo "depth-range: D = $$depth, workload run failed, see $$log"; exit 1; fi; \
  figure=$$(sed -n 's/^FIGURE flits_per_cycle //p' $$log | tail -n 1); \
  if ! [[ "$$figure" =~ ^[0-9]+(\.[0-9]+)?$$ ]]; then echo "depth-range: D = $$depth, no flits-a-cycle figure in $$log"; exit 1; fi; \
  if awk -v figure=$$figure -v target=$$target 'BEGIN { exit !(figure >= target) }'; then \
    echo "depth-range: D = $$depth, workload $$figure flits a cycle, target at least $$target: met"; \
  else \
    echo "depth-range: D = $$depth, workload $$figure flits a cycle, target at least $$target: MISSED"; exit 1; \
  fi )
endef

.PHONY: depth-range depth-range-selftest

# Every bench run at each end of the depth range, then the workload's figure against its target
depth-range: $(D4_SRC)/applied
	@failed=0; \
	for pair in $(DEPTH_TARGETS); do \
	  depth=$${pair%%:*}; \
	  echo "depth-range: the bench runs on $(D4_SRC) at D = $$depth"; \
	  $(MAKE) --no-print-directory bench SIM_DIR=$(DEPTH_BUILD)/d$$depth SIM_THREADS=$(DEPTH_THREADS) SIM_RUNS="$(D4_SIM_RUNS)" \
	    SIM_RTL="$(call depth_rtl,$(D4_SRC))" SIM_BENCH="$(DEPTH_BENCH)" RTL_DEFINES=ROUTER_BUFFER_DEPTH=$$depth \
	    || failed=$$((failed + 1)); \
	done; \
	for pair in $(DEPTH_TARGETS); do \
	  $(call depth_throughput,$(DEPTH_BUILD)/d$${pair%%:*}/workload.log,$${pair%%:*},$${pair##*:}) \
	    || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "depth-range: FAIL, $$failed failed"; exit 1; fi; \
	echo "depth-range: PASS at D = 2, 3 and 5"

# A workload log below its target must fail the judge
depth-range-selftest:
	@echo "depth-range-selftest: $(DEPTH_SLOW_LOG) at D = 2, expected to fail"
	@mkdir -p $(DEPTH_BUILD)
	@if $(call depth_throughput,$(DEPTH_SLOW_LOG),2,8) > $(DEPTH_BUILD)/selftest.log 2>&1; then \
	  cat $(DEPTH_BUILD)/selftest.log; echo "depth-range-selftest: FAIL, the slow workload passed"; exit 1; fi
	@cat $(DEPTH_BUILD)/selftest.log
	@grep -q 'target at least 8: MISSED' $(DEPTH_BUILD)/selftest.log \
	  || { echo "depth-range-selftest: FAIL, the judge failed without comparing the figure"; exit 1; }
	@echo "depth-range-selftest: PASS, the slow workload fails its target"

# Links between depths: router depth and far-end depth of each case. The far ends sit on the five global links,
# ports 0, 1, 6, 7 and 15, which a router facing deeper far ends names to its credit checks.
LINK_DEPTH_CASES := 4:3 3:4
LINK_DEPTH_DEEPER := 32963
LINK_DEPTH_RUN := link_depth
LINK_DEPTH_MUTANT := tests/cases/link_credit_preset.patch

LINK_DEPTH_PLUSARGS = $(SIM_PLUSARGS) +period_ns=$(SIM_PERIOD) +test=$(LINK_DEPTH_RUN)

# Messages of the bench's own checks on a link between depths, and of the output's assertion, which stops a
# count preset to D first when the far end is no deeper
LINK_DEPTH_HELD := links between depths: far ends of depth
LINK_DEPTH_OVERRUN := overruns the far lane\|Assertion failed.*no_credit_beyond_depth

# Run one case: source folder, build folder, router depth, far-end depth
define link_depth_case
( src=$(1); dir=$(2); depth=$(3); far=$(4); log=$$dir/$(LINK_DEPTH_RUN).log; \
  mkdir -p $$dir; \
  $(MAKE) --no-print-directory $$dir/built/router_tb SIM_DIR=$$dir SIM_THREADS=$(DEPTH_THREADS) \
    SIM_RTL="$(call depth_rtl,$$src)" \
    SIM_BENCH="$$src/tb/models/asap7_cells.sv $$src/tb/router_ref_pkg.sv $$src/tb/router_tb.sv" \
    RTL_DEFINES="ROUTER_BUFFER_DEPTH=$$depth $$(if [ $$far -gt $$depth ]; then echo ROUTER_DEEPER_FAR_ENDS=$(LINK_DEPTH_DEEPER); fi)" \
    > $$dir.build.log 2>&1 || { tail -n 20 $$dir.build.log; exit 1; }; \
  start=$$(date +%s.%N); \
  $$dir/built/router_tb $(LINK_DEPTH_PLUSARGS) +far_depth=$$far > $$log 2>&1 || true; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  { grep -h 'links between depths\|far end\|far lanes\|Valiant route' $$log || true; } | sed 's/^\[[^]]*\] /  /'; \
  errors=$$(grep -c '%Error' $$log || true); \
  if ! $(call sim_judge,$$log) || ! grep -q "$(LINK_DEPTH_HELD) $$far" $$log || [ $$errors -ne 0 ]; then \
    printf 'link-depth: D = %s, far ends of depth %s: FAIL  %5.1f s  see %s\n' $$depth $$far $$seconds $$log; \
    grep -m 5 '^ERROR\|BENCH FAIL\|%Error' $$log; exit 1; \
  fi; \
  printf 'link-depth: D = %s, far ends of depth %s: pass  %5.1f s\n' $$depth $$far $$seconds )
endef

.PHONY: link-depth link-depth-selftest

# The derivative facing far ends of release 1.x's depth, and a router at 1.x's depth facing the derivative's
link-depth: $(D4_SRC)/applied
	@failed=0; \
	for pair in $(LINK_DEPTH_CASES); do \
	  depth=$${pair%%:*}; far=$${pair##*:}; \
	  echo "link-depth: $(LINK_DEPTH_RUN) run on $(D4_SRC) at D = $$depth, far ends of depth $$far on the global links"; \
	  $(call link_depth_case,$(D4_SRC),$(DEPTH_BUILD)/link_d$${depth}_far$${far},$$depth,$$far) \
	    || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "link-depth: FAIL, $$failed of the cases failed"; exit 1; fi; \
	echo "link-depth: PASS, no flit lost or overrun and every credit count within its lane"

# A copy whose output units start their credit counts at their own depth, as if the far end were as deep,
# must overrun far lanes of depth 3 or stop on the output's assertion
link-depth-selftest: $(D4_SRC)/applied
	@rm -rf $(DEPTH_BUILD)/preset
	@mkdir -p $(DEPTH_BUILD)/preset
	@cp -r $(D4_SRC)/rtl $(D4_SRC)/tb $(DEPTH_BUILD)/preset/
	@patch --no-backup-if-mismatch -s -d $(DEPTH_BUILD)/preset -p1 < $(LINK_DEPTH_MUTANT)
	@echo "link-depth-selftest: credit counts preset to D, D = 4 with far ends of depth 3, expected to fail"
	@if $(call link_depth_case,$(DEPTH_BUILD)/preset,$(DEPTH_BUILD)/preset/link_d4_far3,4,3) \
	  > $(DEPTH_BUILD)/preset/selftest.log 2>&1; then \
	  cat $(DEPTH_BUILD)/preset/selftest.log; echo "link-depth-selftest: FAIL, the preset counts passed"; exit 1; fi
	@grep -q "$(LINK_DEPTH_OVERRUN)" $(DEPTH_BUILD)/preset/link_d4_far3/$(LINK_DEPTH_RUN).log \
	  || { tail -n 20 $(DEPTH_BUILD)/preset/selftest.log; \
	       echo "link-depth-selftest: FAIL, the run failed without the overrun check's or the assertion's message"; exit 1; }
	@echo "link-depth-selftest: caught, $$(grep -c "$(LINK_DEPTH_OVERRUN)" \
	  $(DEPTH_BUILD)/preset/link_d4_far3/$(LINK_DEPTH_RUN).log) overruns or assertions, first:"
	@grep -m 1 "$(LINK_DEPTH_OVERRUN)" $(DEPTH_BUILD)/preset/link_d4_far3/$(LINK_DEPTH_RUN).log
	@echo "link-depth-selftest: PASS, the preset counts are caught"

# A partner as deep as the router that returns one credit beyond D must stop the run on the output's assertion
CREDIT_BEYOND_RUN := credit_beyond
CREDIT_BEYOND_ASSERTION := no_credit_beyond_depth
CREDIT_BEYOND_DEPTHS := 2 3 4 5

.PHONY: credit-beyond-selftest
credit-beyond-selftest: $(D4_SRC)/applied
	@for depth in $(CREDIT_BEYOND_DEPTHS); do \
	  dir=$(DEPTH_BUILD)/credit_beyond_d$$depth; log=$$dir/$(CREDIT_BEYOND_RUN).log; \
	  echo "credit-beyond-selftest: D = $$depth, a credit beyond D from a partner of the same depth, expected to stop on $(CREDIT_BEYOND_ASSERTION)"; \
	  mkdir -p $$dir; \
	  $(MAKE) --no-print-directory $$dir/built/router_tb SIM_DIR=$$dir SIM_THREADS=$(DEPTH_THREADS) \
	    SIM_RTL="$(call depth_rtl,$(D4_SRC))" SIM_BENCH="$(DEPTH_BENCH)" RTL_DEFINES=ROUTER_BUFFER_DEPTH=$$depth \
	    > $$dir.build.log 2>&1 || { tail -n 20 $$dir.build.log; exit 1; }; \
	  $$dir/built/router_tb $(SIM_PLUSARGS) +period_ns=$(SIM_PERIOD) +test=$(CREDIT_BEYOND_RUN) > $$log 2>&1 || true; \
	  if $(call sim_judge,$$log); then \
	    echo "credit-beyond-selftest: FAIL at D = $$depth, the run passed"; exit 1; fi; \
	  if grep -q '^ERROR' $$log || ! grep -q '%Error.*Assertion failed.*$(CREDIT_BEYOND_ASSERTION)' $$log; then \
	    grep -m 3 '^ERROR\|%Error' $$log; \
	    echo "credit-beyond-selftest: FAIL at D = $$depth, the run failed for another reason, see $$log"; exit 1; fi; \
	  echo "credit-beyond-selftest: D = $$depth, caught: $$(grep -m 1 -o 'Assertion failed in [^:]*' $$log)"; \
	done; \
	echo "credit-beyond-selftest: PASS, the assertion stops a credit beyond D at every depth"
