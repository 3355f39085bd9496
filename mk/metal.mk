.PHONY: metal metal-views metal-timing metal-check metal-reject metal-trial release-copy

# metal-only change on a level's released database, written as a flow
# variant of its own from a patch in eco/LEVEL/
PATCH ?=
METAL_VARIANT ?= metal_$(basename $(notdir $(PATCH)))
METAL_RESULTS = $(BUILD)/$(LEVEL)/results/asap7/$(LEVEL)/$(METAL_VARIANT)
METAL_LOGS = $(BUILD)/$(LEVEL)/logs/asap7/$(LEVEL)/$(METAL_VARIANT)
str_lane_metal_THREADS = 4
diopside_str_metal_THREADS = 4

# the signed database of each level as released, which a metal change
# starts from and its sign-off compares with. It is written once and
# never replaced by a later build: remove the folder to take a new release.
RELEASE = $(BUILD)/release

release-copy: $(RELEASE)/$(LEVEL)/6_final.odb

$(RELEASE)/%/6_final.odb:
	mkdir -p $(@D)
	cp $(addprefix $(call SIGNED,$*)/6_final.,sdc spef gds v) $(@D)/
	cp $(call SIGNED,$*)/6_final.odb $@

# the partition variant whose views and GDS the top takes, so that a
# change to the partition is paired with the top on the same views
METAL_LANE ?= $(SIGNED_VARIANT_str_lane)
METAL_LANE_RESULTS = $(BUILD)/str_lane/results/asap7/str_lane/$(METAL_LANE)
METAL_LANE_VIEWS = $(if $(filter $(SIGNED_VARIANT_str_lane),$(METAL_LANE)),$(BUILD)/str_lane/abstract,$(METAL_LANE_RESULTS)/abstract)
METAL_TOP_VIEWS = $(if $(filter diopside_str,$(LEVEL)),LANE_ABSTRACT=$(METAL_LANE_VIEWS) ADDITIONAL_GDS=$(METAL_LANE_RESULTS)/6_final.gds)
metal_run = $(call run,$(LEVEL),$(1),$(2),metal) FLOW_VARIANT=$(3) $(METAL_TOP_VIEWS)

metal: $(BUILD)/$(LEVEL)/flow.sdc
	@[ -f "$(PATCH)" ] || { echo "metal: PATCH must name a patch file"; exit 1; }
	@[ -f $(RELEASE)/$(LEVEL)/6_final.odb ] || { echo "metal: no release copy of $(LEVEL) (make release-copy)"; exit 1; }
	@cmp -s $(RELEASE)/$(LEVEL)/6_final.odb $(call SIGNED,$(LEVEL))/6_final.odb || \
		{ echo "metal: the signed database of $(LEVEL) differs from its release copy"; exit 1; }
	rm -rf $(METAL_RESULTS) $(METAL_LOGS)
	$(call metal_run,flow/common/metal.tcl,metal,$(METAL_VARIANT)) METAL_INPUT=$(RELEASE)/$(LEVEL)/6_final.odb \
		METAL_PATCH=$(abspath $(PATCH)) METAL_OUTPUT=6_1_fill.odb
	grep '^\[INFO FLW-0994\] Metal change' $(METAL_LOGS)/metal.log
	cp $(RELEASE)/$(LEVEL)/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc
	$(call orfs,$(LEVEL),metal) FLOW_VARIANT=$(METAL_VARIANT) $(METAL_TOP_VIEWS) do-6_report do-gds
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc
	$(if $(filter str_lane,$(LEVEL)),+$(MAKE) --no-print-directory metal-views)
	+$(MAKE) --no-print-directory metal-timing

# the partition's views of the variant, one corner a session
metal-views:
	for corner in slow fast typical; do \
		$(call metal_run,flow/common/abstract.tcl,abstract_$$corner,$(METAL_VARIANT)) \
			STAGE=6_final CORNERS=$$corner ABSTRACT_DIR=$(METAL_RESULTS)/abstract; \
		grep -q "^\[INFO FLW-0906\] Abstract of 6_final at $$corner" $(METAL_LOGS)/abstract_$$corner.log || exit 1; \
	done

# the changed nets' pins timed on the release and on the variant, a
# corner a session
metal_timing = $(call metal_run,flow/common/metal_timing.tcl,metal_timing_$(1)_$(2),$(METAL_VARIANT)) \
	CORNERS=$(2) TIMING_TAG=$(1) TIMING_PINS=$(METAL_RESULTS)/metal_pins.txt

metal-timing:
	$(call metal_timing,before,slow) TIMING_DB=$(RELEASE)/$(LEVEL)/6_final.odb TIMING_SPEF=$(RELEASE)/$(LEVEL)/6_final.spef
	$(call metal_timing,before,fast) TIMING_DB=$(RELEASE)/$(LEVEL)/6_final.odb TIMING_SPEF=$(RELEASE)/$(LEVEL)/6_final.spef
	$(call metal_timing,after,slow) TIMING_DB=$(METAL_RESULTS)/6_final.odb TIMING_SPEF=$(METAL_RESULTS)/6_final.spef TIMING_BEFORE=before
	$(call metal_timing,after,fast) TIMING_DB=$(METAL_RESULTS)/6_final.odb TIMING_SPEF=$(METAL_RESULTS)/6_final.spef TIMING_BEFORE=before
	[ $$(cat $(METAL_LOGS)/metal_timing_*.log | grep -c '^\[INFO FLW-0996\]') = 4 ]
	grep -h '^\[INFO FLW-0996\]' $(addprefix $(METAL_LOGS)/metal_timing_,before_slow.log before_fast.log after_slow.log after_fast.log)

# the patch reader alone on the signed database, which nothing rewrites
metal-check:
	@[ -f "$(PATCH)" ] || { echo "metal-check: PATCH must name a patch file"; exit 1; }
	$(call metal_run,flow/common/metal.tcl,metal_check,$(METAL_VARIANT)) METAL_INPUT=$(call SIGNED,$(LEVEL))/6_final.odb \
		METAL_PATCH=$(abspath $(PATCH)) METAL_CHECK_ONLY=1
	grep '^\[INFO FLW-0987\]' $(METAL_LOGS)/metal_check.log

# each bad patch of the level in tests/cases/metal must stop the reader
# with the error that its '# expect' line names
REJECT_PATCHES = $(wildcard tests/cases/metal/$(LEVEL)_*.patch)
REJECT_LOGS = $(BUILD)/$(LEVEL)/logs/asap7/$(LEVEL)/metal_reject
metal-reject:
	@[ -n "$(REJECT_PATCHES)" ] || { echo "metal-reject: no patches for $(LEVEL) in tests/cases/metal"; exit 1; }
	@status=0; for patch in $(REJECT_PATCHES); do \
		name=$$(basename $$patch .patch); expect=$$(sed -n 's/^# expect //p' $$patch); \
		rm -f $(REJECT_LOGS)/$$name.log; \
		$(call metal_run,flow/common/metal.tcl,$$name,metal_reject) METAL_INPUT=$(call SIGNED,$(LEVEL))/6_final.odb \
			METAL_PATCH=$(CURDIR)/$$patch METAL_CHECK_ONLY=1 > /dev/null 2>&1; \
		if [ -n "$$expect" ] && grep -q "^\[ERROR $$expect\]" $(REJECT_LOGS)/$$name.log; then \
			echo "metal-reject: $$name: $$(grep -m 1 '^\[ERROR' $(REJECT_LOGS)/$$name.log)"; \
		else \
			echo "metal-reject: $$name was not stopped by $${expect:-the error its expect line names}"; status=1; \
		fi; \
	done; exit $$status

# the trial patch, which changes no function, picked from the release copy
# near the spare group TRIAL_GROUP: at the top a group in the band, away
# from the central logic's groups; in the partition the group nearest the
# core's centre, away from the south pins, when left empty
TRIAL_GROUP_diopside_str = band3
TRIAL_GROUP ?= $(TRIAL_GROUP_$(LEVEL))
TRIAL_RADIUS_UM ?= 15
TRIAL_SETUP_PS ?= 300
metal-trial: $(BUILD)/$(LEVEL)/flow.sdc
	mkdir -p eco/$(LEVEL)
	$(call metal_run,scripts/metal_trial.tcl,metal_trial,metal_pick) CORNERS=slow \
		TRIAL_DB=$(RELEASE)/$(LEVEL)/6_final.odb TRIAL_SPEF=$(RELEASE)/$(LEVEL)/6_final.spef \
		TRIAL_GROUP=$(TRIAL_GROUP) TRIAL_RADIUS_UM=$(TRIAL_RADIUS_UM) TRIAL_SETUP_PS=$(TRIAL_SETUP_PS) TRIAL_PATCH=$(CURDIR)/eco/$(LEVEL)/trial.patch
	grep '^\[INFO FLW-1000\]' $(BUILD)/$(LEVEL)/logs/asap7/$(LEVEL)/metal_pick/metal_trial.log
