# GATE-LEVEL SIMULATION
# A scan shift through every chain of the final design, and a four-state reset run on the RTL and
# on the same netlist, both of the release.
SIM_WORK ?= $(BUILD)/dft
SIM_STAGE ?= 6_final
SIM_NETLISTS = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(SIM_STAGE).v) $(BUILD)/$(RELEASE_TOP)/$(SIM_STAGE).v
SIM_KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
SIM_CELLS = $(SIM_WORK)/cells/cells.f
SIM_ENV = BUILD=$(RELEASE_VIEWS) SOURCES=$(RELEASE_SOURCES) SIM_STAGE=$(SIM_STAGE) SIM_CELLS=$(SIM_CELLS) SIM_RUN="$(SIM_RUN)" SIM_FLAGS="$(SIM_FLAGS)" SIM_TOP="$(SIM_TOP)"

.PHONY: scan-flush reset-xcheck

$(SIM_NETLISTS): $(BUILD)/%/$(SIM_STAGE).v: $(BUILD)/%/$(SIM_STAGE).odb

# CELL MODELS
# The kit's models name the R flavour only, so each file is copied for every flavour with its
# modules renamed. Their primitives are guarded by defines, so the copies load together.
$(SIM_CELLS): $(SIM_KIT_MODELS)
	@mkdir -p $(@D)
	@rm -f $@.new
	@for flavour in R L SL; do \
	  for model in $(SIM_KIT_MODELS); do \
	    copy=$(@D)/$${flavour}_$$(basename $$model); \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $$copy; \
	    echo $$copy >> $@.new; \
	  done; \
	done
	@mv $@.new $@

scan-flush: $(SIM_CELLS) $(SIM_NETLISTS) release-views
	@$(SIM_ENV) scripts/scan_flush.sh $(SIM_WORK)/scan_flush

reset-xcheck: $(SIM_CELLS) $(SIM_NETLISTS) release-views
	@$(SIM_ENV) scripts/reset_xcheck.sh $(SIM_WORK)/reset_xcheck
