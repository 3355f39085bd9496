.PHONY: flat-timing clock-report check-targets FORCE

FLATCHECK = $(BUILD)/flatcheck
ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_LIBERTY ?= $(ASAP7_LIB)/fakeregfile_128x64.lib $(ASAP7_LIB)/fakeregfile_64x64.lib
liberty = $(foreach vt,LVT RVT SLVT,$(addprefix $(ASAP7_LIB)/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib)) $(SRAM_LIBERTY)

# the final netlists and parasitics that sign-off writes, % being the corner
LANE_OUT ?= $(BUILD)/signoff/str_lane
TOP_OUT ?= $(BUILD)/signoff/diopside_str
LANE_NETLIST ?= $(LANE_OUT)/layout/final.v
TOP_NETLIST ?= $(TOP_OUT)/layout/final.v
LANE_SPEF ?= $(LANE_OUT)/parasitics/%.spef
TOP_SPEF ?= $(TOP_OUT)/parasitics/%.spef
LANE_PARASITICS ?= extracted by sign-off
TOP_PARASITICS ?= extracted by sign-off
CLOCKS ?= propagated
FLAT_RUN ?= signoff

# or the flow's own databases (LANE_DB, TOP_DB), written out as netlists
# here, with parasitics extracted from a routed database or estimated from
# a placed one for both corners. Before the tree is built clocks stay ideal.
db_stage = $(basename $(notdir $(1)))
before_tree = $(filter 1_% 2_% 3_%,$(call db_stage,$(1)))
# the stage and a checksum of the database's path, so that two databases of
# one stage never share a netlist
db_name = $(call db_stage,$(1))-$(firstword $(shell printf '%s' '$(abspath $(1))' | cksum))
from_database = echo "netlist and parasitics of $(1)" && mkdir -p $(@D) && \
	DB=$(abspath $(1)) NETLIST=$@ SPEF=$(basename $@).spef LIBERTY='$(call liberty,SS)' CLOCK_LAYER=$(2) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -exit -no_init -threads 1 scripts/flat_netlist.tcl > $(basename $@).log 2>&1 && \
	grep -q '^flat_netlist: ' $(basename $@).log

ifneq ($(LANE_DB),)
override LANE_NETLIST = $(FLATCHECK)/str_lane/$(call db_name,$(LANE_DB)).v
override LANE_SPEF = $(FLATCHECK)/str_lane/$(call db_name,$(LANE_DB)).spef
LANE_PARASITICS = $$(cat $(LANE_SPEF).kind)
$(LANE_NETLIST): $(LANE_DB) scripts/flat_netlist.tcl
	@$(call from_database,$(LANE_DB),M5)
$(LANE_SPEF): $(LANE_NETLIST) ;
endif

ifneq ($(TOP_DB),)
override TOP_NETLIST = $(FLATCHECK)/diopside_str/$(call db_name,$(TOP_DB)).v
override TOP_SPEF = $(FLATCHECK)/diopside_str/$(call db_name,$(TOP_DB)).spef
TOP_PARASITICS = $$(cat $(TOP_SPEF).kind)
$(TOP_NETLIST): $(TOP_DB) scripts/flat_netlist.tcl
	@$(call from_database,$(TOP_DB),M6)
$(TOP_SPEF): $(TOP_NETLIST) ;
endif

ifneq ($(LANE_DB)$(TOP_DB),)
FLAT_RUN = $(call db_stage,$(LANE_NETLIST))-$(call db_stage,$(TOP_NETLIST))
CLOCKS = $(if $(call before_tree,$(LANE_DB))$(call before_tree,$(TOP_DB)),ideal,propagated)
endif

# limits of the specification, in ps
GRAY_SPREAD_PS ?= 150
GRAY_DELAY_PS ?= 600
ENTRY_DELAY_PS ?= 1500
SRAM_OFFSET_PS ?= 70
CORE_SKEW_PS ?= 100
CORE_INSERTION_PS ?= 595
CORE_TRUNK_PS ?= 300
CORE_INSIDE_PS ?= 265
CTL_INSERTION_PS ?= 714
RX_SKEW_PS ?= 80
RX_INSERTION_PS ?= 350
SCAN_LINK_HOLD_PS ?= 0
FLAT_LIMITS = gray_spread $(GRAY_SPREAD_PS) gray_delay $(GRAY_DELAY_PS) entry_delay $(ENTRY_DELAY_PS) \
	sram_offset $(SRAM_OFFSET_PS) sram_pins 64 core_insertion $(CORE_INSERTION_PS) core_skew $(CORE_SKEW_PS) \
	core_trunk $(CORE_TRUNK_PS) core_inside $(CORE_INSIDE_PS) ctl_insertion $(CTL_INSERTION_PS) \
	rx_insertion $(RX_INSERTION_PS) rx_skew $(RX_SKEW_PS) scan_link_hold $(SCAN_LINK_HOLD_PS)

# one timing session for each mode and corner, FLAT_JOBS at a time
FLAT_JOBS ?= 2
FLAT_DIR = $(FLATCHECK)/timing/$(FLAT_RUN)
FLAT_SESSIONS = func_SS func_FF shift_SS shift_FF
FLAT_SDC ?= $(CURDIR)/constraints/diopside_str
FLAT_SCRIPTS = scripts/flat_timing.tcl scripts/flat_crossings.tcl $(FLAT_SDC)/*.sdc

# the inputs as named, so that a run on other files starts afresh
FLAT_SETTINGS = $(LANE_NETLIST) $(TOP_NETLIST) $(LANE_SPEF) $(TOP_SPEF) $(CLOCKS) $(SRAM_LIBERTY) $(FLAT_SDC)
$(FLAT_DIR)/inputs: FORCE
	@mkdir -p $(@D)
	@echo '$(FLAT_SETTINGS)' | cmp -s - $@ || echo '$(FLAT_SETTINGS)' > $@
FORCE:

$(FLAT_DIR)/%.rows: $(LANE_NETLIST) $(TOP_NETLIST) $(subst %,SS,$(LANE_SPEF) $(TOP_SPEF)) \
		$(subst %,FF,$(LANE_SPEF) $(TOP_SPEF)) $(FLAT_SCRIPTS) $(FLAT_DIR)/inputs
	@echo "flat timing, $* session"
	@mkdir -p $(@D)
	@MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
		LIBERTY='$(call liberty,$(word 2,$(subst _, ,$*)))' \
		LANE_NETLIST=$(LANE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
		LANE_SPEF=$(subst %,$(word 2,$(subst _, ,$*)),$(LANE_SPEF)) \
		TOP_SPEF=$(subst %,$(word 2,$(subst _, ,$*)),$(TOP_SPEF)) \
		TOP_PARASITICS="$(TOP_PARASITICS)" LANE_PARASITICS="$(LANE_PARASITICS)" CLOCKS=$(CLOCKS) \
		SDC_DIR=$(FLAT_SDC) ROWS=$@ \
		sta -no_init -exit scripts/flat_timing.tcl > $(@D)/$*.log 2>&1 || { tail -n 5 $(@D)/$*.log; exit 1; }

# a session that fails leaves its figures out, and the report fails on that
level_inputs = $(if $($(1)_DB),$($(1)_DB),$($(1)_NETLIST) $(foreach corner,SS FF,$(subst %,$(corner),$($(1)_SPEF))))
flat_inputs = for input in $(sort $(call level_inputs,LANE) $(call level_inputs,TOP)); do \
	[ -f $$input ] || echo "missing input $$input"; done

flat-timing:
	@$(flat_inputs)
	@-$(MAKE) --no-print-directory -k -j$(FLAT_JOBS) $(addprefix $(FLAT_DIR)/,$(addsuffix .rows,$(FLAT_SESSIONS)))
	@tclsh scripts/flat_report.tcl timing "$(FLAT_LIMITS)" $(addprefix $(FLAT_DIR)/,$(addsuffix .rows,$(FLAT_SESSIONS)))

clock-report:
	@$(flat_inputs)
	@-$(MAKE) --no-print-directory -k -j$(FLAT_JOBS) $(addprefix $(FLAT_DIR)/,func_SS.rows func_FF.rows)
	@tclsh scripts/flat_report.tcl clocks "$(FLAT_LIMITS)" $(addprefix $(FLAT_DIR)/,func_SS.rows func_FF.rows)

# own targets on a level's database, a file of the flow's results or a path
TARGETS_DB ?= 6_final.odb
UTILIZATION ?= 58
UTILIZATION_TOLERANCE ?= 4
CHANNEL_MAX_UM ?= 10
SLVT_MAX_PCT ?= 32
str_lane_ASPECT ?= 1.0
str_lane_ASPECT_TOLERANCE ?= 0.01
str_lane_TOP_LAYER ?= M5
diopside_str_ASPECT ?= 5.0
diopside_str_ASPECT_TOLERANCE ?= 0.25
diopside_str_TOP_LAYER ?= M7

check_targets = DB=$(if $(findstring /,$(TARGETS_DB)),$(abspath $(TARGETS_DB)),$(call SIGNED,$(1))/$(TARGETS_DB)) \
	UTILIZATION=$(UTILIZATION) UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) \
	CHANNEL_MAX_UM=$(CHANNEL_MAX_UM) SLVT_MAX_PCT=$(SLVT_MAX_PCT) ASPECT=$($(1)_ASPECT) \
	ASPECT_TOLERANCE=$($(1)_ASPECT_TOLERANCE) TOP_LAYER=$($(1)_TOP_LAYER) \
	openroad -exit -no_init -threads 1 scripts/check_targets.tcl > $(FLATCHECK)/targets/$(1).log 2>&1; \
	grep -v '^OpenROAD \|^Features \|^This program \|^Components \|ORD-0030' $(FLATCHECK)/targets/$(1).log; \
	grep -q '^check_targets: passed' $(FLATCHECK)/targets/$(1).log || failed=1;

# LEVEL=both checks the partition and the top
check-targets:
	@mkdir -p $(FLATCHECK)/targets
	@failed=0; $(foreach level,$(if $(filter both,$(LEVEL)),str_lane diopside_str,$(LEVEL)),$(call check_targets,$(level))) \
	exit $$failed

# the partition pins' core_clk arrivals at SS and the trunk buffers against
# their points, on the top's database after the tree, to judge the trunk
# before routing
TRUNK_DB ?= 4_cts.odb
# parasitics to read instead of the estimate, for a routed database
TRUNK_SPEF ?=
trunk-report:
	$(call run,diopside_str,scripts/trunk_report.tcl,4_trunk_report) TRUNK_DB=$(TRUNK_DB) \
		TRUNK_SPEF=$(if $(TRUNK_SPEF),$(abspath $(TRUNK_SPEF)))
	grep '^trunk ' $(call LOGS,diopside_str)/4_trunk_report.log
.PHONY: trunk-report

# spare cells of a level by group: places, kinds, clocks and scan chains of
# the flops, ties, padding and outputs, with a picture of the groups.
# SPARE_USED_OK=1 lists spares in use, as after a metal-only change,
# instead of failing on them, and SPARE_RUN names the build in the report.
SPARE_DB ?= 6_final.odb
SPARE_RUN ?=
SPARE_USED_OK ?= 0
SPARE_DIR ?= $(FLATCHECK)/spares
SPARE_REPORT ?= doc/reports/$(LEVEL)_spares.rst
SPARE_PICTURE ?= doc/images/$(LEVEL)_spares.png
SPARE_PICTURE_WIDTH ?= $(if $(filter diopside_str,$(LEVEL)),1600,800)
spare_db = $(if $(findstring /,$(SPARE_DB)),$(abspath $(SPARE_DB)),$(call SIGNED,$(LEVEL))/$(SPARE_DB))
spare_report = rm -f $(2).marks; DB=$(1) REPORT=$(3) MARKS=$(2).marks USED_OK=$(4) RUN="$(SPARE_RUN)" \
	openroad -exit -no_init -threads 1 scripts/spare_report.tcl > $(2).log 2>&1; \
	grep -v '^OpenROAD \|^Features \|^This program \|^Components \|ORD-0030' $(2).log

spare-report:
	@mkdir -p $(SPARE_DIR) $(dir $(SPARE_REPORT)) $(dir $(SPARE_PICTURE))
	@$(call spare_report,$(spare_db),$(SPARE_DIR)/$(LEVEL),$(SPARE_REPORT),$(SPARE_USED_OK))
	@grep -q '^spare_report: passed' $(SPARE_DIR)/$(LEVEL).log
	@$(PICTURE_PYTHON) scripts/spare_picture.py $(SPARE_DIR)/$(LEVEL).marks $(SPARE_PICTURE) $(SPARE_PICTURE_WIDTH)

# the report seen to fail on copies of the database with one spare input
# open, one spare in use, one spare flop out of its chain and one kind
# missing, the spare in use passing with SPARE_USED_OK=1
SPARE_FAULTS = $(SPARE_DIR)/faults/$(LEVEL)
spare_fault = echo "spare-report on $(1) with SPARE_USED_OK=$(2):"; \
	$(call spare_report,$(SPARE_FAULTS)/$(1).odb,$(SPARE_FAULTS)/$(1)_$(2),$(SPARE_FAULTS)/$(1)_$(2).rst,$(2)) | sed 's/^/  /'; \
	grep -q '$(if $(filter passed,$(3)),^spare_report: passed,^FAIL .*$(3))' $(SPARE_FAULTS)/$(1)_$(2).log || \
	{ echo "spare-report-fault: $(1) with SPARE_USED_OK=$(2) should have $(if $(filter passed,$(3)),passed,failed with '$(3)')"; failed=1; };

spare-report-fault:
	@mkdir -p $(SPARE_FAULTS)
	@DB=$(spare_db) FAULT_DIR=$(SPARE_FAULTS) openroad -exit -no_init -threads 1 \
		tests/spare_report_fault.tcl > $(SPARE_FAULTS)/faults.log 2>&1 || { tail -n 5 $(SPARE_FAULTS)/faults.log; exit 1; }
	@failed=0; $(call spare_fault,open_input,0,floats) $(call spare_fault,used_spare,0,is in use) \
		$(call spare_fault,used_spare,1,passed) $(call spare_fault,off_chain,0,is in no scan chain) \
		$(call spare_fault,missing_kind,0,lacks xor0) \
	[ $$failed = 0 ] && echo "spare-report-fault: passed" || { echo "spare-report-fault: failed"; exit 1; }
.PHONY: spare-report spare-report-fault
