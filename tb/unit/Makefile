PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
BUILD ?= ../../build/unit
RTL := ../../rtl

# the kit's own cell models stand in for the cells inside the clock wrappers
CELLS := $(PLATFORM_DIR)/verilog/stdcell
KIT_CELLS := $(CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
             $(CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
             $(CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

UNITS := fakeregfile str_align str_clock_divider str_axi_slave \
         str_lane_rx str_elastic_buffer str_elastic_buffer_24 str_overlap_ctrl str_lane_regs str_lane

DATAPATH := $(addprefix $(RTL)/,str_datapath.sv str_bin_multiply.sv str_burst_reader.sv \
            str_butterfly.sv str_butterfly_stage.sv str_coef_table.sv str_complex_multiply.sv \
            str_delay_line.sv str_eighth_multiply.sv str_gardner.sv str_product_sum.sv \
            str_sine_cosine.sv str_sine_table.sv str_transform.sv str_twiddle.sv)

fakeregfile_FILES := $(RTL)/models/fakeregfile_128x64.sv $(RTL)/models/fakeregfile_64x64.sv
str_align_FILES := $(RTL)/str_align.sv
str_clock_divider_FILES := $(RTL)/str_clock_divider.sv $(RTL)/str_clock_mux.sv $(KIT_CELLS)
str_axi_slave_FILES := $(RTL)/str_axi_slave.sv $(RTL)/str_register_file.sv $(RTL)/str_cfg_bridge.sv \
                       $(RTL)/str_lane_stage.sv $(RTL)/str_clock_divider.sv $(RTL)/str_clock_mux.sv \
                       $(RTL)/str_clock_gate.sv $(RTL)/str_reset_sync.sv $(KIT_CELLS)
str_lane_rx_FILES := str_lane_source.sv $(RTL)/str_lane_rx.sv $(RTL)/str_crc12.sv $(RTL)/str_descrambler.sv
str_elastic_buffer_FILES := $(RTL)/str_elastic_buffer.sv $(RTL)/str_sync.sv $(RTL)/str_reset_sync.sv \
                            $(RTL)/str_clock_gate.sv $(KIT_CELLS)
# the buffer again at the deepest accepted depth
str_elastic_buffer_24_FILES := $(str_elastic_buffer_FILES)
str_elastic_buffer_24_BENCH := str_elastic_buffer_tb.sv
str_elastic_buffer_24_FLAGS := -Pstr_elastic_buffer_tb.EB_DEPTH=24
str_overlap_ctrl_FILES := $(RTL)/str_overlap_ctrl.sv $(RTL)/models/fakeregfile_128x64.sv
str_lane_regs_FILES := $(RTL)/str_lane_regs.sv $(RTL)/str_clock_gate.sv $(KIT_CELLS)
str_lane_FILES := str_lane_source.sv $(RTL)/str_lane.sv $(RTL)/str_lane_rx.sv $(RTL)/str_crc12.sv \
                  $(RTL)/str_descrambler.sv $(RTL)/str_elastic_buffer.sv $(RTL)/str_overlap_ctrl.sv \
                  $(RTL)/str_lane_regs.sv $(RTL)/str_sync.sv $(RTL)/str_reset_sync.sv \
                  $(RTL)/str_clock_gate.sv $(RTL)/str_clock_mux.sv $(RTL)/models/fakeregfile_128x64.sv \
                  $(RTL)/models/fakeregfile_64x64.sv $(DATAPATH) $(KIT_CELLS)

all: $(UNITS)

$(UNITS):
	mkdir -p $(BUILD)
	iverilog -g2012 $($@_FLAGS) -o $(BUILD)/$@.vvp $($@_FILES) $(or $($@_BENCH),$@_tb.sv) 2> $(BUILD)/$@.compile.log || (cat $(BUILD)/$@.compile.log; false)
	vvp -n $(BUILD)/$@.vvp > $(BUILD)/$@.log
	tail -n 2 $(BUILD)/$@.log
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/$@.log

# the datapath against the reference model, about seven minutes
datapath:
	python3 str_datapath_check.py

.PHONY: all datapath $(UNITS)
