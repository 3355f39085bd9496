# hand-off views of both levels. The rules name the final stage's files and
# sign-off's extraction, not the flow's targets, so nothing here reruns the
# flow and a missing file stops the target.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_LOGS ?= $(BUILD)/handoff_logs
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
LANE_FINAL = $(call SIGNED,str_lane)
TOP_FINAL = $(call SIGNED,diopside_str)
LANE_VIEWS_DIR = $(BUILD)/str_lane/abstract

handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .v _SS.spef _FF.spef _func.sdc _shift.sdc \
	_pins.csv .lef _slow.lib _fast.lib _typical.lib)
HANDOFF_SDC = $(foreach level,str_lane diopside_str,$(addprefix $(HANDOFF)/$(level)/$(level),_func.sdc _shift.sdc))

handoff: $(HANDOFF)/README.rst
.PHONY: handoff

# layout, netlist and parasitics as signed off
$(HANDOFF)/str_lane/str_lane.%: $(LANE_FINAL)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/diopside_str/diopside_str.%: $(TOP_FINAL)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/str_lane/str_lane_%.spef: $(HANDOFF_SIGNOFF)/str_lane/parasitics/%.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/diopside_str/diopside_str_%.spef: $(HANDOFF_SIGNOFF)/diopside_str/parasitics/%.spef
	@mkdir -p $(@D)
	cp $< $@

# the partition's views as the top was built on them. They are copied from
# the recipe, because naming them would let their own rule write them again
# whenever the abstract script is newer than they are.
$(HANDOFF)/str_lane/str_lane.lef: $(LANE_FINAL)/6_final.odb
	@mkdir -p $(@D)
	[ $(LANE_VIEWS_DIR)/str_lane.lef -nt $< ] || { echo "$(LANE_VIEWS_DIR) is older than $<"; exit 1; }
	cp $(LANE_VIEWS_DIR)/str_lane.lef $@

$(HANDOFF)/str_lane/str_lane_%.lib: $(LANE_FINAL)/6_final.odb
	@mkdir -p $(@D)
	[ $(LANE_VIEWS_DIR)/str_lane_$*.lib -nt $< ] || { echo "$(LANE_VIEWS_DIR) is older than $<"; exit 1; }
	cp $(LANE_VIEWS_DIR)/str_lane_$*.lib $@

# the top's own views, one corner at a time. write_abstract_lef ends the
# obstructions at the last shape inside the 2.16 um die margin, so they are
# widened to the outline to keep the chip's wires out of the margin.
# The abstract writes its constraints beside the database that it reads,
# and among the threshold ECO's results that file, which the stage's stamp
# does not hold, made the next make rerun the ECO. It reads links to the
# signed database in a folder of the hand-off instead.
HANDOFF_ABSTRACT = $(HANDOFF_LOGS)/diopside_str_abstract
$(HANDOFF)/diopside_str/diopside_str.lef: $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.sdc \
		$(TOP_FINAL)/6_final.spef $(addprefix $(HANDOFF)/str_lane/str_lane_,slow.lib fast.lib typical.lib) \
		flow/common/abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_ABSTRACT)
	ln -sf $(addprefix $(TOP_FINAL)/6_final.,odb sdc spef) $(HANDOFF_ABSTRACT)
	for corner in slow fast typical; do \
		$(call run,diopside_str,flow/common/abstract.tcl,handoff_abstract_$$corner) \
			FLOW_VARIANT=$(SIGNED_VARIANT_diopside_str) RESULTS_DIR=$(HANDOFF_ABSTRACT) LOG_DIR=$(HANDOFF_LOGS) \
			STAGE=6_final CORNERS=$$corner ABSTRACT_DIR=$(@D); \
		grep -q "^\[INFO FLW-0906\] Abstract of 6_final at $$corner" \
			$(HANDOFF_LOGS)/handoff_abstract_$$corner.log || { rm -f $@; exit 1; }; \
	done
	awk '/^  SIZE / { outline = "RECT  0 0 " $$2 " " $$4 " ;" } /^  OBS/ { obs = 1 } \
		obs && /RECT/ { sub(/RECT.*/, outline) } { print }' $@ > $@.wide
	mv $@.wide $@

$(HANDOFF)/diopside_str/diopside_str_%.lib: $(HANDOFF)/diopside_str/diopside_str.lef ;

# pin files from the final database
$(HANDOFF)/str_lane/str_lane_pins.csv: $(LANE_FINAL)/6_final.odb scripts/handoff_pins.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	DB=$< OUTPUT=$@ openroad -exit -no_init -threads 1 scripts/handoff_pins.tcl > $(HANDOFF_LOGS)/str_lane_pins.log 2>&1

$(HANDOFF)/diopside_str/diopside_str_pins.csv: $(TOP_FINAL)/6_final.odb scripts/handoff_pins.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	DB=$< OUTPUT=$@ openroad -exit -no_init -threads 1 scripts/handoff_pins.tcl > $(HANDOFF_LOGS)/diopside_str_pins.log 2>&1

# constraints of each mode as the timer holds them after reading the mode's
# SDC on the final database at SS and FF, then read back on the handed-off
# netlist by a plain sta run, without the constraint pieces or the sign-off
# command's procedures
handoff_sdc = mkdir -p $(HANDOFF_LOGS) && \
	LIBERTY_SS='$(call liberty,SS) $(2)' LIBERTY_FF='$(call liberty,FF) $(3)' \
	DB=$(call SIGNED,$(1))/6_final.odb MODE_SDC=$< OUTPUT=$@ \
	SPEF_SS=$(HANDOFF_SIGNOFF)/$(1)/parasitics/SS.spef SPEF_FF=$(HANDOFF_SIGNOFF)/$(1)/parasitics/FF.spef \
	openroad -exit -no_init -threads 1 scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(notdir $(@:.sdc=.log)) 2>&1 && \
	LIBERTY='$(call liberty,SS) $(2)' NETLIST=$(HANDOFF)/$(1)/$(1).v DESIGN=$(1) SDC=$@ \
	sta -no_init -exit scripts/handoff_sdc_read.tcl > $(HANDOFF_LOGS)/$(notdir $(@:.sdc=_read.log)) 2>&1 && \
	grep -q '^handoff_sdc_read: passed' $(HANDOFF_LOGS)/$(notdir $(@:.sdc=_read.log)) || { rm -f $@; false; }

$(HANDOFF)/str_lane/str_lane_%.sdc: constraints/str_lane/%.sdc $(wildcard constraints/str_lane/*.sdc) \
		$(LANE_FINAL)/6_final.odb $(addprefix $(HANDOFF_SIGNOFF)/str_lane/parasitics/,SS.spef FF.spef) \
		$(HANDOFF)/str_lane/str_lane.v scripts/handoff_sdc.tcl scripts/handoff_sdc_read.tcl
	$(call handoff_sdc,str_lane)

$(HANDOFF)/diopside_str/diopside_str_%.sdc: constraints/diopside_str/%.sdc $(wildcard constraints/diopside_str/*.sdc) \
		$(TOP_FINAL)/6_final.odb $(addprefix $(HANDOFF_SIGNOFF)/diopside_str/parasitics/,SS.spef FF.spef) \
		$(HANDOFF)/diopside_str/diopside_str.v $(addprefix $(HANDOFF)/str_lane/str_lane_,slow.lib fast.lib) \
		scripts/handoff_sdc.tcl scripts/handoff_sdc_read.tcl
	$(call handoff_sdc,diopside_str,$(HANDOFF)/str_lane/str_lane_slow.lib,$(HANDOFF)/str_lane/str_lane_fast.lib)

$(HANDOFF)/README.rst: $(call handoff_views,str_lane) $(call handoff_views,diopside_str) \
		scripts/check_handoff_sdc.sh scripts/handoff_readme.sh
	sh scripts/check_handoff_sdc.sh $(HANDOFF_SDC)
	sh scripts/handoff_readme.sh $(HANDOFF) > $@.partial
	mv $@.partial $@
