# LAYOUT PICTURES
# The routed top and lane, redrawn from each level's final DEF with its cells coloured by unit.
# The lane's units keep the order and colours of LANE_UNITS, as in the placed lane's picture.
SRAM_LEF      := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
PICTURE_OTHER := repair buffers and glue

TOP_UNITS   := u_receiver,u_jitter_buffer,u_read_scheduler,u_read_mux,u_bb_stream,u_top_registers,clkbuf+clkload+scan_clk+u_core_clk_mux+u_ring_clk_mux+u_core_reset_sync+u_ring_reset_sync
TOP_LABELS  := lane receivers,jitter buffer,read scheduler,read mux,baseband stream,registers,clocks and resets
TOP_COLOURS := e6194b,3cb44b,4363d8,f58231,911eb4,42d4f4,000075
LANE_LABELS := capture,first stage,CIC,DC loop,timing loop,front end (other),carrier 0,carrier 1,carrier 2,carrier 3,registers,word port,clock tree

runs/images/fribourg_ddc_route.png: $(BUILD)/fribourg_ddc/final/final.def $(KIT_LEFS) $(SRAM_LEF) \
  $(LANE_VIEWS)/ddc_lane.lef flow/common/layout_picture.py
	$(PYTHON_EXE) flow/common/layout_picture.py --def $< $(foreach lef,$(filter %.lef,$^),--lef $(lef)) \
	  --units '$(TOP_UNITS)' --labels '$(TOP_LABELS)' --colours '$(TOP_COLOURS)' --other '$(PICTURE_OTHER)' \
	  --block 'ddc_lane=hardened lane={name}' --block 'fakeram_256x128=SRAM 256 x 128=SRAM {index}' \
	  --width 1100 --png $@

runs/images/ddc_lane_route.png: $(BUILD)/ddc_lane/final/final.def $(KIT_LEFS) flow/common/layout_picture.py
	$(PYTHON_EXE) flow/common/layout_picture.py --def $< $(foreach lef,$(filter %.lef,$^),--lef $(lef)) \
	  --units '$(LANE_UNITS),clkbuf+clkload' --labels '$(LANE_LABELS)' --other '$(PICTURE_OTHER)' \
	  --legend right --width 1000 --png $@

.PHONY: pictures
pictures: runs/images/fribourg_ddc_route.png runs/images/ddc_lane_route.png
