# ECO ON A RELEASED TOP
# A change to a released top reaches its routed database as an ECO, so that the base's layout and
# scan chains stay. The change to the RTL and tests is a patch (ECO_PATCH) that goes onto a copy of
# the sources, and the top is synthesized again from that copy with the released script. ECO_BASE
# names the folder of the released top's build, and ECO_BASE_RELEASE the release that it must be:
# its final DEF must have the sum that eco/bases.txt gives for that release.
# - A metal-only change (ECO_CHANGE, a list of connections) rewires the base's final layout and its
#   spare cells, and the new synthesis serves only the proofs.
# - Otherwise the new netlist takes the base's scan chains, and the router applies it to the base's
#   routed database, placing new cells.
# No change is pending: make eco ECO_PATCH=eco/NAME.patch ECO_CHANGE=eco/NAME.tcl names one.
ECO_PATCH ?=
ECO_CHANGE ?=
ECO_BASE ?= $(BUILD)/osb_top
ECO_BASE_RELEASE ?= 1.5.2
ECO_BASE_SUM ?= $(shell sed -n 's/^$(ECO_BASE_RELEASE) osb_top \([0-9a-f]*\)$$/\1/p' eco/bases.txt)
# Outputs of the change's gates, whose worst paths the flat timing reports at both grades
ECO_THROUGH ?=
ECO_SRC := $(BUILD)/eco/src
ECO := $(BUILD)/osb_top_eco

.PHONY: eco-sources eco eco-abstract release-views eco-masks-selftest

# PATCHED SOURCES
ECO_INPUTS := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/*.sh tb/cells/* tests/cases/*.sv tests/cases/*.sh models/*))
$(BUILD)/eco/src.sum: FORCE
	$(call content_sum,$(ECO_PATCH) $(ECO_INPUTS))
$(ECO_SRC)/.applied: $(BUILD)/eco/src.sum
	@test -n "$(ECO_PATCH)" || { echo "eco: name the change, make eco ECO_PATCH=eco/NAME.patch"; exit 1; }
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb tests models $(ECO_SRC)/
	@patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	@touch $@
	@echo "eco: $(ECO_PATCH) applied to a copy in $(ECO_SRC)"
eco-sources: $(ECO_SRC)/.applied

# RTL OF THE NEW TOP
ECO_RTL_FILES := $(sort $(notdir $(wildcard rtl/*.sv)) $(if $(ECO_PATCH),$(notdir $(shell sed -n 's|^+++ b/\(rtl/[^ ]*\.sv\)$$|\1|p' $(ECO_PATCH)))))
RTL_osb_top_eco := $(ECO_SRC)/rtl/osb_pkg.sv $(addprefix $(ECO_SRC)/rtl/,$(filter-out osb_pkg.sv,$(ECO_RTL_FILES)))
# Constraints that the change adds, read after the top's own
ECO_SDC ?=
SDC_osb_top_eco := $(SDC_osb_top) $(ECO_SDC)
osb_top_eco_ENV = $(osb_top_SDC_VARS) FLOW_LEVEL=osb_top FLOW_RESULTS=$(ECO) FLOW_THREADS=$(THREADS) \
  FLOW_SDC="$(SDC_osb_top_eco)" FLOW_BOX_LEFS="$(osb_top_BOX_LEFS)" FLOW_BOX_LIBS_SS="$(osb_top_BOX_LIBS_SS)" \
  FLOW_BOX_LIBS_FF="$(osb_top_BOX_LIBS_FF)" FLOW_BOX_LIBS_TT="$(osb_top_BOX_LIBS_TT)"

$(ECO)/sdc_vars.txt: $(BUILD)/osb_top/sdc_vars.txt
	@mkdir -p $(@D)
	@if ! cmp -s $< $@; then cp $< $@; fi

# SYNTHESIS
# The same script and constraints as the released top, so that logic the patch leaves alone maps as
# it did
$(ECO)/1_synth.sum: FORCE $(ECO_SRC)/.applied $(ECO)/sdc_vars.txt $(osb_top_SYNTH_LIBS)
	$(call content_sum,$(RTL_osb_top_eco) $(SDC_osb_top) $(ECO)/sdc_vars.txt $(osb_top_SYNTH_LIBS) tools/synth.tcl \
	  flow/platform.tcl flow/osb_top.tcl)
$(ECO)/1_synth.v: $(ECO)/1_synth.sum
	@rm -f $(ECO)/times.txt
	$(call run_stage,osb_top_eco,1_synth,$(subst FLOW_SDC="$(SDC_osb_top_eco)",FLOW_SDC="$(SDC_osb_top)",$(osb_top_eco_ENV)) \
	  FLOW_SOURCES="$(RTL_osb_top_eco)" FLOW_BLACKBOXES="$(PARTITIONS)" FLOW_BOX_LIBS="$(osb_top_SYNTH_LIBS)" $(SYNTH_RUN))

# SCAN MAP OF THE RELEASED LAYOUT
$(ECO)/8_scan_map.sum: FORCE $(ECO_BASE)/6_4_eco.odb $(ECO)/sdc_vars.txt
	$(call content_sum,$(ECO_BASE)/6_4_eco.odb $(SDC_osb_top) $(ECO)/sdc_vars.txt $(FLOW_COMMON) flow/osb_top.tcl \
	  flow/eco_scan_map.tcl)
$(ECO)/8_scan_map.txt: $(ECO)/8_scan_map.sum
	$(call run_stage,osb_top_eco,8_scan_map,$(osb_top_eco_ENV) ECO_BASE=$(ECO_BASE) $(PNR_RUN) flow/eco_scan_map.tcl)
	@grep "^scan map: " $(ECO)/8_scan_map.log

# NEW NETLIST WITH THE RELEASED SCAN CHAINS
$(ECO)/8_eco_scan.sum: FORCE $(ECO)/1_synth.v $(ECO)/8_scan_map.txt
	$(call content_sum,$(ECO)/1_synth.v $(ECO)/8_scan_map.txt $(SDC_osb_top_eco) $(ECO)/sdc_vars.txt $(osb_top_BOX_VIEWS) \
	  $(FLOW_COMMON) flow/osb_top.tcl flow/scan.tcl flow/eco_netlist.tcl)
$(ECO)/8_eco_scan.v: $(ECO)/8_eco_scan.sum
	$(call run_stage,osb_top_eco,8_eco_netlist,$(osb_top_eco_ENV) $(PNR_RUN) flow/eco_netlist.tcl)
	@grep "^eco scan: \|^scan: " $(ECO)/8_eco_netlist.log

ifneq ($(ECO_CHANGE),)
# BASE CHECK
# The base is the released layout when its final DEF has the released sum. Its scan chains, which a
# metal-only change keeps, are copied for the scan flush.
$(ECO)/8_base.txt: $(ECO_BASE)/6_final.odb
	@mkdir -p $(@D)
	@test -n "$(ECO_BASE_SUM)" || { echo "eco: eco/bases.txt gives no sum for release $(ECO_BASE_RELEASE)"; exit 1; }
	@sum=$$(sha256sum $(ECO_BASE)/6_final.def | cut -d' ' -f1); \
	  if [ "$$sum" != "$(ECO_BASE_SUM)" ]; then \
	    echo "eco: base $(ECO_BASE)/6_final.def has sum $$sum, not that of release $(ECO_BASE_RELEASE), $(ECO_BASE_SUM)"; exit 1; fi; \
	  echo "$$sum  $(ECO_BASE)/6_final.def" > $@
	@echo "eco: base DEF $$(cat $@)"
	@grep "^scan: chain " $(ECO_BASE)/5_place.log > $(ECO)/8_base_chains.log

# METAL-ONLY CHANGE AND ROUTE
$(ECO)/6_4_eco.sum: FORCE $(ECO)/8_base.txt $(ECO_BASE)/6_final.odb $(osb_top_BOX_VIEWS) $(ECO)/sdc_vars.txt
	$(call content_sum,$(ECO_BASE)/6_final.odb $(ECO_CHANGE) $(SDC_osb_top_eco) $(ECO)/sdc_vars.txt $(osb_top_BOX_VIEWS) \
	  $(FLOW_COMMON) flow/osb_top.tcl flow/report.tcl flow/eco_metal.tcl)
$(ECO)/6_4_eco.odb: $(ECO)/6_4_eco.sum
	$(call run_stage,osb_top_eco,6_4_eco,$(osb_top_eco_ENV) ECO_BASE=$(ECO_BASE) ECO_CHANGE=$(ECO_CHANGE) $(PNR_RUN) \
	  flow/eco_metal.tcl)
	@grep "^slack: \|^eco: [0-9]\|^route: \|^tree: .* insertion" $(ECO)/6_4_eco.log
else
# LAYOUT UPDATE, ROUTE AND REPAIR
$(ECO)/6_4_eco.sum: FORCE $(ECO_BASE)/6_4_eco.odb $(ECO_BASE)/6_3_route.spef $(ECO)/8_eco_scan.v $(osb_top_BOX_VIEWS)
	$(call content_sum,$(ECO_BASE)/6_4_eco.odb $(ECO_BASE)/6_3_route.spef $(ECO)/8_eco_scan.v $(SDC_osb_top_eco) \
	  $(ECO)/sdc_vars.txt $(osb_top_BOX_VIEWS) $(FLOW_COMMON) flow/osb_top.tcl flow/report.tcl flow/eco_update.tcl tools/eco_hooks.tcl)
$(ECO)/6_4_eco.odb: $(ECO)/6_4_eco.sum
	$(call run_stage,osb_top_eco,6_4_eco,$(osb_top_eco_ENV) ECO_BASE=$(ECO_BASE) $(ECO_PNR_RUN) flow/eco_update.tcl)
	@grep "^slack: \|^eco: \|^route: \|^tree: .* insertion" $(ECO)/6_4_eco.log
endif

$(eval $(call final_rules,osb_top_eco,osb_top))

# The synthesis of the patched RTL is what sign-off's size, equiv and gatesim checks compare the ECO'd
# netlist with, so the stage builds it although a metal-only change does not use it.
eco: $(ECO)/6_final.gds $(ECO)/6_final.png $(ECO)/8_footprint.txt $(ECO)/6_final_eco.png $(ECO)/8_masks.txt \
  $(ECO)/1_synth.v

# VIEWS OF THE RELEASE
# The own checks, sign-off and the hand-off read the levels of the release under one folder, with
# the release's sources. A base release is the levels as built from rtl/. A release made by an ECO
# names its top's folder and the patched sources:
# make signoff RELEASE_TOP=osb_top_eco RELEASE_SOURCES=build/eco/src ECO_PATCH=... ECO_CHANGE=...
RELEASE_VIEWS := $(BUILD)/release
RELEASE_TOP ?= osb_top
RELEASE_SOURCES ?= .
RELEASE_ECO := $(filter $(notdir $(ECO)),$(RELEASE_TOP))
RELEASE_RTL_osb_top := $(if $(RELEASE_ECO),$(RTL_osb_top_eco),$(RTL_osb_top))
RELEASE_THROUGH := $(if $(RELEASE_ECO),$(ECO_THROUGH))
release-views: $(if $(RELEASE_ECO),eco $(ECO_SRC)/.applied)
	@mkdir -p $(RELEASE_VIEWS)
	@ln -sfn ../osb_slice $(RELEASE_VIEWS)/osb_slice
	@ln -sfn ../osb_xbar $(RELEASE_VIEWS)/osb_xbar
	@ln -sfn ../$(RELEASE_TOP) $(RELEASE_VIEWS)/osb_top

# TOP ABSTRACT
# The ECO'd top's LEF and timing views, as the released top's, each corner in a session of its own
$(ECO)/7_abstract.sum: FORCE $(ECO)/6_final.odb $(osb_top_BOX_VIEWS)
	$(call content_sum,$(ECO)/6_final.odb $(ECO)/6_final.spef $(SDC_osb_top_eco) $(ECO)/sdc_vars.txt $(osb_top_BOX_VIEWS) \
	  $(FLOW_COMMON) flow/osb_top.tcl flow/abstract.tcl)
$(ECO)/osb_top.lef: $(ECO)/7_abstract.sum
	$(call run_stage,osb_top_eco,7_abstract_lef,$(osb_top_eco_ENV) FLOW_VIEW=lef $(PNR_RUN) flow/abstract.tcl)
$(ECO)/osb_top_%.lib: $(ECO)/7_abstract.sum
	$(call run_stage,osb_top_eco,7_abstract_$*,$(osb_top_eco_ENV) FLOW_VIEW=lib FLOW_CORNER=$* $(PNR_RUN) flow/abstract.tcl)
eco-abstract: $(ECO)/osb_top.lef $(ECO)/osb_top_SS.lib $(ECO)/osb_top_FF.lib $(ECO)/osb_top_TT.lib

# SPARE LIST
# The ECO'd top's spare cells that are left for the next change. Every stage of the base and of the
# ECO must hold all spares in their places, and the cells that the change used, from the footprint,
# are left out. A second file gives each group's cells built, used and left.
ECO_SPARE_DEFS := $(foreach stage,5_place 6_1_cts 6_2_grt 6_3_route 6_4_eco 6_final,$(ECO_BASE)/$(stage).def) \
  $(ECO)/6_4_eco.def $(ECO)/6_final.def
$(ECO)/7_spares.sum: FORCE $(ECO)/6_final.odb $(ECO)/8_footprint.txt
	$(call content_sum,$(ECO_SPARE_DEFS) $(ECO)/8_used_spares.txt flow/osb_top.tcl flow/spare_list.py)
$(ECO)/osb_top.spares.csv: $(ECO)/7_spares.sum
	$(call run_stage,osb_top_eco,7_spares,python3 flow/spare_list.py $(ECO) osb_top \
	  --groups $$(sed -n 's/^set spare_groups //p' flow/osb_top.tcl) --defs $(ECO_SPARE_DEFS) \
	  --used $(ECO)/8_used_spares.txt --csv $@ --summary $(ECO)/osb_top.spare_groups.csv)
	@tail -1 $(ECO)/7_spares.log
$(ECO)/osb_top.spare_groups.csv: $(ECO)/osb_top.spares.csv

# FOOTPRINT AND PICTURE
# The ECO'd top against its base: cells added, removed, resized and moved, nets changed with their
# wirelength, the spare cells used and what each now drives, and a picture of the top with the
# added cells, used spares and changed nets marked
FOOTPRINT_LEFS := $(KIT_LEFS) $(osb_top_BOX_LEFS)
$(ECO)/8_footprint.sum: FORCE $(ECO_BASE)/6_final.odb $(ECO)/6_final.odb
	$(call content_sum,$(ECO_BASE)/6_final.def $(ECO)/6_final.def $(FOOTPRINT_LEFS) $(ECO_CHANGE) scripts/eco_footprint.py)
$(ECO)/8_footprint.txt: $(ECO)/8_footprint.sum
	@python3 scripts/eco_footprint.py $(ECO_BASE)/6_final.def $(ECO)/6_final.def \
	  --added $(ECO)/8_added_cells.txt --removed $(ECO)/8_removed_cells.txt --spares $(ECO)/8_used_spares.txt \
	  --nets $(ECO)/8_changed_nets.txt --lef $(FOOTPRINT_LEFS) $(if $(ECO_CHANGE),--change $(ECO_CHANGE)) > $@.new
	@mv $@.new $@
	@cat $@
$(ECO)/8_added_cells.txt $(ECO)/8_removed_cells.txt $(ECO)/8_used_spares.txt $(ECO)/8_changed_nets.txt: \
  $(ECO)/8_footprint.txt
$(ECO)/6_final_eco.sum: FORCE $(ECO)/8_footprint.txt
	$(call content_sum,$(ECO)/6_final.def $(ECO)/8_added_cells.txt $(ECO)/8_used_spares.txt $(ECO)/8_changed_nets.txt \
	  $(osb_top_BOX_LEFS) flow/platform.tcl flow/eco_image.tcl)
$(ECO)/6_final_eco.png: $(ECO)/6_final_eco.sum
	$(call run_stage,osb_top_eco,6_final_eco_image,$(osb_top_eco_ENV) FLOW_STAGE=6_final ECO_CELLS=$(ECO)/8_added_cells.txt \
	  ECO_SPARES=$(ECO)/8_used_spares.txt ECO_NETS=$(ECO)/8_changed_nets.txt \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/eco_image.tcl)
	@grep "^eco image: " $(ECO)/6_final_eco_image.log

# MASKS
# The GDS of the ECO'd top against the base's, layer by layer, with the kit's layer names: the
# layers that differ are the masks to make again.
ECO_LAYER_NAMES := $(KIT)/KLayout/asap7.lyp $(KIT)/KLayout/asap7.lyt
$(ECO)/8_masks.sum: FORCE $(ECO_BASE)/6_final.gds $(ECO)/6_final.gds
	$(call content_sum,$(ECO_BASE)/6_final.gds $(ECO)/6_final.gds $(ECO_LAYER_NAMES) scripts/eco_masks.py)
$(ECO)/8_masks.txt: $(ECO)/8_masks.sum
	@set -o pipefail; python3 scripts/eco_masks.py $(ECO_BASE)/6_final.gds $(ECO)/6_final.gds \
	  --layers $(ECO_LAYER_NAMES) | tee $@.new
	@mv $@.new $@

# The comparison must fail on a cut copy of the ECO'd GDS.
eco-masks-selftest: $(ECO)/6_final.gds
	@mkdir -p $(BUILD)/eco
	@head -c 1000000 $(ECO)/6_final.gds > $(BUILD)/eco/cut.gds
	@if python3 scripts/eco_masks.py $(ECO_BASE)/6_final.gds $(BUILD)/eco/cut.gds --layers $(ECO_LAYER_NAMES); then \
	  echo "masks: a cut GDS passed"; exit 1; fi
	@rm $(BUILD)/eco/cut.gds
	@echo "masks: failed on a cut GDS, as it must"
