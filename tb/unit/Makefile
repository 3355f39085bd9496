PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
BUILD ?= ../../build/top/unit
RTL := ../../rtl

# the kit's own cell models stand in for the cells inside the clock wrappers
CELLS := $(PLATFORM_DIR)/verilog/stdcell
KIT_CELLS := $(CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
             $(CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
             $(CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

UNITS := fakeregfile str_align str_clock_divider str_axi_slave

fakeregfile_FILES := $(RTL)/models/fakeregfile_128x64.sv $(RTL)/models/fakeregfile_64x64.sv
str_align_FILES := $(RTL)/str_align.sv
str_clock_divider_FILES := $(RTL)/str_clock_divider.sv $(RTL)/str_clock_mux.sv $(KIT_CELLS)
str_axi_slave_FILES := $(RTL)/str_axi_slave.sv $(RTL)/str_register_file.sv $(RTL)/str_cfg_bridge.sv \
                       $(RTL)/str_lane_stage.sv $(RTL)/str_clock_divider.sv $(RTL)/str_clock_mux.sv \
                       $(RTL)/str_clock_gate.sv $(RTL)/str_reset_sync.sv $(KIT_CELLS)

all: $(UNITS)

$(UNITS):
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/$@.vvp $($@_FILES) $@_tb.sv 2> $(BUILD)/$@.compile.log || (cat $(BUILD)/$@.compile.log; false)
	vvp -n $(BUILD)/$@.vvp > $(BUILD)/$@.log
	tail -n 2 $(BUILD)/$@.log
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/$@.log

.PHONY: all $(UNITS)
