.PHONY: eco eco-sessions

# timing ECO on a routed level, written as a flow variant of its own so that
# the level's results stay as routed. Each corner runs in its own session,
# because with several corners loaded a generated clock mixes their latencies.
LEVEL ?= str_lane
ECO_VARIANT ?= eco
# the flow's own extraction of the routed level, which uses the kit's one
# set of extraction rules as sign-off does: its SS and FF parasitics of the
# partition were the same file, and the flow's 6_final.spef differed from
# them only in its date line
ECO_PARASITICS ?= $(call RESULTS,$(LEVEL))/6_final.spef
# budgets that a sign-off mode sets and the flow's constraints leave out
ECO_SDC = $(wildcard $(CURDIR)/constraints/$(LEVEL)/eco.sdc)
# hold margin of the ECO's repair, in ps
ECO_HOLD_MARGIN ?= 8
# setup margin of the ECO's repair, in ps: the flow's own for the
# partition, wider on the top (see the top's ECO target)
ECO_SETUP_MARGIN ?= 5
ECO_RESULTS = $(BUILD)/$(LEVEL)/results/asap7/$(LEVEL)/$(ECO_VARIANT)
ECO_LOGS = $(BUILD)/$(LEVEL)/logs/asap7/$(LEVEL)/$(ECO_VARIANT)

eco_session = $(call run,$(LEVEL),flow/common/eco.tcl,eco_$(1),eco) FLOW_VARIANT=$(ECO_VARIANT) \
	CORNERS=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) ECO_SPEF=$(ECO_PARASITICS) ECO_ROUTE=$(5) ECO_SDC='$(ECO_SDC)' ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
eco_passed = grep -q '^\[INFO FLW-0940\] ECO at $(1):' $(ECO_LOGS)/eco_$(1).log

# each session reads the routed level's parasitics, and the fast one also
# routes what both changed. The partition's views write their constraints
# beside its ECO's results, so the stage owns only its own files.
eco: $(LEVEL)-final
	@+$(call stage,$(LEVEL),eco,--after finish --setting ECO_VARIANT=$(ECO_VARIANT) --setting ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		--setting ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
		--reads flow/common/eco.tcl flow/common/keep_wires.tcl $(ECO_PARASITICS) $(ECO_SDC) \
		--makes $(foreach files,5_eco_* 6_1_* 6_final.*,'results/asap7/$(LEVEL)/$(ECO_VARIANT)/$(files)')) \
		$(MAKE) --no-print-directory eco-sessions

eco-sessions:
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)
	$(call eco_session,slow,$(call RESULTS,$(LEVEL))/6_final.odb,5_eco_slow.odb,SS,0)
	$(call eco_passed,slow)
	$(call eco_session,fast,5_eco_slow.odb,6_1_fill.odb,FF,1)
	$(call eco_passed,fast)
	$(call orfs,$(LEVEL),eco) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# slew misses left on the ECO's own routing, mended by the driver's faster
# threshold flavour, which keeps the footprint and the routing. Its
# results are those that sign-off judges.
ECO_VT_VARIANT = $(ECO_VARIANT)_vt
ECO_VT_RESULTS = $(BUILD)/$(LEVEL)/results/asap7/$(LEVEL)/$(ECO_VT_VARIANT)
ECO_VT_LOGS = $(BUILD)/$(LEVEL)/logs/asap7/$(LEVEL)/$(ECO_VT_VARIANT)
.PHONY: eco-vt eco-vt-session

eco-vt: eco
	@+$(call stage,$(LEVEL),eco_vt,--after eco --setting ECO_VARIANT=$(ECO_VARIANT) \
		--reads flow/common/eco_vt.tcl --makes 'results/asap7/$(LEVEL)/$(ECO_VT_VARIANT)/*') \
		$(MAKE) --no-print-directory eco-vt-session

eco-vt-session:
	rm -rf $(ECO_VT_RESULTS) $(ECO_VT_LOGS)
	$(call run,$(LEVEL),flow/common/eco_vt.tcl,eco_vt,eco_vt) FLOW_VARIANT=$(ECO_VT_VARIANT) CORNERS=slow \
		ECO_INPUT=$(ECO_RESULTS)/6_final.odb ECO_SPEF=$(ECO_RESULTS)/6_final.spef ECO_OUTPUT=6_1_fill.odb
	grep -q '^\[INFO FLW-0946\] Threshold ECO at slow:' $(ECO_VT_LOGS)/eco_vt.log
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_VT_RESULTS)/6_1_fill.sdc
	$(call orfs,$(LEVEL),eco_vt) FLOW_VARIANT=$(ECO_VT_VARIANT) do-6_report do-gds
	cp $(ECO_VT_RESULTS)/6_1_fill.sdc $(ECO_VT_RESULTS)/6_final.sdc
