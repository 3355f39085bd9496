# scan shift and reset simulations, both levels in each target
SIMCHECK = $(BUILD)/simcheck
SIM_LANE_STAGE ?= 6_final
SIM_TOP_STAGE ?= 6_final
SIM_LANE_NETLIST ?= $(SIMCHECK)/str_lane_$(SIGNED_VARIANT_str_lane)_$(SIM_LANE_STAGE).v
SIM_TOP_NETLIST ?= $(SIMCHECK)/diopside_str_$(SIGNED_VARIANT_diopside_str)_$(SIM_TOP_STAGE).v

.PHONY: check-scan check-xprop

# the signed-off databases, written here rather than beside them, so that
# the checks never write into the flow's results
$(SIMCHECK)/str_lane_$(SIGNED_VARIANT_str_lane)_%.v: $(call SIGNED,str_lane)/%.odb
	mkdir -p $(@D)
	ODB_FILE=$< VERILOG_FILE=$@ openroad -exit -no_init -threads 1 \
		$(FLOW_HOME)/scripts/write_verilog.tcl > $(@:.v=.log)

$(SIMCHECK)/diopside_str_$(SIGNED_VARIANT_diopside_str)_%.v: $(call SIGNED,diopside_str)/%.odb
	mkdir -p $(@D)
	ODB_FILE=$< VERILOG_FILE=$@ openroad -exit -no_init -threads 1 \
		$(FLOW_HOME)/scripts/write_verilog.tcl > $(@:.v=.log)

check-scan: $(SIM_LANE_NETLIST) $(SIM_TOP_NETLIST)
	python3 -u scripts/scan_shift.py --build $(SIMCHECK) \
		--lane-netlist $(SIM_LANE_NETLIST) --top-netlist $(SIM_TOP_NETLIST)

check-xprop: $(SIM_LANE_NETLIST) $(SIM_TOP_NETLIST)
	python3 -u scripts/reset_xprop.py --build $(SIMCHECK) --rtl \
		--lane-netlist $(SIM_LANE_NETLIST) --top-netlist $(SIM_TOP_NETLIST)
