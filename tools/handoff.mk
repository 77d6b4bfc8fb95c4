# HAND-OFF
# Both levels as the chip team takes them, from each level's final layout: GDS, abstract, Liberty
# in both modes at every corner, netlist, SPEF at every corner and an SDC for each mode and
# corner. The lane's abstract and Liberty are LANE_VIEWS, which the top's layout and sign-off
# read, and its SPEF is the route stage's as sign-off extracts it (flow/common/extract.tcl), from
# which they were written. This file is included at the end of the Makefile.
.PHONY: handoff handoff-bad pin-order
HANDOFF         ?= $(BUILD)/handoff
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_SDCS    := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode).$(corner)))
HANDOFF_CHECKED := $(HANDOFF)/readback
HANDOFF_BAD     := $(HANDOFF)/bad


# $(call handoff_libs,level)
handoff_libs = $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_shift_$(corner).lib)

# $(call handoff_files,level) links the GDS and names the SPEF at each corner. The kit's
# extraction rules have one corner, so each corner's SPEF is the same file.
define handoff_files
	@ln -s $(abspath $(BUILD)/$(1)/final/final.gds) $(@D)/$(1).gds
	@for corner in $(HANDOFF_CORNERS); do ln -s $(1).spef $(@D)/$(1)_$$corner.spef; done
endef

# $(call handoff_session,level[,settings]) appends to the log and stops on a failure.
handoff_session = echo '$(call layout_command,$(1),handoff,OUT=$(@D) WORK=$(HANDOFF)/work/$(1) $(2))' >> $@.part; \
  $(call layout_command,$(1),handoff,OUT=$(@D) WORK=$(HANDOFF)/work/$(1) $(2)) >> $@.part 2>&1 \
    || { tail -n 30 $@.part >&2; echo "hand-off of $(1) failed: $@.part" >&2; exit 1; }

# LANE
# The views rule reads the route stage, so a lane whose final layout comes from a later stage stops here.
$(HANDOFF)/ddc_lane/handoff.log: $(LANE_VIEWS)/views.log $(BUILD)/ddc_lane/extract/route.spef $(BUILD)/ddc_lane/final/final.gds \
  flow/common/handoff.tcl flow/ddc_lane/setup.tcl \
  $(foreach mode,$(HANDOFF_MODES),constraints/ddc_lane.$(mode).sdc)
	@echo "hand-off of ddc_lane in $(@D)"
	@test "$(ddc_lane_FINAL)" = route \
	  || { echo "hand-off: the lane's views come from its route stage, and its final layout from $(ddc_lane_FINAL)" >&2; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp $(addprefix $(LANE_VIEWS)/,ddc_lane.lef $(call handoff_libs,ddc_lane)) $(@D)/
	@cp $(BUILD)/ddc_lane/extract/route.spef $(@D)/ddc_lane.spef
	$(call handoff_files,ddc_lane)
	@rm -f $@.part
	@$(call handoff_session,ddc_lane)
	@mv $@.part $@

# TOP
# The top's final database is its ECO stage's, whose nets the route stage's SPEF misses, so its
# final DEF is extracted again as sign-off extracts it. Each timing view reads the lane's view of
# the same mode and corner.
$(HANDOFF)/fribourg_ddc/handoff.log: $(BUILD)/fribourg_ddc/final/final.gds $(HANDOFF)/ddc_lane/handoff.log \
  flow/common/handoff.tcl flow/common/extract.tcl flow/fribourg_ddc/setup.tcl \
  $(foreach mode,$(HANDOFF_MODES),constraints/fribourg_ddc.$(mode).sdc)
	@echo "hand-off of fribourg_ddc in $(@D)"
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call handoff_files,fribourg_ddc)
	@rm -f $@.part
	@$(call handoff_session,fribourg_ddc,PARTS="netlist abstract")
	@DESIGN=fribourg_ddc DEF=$(BUILD)/fribourg_ddc/final/final.def SPEF=$(@D)/fribourg_ddc.spef $(fribourg_ddc_LAYOUT_ENV) \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/extract.tcl >> $@.part 2>&1 \
	  || { tail -n 30 $@.part >&2; echo "extraction of fribourg_ddc's hand-off failed: $@.part" >&2; exit 1; }
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,fribourg_ddc,MODE=$$mode CORNER=$$corner SPEF=$(@D)/fribourg_ddc.spef); \
	done; done
	@mv $@.part $@

# SDC
# Each level's SDC of each mode and corner is the project's, read in OpenROAD on the hand-off's
# netlist and SPEF with the sign-off command's helper, and written back by OpenSTA's write_sdc
# (flow/common/handoff_sdc.tcl). It sources nothing: every budget names the register that
# at_mean_arrival chose at that corner, and every query the objects that it found. Each session
# leaves in HANDOFF/work the timing that the read-back must find again. The sessions run in a
# second make, at most THREADS at a time.
ddc_lane_HANDOFF_VIEWS     :=
fribourg_ddc_HANDOFF_VIEWS := $(ASAP7_LIB)/fakeram_256x128.lib $(HANDOFF)/ddc_lane/ddc_lane_%.lib
ddc_lane_HANDOFF_LEFS      := $(SYNTH_LEFS)
fribourg_ddc_HANDOFF_LEFS  := $(SYNTH_LEFS) $(HANDOFF)/ddc_lane/ddc_lane.lef

# $(call handoff_views,level,mode,corner) gives the level's macro views in that mode and corner.
handoff_views = $(subst %,$(if $(filter shift,$(2)),shift_)$(3),$($(1)_HANDOFF_VIEWS))

# $(call handoff_sdc_session,level,mode,corner)
handoff_sdc_session = DESIGN=$(1) MODE=$(2) CORNER=$(3) WORK=$(HANDOFF)/work/$(1) \
  NETLIST=$(HANDOFF)/$(1)/$(1).v SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef OUT=$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc \
  LEFS="$($(1)_HANDOFF_LEFS)" LIBERTY="$(call asap7_libs,$(3)) $(call handoff_views,$(1),$(2),$(3))" \
  $(OPENROAD) -no_init -no_splash -exit flow/common/handoff_sdc.tcl

$(HANDOFF)/%/sdc.log: $(HANDOFF)/%/handoff.log constraints/%.func.sdc constraints/%.shift.sdc \
  flow/common/handoff_sdc.tcl flow/common/timing_session.tcl $(wildcard $(SDC_DIR)/*.tcl)
	@echo "SDCs of $* in $(@D)"
	@rm -f $@ $(@D)/$*_*_*.sdc $(HANDOFF)/work/sdc/$*.*
	@$(MAKE) --no-print-directory -j $(THREADS) $(foreach view,$(HANDOFF_SDCS),$(HANDOFF)/work/sdc/$*.$(view).done)
	@cat $(foreach view,$(HANDOFF_SDCS),$(HANDOFF)/work/sdc/$*.$(view).log) | grep '^handoff_sdc: ' > $@.part
	@mv $@.part $@

# A target of the second make: LEVEL.MODE.CORNER.done
$(HANDOFF)/work/sdc/%.done:
	@mkdir -p $(@D)
	@$(call handoff_sdc_session,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),$(word 3,$(subst ., ,$*))) \
	  > $(@:.done=.log) 2>&1 || { tail -n 20 $(@:.done=.log) >&2; echo "SDC of $* failed: $(@:.done=.log)" >&2; exit 1; }
	@touch $@

# READ-BACK
# OpenSTA links each netlist with the kit's, the SRAM's and the lane's Liberty and reads its SPEF
# at every corner, KLayout finds each LEF's outline and pins in the GDS, and the pin order of the
# two levels must agree and match doc/pin_order.rst. OpenSTA reads each SDC alone, in a session
# that knows no helper, and must find the timing that the project's SDC gave. Every check gives
# its own verdict.

# $(call handoff_parasitics,level,netlist,spef with % for the corner)
handoff_parasitics = DESIGN=$(1) NETLIST=$(2) CORNERS="$(HANDOFF_CORNERS)" \
  $(foreach corner,$(HANDOFF_CORNERS),LIBERTY_$(corner)="$(call asap7_libs,$(corner)) $(subst %,$(corner),$($(1)_HANDOFF_VIEWS))" \
    SPEF_$(corner)=$(subst %,$(corner),$(3))) \
  $(STA) -no_init -exit checks/handoff_readback.tcl

# $(call handoff_layout,lef,gds)
handoff_layout = $(PYTHON_EXE) checks/handoff_readback.py layout --lef $(1) --gds $(2) --tech $(KIT_LYT)

# $(call handoff_pin_order,lane def,top def[,options])
handoff_pin_order = $(PYTHON) flow/common/pin_order.py --lane-def $(1) --top-def $(2) $(3)

# $(call handoff_constraints,level,mode,corner,sdc,work) reads one SDC in a session whose
# environment holds PATH and the check's inputs alone.
handoff_constraints = env -i PATH="$(PATH)" DESIGN=$(1) MODE=$(2) CORNER=$(3) SDC=$(4) WORK=$(5) \
  NETLIST=$(HANDOFF)/$(1)/$(1).v SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef FIGURES=$(HANDOFF)/work/$(1)/$(1)_$(2)_$(3).timing \
  LIBERTY="$(call asap7_libs,$(3)) $(call handoff_views,$(1),$(2),$(3))" \
  $(STA) -no_init -exit checks/handoff_constraints.tcl

# $(call handoff_check,name,command) keeps the log and exit status under HANDOFF_CHECKED.
handoff_check = $(2) > $(HANDOFF_CHECKED)/$(1).log 2>&1; echo $$? > $(HANDOFF_CHECKED)/$(1).status

HANDOFF_CHECKS := parasitics.ddc_lane parasitics.fribourg_ddc layout.ddc_lane layout.fribourg_ddc pin_order \
  $(foreach level,ddc_lane fribourg_ddc,$(foreach view,$(HANDOFF_SDCS),constraints.$(level).$(view)))

# Targets of the second make, one a check.
$(HANDOFF_CHECKED)/parasitics.%.status:
	@$(call handoff_check,parasitics.$*,$(call handoff_parasitics,$*,$(HANDOFF)/$*/$*.v,$(HANDOFF)/$*/$*_%.spef))

$(HANDOFF_CHECKED)/layout.%.status:
	@$(call handoff_check,layout.$*,$(call handoff_layout,$(HANDOFF)/$*/$*.lef,$(HANDOFF)/$*/$*.gds))

$(HANDOFF_CHECKED)/pin_order.status:
	@$(call handoff_check,pin_order,$(call handoff_pin_order,$(BUILD)/ddc_lane/final/final.def,$(BUILD)/fribourg_ddc/final/final.def,--rst $(HANDOFF_CHECKED)/pin_order.rst))

$(HANDOFF_CHECKED)/constraints.%.status:
	@$(call handoff_check,constraints.$*,$(call handoff_constraints,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),$(word 3,$(subst ., ,$*)),$(HANDOFF)/$(word 1,$(subst ., ,$*))/$(subst .,_,$*).sdc,$(HANDOFF_CHECKED)/work))

# The checks run in a second make, at most THREADS at a time. A check passes on exit 0 with its
# PASS verdict, and a missing verdict or status fails.
handoff: $(HANDOFF)/ddc_lane/sdc.log $(HANDOFF)/fribourg_ddc/sdc.log
	@rm -rf $(HANDOFF_CHECKED) && mkdir -p $(HANDOFF_CHECKED)
	@echo "read-back of the hand-off in $(HANDOFF)"
	@$(MAKE) --no-print-directory -j $(THREADS) $(foreach name,$(HANDOFF_CHECKS),$(HANDOFF_CHECKED)/$(name).status)
	@if test "$$(cat $(HANDOFF_CHECKED)/pin_order.status)" = 0 && ! cmp -s $(HANDOFF_CHECKED)/pin_order.rst doc/pin_order.rst; then \
	  echo "pin_order: doc/pin_order.rst differs from the layouts, and make pin-order writes it again" >> $(HANDOFF_CHECKED)/pin_order.log; \
	  echo 1 > $(HANDOFF_CHECKED)/pin_order.status; fi
	@failed=0; for name in $(HANDOFF_CHECKS); do \
	  log=$(HANDOFF_CHECKED)/$$name.log; \
	  grep -E '^(handoff_readback|pin_order): |^  ' $$log | grep -vE ': fail: |: wrote '; \
	  if test "$$(cat $(HANDOFF_CHECKED)/$$name.status 2>/dev/null)" != 0 || ! grep -qE '^(handoff_readback|pin_order): .* PASS' $$log; then \
	    failed=1; grep -qE ' FAIL |differs' $$log || tail -n 10 $$log; fi; \
	done; \
	if test $$failed -eq 0; then echo "handoff: PASS"; else echo "handoff: FAIL"; fi; exit $$failed

pin-order:
	$(call handoff_pin_order,$(BUILD)/ddc_lane/final/final.def,$(BUILD)/fribourg_ddc/final/final.def,--rst doc/pin_order.rst)

# BAD CASES
# Each damaged copy must be rejected by its check's verdict, not by a crash: the lane's LEF with
# word_req renamed, its GDS one micron wider than its LEF, its SPEF at TT without word_req's
# net, its func SDC at SS with a line that sources a missing helper, its DEF with two north pins
# swapped, the top's DEF with two SerDes pins of lane 3 swapped, and the top's DEF with the
# receiver load of a repair buffer behind lane 0's pin moved to another receiver (the layout
# must hold such a buffer).

# $(call handoff_bad,name,command,verdict)
define handoff_bad
	@log=$(HANDOFF_BAD)/$(1).log; status=0; $(2) > $$log 2>&1 || status=$$?; \
	if test $$status -ne 1 || ! grep -qE '$(3)' $$log; then \
	  tail -n 20 $$log >&2; echo "hand-off read-back did not reject $(1) by its verdict" >&2; exit 1; fi; \
	echo "hand-off read-back rejects $(1):"; grep -E '$(3)|^  ' $$log | sed 's/^/  /'
endef

handoff_damage = $(PYTHON_EXE) checks/handoff_readback.py

handoff-bad: $(HANDOFF)/ddc_lane/sdc.log $(BUILD)/fribourg_ddc/final/final.gds
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@$(handoff_damage) rename-pin --pin word_req --to word_reg --in $(HANDOFF)/ddc_lane/ddc_lane.lef --out $(HANDOFF_BAD)/ddc_lane.lef
	@$(handoff_damage) widen-gds --top ddc_lane --grow 1.0 --in $(HANDOFF)/ddc_lane/ddc_lane.gds --out $(HANDOFF_BAD)/ddc_lane.gds
	@$(handoff_damage) remove-net --net word_req --in $(HANDOFF)/ddc_lane/ddc_lane.spef --out $(HANDOFF_BAD)/ddc_lane_TT.spef
	@ln -s $(abspath $(HANDOFF)/ddc_lane/ddc_lane.spef) $(HANDOFF_BAD)/ddc_lane_SS.spef
	@ln -s $(abspath $(HANDOFF)/ddc_lane/ddc_lane.spef) $(HANDOFF_BAD)/ddc_lane_FF.spef
	@$(handoff_damage) add-source --file $(abspath $(HANDOFF_BAD))/sdc_helper.tcl \
	  --in $(HANDOFF)/ddc_lane/ddc_lane_func_SS.sdc --out $(HANDOFF_BAD)/ddc_lane_func_SS.sdc
	@$(handoff_damage) swap-pins --pins 'word_data[5]' 'word_data[6]' --in $(BUILD)/ddc_lane/final/final.def --out $(HANDOFF_BAD)/ddc_lane.def
	@$(handoff_damage) swap-pins --pins 'lane_data_3[4]' 'lane_data_3[5]' --in $(BUILD)/fribourg_ddc/final/final.def --out $(HANDOFF_BAD)/fribourg_ddc.def
	@$(handoff_damage) move-load --driver '^(rebuffer|load_slew)' --lane u_lane0 --from u_receiver0/ --to u_receiver1/ \
	  --in $(BUILD)/fribourg_ddc/final/final.def --out $(HANDOFF_BAD)/fribourg_ddc_load.def
	$(call handoff_bad,renamed_pin,$(call handoff_layout,$(HANDOFF_BAD)/ddc_lane.lef,$(HANDOFF)/ddc_lane/ddc_lane.gds),^handoff_readback: ddc_lane layout FAIL)
	$(call handoff_bad,wide_gds,$(call handoff_layout,$(HANDOFF)/ddc_lane/ddc_lane.lef,$(HANDOFF_BAD)/ddc_lane.gds),^handoff_readback: ddc_lane layout FAIL)
	$(call handoff_bad,missing_net,$(call handoff_parasitics,ddc_lane,$(HANDOFF)/ddc_lane/ddc_lane.v,$(HANDOFF_BAD)/ddc_lane_%.spef),^handoff_readback: ddc_lane parasitics FAIL)
	$(call handoff_bad,sourced_helper,$(call handoff_constraints,ddc_lane,func,SS,$(HANDOFF_BAD)/ddc_lane_func_SS.sdc,$(HANDOFF_BAD)/work),^handoff_readback: ddc_lane func SS constraints FAIL)
	$(call handoff_bad,swapped_north_pins,$(call handoff_pin_order,$(HANDOFF_BAD)/ddc_lane.def,$(BUILD)/fribourg_ddc/final/final.def),^pin_order: .* FAIL)
	$(call handoff_bad,swapped_south_pins,$(call handoff_pin_order,$(BUILD)/ddc_lane/final/final.def,$(HANDOFF_BAD)/fribourg_ddc.def),^pin_order: .* FAIL)
	$(call handoff_bad,moved_buffer_load,$(call handoff_pin_order,$(BUILD)/ddc_lane/final/final.def,$(HANDOFF_BAD)/fribourg_ddc_load.def),^pin_order: .* FAIL)
