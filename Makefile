FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD := $(CURDIR)/build
RESULTS = $(BUILD)/$(1)/results/asap7/$(1)/base
# the results that sign-off judges: the partition after its timing ECO,
# which repairs hold on the routed extraction, and the top after its timing
# ECO and the threshold swaps for slew that follow it
SIGNED_VARIANT_str_lane = eco
SIGNED_VARIANT_diopside_str = eco_vt
SIGNED = $(BUILD)/$(1)/results/asap7/$(1)/$(SIGNED_VARIANT_$(1))

# abc hangs under a long temporary path
export TMPDIR := /tmp

# DFFHQx4 has no scan twin, so flops must map to DFFHQN. The scan flops are
# left out of the platform's list so that repair can size them, because a
# select address drives all 2,048 bits of the coefficient table.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

orfs = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD)/$(1) \
	NUM_CORES=$(if $(2),$(call threads,$(1),$(2)),$(NUM_CORES)) \
	DONT_USE_CELLS='$(DONT_USE)' \
	$(if $(RTL_DIR),RTL_DIR=$(abspath $(RTL_DIR)))

# a script of our own in the flow's environment. The flow pipes its output
# through tee, so a check's verdict is read back from its log.
run = $(call orfs,$(1),$(4)) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3)
LOGS = $(BUILD)/$(1)/logs/asap7/$(1)/base

# the netlist of one stage's database, for checks that read Verilog
netlist = cd $(call RESULTS,$(1)) && { [ $(2).v -nt $(2).odb ] || \
	ODB_FILE=$(2).odb VERILOG_FILE=$(2).v openroad -exit -no_init -threads 1 \
	$(FLOW_HOME)/scripts/write_verilog.tcl > /dev/null; }

.PHONY: all ci str_lane-synth str_lane-floorplan str_lane-place str_lane-report \
	str_lane-cts str_lane-grt str_lane-route str_lane-final diopside_str-cts diopside_str-tree \
	diopside_str-grt diopside_str-route diopside_str-final abstract abstract-views \
	diopside_str-synth diopside_str-floorplan diopside_str-place \
	diopside_str-report ci-flow check-placed check-floorplan \
	clean-str_lane clean-diopside_str

all: diopside_str-place

# checks and reports kept in their own fragments
include $(sort $(wildcard mk/*.mk))

ci:
	bash scripts/ci.sh

# the build outlives a checkout, so the line is rewritten when it names
# another one, under make -n too because the stages' keys read it
$(BUILD)/%/flow.sdc: FORCE
	+mkdir -p $(@D)
	+echo "source $(CURDIR)/constraints/$*/flow.sdc" | cmp -s - $@ || \
		echo "source $(CURDIR)/constraints/$*/flow.sdc" > $@

# yosys copies that line into its results and the step after it reads the
# copy, so the copy is refreshed before that step in case yosys ran in
# another checkout
yosys-sdc = [ ! -f $(call RESULTS,$(1))/1_2_yosys.v ] || \
	cmp -s $(BUILD)/$(1)/flow.sdc $(call RESULTS,$(1))/1_2_yosys.sdc || \
	cp $(BUILD)/$(1)/flow.sdc $(call RESULTS,$(1))/1_2_yosys.sdc

# partition
str_lane-synth: $(BUILD)/str_lane/flow.sdc
	@+$(call stage,str_lane,yosys) $(call orfs,str_lane,yosys) do-yosys-canonicalize do-yosys
	$(call yosys-sdc,str_lane)
	@+$(call stage,str_lane,synth) $(call orfs,str_lane,synth) synth

str_lane-floorplan: str_lane-synth
	@+$(call stage,str_lane,floorplan) $(call orfs,str_lane,floorplan) floorplan

str_lane-place: str_lane-floorplan
	@+$(call stage,str_lane,place) $(call orfs,str_lane,place) place

str_lane-report: str_lane-place
	$(call run,str_lane,flow/common/report_timing.tcl,3_report_timing) STAGE=3_place

str_lane-cts: str_lane-place
	@+$(call stage,str_lane,cts) $(call orfs,str_lane,cts) cts

str_lane-grt: str_lane-cts
	@+$(call stage,str_lane,grt) $(call orfs,str_lane,grt) grt

str_lane-route: str_lane-grt
	@+$(call stage,str_lane,route) $(call orfs,str_lane,route) route

str_lane-final: str_lane-route
	@+$(call stage,str_lane,finish) $(call orfs,str_lane,finish) finish

# one corner a session, or every view gets the slow clock-to-output. The
# views are files, so the top is rebuilt only when the partition changes.
# the signed-off partition by default; ABSTRACT_STAGE=3_place lets the top start early
ABSTRACT = $(BUILD)/str_lane/abstract
ABSTRACT_STAGE ?= 6_final
ABSTRACT_FINAL = $(filter 6_final,$(ABSTRACT_STAGE))
ABSTRACT_AFTER = $(if $(ABSTRACT_FINAL),eco,place)
ABSTRACT_VARIANT = $(if $(ABSTRACT_FINAL),$(SIGNED_VARIANT_str_lane),base)
ABSTRACT_LOGS = $(BUILD)/str_lane/logs/asap7/str_lane/$(ABSTRACT_VARIANT)
abstract: $(if $(ABSTRACT_FINAL),str_lane-eco,str_lane-place)
	@+$(call stage,str_lane,abstract,--after $(ABSTRACT_AFTER) --setting ABSTRACT_STAGE=$(ABSTRACT_STAGE) \
		--reads flow/common/abstract.tcl --makes 'abstract/*' \
		'results/asap7/str_lane/$(ABSTRACT_VARIANT)/$(ABSTRACT_STAGE)_abstract.sdc') \
		$(MAKE) --no-print-directory abstract-views

abstract-views:
	$(call run,str_lane,flow/common/abstract.tcl,abstract_slow,abstract) FLOW_VARIANT=$(ABSTRACT_VARIANT) \
		STAGE=$(ABSTRACT_STAGE) CORNERS=slow ABSTRACT_DIR=$(ABSTRACT)
	$(call run,str_lane,flow/common/abstract.tcl,abstract_fast,abstract) FLOW_VARIANT=$(ABSTRACT_VARIANT) \
		STAGE=$(ABSTRACT_STAGE) CORNERS=fast ABSTRACT_DIR=$(ABSTRACT)
	$(call run,str_lane,flow/common/abstract.tcl,abstract_typical,abstract) FLOW_VARIANT=$(ABSTRACT_VARIANT) \
		STAGE=$(ABSTRACT_STAGE) CORNERS=typical ABSTRACT_DIR=$(ABSTRACT)
	grep -q '^\[INFO FLW-0906\] Abstract of $(ABSTRACT_STAGE) at fast' $(ABSTRACT_LOGS)/abstract_fast.log
	grep -q '^\[INFO FLW-0906\] Abstract of $(ABSTRACT_STAGE) at typical' $(ABSTRACT_LOGS)/abstract_typical.log

# top
diopside_str-synth: abstract $(BUILD)/diopside_str/flow.sdc
	@+$(call stage,diopside_str,yosys) $(call orfs,diopside_str,yosys) do-yosys-canonicalize do-yosys
	$(call yosys-sdc,diopside_str)
	@+$(call stage,diopside_str,synth) $(call orfs,diopside_str,synth) synth
	$(call netlist,diopside_str,1_synth)

diopside_str-floorplan: diopside_str-synth
	@+$(call stage,diopside_str,floorplan) $(call orfs,diopside_str,floorplan) floorplan

diopside_str-place: diopside_str-floorplan
	@+$(call stage,diopside_str,place) $(call orfs,diopside_str,place) place

diopside_str-report: diopside_str-place
	$(call run,diopside_str,flow/common/report_timing.tcl,3_report_timing) STAGE=3_place

# the top's steps load the slow corner, and hold is repaired after the tree
# in a fresh session a corner, slow and then fast
HOLD_LOG = $(call LOGS,diopside_str)/4_3_hold_fast.log
diopside_str-cts: diopside_str-place
	@+$(call stage,diopside_str,cts,--reads flow/diopside_str/hold.tcl) \
		$(MAKE) --no-print-directory diopside_str-tree

diopside_str-tree:
	$(call orfs,diopside_str,cts) cts
	$(call run,diopside_str,flow/diopside_str/hold.tcl,4_2_hold_slow,cts) CORNERS=slow \
		HOLD_INPUT=4_1_cts.odb HOLD_OUTPUT=4_2_hold_slow.odb
	$(call run,diopside_str,flow/diopside_str/hold.tcl,4_3_hold_fast,cts) CORNERS=fast \
		HOLD_INPUT=4_2_hold_slow.odb HOLD_OUTPUT=4_cts.odb
	grep -q '^\[INFO FLW-0920\] Hold repaired at fast' $(HOLD_LOG)

diopside_str-grt: diopside_str-cts
	@+$(call stage,diopside_str,grt) $(call orfs,diopside_str,grt) grt

diopside_str-route: diopside_str-grt
	@+$(call stage,diopside_str,route) $(call orfs,diopside_str,route) route

diopside_str-final: diopside_str-route
	@+$(call stage,diopside_str,finish) $(call orfs,diopside_str,finish) finish

# the partition's own margins, whatever the top's ECO passes down
str_lane-eco:
	@+$(MAKE) --no-print-directory eco LEVEL=str_lane ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=8
# the top's ECO repairs setup below 30 ps. The top rebuilt on the aligned
# RAM row left routing at +5.7 ps on a ctl_clk to core_clk path through
# hold buffers that shift and functional paths share. The margin covers
# flat timing, which read 12 ps below the top's own session in release 1.0.
diopside_str-eco: diopside_str-final
	@+$(MAKE) --no-print-directory eco-vt LEVEL=diopside_str ECO_SETUP_MARGIN=30
.PHONY: str_lane-eco diopside_str-eco

# continuous integration: the partition placed, checked after global
# placement. The whole stage runs so that its stamp serves the top's
# synthesis on the placed partition's views.
ci-flow: str_lane-place
	$(MAKE) --no-print-directory check-placed check-floorplan LEVEL=str_lane DB=3_3_place_gp.odb

LEVEL ?= str_lane
DB ?= 3_place.odb
check-placed:
	$(call run,$(LEVEL),scripts/check_placed.tcl,check_placed) DB=$(DB)
	grep -q '^check_placed: passed' $(call LOGS,$(LEVEL))/check_placed.log

check-floorplan:
	$(call run,$(LEVEL),scripts/check_floorplan.tcl,check_floorplan) DB=$(DB)
	grep -q '^check_floorplan: passed' $(call LOGS,$(LEVEL))/check_floorplan.log

clean-str_lane:
	rm -rf $(BUILD)/str_lane/results $(BUILD)/str_lane/logs \
		$(BUILD)/str_lane/objects $(BUILD)/str_lane/reports $(ABSTRACT) $(BUILD)/str_lane/stamps

clean-diopside_str:
	rm -rf $(BUILD)/diopside_str/results $(BUILD)/diopside_str/logs \
		$(BUILD)/diopside_str/objects $(BUILD)/diopside_str/reports $(BUILD)/diopside_str/stamps

# layout pictures of the placed levels for the README
PLATFORM_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeregfile_128x64.lef fakeregfile_64x64.lef)
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
pictures:
	mkdir -p $(BUILD)/pictures doc/images
	DB=$(call RESULTS,str_lane)/3_place.odb DEF=$(BUILD)/pictures/str_lane.def \
		openroad -exit -no_init scripts/write_def.tcl
	DB=$(call RESULTS,diopside_str)/3_place.odb DEF=$(BUILD)/pictures/diopside_str.def \
		openroad -exit -no_init scripts/write_def.tcl
	$(PICTURE_PYTHON) scripts/layout_picture.py $(BUILD)/pictures/str_lane.def \
		doc/images/str_lane_place.png 400 $(PLATFORM_LEFS)
	$(PICTURE_PYTHON) scripts/layout_picture.py $(BUILD)/pictures/diopside_str.def \
		doc/images/diopside_str_place.png 1200 $(PLATFORM_LEFS) $(ABSTRACT)/str_lane.lef
.PHONY: pictures

# every level from RTL to GDS and the top's timing ECO, then sign-off and
# the project's own checks, in three phases so that the machine stays busy:
# - the partition's sign-off beside the top's build, since the top's levels
#   check reads that run and the top's build reads only the partition's views
# - the top's sign-off beside the scan shift, reset and targets checks, which
#   read the flow's databases
# - flat timing, the clock report and the hand-off views, which read the
#   top's sign-off extraction
# Each sign-off run writes its log to build/signoff_logs, and its last lines
# are printed when it ends. A failed build stops the target; a failed check
# lets the others run and fails it at the end.
SIGNOFF_LOGS = $(BUILD)/signoff_logs
LANE_SIGNOFF_JOBS ?= 3
TOP_SIGNOFF_JOBS ?= 11
# flags of each level's run, such as --record where the figures are known to move
LANE_SIGNOFF_FLAGS ?=
TOP_SIGNOFF_FLAGS ?=
signoff_bg = { signoff run signoff/$(1).toml -j $(2) $(3) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
	echo $$? > $(SIGNOFF_LOGS)/$(1).rc; } &
# SIGNOFF OPEN and PARTIAL exit 0 too, so the verdict line is read
signoff_end = tail -n 4 $(SIGNOFF_LOGS)/$(1).log; [ "$$(cat $(SIGNOFF_LOGS)/$(1).rc)" = 0 ] && \
	tail -n 1 $(SIGNOFF_LOGS)/$(1).log | grep -q '^SIGNOFF PASS $(1):' || status=1
# make -n prints the stages that would run and runs no check, as stage.py
# reads the flags
dry_run = $(and $(filter-out -% %=%,$(firstword $(MAKEFLAGS))),$(findstring n,$(firstword $(MAKEFLAGS))))
signoff:
	@+$(if $(dry_run),$(MAKE) --no-print-directory diopside_str-eco; \
	echo "signoff: then sign-off of both levels and the own checks",status=0; \
	rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	$(MAKE) --no-print-directory abstract || exit 1; \
	echo "signoff: str_lane sign-off beside the top's build"; \
	$(call signoff_bg,str_lane,$(LANE_SIGNOFF_JOBS),$(LANE_SIGNOFF_FLAGS)) lane=$$!; \
	$(MAKE) --no-print-directory diopside_str-eco || status=2; \
	wait $$lane; $(call signoff_end,str_lane); \
	[ $$status != 2 ] || exit 1; \
	echo "signoff: diopside_str sign-off beside the scan and reset simulations, the targets and the spare reports"; \
	$(call signoff_bg,diopside_str,$(TOP_SIGNOFF_JOBS),$(TOP_SIGNOFF_FLAGS)) top=$$!; \
	$(MAKE) --no-print-directory -k check-scan check-xprop || status=1; \
	$(MAKE) --no-print-directory check-targets LEVEL=both || status=1; \
	$(MAKE) --no-print-directory spare-report LEVEL=str_lane SPARE_RUN="make signoff of commit $$(git rev-parse --short HEAD)" || status=1; \
	$(MAKE) --no-print-directory spare-report LEVEL=diopside_str SPARE_RUN="make signoff of commit $$(git rev-parse --short HEAD)" || status=1; \
	wait $$top; $(call signoff_end,diopside_str); \
	echo "signoff: flat timing and clock report on the top's sign-off extraction and the hand-off views"; \
	$(MAKE) --no-print-directory -k flat-timing clock-report FLAT_JOBS=4 || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	echo "signoff: $$([ $$status = 0 ] && echo passed || echo failed)"; \
	exit $$status)
.PHONY: signoff

# routed pictures, scaled down from the flow's own final routing image
route_picture = convert $(BUILD)/$(1)/reports/asap7/$(1)/$(SIGNED_VARIANT_$(1))/final_routing.webp.png \
	-resize 1200x400 -colors 32 doc/images/$(1)_route.png
route-pictures:
	$(call route_picture,str_lane)
	$(call route_picture,diopside_str)
.PHONY: route-pictures

# short excerpts of the sign-off runs in build/signoff for the repository:
# worst setup and hold path of each path group by mode, and the top's static
# IR drop map. EXCERPT_RUN names the runs and commit that made them, and
# EXCERPT_LANE or EXCERPT_TOP another run's output folder.
EXCERPT_LANE ?= $(BUILD)/signoff/str_lane
EXCERPT_TOP ?= $(BUILD)/signoff/diopside_str
excerpts:
	@[ -n "$(EXCERPT_RUN)" ] || { echo "EXCERPT_RUN must name the sign-off runs and commit"; exit 1; }
	python3 scripts/report_excerpts.py --signoff $(EXCERPT_LANE) --level str_lane \
		--run "$(EXCERPT_RUN)" --output doc/reports/str_lane_timing.txt
	python3 scripts/report_excerpts.py --signoff $(EXCERPT_TOP) --level diopside_str \
		--run "$(EXCERPT_RUN)" --output doc/reports/diopside_str_timing.txt
	python3 scripts/ir_map.py --ir $(EXCERPT_TOP)/ir --output doc/images/diopside_str_ir.png
	{ echo "Flat timing report: $(EXCERPT_RUN)."; \
	  echo "Generated by make excerpts from the rows of make flat-timing (scripts/flat_report.tcl)."; echo; \
	  tclsh scripts/flat_report.tcl timing "$(FLAT_LIMITS)" \
		$(addprefix $(FLAT_DIR)/,$(addsuffix .rows,$(FLAT_SESSIONS))) || true; } | sed 's|$(CURDIR)/||g' > doc/reports/flat_timing.txt
	{ echo "Clock report: $(EXCERPT_RUN)."; \
	  echo "Generated by make excerpts from the rows of make clock-report (scripts/flat_report.tcl)."; echo; \
	  tclsh scripts/flat_report.tcl clocks "$(FLAT_LIMITS)" \
		$(addprefix $(FLAT_DIR)/,func_SS.rows func_FF.rows) || true; } | sed 's|$(CURDIR)/||g' > doc/reports/clock_report.txt
	grep -qE '^flat_timing: (passed|failed)$$' doc/reports/flat_timing.txt
	grep -qE '^clock_report: (passed|failed)$$' doc/reports/clock_report.txt
.PHONY: excerpts
