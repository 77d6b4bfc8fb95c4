# HAND-OFF
# Both levels as the chip team takes them, from each level's final layout: GDS, abstract, Liberty
# in both modes at every corner, netlist, SPEF at every corner and the SDCs. The lane's abstract
# and Liberty are LANE_VIEWS, which the top's layout and sign-off read, and its SPEF is the route
# stage's as sign-off extracts it (flow/common/extract.tcl), from which they were written. This file is included at the end of the Makefile.
.PHONY: handoff handoff-bad pin-order
HANDOFF         ?= $(BUILD)/handoff
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_CHECKED := $(HANDOFF)/readback
HANDOFF_BAD     := $(HANDOFF)/bad


# $(call handoff_libs,level)
handoff_libs = $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_shift_$(corner).lib)

# $(call handoff_files,level) links the GDS, copies the SDCs and names the SPEF at each corner.
# The kit's extraction rules have one corner, so each corner's SPEF is the same file.
define handoff_files
	@ln -s $(abspath $(BUILD)/$(1)/final/final.gds) $(@D)/$(1).gds
	@cp $(foreach mode,$(HANDOFF_MODES),constraints/$(1).$(mode).sdc) $(@D)/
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

# READ-BACK
# OpenSTA links each netlist with the kit's, the SRAM's and the lane's Liberty and reads its SPEF
# at every corner, KLayout finds each LEF's outline and pins in the GDS, and the pin order of the
# two levels must agree and match doc/pin_order.rst. Every check gives its own verdict.
ddc_lane_HANDOFF_VIEWS     :=
fribourg_ddc_HANDOFF_VIEWS := $(ASAP7_LIB)/fakeram_256x128.lib $(HANDOFF)/ddc_lane/ddc_lane_%.lib

# $(call handoff_parasitics,level,netlist,spef with % for the corner)
handoff_parasitics = DESIGN=$(1) NETLIST=$(2) CORNERS="$(HANDOFF_CORNERS)" \
  $(foreach corner,$(HANDOFF_CORNERS),LIBERTY_$(corner)="$(call asap7_libs,$(corner)) $(subst %,$(corner),$($(1)_HANDOFF_VIEWS))" \
    SPEF_$(corner)=$(subst %,$(corner),$(3))) \
  $(STA) -no_init -exit checks/handoff_readback.tcl

# $(call handoff_layout,lef,gds)
handoff_layout = $(PYTHON_EXE) checks/handoff_readback.py layout --lef $(1) --gds $(2) --tech $(KIT_LYT)

# $(call handoff_pin_order,lane def,top def[,options])
handoff_pin_order = $(PYTHON) flow/common/pin_order.py --lane-def $(1) --top-def $(2) $(3)

# $(call handoff_check,name,command) keeps the log and exit status under HANDOFF_CHECKED.
handoff_check = $(2) > $(HANDOFF_CHECKED)/$(1).log 2>&1; echo $$? > $(HANDOFF_CHECKED)/$(1).status

# The checks run in two streams, each on one thread: the timer, and the layout and pin order.
# A check passes on exit 0 with its PASS verdict, and a missing verdict fails.
handoff: $(HANDOFF)/ddc_lane/handoff.log $(HANDOFF)/fribourg_ddc/handoff.log
	@rm -rf $(HANDOFF_CHECKED) && mkdir -p $(HANDOFF_CHECKED)
	@echo "read-back of the hand-off in $(HANDOFF)"
	@( $(foreach level,ddc_lane fribourg_ddc,\
	    $(call handoff_check,parasitics.$(level),$(call handoff_parasitics,$(level),$(HANDOFF)/$(level)/$(level).v,$(HANDOFF)/$(level)/$(level)_%.spef));) ) & \
	( $(foreach level,ddc_lane fribourg_ddc,\
	    $(call handoff_check,layout.$(level),$(call handoff_layout,$(HANDOFF)/$(level)/$(level).lef,$(HANDOFF)/$(level)/$(level).gds));) \
	  $(call handoff_check,pin_order,$(call handoff_pin_order,$(BUILD)/ddc_lane/final/final.def,$(BUILD)/fribourg_ddc/final/final.def,--rst $(HANDOFF_CHECKED)/pin_order.rst)) ) & \
	wait
	@if test "$$(cat $(HANDOFF_CHECKED)/pin_order.status)" = 0 && ! cmp -s $(HANDOFF_CHECKED)/pin_order.rst doc/pin_order.rst; then \
	  echo "pin_order: doc/pin_order.rst differs from the layouts, and make pin-order writes it again" >> $(HANDOFF_CHECKED)/pin_order.log; \
	  echo 1 > $(HANDOFF_CHECKED)/pin_order.status; fi
	@failed=0; for name in parasitics.ddc_lane parasitics.fribourg_ddc layout.ddc_lane layout.fribourg_ddc pin_order; do \
	  log=$(HANDOFF_CHECKED)/$$name.log; \
	  grep -E '^(handoff_readback|pin_order): |^  ' $$log | grep -vE ': fail: |: wrote '; \
	  if test "$$(cat $(HANDOFF_CHECKED)/$$name.status)" != 0 || ! grep -qE '^(handoff_readback|pin_order): .* PASS' $$log; then \
	    failed=1; grep -qE ' FAIL |differs' $$log || tail -n 10 $$log; fi; \
	done; \
	if test $$failed -eq 0; then echo "handoff: PASS"; else echo "handoff: FAIL"; fi; exit $$failed

pin-order:
	$(call handoff_pin_order,$(BUILD)/ddc_lane/final/final.def,$(BUILD)/fribourg_ddc/final/final.def,--rst doc/pin_order.rst)

# BAD CASES
# Each damaged copy must be rejected by its check's verdict, not by a crash: the lane's LEF with
# word_req renamed, its GDS one micron wider than its LEF, its SPEF at TT without word_req's
# net, its DEF with two north pins swapped, the top's DEF with two SerDes pins of lane 3
# swapped, and the top's DEF with the receiver load of a repair buffer behind lane 0's pin moved
# to another receiver (the layout must hold such a buffer).

# $(call handoff_bad,name,command,verdict)
define handoff_bad
	@log=$(HANDOFF_BAD)/$(1).log; status=0; $(2) > $$log 2>&1 || status=$$?; \
	if test $$status -ne 1 || ! grep -qE '$(3)' $$log; then \
	  tail -n 20 $$log >&2; echo "hand-off read-back did not reject $(1) by its verdict" >&2; exit 1; fi; \
	echo "hand-off read-back rejects $(1):"; grep -E '$(3)|^  ' $$log | sed 's/^/  /'
endef

handoff_damage = $(PYTHON_EXE) checks/handoff_readback.py

handoff-bad: $(HANDOFF)/ddc_lane/handoff.log $(BUILD)/fribourg_ddc/final/final.gds
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@$(handoff_damage) rename-pin --pin word_req --to word_reg --in $(HANDOFF)/ddc_lane/ddc_lane.lef --out $(HANDOFF_BAD)/ddc_lane.lef
	@$(handoff_damage) widen-gds --top ddc_lane --grow 1.0 --in $(HANDOFF)/ddc_lane/ddc_lane.gds --out $(HANDOFF_BAD)/ddc_lane.gds
	@$(handoff_damage) remove-net --net word_req --in $(HANDOFF)/ddc_lane/ddc_lane.spef --out $(HANDOFF_BAD)/ddc_lane_TT.spef
	@ln -s $(abspath $(HANDOFF)/ddc_lane/ddc_lane.spef) $(HANDOFF_BAD)/ddc_lane_SS.spef
	@ln -s $(abspath $(HANDOFF)/ddc_lane/ddc_lane.spef) $(HANDOFF_BAD)/ddc_lane_FF.spef
	@$(handoff_damage) swap-pins --pins 'word_data[5]' 'word_data[6]' --in $(BUILD)/ddc_lane/final/final.def --out $(HANDOFF_BAD)/ddc_lane.def
	@$(handoff_damage) swap-pins --pins 'lane_data_3[4]' 'lane_data_3[5]' --in $(BUILD)/fribourg_ddc/final/final.def --out $(HANDOFF_BAD)/fribourg_ddc.def
	@$(handoff_damage) move-load --driver '^(rebuffer|load_slew)' --lane u_lane0 --from u_receiver0/ --to u_receiver1/ \
	  --in $(BUILD)/fribourg_ddc/final/final.def --out $(HANDOFF_BAD)/fribourg_ddc_load.def
	$(call handoff_bad,renamed_pin,$(call handoff_layout,$(HANDOFF_BAD)/ddc_lane.lef,$(HANDOFF)/ddc_lane/ddc_lane.gds),^handoff_readback: ddc_lane layout FAIL)
	$(call handoff_bad,wide_gds,$(call handoff_layout,$(HANDOFF)/ddc_lane/ddc_lane.lef,$(HANDOFF_BAD)/ddc_lane.gds),^handoff_readback: ddc_lane layout FAIL)
	$(call handoff_bad,missing_net,$(call handoff_parasitics,ddc_lane,$(HANDOFF)/ddc_lane/ddc_lane.v,$(HANDOFF_BAD)/ddc_lane_%.spef),^handoff_readback: ddc_lane parasitics FAIL)
	$(call handoff_bad,swapped_north_pins,$(call handoff_pin_order,$(HANDOFF_BAD)/ddc_lane.def,$(BUILD)/fribourg_ddc/final/final.def),^pin_order: .* FAIL)
	$(call handoff_bad,swapped_south_pins,$(call handoff_pin_order,$(BUILD)/ddc_lane/final/final.def,$(HANDOFF_BAD)/fribourg_ddc.def),^pin_order: .* FAIL)
	$(call handoff_bad,moved_buffer_load,$(call handoff_pin_order,$(BUILD)/ddc_lane/final/final.def,$(HANDOFF_BAD)/fribourg_ddc_load.def),^pin_order: .* FAIL)
