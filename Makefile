LEVELS := osb_slice osb_xbar osb_top
PARTITIONS := osb_slice osb_xbar
BUILD ?= build
THREADS := 4
SHELL := bash

.PHONY: all place final ci-place ci-early FORCE $(addprefix synth-,$(LEVELS)) $(addprefix place-,$(LEVELS)) \
  $(addprefix cts-,$(LEVELS)) $(addprefix global-route-,$(LEVELS)) $(addprefix route-,$(LEVELS)) \
  $(addprefix final-,$(LEVELS)) $(addprefix abstract-,$(LEVELS))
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

# SPEED GRADES
# Each grade's sign-off configuration gives the constraints their period and port budgets as
# variables of the mode. The layout is built to the 1,250 MHz grade, whose budgets leave no
# core-clock path more time than the 1,125 MHz grade's, and both grades sign off that one layout.
GRADES := 1125 1250
FLOW_GRADE := 1250
grade_name = $(1)$(if $(filter 1250,$(2)),_1250)
grade_config = signoff/$(call grade_name,$(1),$(2)).toml
grade_vars = $(shell python3 scripts/sdc_vars.py $(call grade_config,$(1),$(2)) $(3))

# Views of the partitions, read by the top. BOXES=stub synthesizes the top before they exist.
BOX_LEFS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef)
BOX_LIBS_SS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p)_SS.lib)
BOX_LIBS_FF := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p)_FF.lib)
BOX_LIBS_TT := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p)_TT.lib)
BOXES ?= views

FLOW_COMMON := flow/platform.tcl flow/load.tcl tools/pnr_hooks.tcl

# Kit views that the GDS merge reads
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L SL R,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(KIT)/lef/fakeram_256x128.lef
KIT_GDS := $(foreach flavour,L SL R,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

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
$(1)_SDC_VARS := $$(call grade_vars,$(1),$(FLOW_GRADE),func)
$(1)_ENV := $$($(1)_SDC_VARS) FLOW_LEVEL=$(1) FLOW_RESULTS=$(BUILD)/$(1) FLOW_THREADS=$(THREADS) FLOW_SDC="$$(SDC_$(1))" \
  FLOW_BOX_LEFS="$$($(1)_BOX_LEFS)" FLOW_BOX_LIBS_SS="$$($(1)_BOX_LIBS_SS)" FLOW_BOX_LIBS_FF="$$($(1)_BOX_LIBS_FF)" \
  FLOW_BOX_LIBS_TT="$$($(1)_BOX_LIBS_TT)"

synth-$(1): $(BUILD)/$(1)/1_synth.v

# Constraint variables of the grade the layout is built to
$(BUILD)/$(1)/sdc_vars.txt: FORCE
	@mkdir -p $$(@D)
	@echo "$$($(1)_SDC_VARS)" > $$@.new
	@if [ ! -s $$@.new ] || [ "$$$$(wc -w < $$@.new)" -eq 0 ]; then echo "$(1): no constraint variables"; exit 1; fi
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
place-$(1): $(BUILD)/$(1)/5_place.odb $(BUILD)/$(1)/5_place.png
cts-$(1): $(BUILD)/$(1)/6_1_cts.odb
global-route-$(1): $(BUILD)/$(1)/6_2_grt.odb
route-$(1): $(BUILD)/$(1)/6_3_route.odb
final-$(1): $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/6_final.png

# SYNTHESIS
$(BUILD)/$(1)/1_synth.sum: FORCE $(BUILD)/$(1)/sdc_vars.txt $$($(1)_SYNTH_LIBS)
	$$(call content_sum,$$(RTL_$(1)) $$(SDC_$(1)) $(BUILD)/$(1)/sdc_vars.txt $$($(1)_SYNTH_LIBS) tools/synth.tcl flow/platform.tcl flow/$(1).tcl)
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sum
	@rm -f $(BUILD)/$(1)/times.txt
	$$(call run_stage,$(1),1_synth,$$($(1)_ENV) FLOW_SOURCES="$$(RTL_$(1))" FLOW_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	  FLOW_BOX_LIBS="$$($(1)_SYNTH_LIBS)" $$(SYNTH_RUN))

# FLOORPLAN
$(BUILD)/$(1)/2_floorplan.sum: FORCE $(BUILD)/$(1)/1_synth.v $$($(1)_BOX_LEFS) $$($(1)_BOX_LIBS_SS) $$($(1)_BOX_NETLISTS)
	$$(call content_sum,$(BUILD)/$(1)/1_synth.v $$(SDC_$(1)) $(BUILD)/$(1)/sdc_vars.txt $$($(1)_BOX_LEFS) $$($(1)_BOX_LIBS_SS) $$($(1)_BOX_NETLISTS) \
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
	$$(call content_sum,$(BUILD)/$(1)/4_scan.odb $$(SDC_$(1)) $(BUILD)/$(1)/sdc_vars.txt $(FLOW_COMMON) flow/$(1).tcl flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl)
$(BUILD)/$(1)/5_place.odb: $(BUILD)/$(1)/5_place.sum
	$$(call run_stage,$(1),5_place,$$($(1)_ENV) $$(PNR_RUN) flow/place.tcl)
	@grep "^worst slack\|^tns" $(BUILD)/$(1)/5_place.log

# PICTURE
$(BUILD)/$(1)/5_place_image.sum: FORCE $(BUILD)/$(1)/5_place.odb
	$$(call content_sum,$(BUILD)/$(1)/5_place.def $$($(1)_BOX_LEFS) flow/platform.tcl flow/image.tcl)
$(BUILD)/$(1)/5_place.png: $(BUILD)/$(1)/5_place_image.sum
	$$(call run_stage,$(1),5_place_image,$$($(1)_ENV) FLOW_STAGE=5_place QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl)

# CLOCK TREE AND ITS REPAIR
$(BUILD)/$(1)/6_1_cts.sum: FORCE $(BUILD)/$(1)/5_place.odb $$($(1)_BOX_VIEWS)
	$$(call content_sum,$(BUILD)/$(1)/5_place.odb $$(SDC_$(1)) $(BUILD)/$(1)/sdc_vars.txt $$($(1)_BOX_VIEWS) $(FLOW_COMMON) flow/$(1).tcl \
	  flow/report.tcl flow/cts.tcl)
$(BUILD)/$(1)/6_1_cts.odb: $(BUILD)/$(1)/6_1_cts.sum
	$$(call run_stage,$(1),6_1_cts,$$($(1)_ENV) $$(PNR_RUN) flow/cts.tcl)
	@grep "^slack: repaired\|^tree: repaired .* insertion" $(BUILD)/$(1)/6_1_cts.log

# GLOBAL ROUTE, ANTENNAS AND REPAIR
$(BUILD)/$(1)/6_2_grt.sum: FORCE $(BUILD)/$(1)/6_1_cts.odb $$($(1)_BOX_VIEWS)
	$$(call content_sum,$(BUILD)/$(1)/6_1_cts.odb $$(SDC_$(1)) $(BUILD)/$(1)/sdc_vars.txt $$($(1)_BOX_VIEWS) $(FLOW_COMMON) flow/$(1).tcl \
	  flow/report.tcl flow/global_route.tcl)
$(BUILD)/$(1)/6_2_grt.odb: $(BUILD)/$(1)/6_2_grt.sum
	$$(call run_stage,$(1),6_2_grt,$$($(1)_ENV) $$(PNR_RUN) flow/global_route.tcl)
	@grep "^slack: \|^tree: repaired .* insertion\|^route: \|^antennas: " $(BUILD)/$(1)/6_2_grt.log

# DETAILED ROUTE
$(BUILD)/$(1)/6_3_route.sum: FORCE $(BUILD)/$(1)/6_2_grt.odb $$($(1)_BOX_VIEWS)
	$$(call content_sum,$(BUILD)/$(1)/6_2_grt.odb $$(SDC_$(1)) $(BUILD)/$(1)/sdc_vars.txt $$($(1)_BOX_VIEWS) $(FLOW_COMMON) flow/$(1).tcl \
	  flow/report.tcl flow/route.tcl)
$(BUILD)/$(1)/6_3_route.odb: $(BUILD)/$(1)/6_3_route.sum
	$$(call run_stage,$(1),6_3_route,$$($(1)_ENV) $$(PNR_RUN) flow/route.tcl)
	@grep "^slack: \|^tree: .* insertion\|^route: " $(BUILD)/$(1)/6_3_route.log

# ECO ON THE ROUTED DATABASE
$(BUILD)/$(1)/6_4_eco.sum: FORCE $(BUILD)/$(1)/6_3_route.odb $$($(1)_BOX_VIEWS)
	$$(call content_sum,$(BUILD)/$(1)/6_3_route.odb $(BUILD)/$(1)/6_3_route.spef $$(SDC_$(1)) $(BUILD)/$(1)/sdc_vars.txt $$($(1)_BOX_VIEWS) \
	  $(FLOW_COMMON) flow/$(1).tcl flow/report.tcl flow/eco.tcl)
$(BUILD)/$(1)/6_4_eco.odb: $(BUILD)/$(1)/6_4_eco.sum
	$$(call run_stage,$(1),6_4_eco,$$($(1)_ENV) $$(PNR_RUN) flow/eco.tcl)
	@grep "^slack: \|^eco: " $(BUILD)/$(1)/6_4_eco.log
$(BUILD)/$(1)/6_3_route.spef: $(BUILD)/$(1)/6_3_route.odb

endef

# Fill, final views, GDS and picture of a level's routed database in $(BUILD)/$(1), for the level
# $(2). The ECO of the top uses them too.
define final_rules
# FILL AND FINAL VIEWS
$(BUILD)/$(1)/6_final.sum: FORCE $(BUILD)/$(1)/6_4_eco.odb $$($(2)_BOX_VIEWS)
	$$(call content_sum,$(BUILD)/$(1)/6_4_eco.odb $$(SDC_$(1)) $(BUILD)/$(1)/sdc_vars.txt $$($(2)_BOX_VIEWS) $(FLOW_COMMON) flow/$(2).tcl \
	  flow/report.tcl flow/final.tcl)
$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/6_final.sum
	$$(call run_stage,$(1),6_final,$$($(1)_ENV) $$(PNR_RUN) flow/final.tcl)
	@grep "^slack: \|^tree: .* insertion\|^route: \|^cells: " $(BUILD)/$(1)/6_final.log
$(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef $(BUILD)/$(1)/6_final.sdc \
  $(BUILD)/$(1)/6_final_open_ports.txt: $(BUILD)/$(1)/6_final.odb

# GDS
# KLayout streams the final DEF with the kit's cell GDS (and the partitions' own at the top) as
# instances, through a copy of the platform's technology file that names the LEFs from the DEF's
# folder. The SRAMs have no GDS. The pin shapes of the level must then lie on metal.
$(BUILD)/$(1)/6_final_gds.sum: FORCE $(BUILD)/$(1)/6_final.odb $$($(2)_BOX_GDS)
	$$(call content_sum,$(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final_open_ports.txt $$($(2)_BOX_LEFS) \
	  $$($(2)_BOX_GDS) flow/gds_pins.py)
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final_gds.sum
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(BUILD)/$(1)/6_final.lyt --lef-files $(KIT_LEFS) $$($(2)_BOX_LEFS) --reference-dir $(BUILD)/$(1)
	$$(call run_stage,$(1),6_final_gds,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(2) \
	  -rd in_def=$(BUILD)/$(1)/6_final.def -rd in_files="$(KIT_GDS) $$($(2)_BOX_GDS)" -rd seal_file= \
	  -rd out_file=$(BUILD)/$(1)/6_final.gds -rd tech_file=$(BUILD)/$(1)/6_final.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)
	$$(call run_stage,$(1),6_final_pins,klayout -zz -rd gds=$(BUILD)/$(1)/6_final.gds -rd design_name=$(2) \
	  -rd open_ports=$(BUILD)/$(1)/6_final_open_ports.txt -r flow/gds_pins.py)
	@tail -1 $(BUILD)/$(1)/6_final_pins.log

# FINAL PICTURE
$(BUILD)/$(1)/6_final_image.sum: FORCE $(BUILD)/$(1)/6_final.odb
	$$(call content_sum,$(BUILD)/$(1)/6_final.def $$($(2)_BOX_LEFS) flow/platform.tcl flow/image.tcl)
$(BUILD)/$(1)/6_final.png: $(BUILD)/$(1)/6_final_image.sum
	$$(call run_stage,$(1),6_final_image,$$($(1)_ENV) FLOW_STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl)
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
osb_top_BOX_VIEWS := $(BOX_LEFS) $(BOX_LIBS_SS) $(BOX_LIBS_FF) $(BOX_LIBS_TT)
osb_top_BOX_GDS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/6_final.gds)

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call final_rules,$(level),$(level))))

# ECO stages for a change to a released top
include eco/eco.mk

# ABSTRACTS
# From the routed level: a LEF whose supply pins are the level's top straps (M6 in a partition),
# and a timing model at SS, TT and FF, each corner in a session of its own.
define abstract_rules
abstract-$(1): $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_SS.lib $(BUILD)/$(1)/$(1)_FF.lib $(BUILD)/$(1)/$(1)_TT.lib

$(BUILD)/$(1)/7_abstract.sum: FORCE $(BUILD)/$(1)/6_final.odb $$($(1)_BOX_VIEWS)
	$$(call content_sum,$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef $$(SDC_$(1)) $(BUILD)/$(1)/sdc_vars.txt $$($(1)_BOX_VIEWS) \
	  $(FLOW_COMMON) flow/$(1).tcl flow/abstract.tcl)
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/7_abstract.sum
	$$(call run_stage,$(1),7_abstract_lef,$$($(1)_ENV) FLOW_VIEW=lef $$(PNR_RUN) flow/abstract.tcl)
$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/7_abstract.sum
	$$(call run_stage,$(1),7_abstract_$$*,$$($(1)_ENV) FLOW_VIEW=lib FLOW_CORNER=$$* $$(PNR_RUN) flow/abstract.tcl)
endef
$(foreach level,$(LEVELS),$(eval $(call abstract_rules,$(level))))

# WHOLE DESIGN
# The top is placed and routed against the views of the routed partitions.
place: $(addprefix place-,$(LEVELS))
final: $(addprefix final-,$(LEVELS)) $(addprefix abstract-,$(LEVELS))

# HANDOFF
# Every level's GDS, abstract, timing models at SS and FF, netlist, parasitics, constraints and pin
# table by mode, the measured read latency and idle ratio, with a manifest and checksums, checked
# once collected
include scripts/handoff.mk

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
# Constraints and taps of every level on its placed DEF at both grades; the top reads the
# partitions' views at every corner.
ci-early: place $(addprefix abstract-,$(PARTITIONS))
	@for level in $(LEVELS); do \
	  for grade in $(GRADES); do \
	    config=$$level$$([ $$grade = 1250 ] && echo _1250); \
	    signoff run signoff/$$config.toml --early $(BUILD)/$$level/5_place.def --out $(BUILD)/early/$$config || exit 1; \
	  done; \
	done

# TESTBENCH
# The self-checking testbench, all runs
.PHONY: bench
bench:
	@tb/run.sh

FORCE:

# Tool commands and the targets that name the tools
include tools/tools.mk

# OWN CHECKS AND SIGN-OFF
# Gate-level scan flush and reset check, flat timing, skew, channels, idle power and latency on the
# final views, then sign-off of every level, partitions first. Every step runs; the target fails if
# any did.
include scripts/sim.mk
include scripts/signoff.mk

OWN_CHECKS := ci-floorplan utilization scan-flush reset-xcheck flat-timing skew channels latency idle-ratio crosstalk \
  equiv-final
.PHONY: signoff own-checks
own-checks: final release-views
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) -s $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# The four partition runs go side by side with the own checks, then the two tops, which take each
# partition's power from its run at the same grade. Each run's output stays in its log under
# $(BUILD)/signoff. SIGNOFF_FLAGS=--release applies the release bars. Configurations named in
# SIGNOFF_RECORD also write their figures to runs/signoff.csv, in a run without --release, which
# sign-off refuses to record. A top counts each partition's power only from a partition run that passed
# whole, so a base revision records its tops after such a run.
SIGNOFF_FLAGS ?=
SIGNOFF_RECORD ?=
SIGNOFF_PARTITIONS := $(foreach grade,$(GRADES),$(foreach level,$(PARTITIONS),$(call grade_name,$(level),$(grade))))
SIGNOFF_TOPS := $(foreach grade,$(GRADES),$(call grade_name,osb_top,$(grade)))

signoff: final release-views
	@mkdir -p $(BUILD)/signoff
	@failed=""; \
	$(MAKE) -s own-checks > $(BUILD)/signoff/own-checks.log 2>&1 & own=$$!; \
	for group in "$(SIGNOFF_PARTITIONS)" "$(SIGNOFF_TOPS)"; do \
	  jobs=$$(( 12 / $$(echo $$group | wc -w) )); \
	  runs=""; \
	  for config in $$group; do \
	    record=$$(case " $(SIGNOFF_RECORD) " in *" $$config "*) echo --record;; esac); \
	    signoff run signoff/$$config.toml -j $$jobs $(SIGNOFF_FLAGS) $$record > $(BUILD)/signoff/$$config.log 2>&1 & runs="$$runs $$!"; \
	  done; \
	  for run in $$runs; do \
	    wait $$run || true; \
	  done; \
	  for config in $$group; do \
	    tail -1 $(BUILD)/signoff/$$config.log; \
	    tail -1 $(BUILD)/signoff/$$config.log | grep -q "^SIGNOFF PASS" || failed="$$failed $$config"; \
	  done; \
	done; \
	wait $$own || failed="$$failed own-checks"; \
	tail -1 $(BUILD)/signoff/own-checks.log; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi
