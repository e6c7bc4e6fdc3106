LEVELS := osb_slice osb_xbar osb_top
PARTITIONS := osb_slice osb_xbar
BUILD ?= build
THREADS := 4
SHELL := bash

.PHONY: all place ci-place ci-early FORCE $(addprefix synth-,$(LEVELS)) $(addprefix place-,$(LEVELS)) \
  $(addprefix abstract-,$(PARTITIONS))
.DELETE_ON_ERROR:

all: place

# SOURCES
PACKAGE := rtl/osb_pkg.sv
RTL_osb_slice ?= $(PACKAGE) rtl/osb_slice.sv $(wildcard rtl/osb_slice_*.sv) rtl/osb_sram.sv rtl/osb_clkgate.sv
RTL_osb_xbar ?= $(PACKAGE) rtl/osb_xbar.sv $(wildcard rtl/osb_xbar_*.sv) rtl/osb_clkgate.sv
RTL_osb_top ?= $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*.sv)))

# Functional constraints of a level: its clocks, then the common file. A stand-in in the build
# folder serves until they exist.
sdc_files = $(if $(wildcard constraints/$(1).func.sdc),constraints/$(1).func.sdc constraints/$(1).sdc,$(BUILD)/standin_$(1).sdc)
SDC_osb_slice ?= $(call sdc_files,osb_slice)
SDC_osb_xbar ?= $(call sdc_files,osb_xbar)
SDC_osb_top ?= $(call sdc_files,osb_top)

# Views of the partitions, read by the top. BOXES=stub synthesizes the top before they exist.
BOX_LEFS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef)
BOX_LIBS_SS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p)_SS.lib)
BOX_LIBS_FF := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p)_FF.lib)
BOX_LIBS_TT := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p)_TT.lib)
BOXES ?= views

FLOW_COMMON := flow/platform.tcl flow/load.tcl

# CONTENT STAMPS
# A stage runs again only when the sum over its inputs' content changes, whatever their dates.
define content_sum
	@mkdir -p $(@D)
	@sha256sum $(1) | sed 's/ .*//' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one stage script and notes its wall time
define run_stage
	@echo "$(1) $(2)"
	@start=$$(date +%s); \
	  if ! $(3) > $(BUILD)/$(1)/$(2).log 2>&1; then tail -25 $(BUILD)/$(1)/$(2).log; exit 1; fi; \
	  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(1)/times.txt
endef

define level_rules
$(1)_ENV := FLOW_LEVEL=$(1) FLOW_RESULTS=$(BUILD)/$(1) FLOW_THREADS=$(THREADS) FLOW_SDC="$$(SDC_$(1))" \
  FLOW_BOX_LEFS="$$($(1)_BOX_LEFS)" FLOW_BOX_LIBS_SS="$$($(1)_BOX_LIBS_SS)" FLOW_BOX_LIBS_FF="$$($(1)_BOX_LIBS_FF)" \
  FLOW_BOX_LIBS_TT="$$($(1)_BOX_LIBS_TT)"

synth-$(1): $(BUILD)/$(1)/1_synth.v
place-$(1): $(BUILD)/$(1)/5_place.odb $(BUILD)/$(1)/5_place.png

# SYNTHESIS
$(BUILD)/$(1)/1_synth.sum: FORCE $$($(1)_SYNTH_LIBS)
	$$(call content_sum,$$(RTL_$(1)) $$(SDC_$(1)) $$($(1)_SYNTH_LIBS) tools/synth.tcl flow/platform.tcl flow/$(1).tcl)
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sum
	@rm -f $(BUILD)/$(1)/times.txt
	$$(call run_stage,$(1),1_synth,$$($(1)_ENV) FLOW_SOURCES="$$(RTL_$(1))" FLOW_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	  FLOW_BOX_LIBS="$$($(1)_SYNTH_LIBS)" $$(SYNTH_RUN))

# FLOORPLAN
$(BUILD)/$(1)/2_floorplan.sum: FORCE $(BUILD)/$(1)/1_synth.v $$($(1)_BOX_LEFS) $$($(1)_BOX_LIBS_SS) $$($(1)_BOX_NETLISTS)
	$$(call content_sum,$(BUILD)/$(1)/1_synth.v $$(SDC_$(1)) $$($(1)_BOX_LEFS) $$($(1)_BOX_LIBS_SS) $$($(1)_BOX_NETLISTS) \
	  $(FLOW_COMMON) flow/$(1).tcl \
	  flow/floorplan.tcl flow/floorplan_$(1).tcl flow/scan.tcl)
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.sum
	$$(call run_stage,$(1),2_floorplan,$$($(1)_ENV) $$(PNR_RUN) flow/floorplan.tcl)

# POWER GRID
$(BUILD)/$(1)/3_pdn.sum: FORCE $(BUILD)/$(1)/2_floorplan.odb
	$$(call content_sum,$(BUILD)/$(1)/2_floorplan.odb $(FLOW_COMMON) flow/$(1).tcl flow/pdn.tcl)
$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/3_pdn.sum
	$$(call run_stage,$(1),3_pdn,$$($(1)_ENV) $$(PNR_RUN) flow/pdn.tcl)

# SCAN SWAP
$(BUILD)/$(1)/4_scan.sum: FORCE $(BUILD)/$(1)/3_pdn.odb
	$$(call content_sum,$(BUILD)/$(1)/3_pdn.odb $(FLOW_COMMON) flow/$(1).tcl flow/scan.tcl flow/scan_swap.tcl)
$(BUILD)/$(1)/4_scan.odb: $(BUILD)/$(1)/4_scan.sum
	$$(call run_stage,$(1),4_scan,$$($(1)_ENV) $$(PNR_RUN) flow/scan_swap.tcl)

# PLACEMENT, CHAINS AND PLACED TIMING
$(BUILD)/$(1)/5_place.sum: FORCE $(BUILD)/$(1)/4_scan.odb
	$$(call content_sum,$(BUILD)/$(1)/4_scan.odb $$(SDC_$(1)) $(FLOW_COMMON) flow/$(1).tcl flow/place.tcl flow/scan_stitch.tcl)
$(BUILD)/$(1)/5_place.odb: $(BUILD)/$(1)/5_place.sum
	$$(call run_stage,$(1),5_place,$$($(1)_ENV) $$(PNR_RUN) flow/place.tcl)
	@grep "^worst slack\|^tns" $(BUILD)/$(1)/5_place.log

# PICTURE
$(BUILD)/$(1)/5_place_image.sum: FORCE $(BUILD)/$(1)/5_place.odb
	$$(call content_sum,$(BUILD)/$(1)/5_place.def $$($(1)_BOX_LEFS) flow/platform.tcl flow/image.tcl)
$(BUILD)/$(1)/5_place.png: $(BUILD)/$(1)/5_place_image.sum
	$$(call run_stage,$(1),5_place_image,$$($(1)_ENV) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl)
endef

# LEVEL VIEWS
osb_top_BLACKBOXES := $(PARTITIONS)
ifeq ($(BOXES),views)
osb_top_SYNTH_LIBS := $(BOX_LIBS_SS)
endif
osb_top_BOX_LEFS := $(BOX_LEFS)
osb_top_BOX_NETLISTS := $(BUILD)/osb_slice/1_synth.v
osb_top_BOX_LIBS_SS := $(BOX_LIBS_SS)
osb_top_BOX_LIBS_FF := $(BOX_LIBS_FF)
osb_top_BOX_LIBS_TT := $(BOX_LIBS_TT)

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# PARTITION ABSTRACTS
# A LEF with supply pins on the M6 straps only, and a timing model at SS and at FF, each corner
# in a session of its own.
define abstract_rules
abstract-$(1): $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_SS.lib $(BUILD)/$(1)/$(1)_FF.lib $(BUILD)/$(1)/$(1)_TT.lib

$(BUILD)/$(1)/6_abstract.sum: FORCE $(BUILD)/$(1)/5_place.odb
	$$(call content_sum,$(BUILD)/$(1)/5_place.odb $$(SDC_$(1)) $(FLOW_COMMON) flow/$(1).tcl flow/abstract.tcl)
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/6_abstract.sum
	$$(call run_stage,$(1),6_abstract_lef,$$($(1)_ENV) FLOW_VIEW=lef $$(PNR_RUN) flow/abstract.tcl)
$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/6_abstract.sum
	$$(call run_stage,$(1),6_abstract_$$*,$$($(1)_ENV) FLOW_VIEW=lib FLOW_CORNER=$$* $$(PNR_RUN) flow/abstract.tcl)
endef
$(foreach partition,$(PARTITIONS),$(eval $(call abstract_rules,$(partition))))

# WHOLE DESIGN
place: $(addprefix place-,$(LEVELS)) $(addprefix abstract-,$(PARTITIONS))

# CI PLACEMENT
# The slice through placement, failing on unconstrained ends, constraints that match nothing,
# illegal macros and supplies left open.
ci-place: $(BUILD)/osb_slice/5_place.odb
	$(call run_stage,osb_slice,ci_checks,$(osb_slice_ENV) $(PNR_RUN) flow/ci_checks.tcl)
	@tail -8 $(BUILD)/osb_slice/ci_checks.log

# CI FLOORPLAN RULES
# Own checks of the placed levels against scripts/rules, and the protocol models
include scripts/checks.mk
include protocol/model.mk

# CI EARLY SIGN-OFF
# Constraints and taps of every level on its placed DEF.
ci-early: place
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --early $(BUILD)/$$level/5_place.def || exit 1; \
	done

FORCE:

# Tool commands and the targets that name the tools
include tools/tools.mk
