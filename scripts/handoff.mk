# Hand-off views for chip integration, each read back

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_TILE := $(HANDOFF)/router_tile
HANDOFF_TOP := $(HANDOFF)/router
HANDOFF_IR := $(HANDOFF)/ir
HANDOFF_CHECKS := $(HANDOFF_WORK)/checks

# Each session takes one thread, so that make -j runs the sessions side by side
HANDOFF_THREADS ?= 1

# The final databases and sign-off runs that the views come from: those of release 1.1, the ECO build
# Release 1.0 is handed off with HANDOFF_RELEASE=1.0 and the 1.0 folders.
HANDOFF_RELEASE ?= 1.1
HANDOFF_TILE_FINAL ?= $(BUILD)/router_tile_eco/final
HANDOFF_TOP_FINAL ?= $(BUILD)/router_eco/final
HANDOFF_TILE_SIGNOFF ?= $(BUILD)/signoff/router_tile_eco
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/router_eco

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_TILE_FILES := router_tile.lef router_tile.gds router_tile.v \
  $(foreach corner,$(HANDOFF_CORNERS),router_tile_$(corner).lib router_tile_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),router_tile.$(mode).sdc)
HANDOFF_TOP_FILES := router.lef router.gds router.v router.chip.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),router_$(corner).lib router_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),router.$(mode).sdc)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_TILE)/,$(HANDOFF_TILE_FILES)) $(addprefix $(HANDOFF_TOP)/,$(HANDOFF_TOP_FILES))

HANDOFF_CHECK_NAMES := gds_router_tile gds_router \
  $(foreach corner,$(HANDOFF_CORNERS),views_router_tile_$(corner) views_router_$(corner) \
    spef_router_tile_$(corner) spef_router_$(corner)) \
  $(foreach mode,$(HANDOFF_MODES),sdc_router_tile_$(mode) sdc_router_$(mode))
HANDOFF_CHECK_RESULTS := $(addprefix $(HANDOFF_CHECKS)/,$(addsuffix .pass,$(HANDOFF_CHECK_NAMES)))

.PHONY: handoff handoff-views handoff-checks handoff-ir handoff-selftest

handoff: $(HANDOFF)/MANIFEST.rst
handoff-views: $(HANDOFF_VIEWS)
handoff-checks: $(HANDOFF_CHECK_RESULTS)
handoff-ir: $(HANDOFF_IR)/ir_maps.rst

# Run an OpenSTA or OpenROAD session with its log: $(1) tool, $(2) script, $(3) log
handoff_session = FLOW_HOME=$(FLOW_HOME) /usr/bin/time -f "wall %e s, peak %M kB" -o $(3).time \
	  $(1) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(2) > $(3) 2>&1 || (tail -20 $(3); false)

# Keep a check's lines as its result, which must say PASS
handoff_result = grep -E '^(check|handoff): ' $(@:.pass=.log) > $@.lines; cat $@.lines; cat $(@:.pass=.log).time; \
	  grep -q '^check: PASS' $@.lines && mv $@.lines $@

# Take the tile's views as its final stage wrote them
$(addprefix $(HANDOFF_TILE)/,$(filter-out %.sdc,$(HANDOFF_TILE_FILES))): $(HANDOFF_TILE)/%: $(HANDOFF_TILE_FINAL)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/router.v: $(HANDOFF_TOP_FINAL)/router.v
	@mkdir -p $(@D)
	cp $< $@

# Take the top's GDS where it holds the tile's layout, else merge the tile's in
$(HANDOFF_TOP)/router.gds: $(HANDOFF_TOP_FINAL)/router.gds $(HANDOFF_TOP_FINAL)/router.def $(HANDOFF_TILE)/router_tile.gds \
  $(call stamp,scripts/handoff_gds.py)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@if [ $(HANDOFF_TOP_FINAL)/router.def -nt $(HANDOFF_TOP_FINAL)/router.gds ]; then \
	  echo "handoff: FAIL, $(HANDOFF_TOP_FINAL)/router.gds is older than its DEF"; exit 1; fi
	/usr/bin/time -f "gds: wall %e s, peak %M kB" -o $(HANDOFF_WORK)/gds.time \
	  klayout -zz -r scripts/handoff_gds.py -rd top_gds=$< -rd tile_gds=$(HANDOFF_TILE)/router_tile.gds -rd gds_file=$@ \
	  > $(HANDOFF_WORK)/gds.log 2>&1 || (tail -20 $(HANDOFF_WORK)/gds.log; false)
	grep '^gds: ' $(HANDOFF_WORK)/gds.log; cat $(HANDOFF_WORK)/gds.time

# Write stand-alone constraints of each level and mode
$(HANDOFF_TILE)/router_tile.%.sdc: $(HANDOFF_TILE)/router_tile.v $(HANDOFF_TILE)/router_tile_SS.spef \
  $(call stamp,$(foreach mode,$(HANDOFF_MODES),constraints/router_tile.$(mode).sdc) flow/handoff/sdc.tcl flow/handoff/libraries.tcl)
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DESIGN=router_tile HANDOFF_MODE=$* HANDOFF_NETLIST=$< HANDOFF_SPEF=$(HANDOFF_TILE)/router_tile_SS.spef \
	  HANDOFF_SDC=$@ $(call handoff_session,sta,flow/handoff/sdc.tcl,$(HANDOFF_WORK)/sdc_router_tile_$*.log)
	grep -E '^(sdc|handoff): ' $(HANDOFF_WORK)/sdc_router_tile_$*.log; cat $(HANDOFF_WORK)/sdc_router_tile_$*.log.time

$(HANDOFF_TOP)/router.%.sdc: $(HANDOFF_TOP)/router.v $(HANDOFF_TOP)/router_SS.spef $(HANDOFF_TILE)/router_tile_SS.lib \
  $(call stamp,$(foreach mode,$(HANDOFF_MODES),constraints/router.$(mode).sdc) flow/handoff/sdc.tcl flow/handoff/libraries.tcl)
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DESIGN=router HANDOFF_MODE=$* HANDOFF_NETLIST=$< HANDOFF_SPEF=$(HANDOFF_TOP)/router_SS.spef \
	  HANDOFF_MACRO_LIBS=$(HANDOFF_TILE)/router_tile_SS.lib HANDOFF_SDC=$@ \
	  $(call handoff_session,sta,flow/handoff/sdc.tcl,$(HANDOFF_WORK)/sdc_router_$*.log)
	grep -E '^(sdc|handoff): ' $(HANDOFF_WORK)/sdc_router_$*.log; cat $(HANDOFF_WORK)/sdc_router_$*.log.time

# Chip level that places the router alone
$(HANDOFF_WORK)/router_chip.v: $(HANDOFF_TOP)/router.v $(call stamp,scripts/handoff_wrapper.py)
	python3 scripts/handoff_wrapper.py $< --out $@

# Check each view by reading it back
CHECK_SCRIPTS := $(call stamp,flow/handoff/libraries.tcl)

# The DEFs name the vias, which the stream holds as cells of the design
$(HANDOFF_CHECKS)/gds_router_tile.pass: $(HANDOFF_TILE)/router_tile.gds $(HANDOFF_TILE)/router_tile.lef \
  $(HANDOFF_TILE_FINAL)/router_tile.def $(call stamp,scripts/handoff_check_gds.py)
	@mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) /usr/bin/time -f "wall %e s, peak %M kB" -o $(@:.pass=.log).time \
	  klayout -zz -r scripts/handoff_check_gds.py -rd gds_file=$< -rd top=router_tile -rd lef_file=$(HANDOFF_TILE)/router_tile.lef \
	  -rd def_file=$(HANDOFF_TILE_FINAL)/router_tile.def \
	  > $(@:.pass=.log) 2>&1 || (tail -5 $(@:.pass=.log); false)
	@$(handoff_result)

$(HANDOFF_CHECKS)/gds_router.pass: $(HANDOFF_TOP)/router.gds $(HANDOFF_TOP)/router.lef $(HANDOFF_TILE)/router_tile.lef \
  $(HANDOFF_TOP_FINAL)/router.def $(HANDOFF_TILE_FINAL)/router_tile.def $(call stamp,scripts/handoff_check_gds.py)
	@mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) /usr/bin/time -f "wall %e s, peak %M kB" -o $(@:.pass=.log).time \
	  klayout -zz -r scripts/handoff_check_gds.py -rd gds_file=$< -rd top=router -rd lef_file=$(HANDOFF_TOP)/router.lef \
	  -rd def_file=$(HANDOFF_TOP_FINAL)/router.def,$(HANDOFF_TILE_FINAL)/router_tile.def \
	  -rd macro=router_tile -rd macro_lef=$(HANDOFF_TILE)/router_tile.lef -rd macro_count=8 \
	  > $(@:.pass=.log) 2>&1 || (tail -5 $(@:.pass=.log); false)
	@$(handoff_result)

# The tile's views with the top's netlist, and the top's with a chip level of its own
$(HANDOFF_CHECKS)/views_router_tile_%.pass: $(HANDOFF_TOP)/router.v $(HANDOFF_TILE)/router_tile.lef \
  $(HANDOFF_TILE)/router_tile_%.lib $(call stamp,flow/handoff/check_views.tcl) $(CHECK_SCRIPTS)
	@mkdir -p $(@D)
	CHECK_MACRO=router_tile CHECK_MACRO_COUNT=8 CHECK_CORNER=$* CHECK_DESIGN=router CHECK_NETLIST=$< \
	  CHECK_LEF=$(HANDOFF_TILE)/router_tile.lef CHECK_LIB=$(HANDOFF_TILE)/router_tile_$*.lib CHECK_CLOCKS="clk 676 ring_clk 8000" \
	  $(call handoff_session,openroad,flow/handoff/check_views.tcl,$(@:.pass=.log))
	@$(handoff_result)

# The top's reset pins must carry no check in its views, and the chip constraints bound them
HANDOFF_BOUNDED_PINS := rst_n ring_rst_n

$(HANDOFF_CHECKS)/views_router_%.pass: $(HANDOFF_WORK)/router_chip.v $(HANDOFF_TOP)/router.lef $(HANDOFF_TOP)/router_%.lib \
  $(HANDOFF_TOP)/router.chip.sdc $(call stamp,flow/handoff/check_views.tcl) $(CHECK_SCRIPTS)
	@mkdir -p $(@D)
	CHECK_MACRO=router CHECK_MACRO_COUNT=1 CHECK_CORNER=$* CHECK_DESIGN=router_chip CHECK_NETLIST=$< \
	  CHECK_LEF=$(HANDOFF_TOP)/router.lef CHECK_LIB=$(HANDOFF_TOP)/router_$*.lib CHECK_CLOCKS="clk 676 ring_clk 8000" \
	  CHECK_CHIP_SDC=$(HANDOFF_TOP)/router.chip.sdc CHECK_BOUNDED_PINS="$(HANDOFF_BOUNDED_PINS)" \
	  $(call handoff_session,openroad,flow/handoff/check_views.tcl,$(@:.pass=.log))
	@$(handoff_result)

# Each netlist with its extraction at each corner
$(HANDOFF_CHECKS)/spef_router_tile_%.pass: $(HANDOFF_TILE)/router_tile.v $(HANDOFF_TILE)/router_tile_%.spef \
  $(call stamp,flow/handoff/check_spef.tcl) $(CHECK_SCRIPTS)
	@mkdir -p $(@D)
	CHECK_DESIGN=router_tile CHECK_CORNER=$* CHECK_NETLIST=$< CHECK_SPEF=$(HANDOFF_TILE)/router_tile_$*.spef \
	  $(call handoff_session,sta,flow/handoff/check_spef.tcl,$(@:.pass=.log))
	@$(handoff_result)

$(HANDOFF_CHECKS)/spef_router_%.pass: $(HANDOFF_TOP)/router.v $(HANDOFF_TOP)/router_%.spef $(HANDOFF_TILE)/router_tile_%.lib \
  $(call stamp,flow/handoff/check_spef.tcl) $(CHECK_SCRIPTS)
	@mkdir -p $(@D)
	CHECK_DESIGN=router CHECK_CORNER=$* CHECK_NETLIST=$< CHECK_SPEF=$(HANDOFF_TOP)/router_$*.spef \
	  CHECK_MACRO_LIBS=$(HANDOFF_TILE)/router_tile_$*.lib \
	  $(call handoff_session,sta,flow/handoff/check_spef.tcl,$(@:.pass=.log))
	@$(handoff_result)

# Each mode's constraints read back and written again
$(HANDOFF_CHECKS)/sdc_router_tile_%.pass: $(HANDOFF_TILE)/router_tile.v $(HANDOFF_TILE)/router_tile.%.sdc \
  $(call stamp,flow/handoff/check_sdc.tcl) $(CHECK_SCRIPTS)
	@mkdir -p $(@D)
	CHECK_DESIGN=router_tile CHECK_NETLIST=$< CHECK_SDC=$(HANDOFF_TILE)/router_tile.$*.sdc CHECK_REPORTS=$(HANDOFF_CHECKS)/sdc \
	  $(call handoff_session,sta,flow/handoff/check_sdc.tcl,$(@:.pass=.log))
	@$(handoff_result)

$(HANDOFF_CHECKS)/sdc_router_%.pass: $(HANDOFF_TOP)/router.v $(HANDOFF_TOP)/router.%.sdc $(HANDOFF_TILE)/router_tile_SS.lib \
  $(call stamp,flow/handoff/check_sdc.tcl) $(CHECK_SCRIPTS)
	@mkdir -p $(@D)
	CHECK_DESIGN=router CHECK_NETLIST=$< CHECK_SDC=$(HANDOFF_TOP)/router.$*.sdc CHECK_REPORTS=$(HANDOFF_CHECKS)/sdc \
	  CHECK_MACRO_LIBS=$(HANDOFF_TILE)/router_tile_SS.lib \
	  $(call handoff_session,sta,flow/handoff/check_sdc.tcl,$(@:.pass=.log))
	@$(handoff_result)

# Compare the top's views with flat timing at the reset and ring pins, one session a side and corner
# The flat sessions take several minutes each, so they run one after another with the full thread count.
HANDOFF_ARCS := $(HANDOFF_WORK)/arcs
HANDOFF_ARCS_CORNERS := SS FF

.PHONY: handoff-arcs
handoff-arcs: $(HANDOFF_WORK)/router_chip.v $(HANDOFF_TOP)/router.chip.sdc \
  $(foreach corner,$(HANDOFF_ARCS_CORNERS),$(HANDOFF_TOP)/router_$(corner).lib)
	@mkdir -p $(HANDOFF_ARCS)
	for corner in $(HANDOFF_ARCS_CORNERS); do \
	  ARCS_SIDE=view ARCS_CORNER=$$corner ARCS_LIB=$(HANDOFF_TOP)/router_$$corner.lib ARCS_NETLIST=$(HANDOFF_WORK)/router_chip.v \
	    ARCS_CHIP_SDC=$(HANDOFF_TOP)/router.chip.sdc \
	    $(call handoff_session,sta,scripts/view_arcs.tcl,$(HANDOFF_ARCS)/view_$$corner.log); \
	  FLAT_TOP_FINAL=$(HANDOFF_TOP_FINAL) FLAT_TILE_FINAL=$(HANDOFF_TILE_FINAL) ARCS_SIDE=flat ARCS_CORNER=$$corner \
	    FLOW_HOME=$(FLOW_HOME) sta -no_init -no_splash -threads $(THREADS) -exit scripts/view_arcs.tcl \
	    > $(HANDOFF_ARCS)/flat_$$corner.log 2>&1 || { tail -20 $(HANDOFF_ARCS)/flat_$$corner.log; exit 1; }; \
	done
	for log in $(foreach corner,$(HANDOFF_ARCS_CORNERS),$(HANDOFF_ARCS)/view_$(corner).log $(HANDOFF_ARCS)/flat_$(corner).log); do \
	  grep -q '^arcs: done' $$log || { echo "handoff-arcs: FAIL, $$log did not finish"; exit 1; }; \
	  grep -E '^arcs: (view|flat) ' $$log; \
	done

# IR maps of both rails, with the tile instances' drops summed
$(HANDOFF_IR)/ir_maps.rst: $(call stamp,scripts/ir_drop.py) FORCE
	python3 scripts/ir_drop.py maps --top $(HANDOFF_TOP_SIGNOFF)/ir --tile $(HANDOFF_TILE_SIGNOFF)/ir \
	  --def $(HANDOFF_TOP_FINAL)/router.def --out $@

# List every file with its size and hash, the commit and the sign-off runs
$(HANDOFF)/MANIFEST.rst: $(HANDOFF_VIEWS) $(HANDOFF_CHECK_RESULTS) $(HANDOFF_IR)/ir_maps.rst $(call stamp,scripts/handoff_manifest.py) FORCE
	python3 scripts/handoff_manifest.py --release $(HANDOFF_RELEASE) --handoff $(HANDOFF) --checks $(HANDOFF_CHECKS) \
	  --level router_tile=$(HANDOFF_TILE_FINAL),$(HANDOFF_TILE_SIGNOFF) --level router=$(HANDOFF_TOP_FINAL),$(HANDOFF_TOP_SIGNOFF) \
	  --out $@

# Bad views, each of which must fail its check with the reason named
HANDOFF_SELFTEST := $(SELFTEST_BUILD)/handoff

# Cut a view in half, or the tile's extraction after half of its nets
$(HANDOFF_SELFTEST)/router_tile.lef: $(HANDOFF_TILE)/router_tile.lef
	@mkdir -p $(@D)
	head -c $$(( $$(stat -c %s $<) / 2 )) $< > $@

$(HANDOFF_SELFTEST)/router_SS.lib: $(HANDOFF_TOP)/router_SS.lib
	@mkdir -p $(@D)
	head -c $$(( $$(stat -c %s $<) / 2 )) $< > $@

$(HANDOFF_SELFTEST)/router_tile_SS.spef: $(HANDOFF_TILE)/router_tile_SS.spef
	@mkdir -p $(@D)
	awk '/^\*D_NET/ { nets++ } nets > total / 2 { exit } { print }' total=$$(grep -c '^\*D_NET' $<) $< > $@

$(HANDOFF_SELFTEST)/seven_tiles.gds: $(CASES)/handoff_seven_tiles.py
	@mkdir -p $(@D)
	klayout -zz -r $< -rd gds_file=$@

$(HANDOFF_SELFTEST)/kit_copies.gds: $(CASES)/handoff_kit_copies.py
	@mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) klayout -zz -r $< -rd gds_file=$@

HANDOFF_SELFTEST_INPUTS := $(addprefix $(HANDOFF_SELFTEST)/,router_tile.lef router_SS.lib router_tile_SS.spef seven_tiles.gds \
  kit_copies.gds)

handoff-selftest: $(HANDOFF_SELFTEST_INPUTS) $(HANDOFF_VIEWS) $(HANDOFF_WORK)/router_chip.v
	@mkdir -p $(SELFTEST_BUILD)
	@$(call expect_failure,handoff_truncated_lef,\
	  CHECK_MACRO=router_tile CHECK_MACRO_COUNT=8 CHECK_CORNER=SS CHECK_DESIGN=router CHECK_NETLIST=$(HANDOFF_TOP)/router.v \
	  CHECK_LEF=$(HANDOFF_SELFTEST)/router_tile.lef CHECK_LIB=$(HANDOFF_TILE)/router_tile_SS.lib CHECK_CLOCKS="clk 676" \
	  FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit flow/handoff/check_views.tcl,ODB-0292. LEF data from .*router_tile.lef is discarded)
	@$(call expect_failure,handoff_truncated_lib,\
	  CHECK_MACRO=router CHECK_MACRO_COUNT=1 CHECK_CORNER=SS CHECK_DESIGN=router_chip CHECK_NETLIST=$(HANDOFF_WORK)/router_chip.v \
	  CHECK_LEF=$(HANDOFF_TOP)/router.lef CHECK_LIB=$(HANDOFF_SELFTEST)/router_SS.lib CHECK_CLOCKS="clk 676" \
	  FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit flow/handoff/check_views.tcl,STA-[0-9]+. .*router_SS.lib line [0-9]+. (syntax error|unterminated string constant))
	@$(call expect_failure,handoff_seven_tiles,\
	  FLOW_HOME=$(FLOW_HOME) klayout -zz -r scripts/handoff_check_gds.py -rd gds_file=$(HANDOFF_SELFTEST)/seven_tiles.gds -rd top=router \
	  -rd lef_file=$(HANDOFF_TOP)/router.lef -rd macro=router_tile -rd macro_lef=$(HANDOFF_TILE)/router_tile.lef \
	  -rd macro_count=8,check: FAIL. 7 instances of router_tile. not 8)
	@$(call expect_failure,handoff_kit_copies,\
	  FLOW_HOME=$(FLOW_HOME) klayout -zz -r scripts/handoff_check_gds.py -rd gds_file=$(HANDOFF_SELFTEST)/kit_copies.gds -rd top=router \
	  -rd lef_file=$(HANDOFF_TOP)/router.lef -rd macro=router_tile -rd macro_lef=$(HANDOFF_TILE)/router_tile.lef \
	  -rd macro_count=8,check: FAIL. 1 renamed cells. 2 duplicate cells)
	@$(call expect_failure,handoff_truncated_spef,\
	  CHECK_DESIGN=router_tile CHECK_CORNER=SS CHECK_NETLIST=$(HANDOFF_TILE)/router_tile.v \
	  CHECK_SPEF=$(HANDOFF_SELFTEST)/router_tile_SS.spef \
	  FLOW_HOME=$(FLOW_HOME) sta -no_init -no_splash -exit flow/handoff/check_spef.tcl,FAIL. [0-9]+ drivers with loads lack parasitics)
	@$(call expect_failure,handoff_unknown_port,\
	  CHECK_DESIGN=router_tile CHECK_NETLIST=$(HANDOFF_TILE)/router_tile.v CHECK_SDC=$(CASES)/handoff_unknown_port.sdc \
	  CHECK_REPORTS=$(HANDOFF_SELFTEST) \
	  FLOW_HOME=$(FLOW_HOME) sta -no_init -no_splash -exit flow/handoff/check_sdc.tcl,FAIL. read_sdc gave [0-9]+ lines of messages)
	@$(call expect_failure,handoff_sourced_sdc,\
	  CHECK_DESIGN=router_tile CHECK_NETLIST=$(HANDOFF_TILE)/router_tile.v CHECK_SDC=$(CASES)/handoff_sourced.sdc \
	  CHECK_REPORTS=$(HANDOFF_SELFTEST) \
	  FLOW_HOME=$(FLOW_HOME) sta -no_init -no_splash -exit flow/handoff/check_sdc.tcl,FAIL. .*sources another file)
	@$(call expect_failure,handoff_reset_unbounded,\
	  CHECK_MACRO=router CHECK_MACRO_COUNT=1 CHECK_CORNER=SS CHECK_DESIGN=router_chip CHECK_NETLIST=$(HANDOFF_WORK)/router_chip.v \
	  CHECK_LEF=$(HANDOFF_TOP)/router.lef CHECK_LIB=$(HANDOFF_TOP)/router_SS.lib CHECK_CLOCKS="clk 676 ring_clk 8000" \
	  CHECK_CHIP_SDC=$(CASES)/handoff_reset_unbounded.sdc CHECK_BOUNDED_PINS="$(HANDOFF_BOUNDED_PINS)" \
	  FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit flow/handoff/check_views.tcl,FAIL. ring_rst_n has no bound)
	@echo "handoff-selftest: PASS, every bad view failed its check"
