BUILD ?= build

include tools/tools.mk

# Sources come from each level's design description, in its order.
design_files = $(shell test -f $(1) && $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# LANE
ifndef ddc_lane_RTL
ddc_lane_RTL    := $(call design_files,designs/ddc_lane.json)
endif
ddc_lane_SDC    ?= constraints/ddc_lane.func.sdc
ddc_lane_CLOCKS ?= lane_clk ring_clk scan_clk
ddc_lane_FLOW   := $(wildcard flow/ddc_lane/*.tcl)
LANE_VIEWS      := $(BUILD)/ddc_lane/views

# TOP
# The lane is a black box here, and its sources only declare the module.
ifndef fribourg_ddc_RTL
fribourg_ddc_RTL    := $(call design_files,design.json)
endif
fribourg_ddc_SDC    ?= constraints/fribourg_ddc.func.sdc
fribourg_ddc_BOXES  ?= ddc_lane
fribourg_ddc_VIEWS  ?=
fribourg_ddc_CLOCKS ?= $(foreach lane,0 1 2 3 4 5 6 7,lane_clk_$(lane)) core_clk ring_clk scan_clk
fribourg_ddc_FLOW   := $(wildcard flow/fribourg_ddc/*.tcl)

# The layout places the lane by the abstract and slow view of the placed lane.
fribourg_ddc_LAYOUT_ENV    := LANE_VIEWS=$(LANE_VIEWS)
fribourg_ddc_LAYOUT_INPUTS := $(LANE_VIEWS)/ddc_lane.lef $(LANE_VIEWS)/ddc_lane_SS.lib
$(BUILD)/fribourg_ddc/floorplan/inputs.md5: $(LANE_VIEWS)/views.log

# EXTRACTION
# Each routed level is extracted again as sign-off extracts it (flow/common/extract.tcl), since
# the router's own extraction read the top's scan_clk tree 19 ps faster at FF (extract-1). The
# ECO's targets and the lane's timing views read this SPEF; the kit's rules have one corner.
EXTRACT_VERSION  = $(shell $(OPENROAD) -version 2>/dev/null)
$(BUILD)/%/extract/inputs.md5: $(BUILD)/%/route/route.log FORCE
	$(call content_stamp,$(BUILD)/$*/route/$*.def flow/common/extract.tcl flow/$*/setup.tcl $($*_LAYOUT_INPUTS) \
	  $(ASAP7)/setRC.tcl $(ASAP7)/rcx_patterns.rules,extract $(OPENROAD) $(EXTRACT_VERSION))

$(BUILD)/%/extract/route.spef: $(BUILD)/%/extract/inputs.md5
	@echo "extraction of $* in $(@D)"
	@rm -f $@
	@DESIGN=$* DEF=$(BUILD)/$*/route/$*.def SPEF=$@ $($*_LAYOUT_ENV) \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/extract.tcl > $(@D)/extract.log 2>&1 \
	  || { tail -n 20 $(@D)/extract.log >&2; echo "extraction of $* failed: $(@D)/extract.log" >&2; exit 1; }

.PRECIOUS: $(BUILD)/%/extract/route.spef $(BUILD)/%/extract/inputs.md5

# ECO
# Each level's ECO mends the endpoints that OpenSTA, sign-off's timer, reads under the ECO's hold
# margin on the routed netlist and sign-off's extraction of it, because the router's own timer adds a
# crosstalk delay that sign-off does not count. The targets step shares the ECO's stamp. Its
# corners run side by side, one session each, and the last to end writes eco/targets.tsv.
ECO_CORNERS          := SS FF
ECO_TARGETS_SETTINGS  = $(STA) $(shell $(STA) -version) $(ECO_CORNERS)
eco_targets_inputs    = flow/common/eco_targets.tcl $(BUILD)/$(1)/route/$(1).v $(BUILD)/$(1)/extract/route.spef
ddc_lane_ECO_INPUTS  := $(call eco_targets_inputs,ddc_lane)

# The top's ECO is timed in shift mode with the lane's shift views.
fribourg_ddc_ECO_INPUTS := constraints/fribourg_ddc.shift.sdc $(LANE_VIEWS)/ddc_lane_shift_SS.lib \
  $(LANE_VIEWS)/ddc_lane_shift_FF.lib $(ASAP7_LIB)/fakeram_256x128.lib $(call eco_targets_inputs,fribourg_ddc)
$(BUILD)/fribourg_ddc/eco/inputs.md5: $(LANE_VIEWS)/views.log

$(BUILD)/%/eco/targets.tsv: $(BUILD)/%/eco/inputs.md5
	@echo "ECO targets of $* in $(@D)"
	@rm -rf $@ $@.* $(@D)/targets && mkdir -p $(@D)/targets
	@sessions=""; for corner in $(ECO_CORNERS); do \
	  DESIGN=$* BUILD=$(BUILD) CORNER=$$corner $($*_LAYOUT_ENV) $(STA) -no_init -exit flow/common/eco_targets.tcl \
	    > $(@D)/targets/$$corner.log 2>&1 & sessions="$$sessions $$!"; \
	done; failed=0; for session in $$sessions; do wait $$session || failed=1; done; \
	if test $$failed -ne 0 || ! test -f $@; then \
	  for corner in $(ECO_CORNERS); do grep -h 'eco_targets' $(@D)/targets/$$corner.log || tail -n 5 $(@D)/targets/$$corner.log; done >&2; \
	  echo "ECO targets of $* failed: $(@D)/targets" >&2; rm -f $@; exit 1; fi
	@grep -h '^eco_targets: $*:' $(@D)/targets/*.log

$(foreach level,ddc_lane fribourg_ddc,$(BUILD)/$(level)/eco/eco.log): %/eco.log: %/targets.tsv

# The lane's stamp is named, so that make does not take it for an intermediate file and redo
# the stage on every run.
$(BUILD)/ddc_lane/eco/inputs.md5:

# FINAL
# The last routed database of each level (the ECO's where one has run) is written as final.def and
# streamed to GDS with the cells' and macros' layouts. The SRAM view ships no layout and stays empty.
ddc_lane_FINAL     ?= route
fribourg_ddc_FINAL ?= eco
KIT_GDS      := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
KIT_LYT      := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
ddc_lane_MERGE     = $(foreach lef,$(KIT_TECH_LEF) $(KIT_LEFS),--lef $(lef)) $(foreach gds,$(KIT_GDS),--gds $(gds))
fribourg_ddc_MERGE = $(ddc_lane_MERGE) --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
  --lef $(LANE_VIEWS)/ddc_lane.lef --gds $(BUILD)/ddc_lane/final/final.gds --allow-empty 'fakeram_256x128'

# $(call final_stage,level)
define final_stage
	@echo "final of $(1) from $($(1)_FINAL) in $(@D)"
	@mkdir -p $(@D)
	@cp $(BUILD)/$(1)/$($(1)_FINAL)/$(1).def $(@D)/final.def
	@cp $(BUILD)/$(1)/$($(1)_FINAL)/$(1).odb $(@D)/final.odb
	@$(PYTHON_EXE) flow/common/gds_merge.py --def $(@D)/final.def --top $(1) --tech $(KIT_LYT) \
	  $($(1)_MERGE) --out $(@D)/final.gds > $(@D)/gds_merge.log 2>&1 \
	  || { tail -n 20 $(@D)/gds_merge.log >&2; exit 1; }
	@tail -n 1 $(@D)/gds_merge.log
endef

$(BUILD)/ddc_lane/final/final.gds: $(BUILD)/ddc_lane/$(ddc_lane_FINAL)/$(ddc_lane_FINAL).log flow/common/gds_merge.py
	$(call final_stage,ddc_lane)

$(BUILD)/fribourg_ddc/final/final.gds: $(BUILD)/fribourg_ddc/$(fribourg_ddc_FINAL)/$(fribourg_ddc_FINAL).log \
  $(BUILD)/ddc_lane/final/final.gds flow/common/gds_merge.py
	$(call final_stage,fribourg_ddc)

final-lane: $(BUILD)/ddc_lane/final/final.gds
final-top: $(BUILD)/fribourg_ddc/final/final.gds

# SIGN-OFF
# Early runs judge constraints and taps; PARTIAL is the best verdict they give.
SIGNOFF ?= signoff
OPENROAD ?= openroad

# $(call signoff_early,level,database[,options])
define signoff_early
	@mkdir -p $(BUILD)/signoff
	@echo "early sign-off of $(1) on $(2)"
	@status=0; $(SIGNOFF) run signoff/$(1).toml -j $(THREADS) $(3) --out $(BUILD)/signoff/$(1).early \
	  --early $(2) > $(BUILD)/signoff/$(1).early.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|ERROR) |^ +(fail|error) ' $(BUILD)/signoff/$(1).early.log; \
	verdict=$$(grep -E '^SIGNOFF ' $(BUILD)/signoff/$(1).early.log | tail -n 1); \
	echo "$${verdict:-no verdict, see $(BUILD)/signoff/$(1).early.log}"; \
	test $$status -eq 0 && echo "$$verdict" | grep -qE '^SIGNOFF (PASS|PARTIAL) '
endef

# FLOORPLAN CHECK
# $(call floorplan_check,level,def,log)
floorplan_check = DESIGN=$(1) DEF=$(2) LANE_VIEWS=$(LANE_VIEWS) \
  $(OPENROAD) -no_init -no_splash -exit checks/floorplan_check.tcl > $(3) 2>&1

# TARGETS
.PHONY: synth-lane synth-top equiv-lane equiv-top models test bench cases cases-check
.PHONY: cts-top route-lane route-top eco-lane eco-top final-lane final-top
.PHONY: place-lane place-top cts-lane views-lane equiv-lane-placed early-lane early-top signoff picture
.PHONY: check-floorplan check-floorplan-bad check-reset-x check-scan ci-flow coverage

synth-lane: $(BUILD)/ddc_lane/synth/synth.v
synth-top: $(BUILD)/fribourg_ddc/synth/synth.v
equiv-lane: $(BUILD)/ddc_lane/equiv/pass
equiv-top: $(BUILD)/fribourg_ddc/equiv/pass
models: $(CELL_MODELS)

place-lane: $(BUILD)/ddc_lane/place/place.log
place-top: $(BUILD)/fribourg_ddc/place/place.log
cts-lane: $(BUILD)/ddc_lane/cts/cts.log
cts-top: $(BUILD)/fribourg_ddc/cts/cts.log
route-lane: $(BUILD)/ddc_lane/route/route.log
route-top: $(BUILD)/fribourg_ddc/route/route.log
eco-lane: $(BUILD)/ddc_lane/eco/eco.log
eco-top: $(BUILD)/fribourg_ddc/eco/eco.log
views-lane: $(LANE_VIEWS)/views.log
equiv-lane-placed: $(BUILD)/ddc_lane/equiv_place/pass

early-lane: $(BUILD)/ddc_lane/place/place.log
	$(call signoff_early,ddc_lane,$(BUILD)/ddc_lane/place/ddc_lane.def)

# The top is judged on its netlist, with the lane by its views.
early-top: $(BUILD)/fribourg_ddc/synth/synth.v views-lane
	$(call signoff_early,fribourg_ddc,$(BUILD)/fribourg_ddc/synth/synth.v,-D build=$(BUILD))

# The placed top is checked too where it has been built.
check-floorplan: $(BUILD)/ddc_lane/place/place.log
	@$(call floorplan_check,ddc_lane,$(BUILD)/ddc_lane/place/ddc_lane.def,$(BUILD)/ddc_lane/place/floorplan_check.log) \
	  || { grep 'floorplan_check' $(BUILD)/ddc_lane/place/floorplan_check.log || tail -n 20 $(BUILD)/ddc_lane/place/floorplan_check.log; exit 1; }
	@tail -n 1 $(BUILD)/ddc_lane/place/floorplan_check.log
	@if test -f $(BUILD)/fribourg_ddc/place/place.log; then \
	  $(call floorplan_check,fribourg_ddc,$(BUILD)/fribourg_ddc/place/fribourg_ddc.def,$(BUILD)/fribourg_ddc/place/floorplan_check.log) \
	    || { grep 'floorplan_check' $(BUILD)/fribourg_ddc/place/floorplan_check.log || tail -n 20 $(BUILD)/fribourg_ddc/place/floorplan_check.log; exit 1; }; \
	  tail -n 1 $(BUILD)/fribourg_ddc/place/floorplan_check.log; \
	else echo "floorplan_check: fribourg_ddc is not placed, not checked"; fi

# The check must reject the bad lane by its own verdict, not by a crash.
check-floorplan-bad:
	@mkdir -p $(BUILD)/checks
	@if $(call floorplan_check,ddc_lane,tests/cases/floorplan_check/ddc_lane_bad.def,$(BUILD)/checks/floorplan_bad.log); then \
	  echo "floorplan_check accepted the bad lane" >&2; exit 1; fi
	@grep 'floorplan_check: FAIL' $(BUILD)/checks/floorplan_bad.log
	@grep -qE '^floorplan_check: ddc_lane .* [1-9][0-9]* failures$$' $(BUILD)/checks/floorplan_bad.log \
	  || { tail -n 20 $(BUILD)/checks/floorplan_bad.log >&2; exit 1; }
	@echo "floorplan_check rejects the bad lane"

# RESET X CHECK
# Each level starts with every register unknown, goes through all its resets, then idles for 400 ring
# cycles. Its control outputs must be known from the middle of the reset on. word_data and bb_data
# are not sampled, because they may be unknown while their request or valid is low.
# The bad case is a copy of rtl/lane/ddc_lane.v in build/ with one line changed, which ties the word
# port's reset inactive. Its word_req then stays unknown, and the check must reject it by its verdict.
RESET_X := $(BUILD)/checks/reset_x

# $(call reset_x_sim,case,bench,sources)
reset_x_sim = printf '%s\n' $(SIM_MODELS) $(3) checks/reset_x_monitor.sv checks/$(2).sv > $(RESET_X)/$(1).f && \
  $(call four_state_sim,$(RESET_X)/$(1).f,$(2),1) > $(RESET_X)/$(1).log 2>&1

# $(call reset_x_verdict,case,level)
reset_x_verdict = grep -hoE 'reset_x: .*' $(RESET_X)/$(1).log; \
  grep -qE 'reset_x: $(2) (PASS|FAIL)' $(RESET_X)/$(1).log || { tail -n 20 $(RESET_X)/$(1).log; failed=1; }

check-reset-x: $(CELL_MODELS)
	@rm -rf $(RESET_X) && mkdir -p $(RESET_X)
	@failed=0; \
	$(call reset_x_sim,ddc_lane,reset_x_lane_tb,$(ddc_lane_RTL)) || failed=1; \
	$(call reset_x_verdict,ddc_lane,ddc_lane); \
	$(call reset_x_sim,fribourg_ddc,reset_x_top_tb,$(fribourg_ddc_RTL)) || failed=1; \
	$(call reset_x_verdict,fribourg_ddc,fribourg_ddc); \
	sed '/^  lane_port u_port/,/);/ s/(lane_reset_n)/(1'\''b1)/' rtl/lane/ddc_lane.v > $(RESET_X)/ddc_lane_bad.v; \
	if test $$(diff rtl/lane/ddc_lane.v $(RESET_X)/ddc_lane_bad.v | grep -c '^>') -ne 1; then \
	  echo "reset_x: the bad lane's edit no longer applies to rtl/lane/ddc_lane.v" >&2; failed=1; \
	elif $(call reset_x_sim,ddc_lane_bad,reset_x_lane_tb,$(filter-out rtl/lane/ddc_lane.v,$(ddc_lane_RTL)) $(RESET_X)/ddc_lane_bad.v); then \
	  echo "reset_x accepted the lane with its word port out of reset" >&2; failed=1; \
	elif grep -q 'reset_x: ddc_lane FAIL' $(RESET_X)/ddc_lane_bad.log; then \
	  echo "reset_x rejects the lane with its word port out of reset:"; \
	  grep -hoE 'reset_x: .*' $(RESET_X)/ddc_lane_bad.log | sed 's/^/  /'; \
	else tail -n 20 $(RESET_X)/ddc_lane_bad.log >&2; failed=1; fi; \
	exit $$failed

# SCAN SHIFT
# A pattern is shifted through the four chains of each level in test mode: the lane, the top with a
# stand-in lane of one flop per chain, and the top with the lane's netlist in all eight places. The
# netlists default to the placed ones, which make builds where they are missing.
LANE_NETLIST ?= $(BUILD)/ddc_lane/place/ddc_lane.v
TOP_NETLIST  ?= $(BUILD)/fribourg_ddc/place/fribourg_ddc.v
SCAN_SHIFT   := $(BUILD)/checks/scan_shift
SCAN_STUB    := checks/scan_shift_lane.v
SCAN_CASES   := tests/cases/scan_shift

$(BUILD)/ddc_lane/place/ddc_lane.v: $(BUILD)/ddc_lane/place/place.log
$(BUILD)/fribourg_ddc/place/fribourg_ddc.v: $(BUILD)/fribourg_ddc/place/place.log

# The bench's C++ is compiled without optimization, which saves about a minute on the hierarchy's
# build and costs seconds in its run.
SCAN_BUILD_OPTIONS := -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0

# $(call scan_shift,netlist,folder,options)
scan_shift = $(PYTHON) checks/scan_shift.py $(1) $(3) --models $(SIM_MODELS) --work $(2) \
  --compile "$(call verilator_build,$(2)/files.f,scan_shift_tb,$(2)/obj) $(SCAN_BUILD_OPTIONS)"

# $(call scan_shift_bad,name,netlist,options) sets failed unless the check rejects the case by its verdict.
scan_shift_bad = status=0; $(call scan_shift,$(2),$(SCAN_SHIFT)/$(1),$(3)) > $(SCAN_SHIFT)/$(1).log 2>&1 || status=$$?; \
  if test $$status -eq 1 && grep -q '^scan_shift: FAIL ' $(SCAN_SHIFT)/$(1).log; then \
    echo "scan_shift rejects $(1): $$(grep -m 1 '^scan_shift: FAIL ' $(SCAN_SHIFT)/$(1).log | cut -c 18-)"; \
  else tail -n 20 $(SCAN_SHIFT)/$(1).log >&2; echo "scan_shift did not reject $(1)" >&2; failed=1; fi

.PHONY: check-scan-lane check-scan-top check-scan-hierarchy check-scan-bad

check-scan: check-scan-lane check-scan-top check-scan-hierarchy check-scan-bad

check-scan-lane: $(LANE_NETLIST) $(CELL_MODELS)
	@$(call scan_shift,$(LANE_NETLIST),$(SCAN_SHIFT)/ddc_lane,--top ddc_lane)

check-scan-top: $(TOP_NETLIST) $(CELL_MODELS)
	@$(call scan_shift,$(TOP_NETLIST),$(SCAN_SHIFT)/fribourg_ddc,--top fribourg_ddc --lane $(SCAN_STUB))

check-scan-hierarchy: $(TOP_NETLIST) $(LANE_NETLIST) $(CELL_MODELS)
	@$(call scan_shift,$(TOP_NETLIST),$(SCAN_SHIFT)/hierarchy,--top fribourg_ddc --lane $(LANE_NETLIST))

# The top's cases are written by checks/scan_shift_cases.py, together with the faultless control top
# that must pass with the stand-in lane. The lane's cases are rejected alone and inside the control top.
check-scan-bad: $(CELL_MODELS)
	@rm -rf $(SCAN_SHIFT)/cases && mkdir -p $(SCAN_SHIFT)/cases
	@$(PYTHON) checks/scan_shift_cases.py --out $(SCAN_SHIFT)/cases --control $(SCAN_SHIFT)/control.v
	@for case in $(SCAN_SHIFT)/cases/*.v $(SCAN_CASES)/fribourg_ddc_*.v; do \
	  cmp -s $(SCAN_SHIFT)/cases/$$(basename $$case) $(SCAN_CASES)/$$(basename $$case) \
	    || { echo "scan_shift: $(SCAN_CASES) differs from checks/scan_shift_cases.py at $$(basename $$case)" >&2; exit 1; }; \
	done
	@$(call scan_shift,$(SCAN_SHIFT)/control.v,$(SCAN_SHIFT)/control,--top fribourg_ddc --lane $(SCAN_STUB)) \
	  > $(SCAN_SHIFT)/control.log 2>&1 || { tail -n 20 $(SCAN_SHIFT)/control.log >&2; exit 1; }
	@echo "scan_shift accepts the control top: $$(grep '^scan_shift: PASS' $(SCAN_SHIFT)/control.log | cut -c 13-)"
	@failed=0; \
	for case in $(wildcard $(SCAN_CASES)/ddc_lane_*.v); do \
	  name=$$(basename $$case .v); \
	  $(call scan_shift_bad,$$name,$$case,--top ddc_lane); \
	  $(call scan_shift_bad,$${name}_in_top,$(SCAN_SHIFT)/control.v,--top fribourg_ddc --lane $$case); \
	done; \
	for case in $(wildcard $(SCAN_CASES)/fribourg_ddc_*.v); do \
	  $(call scan_shift_bad,$$(basename $$case .v),$$case,--top fribourg_ddc --lane $(SCAN_STUB)); \
	done; \
	exit $$failed

# LAYOUT TARGETS
# Hold-buffer area, SLVT share, utilization and channels, and clock insertion, skew and schedule
# at SS, on one layout of one level: DB is the router's database or a DEF, and SPEF its parasitics
# (placement estimates without one). The top counts each lane's clock sinks by the figures of
# the lane's own run, so the lane is checked first. It runs outside CI.
#   make check-layout LEVEL=ddc_lane DB=build/ddc_lane/route/ddc_lane.odb SPEF=build/ddc_lane/route/ddc_lane.spef
.PHONY: check-layout check-layout-bad check-hold-buffers check-slvt-share check-utilization check-clock-conformance
LEVEL          ?= ddc_lane
DB             ?= $(BUILD)/$(LEVEL)/final/final.odb
SPEF           ?=
LAYOUT_CHECKS  := hold_buffers slvt_share utilization clock_conformance
LAYOUT_CHECKED := $(BUILD)/checks/layout
LANE_FIGURES   ?= $(LAYOUT_CHECKED)/ddc_lane.figures

# $(call layout_check,check,level,database,log[,settings])
layout_check = DESIGN=$(2) DB=$(3) THREADS=$(THREADS) LANE_VIEWS=$(LANE_VIEWS) $(5) \
  $(call layout_script,checks/$(1).tcl) > $(4) 2>&1

# $(call layout_checks,checks); a check passes on exit 0 with its PASS verdict.
define layout_checks
	@mkdir -p $(LAYOUT_CHECKED)
	@failed=0; for check in $(1); do \
	  log=$(LAYOUT_CHECKED)/$(LEVEL).$$check.log; \
	  $(call layout_check,$$check,$(LEVEL),$(DB),$$log,SPEF=$(SPEF) FIGURES=$(LAYOUT_CHECKED)/$(LEVEL).figures LANE_FIGURES=$(LANE_FIGURES)) \
	    || failed=1; \
	  if grep -qE "^$$check: $(LEVEL) (PASS|FAIL) " $$log; then grep -E "^  |^$$check: $(LEVEL) " $$log; \
	  else tail -n 20 $$log; failed=1; fi; \
	done; exit $$failed
endef

check-layout:
	$(call layout_checks,$(LAYOUT_CHECKS))

check-hold-buffers check-slvt-share check-utilization check-clock-conformance:
	$(call layout_checks,$(subst -,_,$(@:check-%=%)))

# Each case must be rejected by the check's own verdict, not by a crash.
# $(call layout_bad,check,level,database[,settings])
define layout_bad
	@log=$(LAYOUT_CHECKED)/bad.$(1).$(2).log; status=0; \
	$(call layout_check,$(1),$(2),$(3),$$log,$(4)) || status=$$?; \
	if test $$status -ne 1 || ! grep -q '^$(1): $(2) FAIL ' $$log; then \
	  tail -n 20 $$log >&2; echo "$(1) did not reject $(3) by its verdict" >&2; exit 1; fi; \
	echo "$(1) rejects $(3):"; grep -E '^  |^$(1): $(2) FAIL ' $$log | sed 's/^/  /'
endef

LAYOUT_CASES := tests/cases

check-layout-bad:
	@mkdir -p $(LAYOUT_CHECKED)
	$(call layout_bad,hold_buffers,ddc_lane,$(LAYOUT_CASES)/hold_buffers/ddc_lane_hold.def)
	$(call layout_bad,slvt_share,ddc_lane,$(LAYOUT_CASES)/slvt_share/ddc_lane_slvt.def)
	$(call layout_bad,utilization,ddc_lane,$(LAYOUT_CASES)/utilization/ddc_lane_sparse.def)
	$(call layout_bad,utilization,fribourg_ddc,$(LAYOUT_CASES)/utilization/fribourg_ddc_channel.def,\
	  LEFS=$(LAYOUT_CASES)/utilization/ddc_lane_outline.lef)
	$(call layout_bad,clock_conformance,ddc_lane,$(LAYOUT_CASES)/clock_conformance/ddc_lane_short.def,\
	  SDC=$(LAYOUT_CASES)/clock_conformance/ddc_lane.func.sdc SHIFT_SDC=$(LAYOUT_CASES)/clock_conformance/ddc_lane.shift.sdc)

# FLAT TIMING
# Both levels timed as one design, in each mode at SS and FF: each level's netlist and parasitics
# from its own sign-off run, the lane's SPEF read at every copy, the top's SDC, and the lane's SDC
# on every copy without its port constraints. Each level is first timed alone, so that an
# endpoint that it leaves untimed itself is not held against the flat run. It runs outside CI.
# Before the levels are routed, placed data can stand in, with parasitics estimated from the
# placement and clocks that have no tree yet kept ideal; such a run never passes:
#   make flat-timing FLAT_PARASITICS=estimated FLAT_IDEAL_CLOCKS="core_clk ring_clk scan_clk" \
#     FLAT_LANE_NETLIST=build/ddc_lane/cts/ddc_lane.v FLAT_LANE_DEF=build/ddc_lane/cts/ddc_lane.def \
#     FLAT_TOP_NETLIST=build/fribourg_ddc/place/fribourg_ddc.v FLAT_TOP_DEF=build/fribourg_ddc/place/fribourg_ddc.def
# The sessions run in OpenSTA, sign-off's own timer, the four of them side by side (about 15
# minutes each). The router's timer adds a crosstalk delay that varies from lane to lane and that
# sign-off does not count: on the routed levels of flat-1 it read -1.63 ps on a path in lane 0
# that OpenSTA reads at +55.53 ps in every lane. FLAT_TIMER= (empty) runs the router instead,
# in about half a minute a session, for development.
.PHONY: flat-timing flat-timing-bad
FLAT                 := $(BUILD)/flat
FLAT_MODES           := func shift
FLAT_CORNERS         := SS FF
FLAT_LANE_NETLIST    ?= $(BUILD)/signoff/ddc_lane/layout/final.v
FLAT_TOP_NETLIST     ?= $(BUILD)/signoff/fribourg_ddc/layout/final.v
FLAT_LANE_PARASITICS ?= $(BUILD)/signoff/ddc_lane/parasitics
FLAT_TOP_PARASITICS  ?= $(BUILD)/signoff/fribourg_ddc/parasitics
FLAT_LANE_VIEW       ?= $(LANE_VIEWS)/ddc_lane_SS.lib
FLAT_UNANNOTATED_PCT ?= 0.1
FLAT_PARASITICS      ?= extracted
FLAT_IDEAL_CLOCKS    ?=
FLAT_TIMER           ?= $(STA) -no_init -exit

# Estimated parasitics for development, one file per level for both corners.
FLAT_ESTIMATES :=
ifeq ($(FLAT_PARASITICS),estimated)
FLAT_LANE_DEF        ?= $(BUILD)/ddc_lane/cts/ddc_lane.def
FLAT_TOP_DEF         ?= $(BUILD)/fribourg_ddc/place/fribourg_ddc.def
FLAT_TOP_LEFS        ?= $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(LANE_VIEWS)/ddc_lane.lef
FLAT_LANE_PARASITICS := $(FLAT)/estimate/ddc_lane
FLAT_TOP_PARASITICS  := $(FLAT)/estimate/fribourg_ddc
FLAT_ESTIMATES       := $(FLAT_LANE_PARASITICS)/SS.spef $(FLAT_TOP_PARASITICS)/SS.spef
endif

# $(call flat_estimate,def,lefs)
define flat_estimate
	@mkdir -p $(@D)
	DEF=$(1) LEFS="$(2)" SPEF=$@ $(OPENROAD) -no_init -no_splash -exit checks/flat_parasitics.tcl > $(@D)/estimate.log 2>&1 \
	  || { tail -n 20 $(@D)/estimate.log >&2; exit 1; }
	@cp $@ $(@D)/FF.spef
endef

$(FLAT)/estimate/ddc_lane/SS.spef: $(FLAT_LANE_DEF) checks/flat_parasitics.tcl
	$(call flat_estimate,$(FLAT_LANE_DEF))

$(FLAT)/estimate/fribourg_ddc/SS.spef: $(FLAT_TOP_DEF) checks/flat_parasitics.tcl
	$(call flat_estimate,$(FLAT_TOP_DEF),$(FLAT_TOP_LEFS))

# $(call flat_session,folder,mode,corner[,settings]) writes FOLDER/report.txt and ends with 1 on a failure.
flat_session = MODE=$(2) CORNER=$(3) OUT=$(1) THREADS=$(THREADS) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) LANE_NETLIST=$(FLAT_LANE_NETLIST) LANE_VIEW=$(FLAT_LANE_VIEW) \
  TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(3).spef LANE_SPEF=$(FLAT_LANE_PARASITICS)/$(3).spef \
  SCHEDULE=flow/clock_schedule.tsv PARASITICS=$(FLAT_PARASITICS) IDEAL_CLOCKS="$(FLAT_IDEAL_CLOCKS)" \
  UNANNOTATED_PCT=$(FLAT_UNANNOTATED_PCT) $(4) \
  $(if $(FLAT_TIMER),$(FLAT_TIMER) checks/flat_timing.tcl,$(call timing_script,checks/flat_timing.tcl))

# $(call flat_levels,folder,mode) times each level alone and lists what it leaves untimed.
flat_levels = mkdir -p $(1)/levels && for level in ddc_lane fribourg_ddc; do \
  $(call flat_session,$(1)/levels,$(2),SS,LEVEL=$$level) > $(1)/levels/$$level.$(2).log 2>&1 \
    || tail -n 5 $(1)/levels/$$level.$(2).log; done

# $(call flat_verdict,folder,mode,corner,status) is PASS on exit 0 with a PASS verdict.
flat_verdict = $$(test $(4) -eq 0 && grep -q "^flat_timing: $(2) $(3) PASS" $(1)/report.txt && echo PASS || echo FAIL)

flat-timing: $(FLAT_ESTIMATES)
	@rm -rf $(FLAT)/runs && mkdir -p $(FLAT)/runs
	@for mode in $(FLAT_MODES); do $(call flat_levels,$(FLAT)/runs,$$mode); done
	@for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    ( run=$(FLAT)/runs/$${mode}_$$corner; start=$$(date +%s); status=0; \
	      extra=$$(test -f constraints/fribourg_ddc.flat.$$mode.sdc && echo constraints/fribourg_ddc.flat.$$mode.sdc); \
	      $(call flat_session,$$run,$$mode,$$corner,UNTIMED=$(FLAT)/runs/levels EXTRA_SDC="$$extra") > $$run.log 2>&1 || status=$$?; \
	      seconds=$$(( $$(date +%s) - start )); \
	      row=$$(cat $$run/row.txt 2>/dev/null || printf '%-6s %-6s %-63s' $$mode $$corner "no result, see $$run.log"); \
	      printf '%s %5d s  %s\n' "$$row" $$seconds $(call flat_verdict,$$run,$$mode,$$corner,$$status) > $$run.row ) & \
	  done; \
	done; wait
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  cat $(FLAT)/runs/$${mode}_$$corner.row 2>/dev/null || printf '%-6s %-6s no row %60s FAIL\n' $$mode $$corner ""; \
	done; done > $(FLAT)/runs/rows.txt
	@{ echo "Flat timing of fribourg_ddc with ddc_lane in every lane, parasitics $(FLAT_PARASITICS) (ps)"; echo; \
	  printf '%-6s %-6s %10s %12s %10s %12s %6s %8s %7s  %s\n' mode corner "setup WNS" "setup TNS" "hold WNS" \
	    "hold TNS" untimed "no RC" time verdict; \
	  cat $(FLAT)/runs/rows.txt; } > $(FLAT)/table.txt
	@{ cat $(FLAT)/table.txt; echo; for report in $(FLAT)/runs/*_*/report.txt; do cat $$report; echo; done; \
	  if grep -q 'FAIL$$' $(FLAT)/runs/rows.txt; then echo "flat_timing: FAIL"; else echo "flat_timing: PASS"; fi; \
	  } > $(FLAT)/summary.txt
	@cat $(FLAT)/table.txt; echo; tail -n 1 $(FLAT)/summary.txt; echo "details in $(FLAT)/summary.txt"
	@! grep -q 'FAIL$$' $(FLAT)/runs/rows.txt

# Each case must be rejected by the run's own verdict: a lane clock tightened by an added SDC, a
# lane SPEF that is missing, and the lane's SPEF given for the top.
FLAT_CASES := tests/cases/flat_timing

# $(call flat_bad,name,mode,corner,settings,expected failure)
define flat_bad
	@run=$(FLAT)/bad/$(1); status=0; \
	$(call flat_session,$$run,$(2),$(3),UNTIMED=$(FLAT)/bad/levels $(4)) > $$run.log 2>&1 || status=$$?; \
	if test $$status -ne 1 || ! grep -q '^flat_timing: $(2) $(3) FAIL' $$run/report.txt \
	  || ! grep -qE '^  $(5)' $$run/report.txt; then \
	  tail -n 20 $$run.log >&2; echo "flat_timing did not reject case $(1) by its verdict" >&2; exit 1; fi; \
	echo "flat_timing rejects case $(1):"; grep -E '^  $(5)' $$run/report.txt | sed 's/^/  /'
endef

flat-timing-bad: $(FLAT_ESTIMATES)
	@rm -rf $(FLAT)/bad && mkdir -p $(FLAT)/bad
	@$(call flat_levels,$(FLAT)/bad,func)
	$(call flat_bad,tight_clock,func,SS,EXTRA_SDC=$(FLAT_CASES)/tight_lane_clock.sdc,lane_clk_3 setup: )
	$(call flat_bad,missing_spef,func,SS,LANE_SPEF=$(FLAT)/bad/missing/SS.spef,missing input .*missing/SS.spef)
	$(call flat_bad,wrong_spef,func,SS,TOP_SPEF=$(FLAT_LANE_PARASITICS)/SS.spef,[0-9]+ of [0-9]+ drivers with loads have no parasitics)

# VIEWS AGAINST FLAT TIMING
# Every lane pin is timed twice in each mode at SS, TT and FF: through the lane's Liberty view
# in every lane, as the top's sign-off times it, and flat, as flat-timing reads both levels
# (checks/view_timing.tcl). checks/view_timing.py compares the slacks of setup and hold with the
# data rising and falling at the pin. A view slack above the flat one fails, and so does an arc
# that flat times and the view does not. The flat sessions take their inputs from the FLAT
# settings above and are kept while a content stamp of those inputs holds; the view sessions,
# about a minute each, run every time. It runs outside CI, one thread a session and THREADS
# sessions side by side: about 17 minutes at THREADS=3 or 4 with the flat sessions to run, and
# a minute and a half with them kept.
.PHONY: view-vs-flat view-vs-flat-bad
VIEW_FLAT         := $(BUILD)/view_flat
VIEW_FLAT_MODES   := func shift
VIEW_FLAT_CORNERS := SS TT FF
VIEW_FLAT_CASES   := $(foreach mode,$(VIEW_FLAT_MODES),$(foreach corner,$(VIEW_FLAT_CORNERS),$(mode)_$(corner)))
VIEW_FLAT_INPUTS   = $(FLAT_LANE_NETLIST) $(FLAT_TOP_NETLIST) $(ASAP7_LIB)/fakeram_256x128.lib \
  $(foreach corner,$(VIEW_FLAT_CORNERS),$(FLAT_LANE_PARASITICS)/$(corner).spef $(FLAT_TOP_PARASITICS)/$(corner).spef \
    $(call asap7_libs,$(corner))) \
  $(wildcard constraints/*.sdc) $(wildcard $(SDC_DIR)/*.tcl) checks/flat_timing.tcl checks/view_timing.tcl

# $(call view_flat_session,side,case,folder[,lane view]) writes FOLDER/CASE.log and FOLDER/CASE/pins.tsv.
view_flat_mode   = $(word 1,$(subst _, ,$(1)))
view_flat_corner = $(word 2,$(subst _, ,$(1)))
view_flat_lib    = $(LANE_VIEWS)/ddc_lane_$(if $(filter shift,$(call view_flat_mode,$(1))),shift_)$(call view_flat_corner,$(1)).lib
view_flat_session = SIDE=$(1) MODE=$(call view_flat_mode,$(2)) CORNER=$(call view_flat_corner,$(2)) OUT=$(3)/$(2) THREADS=1 \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) LANE_NETLIST=$(FLAT_LANE_NETLIST) LANE_VIEW=$(or $(4),$(call view_flat_lib,$(2))) \
  TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(call view_flat_corner,$(2)).spef \
  LANE_SPEF=$(FLAT_LANE_PARASITICS)/$(call view_flat_corner,$(2)).spef UNANNOTATED_PCT=$(FLAT_UNANNOTATED_PCT) \
  EXTRA_SDC="$(wildcard constraints/fribourg_ddc.flat.$(call view_flat_mode,$(2)).sdc)" \
  $(STA) -no_init -exit checks/view_timing.tcl > $(3)/$(2).log 2>&1

$(VIEW_FLAT)/flat/inputs.md5: FORCE
	$(call content_stamp,$(VIEW_FLAT_INPUTS),$(STA) $(shell $(STA) -version) $(FLAT_UNANNOTATED_PCT))

# A session that fails leaves no table, so that the next run repeats it.
$(VIEW_FLAT)/flat/%/pins.tsv: $(VIEW_FLAT)/flat/inputs.md5
	@echo "flat session $* in $(@D)"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(call view_flat_session,flat,$*,$(VIEW_FLAT)/flat) || { rm -f $@; tail -n 5 $(VIEW_FLAT)/flat/$*.log; exit 1; }

$(VIEW_FLAT)/view/%/pins.tsv: FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(call view_flat_session,view,$*,$(VIEW_FLAT)/view) || { rm -f $@; tail -n 5 $(VIEW_FLAT)/view/$*.log; exit 1; }

.PRECIOUS: $(VIEW_FLAT)/flat/%/pins.tsv $(VIEW_FLAT)/flat/inputs.md5

# The comparison runs after every session, those that failed included, and reports each case.
view-vs-flat:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -s -k -j $(THREADS) $(foreach case,$(VIEW_FLAT_CASES),$(VIEW_FLAT)/flat/$(case)/pins.tsv) \
	  $(foreach case,$(VIEW_FLAT_CASES),$(VIEW_FLAT)/view/$(case)/pins.tsv) || true; \
	status=0; $(PYTHON) checks/view_timing.py compare --view $(VIEW_FLAT)/view --flat $(VIEW_FLAT)/flat \
	  --modes $(VIEW_FLAT_MODES) --corners $(VIEW_FLAT_CORNERS) --out $(VIEW_FLAT) > $(VIEW_FLAT)/compare.log 2>&1 || status=$$?; \
	awk 'NF == 0 { blank++ } blank < 2' $(VIEW_FLAT)/compare.log | grep -v '^$$'; echo; \
	grep -E '^[a-z]+ [A-Z]+: |^view_timing: ' $(VIEW_FLAT)/compare.log; \
	echo "details in $(VIEW_FLAT)/summary.txt, every arc in $(VIEW_FLAT)/arcs.tsv, $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && tail -n 1 $(VIEW_FLAT)/compare.log | grep -q '^view_timing: PASS$$'

# The bad case is a copy of the func SS view with the rise table of the setup check from lane_clk
# to lane_data[0] lowered by 25 ps, as if the lane's capture path were that much shorter. Its
# comparison with the flat session of func SS must fail, and must show that arc optimistic by the
# 25 ps against the view as written in every lane.
VIEW_FLAT_BAD := $(VIEW_FLAT)/bad

view-vs-flat-bad: $(VIEW_FLAT)/flat/func_SS/pins.tsv
	@rm -rf $(VIEW_FLAT_BAD) && mkdir -p $(VIEW_FLAT_BAD)/written/view $(VIEW_FLAT_BAD)/edited/view
	@$(PYTHON) checks/view_timing.py faster --lib $(LANE_VIEWS)/ddc_lane_SS.lib --pin 'lane_data[0]' --related lane_clk \
	  --timing-type setup_rising --table rise_constraint --by 25 --out $(VIEW_FLAT_BAD)/ddc_lane_SS.lib
	@( $(call view_flat_session,view,func_SS,$(VIEW_FLAT_BAD)/written/view) ) & \
	( $(call view_flat_session,view,func_SS,$(VIEW_FLAT_BAD)/edited/view,$(VIEW_FLAT_BAD)/ddc_lane_SS.lib) ) & wait
	@for copy in written edited; do \
	  $(PYTHON) checks/view_timing.py compare --view $(VIEW_FLAT_BAD)/$$copy/view --flat $(VIEW_FLAT)/flat \
	    --modes func --corners SS --out $(VIEW_FLAT_BAD)/$$copy > $(VIEW_FLAT_BAD)/$$copy/compare.log 2>&1; \
	  echo $$? > $(VIEW_FLAT_BAD)/$$copy/status; \
	done
	@if test "$$(cat $(VIEW_FLAT_BAD)/edited/status)" != 1 || ! grep -q '^view_timing: FAIL$$' $(VIEW_FLAT_BAD)/edited/compare.log; then \
	  tail -n 20 $(VIEW_FLAT_BAD)/edited/compare.log >&2; echo "view_timing did not reject the edited view by its verdict" >&2; exit 1; fi
	@echo "view_timing rejects the edited view:"; \
	grep -E '^func SS: |optimistic: lane_data setup rise' $(VIEW_FLAT_BAD)/edited/compare.log | sed 's/^/  /'
	@$(PYTHON) checks/view_timing.py edited --written $(VIEW_FLAT_BAD)/written/arcs.tsv --edited $(VIEW_FLAT_BAD)/edited/arcs.tsv \
	  --pin 'lane_data[0]' --check setup --edge rise --by 25

# POWER RATIO
# Idle over full-load standard-cell power of each level, from the benches' idle and workload runs
# on the netlist (POWER_ACTIVITY=rtl runs the RTL instead and carries the registers over by name,
# which is faster but overstates the full load). The top is taken whole, with the lane's netlist
# in each lane. SRAMs stay out of the ratio and are printed as an estimate. It runs outside CI,
# in about an hour for both levels. A routed level is checked with, e.g.,
#   make check-power-lane POWER_NETLIST_ddc_lane=build/signoff/ddc_lane/layout/final.v \
#     POWER_SPEF_ddc_lane="- build/signoff/ddc_lane/parasitics/SS.spef"
# and at the top with one more pair for each lane instance (u_lane0 FILE ...).
.PHONY: check-power check-power-lane check-power-top check-power-bad
STA                        ?= sta
POWER_CORNER               ?= SS
POWER_ACTIVITY             ?= netlist
POWER_LIBS                 := $(call asap7_libs,$(POWER_CORNER)) $(ASAP7_LIB)/fakeram_256x128.lib
POWER_NETLIST_ddc_lane     ?= $(BUILD)/ddc_lane/synth/synth.v
POWER_NETLIST_fribourg_ddc ?= $(BUILD)/fribourg_ddc/synth/synth.v
POWER_SPEF_ddc_lane        ?=
POWER_SPEF_fribourg_ddc    ?=
POWER_WORK                 := $(BUILD)/checks/power_ratio
# The top's trace of eight lanes with their gated stages ran past 600 s beside a sign-off run.
POWER_RUN_SECONDS          ?= 1800

# The netlist's C++ is compiled without optimization: at the default level the top's took about
# 45 minutes on two threads, and the runs take seconds either way.
POWER_BUILD_OPTIONS := -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0

# $(call power_ratio,level,folder[,options])
power_ratio = $(PYTHON) checks/power_ratio.py $(1) --config signoff/$(1).toml --work $(2) \
  --models $(SIM_MODELS) --compile "$(call verilator_build,$(2)/files.f,power_trace,$(2)/obj) $(POWER_BUILD_OPTIONS)" \
  --netlist $(POWER_NETLIST_$(1)) --sdc $($(1)_SDC) --lib $(POWER_LIBS) --corner $(POWER_CORNER) \
  --activity $(POWER_ACTIVITY) --sta "$(STA)" --run-seconds $(POWER_RUN_SECONDS) $(if $(POWER_SPEF_$(1)),--spef $(POWER_SPEF_$(1))) $(3)

# $(call power_verdict,level,log)
power_verdict = grep -E '^power_ratio: |^  ' $(2); \
  grep -qE '^power_ratio: $(1) (PASS|FAIL) ' $(2) || { tail -n 20 $(2); failed=1; }

# Both levels run, and one failure does not hide the other.
check-power:
	@failed=0; for step in check-power-lane check-power-top; do \
	  $(MAKE) --no-print-directory $$step || failed=1; \
	done; exit $$failed

check-power-lane: $(POWER_NETLIST_ddc_lane) $(CELL_MODELS)
	@mkdir -p $(POWER_WORK)
	@failed=0; \
	$(call power_ratio,ddc_lane,$(POWER_WORK)/ddc_lane) > $(POWER_WORK)/ddc_lane.log 2>&1 || failed=1; \
	$(call power_verdict,ddc_lane,$(POWER_WORK)/ddc_lane.log); \
	exit $$failed

check-power-top: $(POWER_NETLIST_ddc_lane) $(POWER_NETLIST_fribourg_ddc) $(CELL_MODELS)
	@mkdir -p $(POWER_WORK)
	@failed=0; \
	$(call power_ratio,fribourg_ddc,$(POWER_WORK)/fribourg_ddc,--lane-netlist $(POWER_NETLIST_ddc_lane)) \
	  > $(POWER_WORK)/fribourg_ddc.log 2>&1 || failed=1; \
	$(call power_verdict,fribourg_ddc,$(POWER_WORK)/fribourg_ddc.log); \
	exit $$failed

# The bad case holds the lane's root clock gates open through the idle run, as a stuck enable
# would. The check must reject it by its own verdict.
check-power-bad: $(POWER_NETLIST_ddc_lane) $(CELL_MODELS)
	@mkdir -p $(POWER_WORK)
	@log=$(POWER_WORK)/bad.log; status=0; \
	$(call power_ratio,ddc_lane,$(POWER_WORK)/bad,--force tests/cases/power_ratio/root_gates_open.tsv) \
	  > $$log 2>&1 || status=$$?; \
	if test $$status -ne 1 || ! grep -q '^power_ratio: ddc_lane FAIL ' $$log; then \
	  tail -n 20 $$log >&2; echo "power_ratio did not reject the open root gates by its verdict" >&2; exit 1; fi; \
	echo "power_ratio rejects the lane with its root gates open:"; grep -E '^power_ratio: |^  ' $$log | sed 's/^/  /'

# Each step runs on its own, so that one failure does not hide the others.
CI_FLOW_STEPS := place-lane equiv-lane-placed early-lane early-top check-floorplan check-floorplan-bad \
  check-scan-lane check-scan-bad check-layout-bad

ci-flow:
	@rm -f $(BUILD)/ci-flow.txt; mkdir -p $(BUILD)
	@failed=0; for step in $(CI_FLOW_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-22s %-5s %5d s\n' $$step $$result $$(( $$(date +%s) - start )) >> $(BUILD)/ci-flow.txt; \
	done; \
	echo; echo "ci-flow in $(BUILD):"; cat $(BUILD)/ci-flow.txt; exit $$failed

# BENCHES AND CASES
# The benches, their mutants, the planted faults of tests/faults and the design descriptions are
# judged by the sign-off command at each level. Its verdict is PARTIAL (or OPEN where a miss is
# pending) when all that ran passed.
# $(call signoff_only,level,checks)
define signoff_only
	@mkdir -p $(BUILD)/signoff
	@echo "sign-off of $(1): $(2)"
	@status=0; $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) --only $(2) --out $(BUILD)/signoff/$(1).bench \
	  > $(BUILD)/signoff/$(1).bench.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|ERROR|OPEN) |^ +(fail|error|note: survivor)|^figures' $(BUILD)/signoff/$(1).bench.log; \
	verdict=$$(grep -E '^SIGNOFF ' $(BUILD)/signoff/$(1).bench.log | tail -n 1); \
	echo "$${verdict:-no verdict, see $(BUILD)/signoff/$(1).bench.log}"; \
	test $$status -eq 0 && echo "$$verdict" | grep -qE '^SIGNOFF (PASS|PARTIAL|OPEN) '
endef

BENCH_CHECKS ?= lock,design,bench,mutants,faults
SIGNOFF_JOBS ?= 8

bench:
	$(call signoff_only,ddc_lane,$(BENCH_CHECKS))
	$(call signoff_only,fribourg_ddc,$(BENCH_CHECKS))

# The committed cases are the generator's output: cases-check writes them again and compares.
cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	@rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases/tests
	@cp -r rtl $(BUILD)/cases/rtl
	@$(PYTHON) model/gen_cases.py --root $(BUILD)/cases
	@diff -r --exclude=floorplan_check --exclude=scan_shift --exclude=power_ratio \
	  --exclude=flat_timing $(foreach check,$(LAYOUT_CHECKS),--exclude=$(check)) $(BUILD)/cases/tests/cases tests/cases > $(BUILD)/cases/diff.txt \
	  || { head -n 20 $(BUILD)/cases/diff.txt >&2; echo "cases-check: tests/cases differ from the generator" >&2; exit 1; }
	@echo "cases-check: tests/cases equal the generator's output"

# COVERAGE
# The sign-off command measures the line and branch coverage of each level's RTL over all runs of its
# bench. A level fails below its bar, and also when the command gives no verdict or no figures.
COVERAGE_JOBS ?= 3

# $(call coverage_level,level); the level may be a shell variable
coverage_level = log=$(BUILD)/signoff/$(1).coverage.log; status=0; \
  $(SIGNOFF) run signoff/$(1).toml -v -j $(COVERAGE_JOBS) --only coverage --out $(BUILD)/signoff/$(1).coverage \
    > $$log 2>&1 || status=$$?; \
  figures=$$(grep -E '^figures: ' $$log | tail -n 1); \
  lines=$$(echo "$$figures" | sed -nE 's/.* lines_percent=([0-9.]+).*/\1/p'); \
  branches=$$(echo "$$figures" | sed -nE 's/.* branches_percent=([0-9.]+).*/\1/p'); \
  if test $$status -eq 0 && test -n "$$lines" && test -n "$$branches" && grep -qE '^PASS +coverage ' $$log; \
  then verdict=PASS; else verdict=FAIL; grep -E '^ +(fail|error) |^SIGNOFF ' $$log || tail -n 5 $$log; fi; \
  echo "coverage: $$verdict lines $${lines:-?}% branches $${branches:-?}% in $(1)"; \
  test $$verdict = PASS

coverage:
	@mkdir -p $(BUILD)/signoff
	@failed=0; for level in ddc_lane fribourg_ddc; do $(call coverage_level,$$level) || failed=1; done; exit $$failed

# CI
# Every step runs, and the last line counts them.
CI_STEPS := cases-check bench coverage check-reset-x ci-flow

test:
	@rm -f $(BUILD)/test.txt; mkdir -p $(BUILD)
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=pass; passed=$$((passed + 1)); \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-22s %-5s %5d s\n' $$step $$result $$(( $$(date +%s) - start )) >> $(BUILD)/test.txt; \
	done; \
	echo; cat $(BUILD)/test.txt; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# SIGN-OFF
# A whole run of each level, one at a time, lane first. It runs outside CI.
# The layouts are built at THREADS, which their stamps record; the sign-off runs may take more.
SIGNOFF_THREADS ?= $(THREADS)
SIGNOFF_OPTIONS ?=

signoff: final-lane final-top
	$(SIGNOFF) run signoff/ddc_lane.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/ddc_lane
	$(SIGNOFF) run signoff/fribourg_ddc.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/fribourg_ddc

# The release bars allow nothing open. The top's levels check reads the lane's normal run, so
# make signoff comes first.
.PHONY: signoff-release
signoff-release: final-lane final-top
	$(SIGNOFF) run signoff/ddc_lane.toml -j $(SIGNOFF_THREADS) --release --out $(BUILD)/signoff/ddc_lane.release
	$(SIGNOFF) run signoff/fribourg_ddc.toml -j $(SIGNOFF_THREADS) --release --out $(BUILD)/signoff/fribourg_ddc.release

# PICTURES
# The placed lane with each cell coloured by its unit, in the order of LANE_UNITS.
LANE_UNITS := u_frontend/u_capture,u_frontend/u_sinc3,u_frontend/u_cic,u_frontend/u_dc,u_frontend/u_timing,u_frontend,u_carrier0,u_carrier1,u_carrier2,u_carrier3,u_registers,u_port
KIT_LEFS   := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

picture: $(BUILD)/ddc_lane/place/place.log
	@mkdir -p runs/images
	$(PYTHON_EXE) flow/common/unit_picture.py --def $(BUILD)/ddc_lane/place/ddc_lane.def \
	  $(foreach lef,$(KIT_LEFS),--lef $(lef)) --units $(LANE_UNITS) --png runs/images/ddc_lane_place.png

include tools/handoff.mk
include flow/pictures.mk
