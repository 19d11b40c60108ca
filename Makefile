# ==============================================================================
# Makefile                Blanding-TNR from RTL to hand-off views
# ==============================================================================

DESIGN   ?= blanding_tnr
BUILD    ?= build/$(DESIGN)
THREADS  ?= 8
CONFIG   ?= signoff/$(DESIGN).toml
PYTHON   ?= python3
SIGNOFF_CORES ?= 4

export DESIGN BUILD THREADS

# ------------------------------------------------------------------------------
# Platform
# ------------------------------------------------------------------------------

# LVT comes first, so flops, clock buffers and taps are LVT. SLVT is for
# repair; RVT is loaded for the port drivers that the specification names.
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export ASAP7_USE_VT := LVT SLVT RVT
export CORNER := WC
include $(PLATFORM_DIR)/config.mk

export ADDITIONAL_LEFS
export DONT_USE_CELLS += DFFHQx4_ASAP7_75t_*
export MACRO_LEF := $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export MACRO_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export CLOCK_GATE_CELL := ICGx1_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

json = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print($(1))')
mode_sdc = $(shell $(PYTHON) -c 'import sys; import tomllib; d = tomllib.loads(open(sys.argv[1]).read()); print(*[s for m in d["mode"] if m["name"] == sys.argv[2] for s in m["sdc"]])' $(CONFIG) $(1))

RTL_FILES       ?= $(call json," ".join(d["files"]))
CLOCK_PERIOD_PS ?= $(call json,round(d["clocks"][0]["period_ns"] * 1000))
FUNC_SDC        ?= $(call mode_sdc,func)
SHIFT_SDC       ?= $(call mode_sdc,shift)
export RTL_FILES       := $(RTL_FILES)
export CLOCK_PERIOD_PS := $(CLOCK_PERIOD_PS)
export FUNC_SDC        := $(FUNC_SDC)
export SHIFT_SDC       := $(SHIFT_SDC)

# Abc reads plain Liberty, so synthesis gets unpacked copies of the slow LVT views.
SYNTH_LIB_SOURCES := $(filter %_LVT_SS_nldm_211120.lib.gz %_LVT_SS_nldm_220122.lib.gz %_LVT_SS_nldm_220123.lib, $(WC_NLDM_LIB_FILES))
export SYNTH_LIBS := $(addprefix $(BUILD)/lib/, $(notdir $(SYNTH_LIB_SOURCES:.gz=)))

TOOLS := $(shell openroad -version 2>/dev/null) $(shell yosys -V 2>/dev/null)
STAMPS := $(BUILD)/stamps
OPENROAD = openroad -exit -no_init -no_splash -threads $(THREADS)

# ------------------------------------------------------------------------------
# Stage runner
# ------------------------------------------------------------------------------

# $(call stage,NAME,INPUTS,OUTPUT,COMMAND)
# A stage runs again only when the hash of its inputs (file contents, the
# previous stage's hash, the tool versions and the thread count) differs from
# the one kept with its last good run, so file dates play no part.
define stage
	@mkdir -p $(STAMPS) $(BUILD)/logs $(BUILD)/reports
	@hash=$$( { sha256sum $(2); echo '$(TOOLS) $(THREADS)'; } | sha256sum | cut -c1-32 ); \
	if [ -f $(3) ] && [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  echo "$(1): running, log $(BUILD)/logs/$(1).log"; \
	  start=$$(date +%s); \
	  if { $(4); } > $(BUILD)/logs/$(1).log 2>&1; then \
	    echo "$$hash" > $(STAMPS)/$(1); \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -n 30 $(BUILD)/logs/$(1).log; echo "$(1): FAILED"; exit 1; \
	  fi; \
	fi
endef

COMMON := flow/platform.tcl flow/settings.tcl flow/procs.tcl

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: synth floorplan pdn place cts grt route eco eco-hold finish views views-bad picture
.PHONY: ci ci-flow ci-bench ci-early reroute-check reroute-bad check-place check-floorplan check-floorplan-bad signoff clean

$(BUILD)/lib/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@

$(BUILD)/lib/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

synth: $(SYNTH_LIBS)
	$(call stage,1_synth,$(RTL_FILES) flow/synth.tcl $(SYNTH_LIBS),$(BUILD)/1_synth.v,yosys -c flow/synth.tcl)

floorplan: synth
	$(call stage,2_floorplan,$(STAMPS)/1_synth $(COMMON) flow/floorplan.tcl flow/scan.tcl $(FUNC_SDC),$(BUILD)/2_floorplan.odb,$(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,2_pdn,$(STAMPS)/2_floorplan $(COMMON) flow/pdn.tcl,$(BUILD)/2_pdn.odb,$(OPENROAD) flow/pdn.tcl)

place: pdn
	$(call stage,3_place,$(STAMPS)/2_pdn $(COMMON) flow/place.tcl flow/scan.tcl $(FUNC_SDC),$(BUILD)/3_place.odb,$(OPENROAD) flow/place.tcl)

cts: place
	$(call stage,4_cts,$(STAMPS)/3_place $(COMMON) flow/cts.tcl flow/clock_structure.tcl $(FUNC_SDC),$(BUILD)/4_cts.odb,$(OPENROAD) flow/cts.tcl)

grt: cts
	$(call stage,5_1_grt,$(STAMPS)/4_cts $(COMMON) flow/grt.tcl flow/clock_procs.tcl $(FUNC_SDC),$(BUILD)/5_1_grt.odb,$(OPENROAD) flow/grt.tcl)

route: grt
	$(call stage,5_route,$(STAMPS)/5_1_grt $(COMMON) flow/route.tcl $(FUNC_SDC),$(BUILD)/5_route.odb,$(OPENROAD) flow/route.tcl)

# $(call reroute,STAGE): the nets that STAGE's edit listed are routed with
# every other wire held and checked, in rounds (flow/reroute.sh), and
# flow/eco_close.tcl fills, saves and extracts STAGE's database; with
# 'whole' after it, or where markers remain after the last round, the whole
# die is routed again instead (flow/reroute_whole.tcl). The hold stage uses
# the rounds; the ECO routes the whole die, since its rounds did not
# converge on 252 nets in runs.csv run 62, nor on 39 in run 80, where the
# router's checker was seen to miss corner spacing against held wiring.
REROUTE_FILES := flow/reroute.sh flow/reroute.py flow/reroute.tcl flow/reroute_drc.tcl flow/reroute_whole.tcl flow/eco_close.tcl
reroute = flow/reroute.sh $(1)

# Slew, setup and hold repaired on the routed database's extracted
# parasitics, and the whole die routed again.
eco: route
	$(call stage,6_eco,$(STAMPS)/5_route $(COMMON) flow/eco.tcl flow/eco_procs.tcl flow/clock_procs.tcl $(REROUTE_FILES) $(FUNC_SDC),$(BUILD)/6_eco.odb,$(OPENROAD) flow/eco.tcl && $(call reroute,6_eco) whole)

# Each Liberty corner and each mode's SDC is written in a session of its own.
VIEW_CORNERS := WC TC BC
VIEW_MODES   := func shift
MODEL_FILES  := model/tnr_model.py model/gen_cases.py
export VIEW_CORNERS VIEW_MODES

# Hold repaired on the ECO's own extracted parasitics, and what that changes
# rerouted.
eco-hold: eco
	$(call stage,6_eco_hold,$(STAMPS)/6_eco $(COMMON) flow/eco_hold.tcl flow/eco_procs.tcl $(REROUTE_FILES) $(FUNC_SDC),$(BUILD)/6_eco_hold.odb,$(OPENROAD) flow/eco_hold.tcl && $(call reroute,6_eco_hold))

finish: eco-hold
	$(call stage,7_finish,$(STAMPS)/6_eco_hold $(COMMON) flow/finish.tcl flow/liberty.tcl $(FUNC_SDC) $(SHIFT_SDC) $(MODEL_FILES),$(BUILD)/7_final.gds,$(OPENROAD) flow/finish.tcl \
	  && for corner in $(VIEW_CORNERS); do VIEW_CORNER=$$corner $(OPENROAD) flow/liberty.tcl || exit 1; done \
	  && for mode in $(VIEW_MODES); do VIEW_MODE=$$mode $(OPENROAD) flow/liberty.tcl || exit 1; done)

# Each view read back in a fresh session, and the Liberty held against the
# final timing of the same paths at every corner.
views: finish
	@ls -l $(BUILD)/views
	@scripts/check_views.sh $(BUILD)/views $(BUILD) $(BUILD)

# The read-back must reject a copy of the views whose LEF stops halfway.
views-bad: finish
	@rm -rf $(BUILD)/views_bad
	@mkdir -p $(BUILD)/views_bad/views
	@for view in $(BUILD)/views/*; do ln -s $$(realpath $$view) $(BUILD)/views_bad/views/; done
	@rm $(BUILD)/views_bad/views/$(DESIGN).lef
	@head -c $$(( $$(stat -c %s $(BUILD)/views/$(DESIGN).lef) / 2 )) $(BUILD)/views/$(DESIGN).lef > $(BUILD)/views_bad/views/$(DESIGN).lef
	@if scripts/check_views.sh $(BUILD)/views_bad/views $(BUILD) $(BUILD)/views_bad > $(BUILD)/views_bad/check.log 2>&1; then \
	  cat $(BUILD)/views_bad/check.log; echo "FAIL views passed a truncated LEF"; exit 1; \
	fi
	@grep "^FAIL " $(BUILD)/views_bad/check.log
	@grep -q "^FAIL lef_" $(BUILD)/views_bad/check.log || { echo "FAIL views missed the truncated LEF"; exit 1; }
	@echo "PASS views rejects the truncated LEF"

# Final layout for the README: units, macros and the pixel clock tree.
picture: finish
	@mkdir -p $(BUILD)/picture $(BUILD)/logs
	@ODB=$(BUILD)/7_final.odb OUT=$(BUILD)/picture/cells.txt $(OPENROAD) scripts/layout_dump.tcl > $(BUILD)/logs/picture.log 2>&1 || { tail -n 5 $(BUILD)/logs/picture.log; exit 1; }
	@ODB=$(BUILD)/7_final.odb OUT=$(BUILD)/picture/tree.txt CLOCK_PORT=$(call json,d["clocks"][0]["port"]) \
	  $(OPENROAD) scripts/layout_final.tcl >> $(BUILD)/logs/picture.log 2>&1 || { tail -n 5 $(BUILD)/logs/picture.log; exit 1; }
	@CLOCK_PORT=$(call json,d["clocks"][0]["port"]) $(PYTHON_EXE) scripts/layout_final.py \
	  $(BUILD)/picture/cells.txt $(BUILD)/picture/tree.txt $(BUILD)/layout_final.png

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Constraints that match nothing, illegal macros and open supplies on the
# placed database, and endpoints that no mode constrains.
check-place: place
	@for mode in func shift; do \
	  if CHECK_MODE=$$mode $(OPENROAD) flow/check.tcl > $(BUILD)/logs/check_$$mode.log 2>&1; then \
	    grep -E "^(PASS|FAIL)" $(BUILD)/logs/check_$$mode.log; \
	  else \
	    grep -E -A20 "^(FAIL|Error)" $(BUILD)/logs/check_$$mode.log; exit 1; \
	  fi; \
	done
	@comm -12 $(BUILD)/reports/unconstrained_func.list $(BUILD)/reports/unconstrained_shift.list > $(BUILD)/reports/unconstrained.list
	@if [ -s $(BUILD)/reports/unconstrained.list ]; then \
	  echo "FAIL endpoints unconstrained in every mode: $$(wc -l < $(BUILD)/reports/unconstrained.list)"; \
	  head -n 20 $(BUILD)/reports/unconstrained.list; exit 1; \
	else \
	  echo "PASS every endpoint constrained in some mode"; \
	fi

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan.log 2>&1 || { tail -n 40 $(BUILD)/logs/check_floorplan.log; exit 1; }
	@tail -n 20 $(BUILD)/logs/check_floorplan.log

# The check must reject a damaged copy of the placed database.
check-floorplan-bad: place
	$(OPENROAD) scripts/check_floorplan_damage.tcl > $(BUILD)/logs/check_floorplan_damage.log 2>&1 || { tail -n 20 $(BUILD)/logs/check_floorplan_damage.log; exit 1; }
	@if CHECK_DATABASE=$(BUILD)/bad_place.odb CHECK_SETTINGS=$(BUILD)/bad_settings.tcl $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "FAIL check_floorplan passed a damaged database"; exit 1; \
	fi
	@for item in macro_orientation pin_edge utilization scan_chain routing_layer; do \
	  grep -q "FAIL $$item" $(BUILD)/logs/check_floorplan_bad.log || { echo "FAIL check_floorplan missed $$item"; exit 1; }; \
	done
	@echo "PASS check_floorplan rejects the damaged database"

# ------------------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------------------

CHECK_STAGE ?= finish
CHECK_DB    ?= $(BUILD)/7_final.odb
CHECK_SPEF  ?= $(BUILD)/7_final.spef
CHECKS      := $(BUILD)/checks

.PHONY: checks checks-bad scan-flush scan-flush-bad xcheck xcheck-bad physical physical-bad power power-bad stage-slack stage-slack-bad

checks: scan-flush xcheck physical power stage-slack

checks-bad: scan-flush-bad xcheck-bad physical-bad power-bad stage-slack-bad

scan-flush: $(CHECK_STAGE)
	@mkdir -p $(CHECKS)
	@NETLIST_DATABASE=$(CHECK_DB) NETLIST_OUTPUT=$(CHECKS)/scan_netlist.v $(OPENROAD) scripts/write_netlist.tcl \
	  > $(CHECKS)/scan_netlist.log 2>&1 || { tail -n 5 $(CHECKS)/scan_netlist.log; exit 1; }
	scripts/scan_flush.sh $(CHECKS)/scan_netlist.v $(BUILD)/scan_chains.txt $(CHECKS)/scan_flush

# The flush must reject a netlist whose chain 3 is cut by a tied-off SI.
scan-flush-bad: $(CHECK_STAGE)
	@mkdir -p $(CHECKS)
	@NETLIST_DATABASE=$(CHECK_DB) NETLIST_OUTPUT=$(CHECKS)/scan_cut.v NETLIST_CUT_CHAIN=3 SCAN_CHAINS=$(BUILD)/scan_chains.txt \
	  $(OPENROAD) scripts/write_netlist.tcl > $(CHECKS)/scan_cut.log 2>&1 || { tail -n 5 $(CHECKS)/scan_cut.log; exit 1; }
	@if scripts/scan_flush.sh $(CHECKS)/scan_cut.v $(BUILD)/scan_chains.txt $(CHECKS)/scan_flush_bad > $(CHECKS)/scan_flush_bad.log 2>&1; then \
	  cat $(CHECKS)/scan_flush_bad.log; echo "FAIL scan flush passed a cut chain"; exit 1; \
	fi
	@grep -q "^FAIL chain 3:" $(CHECKS)/scan_flush_bad.log || { cat $(CHECKS)/scan_flush_bad.log; echo "FAIL scan flush missed the cut in chain 3"; exit 1; }
	@echo "PASS scan flush rejects the cut chain"

xcheck:
	scripts/xcheck.sh $(CHECKS)/xcheck

# The four-state check must reject a run whose pixel reset is never asserted.
xcheck-bad:
	@mkdir -p $(CHECKS)
	@if scripts/xcheck.sh $(CHECKS)/xcheck_bad +skip_pixel_reset > $(CHECKS)/xcheck_bad.log 2>&1; then \
	  cat $(CHECKS)/xcheck_bad.log; echo "FAIL xcheck passed without a pixel reset"; exit 1; \
	fi
	@grep -q "^FAIL m_bayer_tvalid is x" $(CHECKS)/xcheck_bad.log || { cat $(CHECKS)/xcheck_bad.log; echo "FAIL xcheck missed the unknown outputs"; exit 1; }
	@echo "PASS xcheck rejects the run without a pixel reset"

physical: $(CHECK_STAGE)
	@mkdir -p $(CHECKS)
	@PHYSICAL_DATABASE=$(CHECK_DB) PHYSICAL_SPEF=$(CHECK_SPEF) $(OPENROAD) scripts/physical.tcl > $(CHECKS)/physical.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|INFO|PHYSICAL|parasitics)" $(CHECKS)/physical.log; \
	grep -q "^PHYSICAL PASS" $(CHECKS)/physical.log && [ $$status = 0 ]

# The report must reject a copy with the root gate's enable open and two
# cells in five moved to SLVT.
physical-bad: $(CHECK_STAGE)
	@mkdir -p $(CHECKS)
	@DAMAGE_DATABASE=$(CHECK_DB) DAMAGE_OUTPUT=$(CHECKS)/damaged.odb $(OPENROAD) scripts/damage.tcl \
	  > $(CHECKS)/damage.log 2>&1 || { tail -n 5 $(CHECKS)/damage.log; exit 1; }
	@if PHYSICAL_DATABASE=$(CHECKS)/damaged.odb PHYSICAL_SPEF= $(OPENROAD) scripts/physical.tcl > $(CHECKS)/physical_bad.log 2>&1; then \
	  echo "FAIL physical passed a damaged database"; exit 1; \
	fi
	@for item in "SLVT share" "root gate enable slack"; do \
	  grep -q "^FAIL   $$item" $(CHECKS)/physical_bad.log || { echo "FAIL physical missed $$item"; exit 1; }; \
	done
	@echo "PASS physical rejects the damaged database"

power: $(CHECK_STAGE)
	scripts/power.sh $(CHECK_DB) "$(CHECK_SPEF)" $(CHECKS)/power

# Activity read under the wrong scope annotates no pin, and the report must
# stop instead of falling back to default activity. Needs a run of 'power'.
power-bad: $(CHECK_STAGE)
	@test -s $(CHECKS)/power/workload.saif || { echo "FAIL power-bad needs the activity of 'make power'"; exit 1; }
	@if POWER_DATABASE=$(CHECK_DB) POWER_RUNS=workload=$(CHECKS)/power/workload.saif POWER_SCOPE=power_replay_tb \
	  $(OPENROAD) scripts/power.tcl > $(CHECKS)/power_bad.log 2>&1; then \
	  echo "FAIL power passed activity that annotates nothing"; exit 1; \
	fi
	@grep -q "^FAIL workload run: only" $(CHECKS)/power_bad.log || { tail -n 5 $(CHECKS)/power_bad.log; echo "FAIL power missed the missing activity"; exit 1; }
	@echo "PASS power rejects activity under the wrong scope"

# The hold stage and the finish must leave no negative slack in their own
# reports: after its whole-die fallback the hold stage does not repair hold
# again (scripts/stage_slack.py).
STAGE_REPORTS := $(BUILD)/reports/6_eco_hold.rpt $(BUILD)/reports/7_final.rpt

stage-slack: $(CHECK_STAGE)
	@mkdir -p $(CHECKS)
	@scripts/stage_slack.py $(STAGE_REPORTS) > $(CHECKS)/stage_slack.log 2>&1; \
	status=$$?; cat $(CHECKS)/stage_slack.log; \
	grep -q "^STAGE SLACK PASS" $(CHECKS)/stage_slack.log && [ $$status = 0 ]

# The check must reject a copy of the hold stage's report with the hold slack
# with which a forced fallback ended (runs.csv run 93, -3.7 ps), and a copy
# of the finish's report cut after its setup slack.
stage-slack-bad: $(CHECK_STAGE)
	@mkdir -p $(CHECKS)
	@sed 's/^worst_hold_ps .*/worst_hold_ps      -3.7/' $(BUILD)/reports/6_eco_hold.rpt > $(CHECKS)/stage_slack_hold_miss.rpt
	@grep -q -- "-3.7" $(CHECKS)/stage_slack_hold_miss.rpt || { echo "FAIL stage-slack-bad wrote no hold miss"; exit 1; }
	@sed '/^total_setup_ps/,$$d' $(BUILD)/reports/7_final.rpt > $(CHECKS)/stage_slack_truncated.rpt
	@if scripts/stage_slack.py $(CHECKS)/stage_slack_hold_miss.rpt > $(CHECKS)/stage_slack_bad.log 2>&1; then \
	  cat $(CHECKS)/stage_slack_bad.log; echo "FAIL stage slack passed a hold miss"; exit 1; \
	fi
	@grep -q "^FAIL 6_eco_hold worst_hold_ps" $(CHECKS)/stage_slack_bad.log || { cat $(CHECKS)/stage_slack_bad.log; echo "FAIL stage slack missed the hold miss"; exit 1; }
	@if scripts/stage_slack.py $(CHECKS)/stage_slack_truncated.rpt > $(CHECKS)/stage_slack_truncated.log 2>&1; then \
	  cat $(CHECKS)/stage_slack_truncated.log; echo "FAIL stage slack passed a truncated report"; exit 1; \
	fi
	@grep -q "no worst_hold_ps" $(CHECKS)/stage_slack_truncated.log || { cat $(CHECKS)/stage_slack_truncated.log; echo "FAIL stage slack missed the truncated report"; exit 1; }
	@echo "PASS stage slack rejects the hold miss and the truncated report"

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------

ci-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-bench
	$(PYTHON) model/gen_cases.py --check
	$(MAKE) --no-print-directory xcheck xcheck-bad

ci-flow: check-place check-floorplan check-floorplan-bad reroute-check reroute-bad

# The ECO reroute's verdict on the router's output (flow/eco_procs.tcl).
reroute-check:
	@$(OPENROAD) scripts/reroute_check.tcl

# flow/reroute.py must refuse a database whose nets have no wires and are
# not listed as changed: the placed database, with an empty list.
reroute-bad: place
	@mkdir -p $(BUILD)/reroute_bad
	@cp $(BUILD)/3_place.odb $(BUILD)/reroute_bad/bad_edit.odb && : > $(BUILD)/reroute_bad/bad_nets.txt
	@if BUILD=$(BUILD)/reroute_bad STAGE=bad MODE=convert openroad -python -exit flow/reroute.py \
	  > $(BUILD)/reroute_bad/convert.log 2>&1; then \
	  echo "FAIL reroute convert passed a database with unrouted nets"; exit 1; \
	fi
	@grep -q "^reroute: ERROR net .* pins and no wire, and is not listed as changed" $(BUILD)/reroute_bad/convert.log \
	  || { tail -n 5 $(BUILD)/reroute_bad/convert.log; echo "FAIL reroute convert stopped for another reason"; exit 1; }
	@echo "PASS reroute convert refuses unrouted nets that are not listed"

ci-early: place
	signoff run $(CONFIG) --early $(BUILD)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/ci-early

ci: ci-bench ci-flow ci-early

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The project's checks run whatever the verdict, and the target fails if
# any of the three does.
signoff: finish check-floorplan
	@signoff run $(CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/$(DESIGN); verdict=$$?; \
	$(MAKE) --no-print-directory -k checks; checks=$$?; \
	$(MAKE) --no-print-directory -k checks-bad; bad=$$?; \
	echo "signoff exit $$verdict, checks exit $$checks, checks-bad exit $$bad"; \
	exit $$(( verdict || checks || bad ))

clean:
	rm -rf $(BUILD)
