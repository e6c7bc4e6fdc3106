HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_REPORTS := $(BUILD)/handoff_reports

.PHONY: handoff handoff-check handoff-selftest

# RELEASE
# Build folder of each level's views and the constraints read after the level's own. Release 1.5
# is a base release: every level is rebuilt from rtl/.
HANDOFF_RELEASE := 1.5
HANDOFF_BASE := 1.4
HANDOFF_FOLDER_osb_slice := osb_slice
HANDOFF_FOLDER_osb_xbar := osb_xbar
HANDOFF_FOLDER_osb_top := $(RELEASE_TOP)
HANDOFF_SDC_osb_top := $(if $(RELEASE_ECO),$(ECO_SDC))
HANDOFF_CHANGED := $(LEVELS)

# PIN TABLES AND WRITTEN CONSTRAINTS
# One session a level, mode and grade on the routed database in $(BUILD)/$(4) with its parasitics,
# so the port references resolve to pins as in the final timing. $(5) names constraints read after
# the level's own. Files of the 1,250 MHz grade carry its number after the level's name, as its
# configuration does.
define handoff_pin_rules
$(1)_$(2)_$(3)_NAME := $(1)$(if $(filter 1250,$(3)),_1250)
$(1)_$(2)_$(3)_VARS := $$(call grade_vars,$(1),$(3),$(2))
$(BUILD)/$(4)/7_pins_$(2)_$(3).vars: FORCE
	@mkdir -p $$(@D)
	@echo "$$($(1)_$(2)_$(3)_VARS)" > $$@.new
	@if [ "$$$$(wc -w < $$@.new)" -eq 0 ]; then echo "$(1) $(2) $(3): no constraint variables"; exit 1; fi
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$(BUILD)/$(4)/7_pins_$(2)_$(3).sum: FORCE $(BUILD)/$(4)/6_final.odb $(BUILD)/$(4)/7_pins_$(2)_$(3).vars $$($(1)_BOX_VIEWS)
	$$(call content_sum,$(BUILD)/$(4)/6_final.odb $(BUILD)/$(4)/6_final.spef constraints/$(1).$(2).sdc \
	  constraints/$(1).sdc $(5) $(BUILD)/$(4)/7_pins_$(2)_$(3).vars $$($(1)_BOX_VIEWS) $(FLOW_COMMON) flow/$(1).tcl \
	  flow/pin_table.tcl)
$(BUILD)/$(4)/$$($(1)_$(2)_$(3)_NAME).$(2).pins.csv: $(BUILD)/$(4)/7_pins_$(2)_$(3).sum
	$$(call run_stage,$(4),7_pins_$(2)_$(3),$$($(4)_ENV) $$($(1)_$(2)_$(3)_VARS) \
	  FLOW_SDC="constraints/$(1).$(2).sdc constraints/$(1).sdc $(5)" \
	  PIN_TABLE_SDC=$(BUILD)/$(4)/$$($(1)_$(2)_$(3)_NAME).$(2).sdc PIN_TABLE=$$@ $$(PNR_RUN) flow/pin_table.tcl)
	@tail -1 $(BUILD)/$(4)/7_pins_$(2)_$(3).log
$(BUILD)/$(4)/$$($(1)_$(2)_$(3)_NAME).$(2).sdc: $(BUILD)/$(4)/$$($(1)_$(2)_$(3)_NAME).$(2).pins.csv
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(GRADES),\
  $(eval $(call handoff_pin_rules,$(level),$(mode),$(grade),$(HANDOFF_FOLDER_$(level)),$(HANDOFF_SDC_$(level)))))))

# MEASURED FIGURES
# The read latency and idle ratio checks on the release views and sources, run again only when
# their inputs change. The source list is expanded when the sum is taken, after any patch has been
# applied. A failing check stops the hand-off.
HANDOFF_FIGURE_INPUTS = $(foreach level,$(LEVELS),$(BUILD)/$(HANDOFF_FOLDER_$(level))/6_final.v \
  $(BUILD)/$(HANDOFF_FOLDER_$(level))/6_final.spef) \
  $(if $(RELEASE_ECO),$(ECO_PATCH)) $(RELEASE_RTL_osb_top) \
  $(sort $(wildcard $(RELEASE_SOURCES)/tb/*.sv $(RELEASE_SOURCES)/tb/*.f $(RELEASE_SOURCES)/tb/cells/*)) \
  $(RELEASE_SOURCES)/models/fakeram_256x128.v $(RELEASE_SOURCES)/tests/cases/activity_tb.sv \
  constraints/osb_top.func.sdc constraints/osb_top.sdc $(HANDOFF_SDC_osb_top) signoff/osb_top.toml \
  signoff/osb_top_1250.toml scripts/sdc_vars.py scripts/grade.sh scripts/workload.sh scripts/timing/flat.tcl \
  scripts/timing/cell_groups.tcl scripts/timing/placed_cells.tcl scripts/timing/estimate_spef.tcl

define handoff_figure_rules
$(HANDOFF_REPORTS)/$(1).sum: FORCE $(foreach level,$(LEVELS),$(BUILD)/$(HANDOFF_FOLDER_$(level))/6_final.odb) \
  release-views
	$$(call content_sum,$$(HANDOFF_FIGURE_INPUTS))
$(HANDOFF_REPORTS)/$(1).txt: $(HANDOFF_REPORTS)/$(1).sum
	@echo "$(1) on the release views"
	@set -o pipefail; $$(MAKE) -s $(1) SIGNOFF_STAGE=6_final > $$@.new 2>&1 || { tail -20 $$@.new; exit 1; }
	@mv $$@.new $$@
	@grep "^FIGURE" $$@
endef
$(foreach check,latency idle-ratio,$(eval $(call handoff_figure_rules,$(check))))

# SPARE CELLS
# Each level's spare cells from its final layout, once every stage from placement on is found to
# hold all of them in their places, with each group's cells by kind. The whole design's build makes
# them too. An ECO'd top's list, without the cells its change used, comes from eco/eco.mk.
define handoff_spare_rules
$(BUILD)/$(1)/7_spares.sum: FORCE $(BUILD)/$(1)/6_final.odb
	$$(call content_sum,$(foreach stage,5_place 6_1_cts 6_2_grt 6_3_route 6_4_eco 6_final,$(BUILD)/$(1)/$(stage).def) \
	  flow/$(1).tcl flow/spare_list.py)
$(BUILD)/$(1)/$(1).spares.csv: $(BUILD)/$(1)/7_spares.sum
	$$(call run_stage,$(1),7_spares,python3 flow/spare_list.py $(BUILD)/$(1) $(1) \
	  --groups $$$$(sed -n 's/^set spare_groups //p' flow/$(1).tcl) --csv $$@ --summary $(BUILD)/$(1)/$(1).spare_groups.csv)
	@tail -1 $(BUILD)/$(1)/7_spares.log
$(BUILD)/$(1)/$(1).spare_groups.csv: $(BUILD)/$(1)/$(1).spares.csv
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_spare_rules,$(level))))
HANDOFF_SPARES := $(foreach level,$(LEVELS),$(BUILD)/$(HANDOFF_FOLDER_$(level))/$(level).spares.csv \
  $(BUILD)/$(HANDOFF_FOLDER_$(level))/$(level).spare_groups.csv)
final: $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(level).spares.csv)

# COLLECTION
# The folder is built afresh each time from the release views, then checked.
HANDOFF_VIEWS := $(foreach level,$(LEVELS),$(addprefix $(BUILD)/$(HANDOFF_FOLDER_$(level))/,6_final.gds 6_final.v \
  6_final.spef $(level).lef $(level)_SS.lib $(level)_FF.lib $(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(GRADES),\
  $($(level)_$(mode)_$(grade)_NAME).$(mode).pins.csv $($(level)_$(mode)_$(grade)_NAME).$(mode).sdc))))

handoff: $(HANDOFF_VIEWS) $(HANDOFF_SPARES) release-views $(HANDOFF_REPORTS)/latency.txt $(HANDOFF_REPORTS)/idle-ratio.txt
	@scripts/handoff.sh $(RELEASE_VIEWS) $(HANDOFF_REPORTS) $(SIGNOFF_WORK) $(HANDOFF) $(HANDOFF_RELEASE) $(HANDOFF_BASE) \
	  "$(HANDOFF_CHANGED)"
	@scripts/check_handoff.sh $(HANDOFF)

handoff-check:
	@scripts/check_handoff.sh $(HANDOFF)

# SELF-TEST
# The check must fail on a copy of the folder with one view taken out.
handoff-selftest:
	@tests/cases/handoff_missing_view.sh $(HANDOFF) $(BUILD)/handoff_selftest
