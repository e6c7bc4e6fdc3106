HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_REPORTS := $(BUILD)/handoff_reports

.PHONY: handoff handoff-check handoff-selftest

# PIN TABLES AND WRITTEN CONSTRAINTS
# One session a level, mode and grade on the routed database with its parasitics, so the port
# references resolve to pins as in the final timing. Files of the 1,250 MHz grade carry its number
# after the level's name, as its configuration does.
define handoff_pin_rules
$(1)_$(2)_$(3)_NAME := $(1)$(if $(filter 1250,$(3)),_1250)
$(1)_$(2)_$(3)_VARS := $$(call grade_vars,$(1),$(3),$(2))
$(BUILD)/$(1)/7_pins_$(2)_$(3).vars: FORCE
	@echo "$$($(1)_$(2)_$(3)_VARS)" > $$@.new
	@if [ "$$$$(wc -w < $$@.new)" -eq 0 ]; then echo "$(1) $(2) $(3): no constraint variables"; exit 1; fi
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$(BUILD)/$(1)/7_pins_$(2)_$(3).sum: FORCE $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/7_pins_$(2)_$(3).vars $$($(1)_BOX_VIEWS)
	$$(call content_sum,$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef constraints/$(1).$(2).sdc \
	  constraints/$(1).sdc $(BUILD)/$(1)/7_pins_$(2)_$(3).vars $$($(1)_BOX_VIEWS) $(FLOW_COMMON) flow/$(1).tcl \
	  flow/pin_table.tcl)
$(BUILD)/$(1)/$$($(1)_$(2)_$(3)_NAME).$(2).pins.csv: $(BUILD)/$(1)/7_pins_$(2)_$(3).sum
	$$(call run_stage,$(1),7_pins_$(2)_$(3),$$($(1)_ENV) $$($(1)_$(2)_$(3)_VARS) \
	  FLOW_SDC="constraints/$(1).$(2).sdc constraints/$(1).sdc" \
	  PIN_TABLE_SDC=$(BUILD)/$(1)/$$($(1)_$(2)_$(3)_NAME).$(2).sdc PIN_TABLE=$$@ $$(PNR_RUN) flow/pin_table.tcl)
	@tail -1 $(BUILD)/$(1)/7_pins_$(2)_$(3).log
$(BUILD)/$(1)/$$($(1)_$(2)_$(3)_NAME).$(2).sdc: $(BUILD)/$(1)/$$($(1)_$(2)_$(3)_NAME).$(2).pins.csv
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(GRADES),\
  $(eval $(call handoff_pin_rules,$(level),$(mode),$(grade))))))

# MEASURED FIGURES
# The read latency and idle ratio checks on the final netlists, run again only when their inputs
# change. A failing check stops the hand-off.
HANDOFF_FIGURE_INPUTS = $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.v $(BUILD)/$(level)/6_final.spef) \
  $(RTL_osb_top) $(sort $(wildcard tb/*.sv tb/*.f tb/cells/*)) models/fakeram_256x128.v tests/cases/activity_tb.sv \
  constraints/osb_top.func.sdc constraints/osb_top.sdc signoff/osb_top.toml signoff/osb_top_1250.toml \
  scripts/sdc_vars.py scripts/workload.sh scripts/timing/flat.tcl

define handoff_figure_rules
$(HANDOFF_REPORTS)/$(1).sum: FORCE $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.odb)
	$$(call content_sum,$$(HANDOFF_FIGURE_INPUTS))
$(HANDOFF_REPORTS)/$(1).txt: $(HANDOFF_REPORTS)/$(1).sum
	@echo "$(1) on the final netlists"
	@set -o pipefail; $$(MAKE) -s $(1) SIGNOFF_STAGE=6_final > $$@.new 2>&1 || { tail -20 $$@.new; exit 1; }
	@mv $$@.new $$@
	@grep "^FIGURE" $$@
endef
$(foreach check,latency idle-ratio,$(eval $(call handoff_figure_rules,$(check))))

# COLLECTION
# The folder is built afresh each time, then checked.
HANDOFF_VIEWS := $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.gds $(BUILD)/$(level)/6_final.v \
  $(BUILD)/$(level)/6_final.spef $(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(GRADES),\
  $(BUILD)/$(level)/$($(level)_$(mode)_$(grade)_NAME).$(mode).pins.csv)))

handoff: final $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)/latency.txt $(HANDOFF_REPORTS)/idle-ratio.txt
	@scripts/handoff.sh $(BUILD) $(HANDOFF_REPORTS) $(SIGNOFF_WORK) $(HANDOFF)
	@scripts/check_handoff.sh $(HANDOFF)

handoff-check:
	@scripts/check_handoff.sh $(HANDOFF)

# SELF-TEST
# The check must fail on a copy of the folder with one view taken out.
handoff-selftest:
	@tests/cases/handoff_missing_view.sh $(HANDOFF) $(BUILD)/handoff_selftest
