# FLOORPLAN AND SCAN CHECKS
# The placed DEF of each level is held to its rules in scripts/rules/ and to the flow's settings.
# The slice must be present, since CI places it; the other levels are checked where placed.
FLOORPLAN_DIR ?= $(BUILD)
FLOORPLAN_LOGS ?= $(BUILD)/checks
FLOORPLAN_KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
FLOORPLAN_LEFS = $(FLOORPLAN_KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach flavour,L SL R,$(FLOORPLAN_KIT_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(FLOORPLAN_KIT_LEF)/fakeram_256x128.lef
FLOORPLAN_LEVELS = osb_slice $(foreach level,osb_xbar osb_top,$(if $(wildcard $(FLOORPLAN_DIR)/$(level)/5_place.def),$(level)))
floorplan_box_lefs = $(if $(filter osb_top,$(1)),$(foreach partition,$(PARTITIONS),$(FLOORPLAN_DIR)/$(partition)/$(partition).lef))

# Runs scripts/$(2).tcl on level $(1) and keeps its output
floorplan_command = mkdir -p $(FLOORPLAN_LOGS) && CHECK_LEVEL=$(1) CHECK_DEF=$(FLOORPLAN_DIR)/$(1)/5_place.def CHECK_RULES=scripts/rules/$(1).tcl \
  CHECK_SETTINGS=flow/$(1).tcl CHECK_LEFS="$(FLOORPLAN_LEFS) $(call floorplan_box_lefs,$(1))" \
  openroad -no_init -no_splash -exit scripts/$(2).tcl 2>&1 | grep -v '^\[INFO' | tee $(FLOORPLAN_LOGS)/$(1)_$(2).log

.PHONY: ci-floorplan ci-floorplan-selftest utilization

$(BUILD)/osb_slice/5_place.def: $(BUILD)/osb_slice/5_place.odb

ci-floorplan: $(FLOORPLAN_DIR)/osb_slice/5_place.def
	@set -o pipefail; status=0; \
	  $(foreach level,$(FLOORPLAN_LEVELS),$(call floorplan_command,$(level),check_floorplan) || status=1;) \
	  exit $$status

utilization: $(FLOORPLAN_DIR)/osb_slice/5_place.def
	@set -o pipefail; status=0; \
	  $(foreach level,$(FLOORPLAN_LEVELS),$(call floorplan_command,$(level),utilization) || status=1;) \
	  exit $$status

# SELF-TEST
# Hand-written layouts with known faults; passes only when the checker reports exactly those.
ci-floorplan-selftest:
	@FLOORPLAN_LEFS="$(FLOORPLAN_LEFS)" scripts/floorplan_selftest.sh tests/cases/floorplan $(FLOORPLAN_LOGS)/selftest

# HOLD-REPAIR CELLS
# Hold buffers and delay cells of each routed level by the endpoint class that they serve, and the
# placed cells by origin
.PHONY: hold-classes
hold-classes: final release-views
	@set -o pipefail; $(foreach env,$(foreach level,$(PARTITIONS),$(level)_ENV) $(if $(RELEASE_ECO),osb_top_eco_ENV,osb_top_ENV),$($(env)) $(PNR_RUN) \
	  scripts/timing/hold_classes.tcl 2>&1 | grep "^hold cells:\|^placed cells:\|rror" &&) true

# SPARE CELL PICTURES
# Each level's final layout with its spare cells highlighted and each group numbered, in the
# level's build folder
.PHONY: spare-images
define spare_image_rules
$(BUILD)/$(1)/6_final_spares.sum: FORCE $(BUILD)/$(1)/6_final.odb
	$$(call content_sum,$(BUILD)/$(1)/6_final.def $$($(1)_BOX_LEFS) flow/platform.tcl flow/spare_image.tcl)
$(BUILD)/$(1)/6_final_spares.png: $(BUILD)/$(1)/6_final_spares.sum
	$$(call run_stage,$(1),6_final_spares_image,$$($(1)_ENV) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash \
	  flow/spare_image.tcl)
	@tail -1 $(BUILD)/$(1)/6_final_spares_image.log
endef
$(foreach level,$(LEVELS),$(eval $(call spare_image_rules,$(level))))
spare-images: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final_spares.png)
