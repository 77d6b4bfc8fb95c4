# TOOLS
GATESYN   ?= gatesyn
EQCHECK   ?= eqcheck
LAYPNR    ?= laypnr
POPPY     ?= poppy
VERILATOR ?= verilator
PYTHON    ?= python3
THREADS   ?= 4
BUILD     ?= build

TOOLS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# KIT VIEWS
# LVT comes first: the first Liberty sets the units, and of cells that tie a
# constant or buffer a port, the first library's is taken. The SRAM and any
# hardened view follow the kit's cells, because their Liberty is in ns and pF.
ASAP7     := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
ASAP7_VTS := L R SL

asap7_libs = $(foreach vt,$(ASAP7_VTS),\
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

SYNTH_LIBS := $(call asap7_libs,SS) $(ASAP7_LIB)/fakeram_256x128.lib
MODEL_LIBS := $(call asap7_libs,TT)
SYNTH_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(ASAP7_VTS),$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7)/lef/fakeram_256x128.lef
SYNTH_RC   := $(ASAP7)/setRC.tcl

# The constraints source signoff's helper, which synthesis may read only from its folder.
SDC_DIR    ?= /opt/signoff

TOOL_VERSIONS := $(shell $(GATESYN) --version; $(EQCHECK) --version; $(POPPY) --version)

# CONTENT STAMPS
# A stage depends on BUILD/LEVEL/STAGE/inputs.md5, which is rewritten only when
# the sums of its inputs or its settings change, so file dates never trigger a rerun.
.PHONY: FORCE
FORCE:
.PRECIOUS: $(foreach stage,synth equiv floorplan scan place cts route views equiv_place,$(BUILD)/%/$(stage)/inputs.md5)

# $(call content_stamp,files,settings)
define content_stamp
	@mkdir -p $(@D)
	@{ md5sum $(1) && echo '$(2)' && echo '$(TOOL_VERSIONS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
# Per level: LEVEL_RTL (sources), LEVEL_SDC, LEVEL_BOXES (modules kept as
# black boxes), LEVEL_VIEWS (Liberty of hardened blocks), LEVEL_PARAMS (NAME=VALUE).
synth_options = -top $(1) -out $(BUILD)/$(1)/synth -files $(BUILD)/$(1)/synth/files.f \
  -sdc $($(1)_SDC) -sdc_dir $(SDC_DIR) -threads $(THREADS) -rc $(SYNTH_RC) \
  $(foreach lib,$(SYNTH_LIBS) $($(1)_VIEWS),-lib $(lib)) \
  $(foreach lef,$(SYNTH_LEFS),-lef $(lef)) \
  $(foreach box,$($(1)_BOXES),-blackbox $(box)) \
  $(foreach param,$($(1)_PARAMS),-param $(param))

$(BUILD)/%/synth/inputs.md5: FORCE
	$(call content_stamp,$($*_RTL) $($*_SDC) $($*_VIEWS) $(TOOLS)/synth.tcl $(TOOLS)/cell_counts.py $(SYNTH_LIBS) $(SYNTH_LEFS) $(wildcard $(SDC_DIR)/*.tcl),$(call synth_options,$*))

$(BUILD)/%/synth/synth.v: $(BUILD)/%/synth/inputs.md5
	@test -n "$(strip $($*_RTL))" || { echo "synthesis of $*: no sources in $*_RTL" >&2; exit 1; }
	@echo "synthesis of $* in $(@D)"
	@rm -rf $(@D)/synth.v $(@D)/stages
	@printf '%s\n' $($*_RTL) > $(@D)/files.f
	@echo '$(GATESYN) $(TOOLS)/synth.tcl $(call synth_options,$*)' > $(@D)/synth.log
	@$(GATESYN) $(TOOLS)/synth.tcl $(call synth_options,$*) >> $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log >&2; exit 1; }
	@$(PYTHON) $(TOOLS)/cell_counts.py $@ --top $* --depth 2 > $(@D)/counts.txt
	@grep -h 'FLOW-040' $(@D)/synth.log

# EQUIVALENCE
# Per level: LEVEL_CLOCKS, and the same LEVEL_RTL and LEVEL_BOXES as synthesis.
# The check runs in the real folder behind build/, because eqcheck refuses links.
# $(call eqcheck_options,level[,netlist,folder]), by default the synthesized netlist
eqcheck_options = --top $(1) --netlist $(or $(2),$(BUILD)/$(1)/synth/synth.v) --stages $(BUILD)/$(1)/synth/stages \
  --files $(BUILD)/$(1)/synth/files.f --work $(or $(3),$(BUILD)/$(1)/equiv) --threads $(THREADS) \
  --budget $(EQCHECK_BUDGET) \
  $(foreach lib,$(SYNTH_LIBS) $($(1)_VIEWS),--lib $(lib)) \
  $(foreach clock,$($(1)_CLOCKS),--clock $(clock)) \
  $(foreach box,$($(1)_BOXES),--blackbox $(box)) \
  $(foreach param,$($(1)_PARAMS),--param $(param)) \
  --remove-port scan_out

EQCHECK_BUDGET ?= 3600

$(BUILD)/%/equiv/inputs.md5: $(BUILD)/%/synth/synth.v FORCE
	$(call content_stamp,$(BUILD)/$*/synth/synth.v $($*_RTL) $(TOOLS)/eqcheck.sh $(TOOLS)/eqcheck.yaml.in $(TOOLS)/strip_ports.py,$(call eqcheck_options,$*))

$(BUILD)/%/equiv/pass: $(BUILD)/%/equiv/inputs.md5
	@echo "equivalence of $* in $(@D)"
	@rm -f $@
	@$(TOOLS)/eqcheck.sh $(call eqcheck_options,$*)
	@touch $@

# The placed netlist holds the scan flops and chains. scan_en and test_mode are held at 0 and
# scan_out is taken off both sides, so the chains stay out of the comparison.
# The placed netlist is proved equal to the synthesized one, which is itself proved equal to the
# RTL above. Proved against the RTL in one step, the scan flops left the search without an answer
# after 15 minutes; the two steps take about three minutes together.
placed_eqcheck_options = --top $(1) --netlist $(BUILD)/$(1)/place/$(1).v --stages none \
  --files $(BUILD)/$(1)/equiv_place/golden.f --work $(BUILD)/$(1)/equiv_place --threads $(THREADS) \
  --budget $(EQCHECK_BUDGET) \
  $(foreach lib,$(SYNTH_LIBS) $($(1)_VIEWS),--lib $(lib)) \
  $(foreach clock,$($(1)_CLOCKS),--clock $(clock)) \
  $(foreach box,$($(1)_BOXES),--blackbox $(box)) \
  --remove-port scan_out

$(BUILD)/%/equiv_place/inputs.md5: $(BUILD)/%/place/place.log FORCE
	$(call content_stamp,$(BUILD)/$*/place/$*.v $(BUILD)/$*/synth/synth.v $(TOOLS)/eqcheck.sh $(TOOLS)/eqcheck.yaml.in $(TOOLS)/strip_ports.py,$(call placed_eqcheck_options,$*))

$(BUILD)/%/equiv_place/pass: $(BUILD)/%/equiv_place/inputs.md5 $(BUILD)/%/equiv/pass
	@echo "equivalence of the placed $* with its synthesized netlist in $(@D)"
	@rm -f $@
	@echo $(BUILD)/$*/synth/synth.v > $(@D)/golden.f
	@$(TOOLS)/eqcheck.sh $(call placed_eqcheck_options,$*)
	@touch $@

# LAYOUT
# Per level: LEVEL_SDC, LEVEL_FLOW (its own scripts), LEVEL_LAYOUT_ENV (settings for the
# scripts) and LEVEL_LAYOUT_INPUTS (views of hardened blocks). Each stage reads the one
# before and writes LEVEL.odb, .def and .v to BUILD/LEVEL/STAGE. Its log is written
# as STAGE.log.part and takes its name only when the router ends with 0.
LAYOUT_KIT     := $(call asap7_libs,SS) $(SYNTH_LEFS) $(SYNTH_RC) $(ASAP7)/openRoad/make_tracks.tcl
LAYOUT_VERSION := $(shell $(LAYPNR) --version)

# $(call layout_command,level,stage[,settings])
layout_command = DESIGN=$(1) BUILD=$(BUILD) THREADS=$(THREADS) $($(1)_LAYOUT_ENV) $(3) \
  $(LAYPNR) -exit flow/common/$(2).tcl

# $(call layout_script,script) runs an OpenROAD Tcl script in the router, which reads its own
# databases as well as DEF.
layout_script = $(LAYPNR) -exit $(1)

# $(call layout_stage,level,stage[,settings])
define layout_stage
	@echo "$(2) of $(1) in $(@D)"
	@mkdir -p $(@D)
	@rm -f $@
	@echo '$(call layout_command,$(1),$(2),$(3))' > $@.part
	@$(call layout_command,$(1),$(2),$(3)) >> $@.part 2>&1 \
	  || { tail -n 30 $@.part >&2; echo "$(2) of $(1) failed: $@.part" >&2; exit 1; }
	@mv $@.part $@
endef

.PRECIOUS: $(foreach stage,floorplan scan place cts route eco views,$(BUILD)/%/$(stage)/$(stage).log) $(BUILD)/%/equiv_place/pass

# A level's clock and ECO settings count only for the stage that reads them.
STAGE_SETTINGS := clock eco

# $(call layout_inputs,level,stage[,settings of the level])
layout_inputs = $($(1)_SDC) $(wildcard $(SDC_DIR)/*.tcl) $(LAYOUT_KIT) $($(1)_LAYOUT_INPUTS) flow/clock_schedule.tsv \
  $(filter-out $(foreach name,$(STAGE_SETTINGS),%/$(name).tcl),$($(1)_FLOW)) \
  $(foreach name,$(3),flow/$(1)/$(name).tcl) \
  $(foreach script,design checks chains pins $(2),flow/common/$(script).tcl)

$(BUILD)/%/floorplan/inputs.md5: $(BUILD)/%/synth/synth.v FORCE
	$(call content_stamp,$(BUILD)/$*/synth/synth.v $(call layout_inputs,$*,floorplan),$(call layout_command,$*,floorplan) $(LAYOUT_VERSION))

$(BUILD)/%/floorplan/floorplan.log: $(BUILD)/%/floorplan/inputs.md5
	$(call layout_stage,$*,floorplan)

$(BUILD)/%/scan/inputs.md5: $(BUILD)/%/floorplan/floorplan.log FORCE
	$(call content_stamp,$(BUILD)/$*/floorplan/$*.odb $(call layout_inputs,$*,scan),$(call layout_command,$*,scan) $(LAYOUT_VERSION))

$(BUILD)/%/scan/scan.log: $(BUILD)/%/scan/inputs.md5
	$(call layout_stage,$*,scan)

$(BUILD)/%/place/inputs.md5: $(BUILD)/%/scan/scan.log FORCE
	$(call content_stamp,$(BUILD)/$*/scan/$*.odb $(call layout_inputs,$*,place),$(call layout_command,$*,place) $(LAYOUT_VERSION))

$(BUILD)/%/place/place.log: $(BUILD)/%/place/inputs.md5
	$(call layout_stage,$*,place)

$(BUILD)/%/cts/inputs.md5: $(BUILD)/%/place/place.log FORCE
	$(call content_stamp,$(BUILD)/$*/place/$*.odb $(call layout_inputs,$*,cts,clock),$(call layout_command,$*,cts) $(LAYOUT_VERSION))

$(BUILD)/%/cts/cts.log: $(BUILD)/%/cts/inputs.md5
	$(call layout_stage,$*,cts)

$(BUILD)/%/route/inputs.md5: $(BUILD)/%/cts/cts.log FORCE
	$(call content_stamp,$(BUILD)/$*/cts/$*.odb $(call layout_inputs,$*,route),$(call layout_command,$*,route) $(LAYOUT_VERSION))

$(BUILD)/%/route/route.log: $(BUILD)/%/route/inputs.md5
	$(call layout_stage,$*,route)

# ECO on the routed database, with the level's ECO settings and the views that they name. The
# stamp also covers the Makefile's targets step (its inputs and ECO_TARGETS_SETTINGS).
$(BUILD)/%/eco/inputs.md5: $(BUILD)/%/route/route.log $(BUILD)/%/extract/route.spef FORCE
	$(call content_stamp,$(BUILD)/$*/route/$*.odb $(BUILD)/$*/extract/route.spef $(call layout_inputs,$*,eco,eco) $($(*)_ECO_INPUTS) $(call asap7_libs,FF),$(call layout_command,$*,eco) $(LAYOUT_VERSION) $(ECO_TARGETS_SETTINGS))

$(BUILD)/%/eco/eco.log: $(BUILD)/%/eco/inputs.md5
	$(call layout_stage,$*,eco)

# Views of a routed partition for the level above: Liberty at each corner, each in a session
# of its own, and the abstract with the slow one, timed on sign-off's extraction of the route.
# The shift mode's views serve the level above in its ECO stage, and the hand-off carries them
# at every corner.
VIEW_CORNERS       := SS TT FF
VIEW_SHIFT_CORNERS := SS TT FF

$(BUILD)/%/views/inputs.md5: $(BUILD)/%/route/route.log $(BUILD)/%/extract/route.spef FORCE
	$(call content_stamp,$(BUILD)/$*/route/$*.odb $(BUILD)/$*/extract/route.spef $(call layout_inputs,$*,views) constraints/$*.shift.sdc $(foreach corner,TT FF,$(call asap7_libs,$(corner))),$(call layout_command,$*,views) $(VIEW_CORNERS) shift $(VIEW_SHIFT_CORNERS) $(LAYOUT_VERSION))

$(BUILD)/%/views/views.log: $(BUILD)/%/views/inputs.md5
	@echo "views of $* in $(@D)"
	@rm -f $@ $@.part
	@for corner in $(VIEW_CORNERS); do \
	  echo "$(call layout_command,$*,views,CORNER=$$corner)" >> $@.part; \
	  $(call layout_command,$*,views,CORNER=$$corner) >> $@.part 2>&1 \
	    || { tail -n 30 $@.part >&2; echo "views of $* failed: $@.part" >&2; exit 1; }; \
	done
	@for corner in $(VIEW_SHIFT_CORNERS); do \
	  echo "$(call layout_command,$*,views,MODE=shift CORNER=$$corner)" >> $@.part; \
	  $(call layout_command,$*,views,MODE=shift CORNER=$$corner) >> $@.part 2>&1 \
	    || { tail -n 30 $@.part >&2; echo "shift views of $* failed: $@.part" >&2; exit 1; }; \
	done
	@mv $@.part $@

# SIMULATION
# Cell models come from the kit's Liberty, because Verilator runs the kit's
# Verilog flops out of order (tools/README.rst). Clock gates get no model from
# Liberty and use tb/models/asap7_icg.v.
CELL_MODELS := $(BUILD)/models/asap7_cells.v
SIM_MODELS  := $(CELL_MODELS) tb/models/asap7_icg.v tb/models/fakeram_256x128.v

$(BUILD)/models/inputs.md5: FORCE
	$(call content_stamp,$(MODEL_LIBS),models)

$(CELL_MODELS): $(BUILD)/models/inputs.md5
	$(GATESYN) models $(foreach lib,$(MODEL_LIBS),--lib $(lib)) -o $@ > $(@D)/models.log 2>&1 \
	  || { cat $(@D)/models.log >&2; exit 1; }

# $(call four_state_sim,file list,bench top,seed)
four_state_sim = $(POPPY) sim --threads $(THREADS) -f $(1) --top $(2) --seed $(3)

# $(call verilator_build,file list,bench top,folder); run the result as FOLDER/VTOP
verilator_build = $(VERILATOR) --binary --timing -Wno-fatal -j $(THREADS) \
  --timescale 1ns/1ps -f $(1) --top-module $(2) --Mdir $(3)

# FLAT TIMING
# $(call timing_script,script) runs an OpenROAD timing script in the router, which times the whole
# hierarchy in about half a minute a run, where OpenSTA took twenty times as long.
timing_script = $(LAYPNR) -exit $(1)
