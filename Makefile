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
.PHONY: place-lane place-top cts-lane views-lane equiv-lane-placed early-lane early-top signoff picture
.PHONY: check-floorplan check-floorplan-bad check-reset-x check-scan ci-flow

synth-lane: $(BUILD)/ddc_lane/synth/synth.v
synth-top: $(BUILD)/fribourg_ddc/synth/synth.v
equiv-lane: $(BUILD)/ddc_lane/equiv/pass
equiv-top: $(BUILD)/fribourg_ddc/equiv/pass
models: $(CELL_MODELS)

place-lane: $(BUILD)/ddc_lane/place/place.log
place-top: $(BUILD)/fribourg_ddc/place/place.log
cts-lane: $(BUILD)/ddc_lane/cts/cts.log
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
# The placed lane shifts in test mode, and each netlist of tests/cases/scan_shift must be
# rejected by the check's own verdict. It runs outside CI.
SCAN_MODELS := $(CELL_MODELS) tb/models/asap7_icg.v
SCAN_CASES  := $(wildcard tests/cases/scan_shift/*.v)

# $(call scan_shift,netlist,folder)
scan_shift = $(PYTHON) checks/scan_shift.py $(1) --models $(SCAN_MODELS) --work $(2) \
  --compile "$(call verilator_build,$(2)/files.f,scan_shift_tb,$(2)/obj)"

check-scan: $(BUILD)/ddc_lane/place/place.log $(CELL_MODELS)
	@mkdir -p $(BUILD)/checks/scan_shift
	@$(call scan_shift,$(BUILD)/ddc_lane/place/ddc_lane.v,$(BUILD)/checks/scan_shift/lane)
	@for case in $(SCAN_CASES); do \
	  work=$(BUILD)/checks/scan_shift/$$(basename $$case .v); \
	  status=0; $(call scan_shift,$$case,$$work) > $$work.log 2>&1 || status=$$?; \
	  if test $$status -ne 1 || ! grep -q '^scan_shift: FAIL ' $$work.log; then \
	    tail -n 20 $$work.log >&2; echo "scan_shift did not reject $$case by its verdict" >&2; exit 1; fi; \
	  echo "scan_shift rejects $$case: $$(grep -m 1 '^scan_shift: FAIL ' $$work.log)"; \
	done

# Each step runs on its own, so that one failure does not hide the others.
CI_FLOW_STEPS := place-lane equiv-lane-placed early-lane early-top check-floorplan check-floorplan-bad check-scan

ci-flow:
	@rm -f $(BUILD)/ci-flow.txt; mkdir -p $(BUILD)
	@failed=0; for step in $(CI_FLOW_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-22s %-5s %5d s\n' $$step $$result $$(( $$(date +%s) - start )) >> $(BUILD)/ci-flow.txt; \
	done; \
	echo; echo "ci-flow in $(BUILD):"; cat $(BUILD)/ci-flow.txt; exit $$failed

# BENCHES AND CASES
# The benches, their mutants and the design descriptions are judged by the sign-off command at
# each level. Its verdict is PARTIAL (or OPEN where a miss is pending) when all that ran passed.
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

BENCH_CHECKS ?= lock,design,bench,mutants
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
	@diff -r --exclude=floorplan_check --exclude=scan_shift $(BUILD)/cases/tests/cases tests/cases > $(BUILD)/cases/diff.txt \
	  || { head -n 20 $(BUILD)/cases/diff.txt >&2; echo "cases-check: tests/cases differ from the generator" >&2; exit 1; }
	@echo "cases-check: tests/cases equal the generator's output"

# CI
# Every step runs, and the last line counts them.
CI_STEPS := cases-check bench check-reset-x ci-flow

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
signoff:
	$(SIGNOFF) run signoff/ddc_lane.toml -j $(THREADS) --out $(BUILD)/signoff/ddc_lane
	$(SIGNOFF) run signoff/fribourg_ddc.toml -j $(THREADS) --out $(BUILD)/signoff/fribourg_ddc

# PICTURES
# The placed lane with each cell coloured by its unit, in the order of LANE_UNITS.
LANE_UNITS := u_frontend/u_capture,u_frontend/u_sinc3,u_frontend/u_cic,u_frontend/u_dc,u_frontend/u_timing,u_frontend,u_carrier0,u_carrier1,u_carrier2,u_carrier3,u_registers,u_port
KIT_LEFS   := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

picture: $(BUILD)/ddc_lane/place/place.log
	@mkdir -p runs/images
	$(PYTHON_EXE) flow/common/unit_picture.py --def $(BUILD)/ddc_lane/place/ddc_lane.def \
	  $(foreach lef,$(KIT_LEFS),--lef $(lef)) --units $(LANE_UNITS) --png runs/images/ddc_lane_place.png
