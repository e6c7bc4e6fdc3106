# TOOL COMMANDS
# Synthesis runs gatesyn on tools/synth.tcl; floorplan, grid, scan, placement and views run laypnr
# on the OpenROAD scripts in flow/, with the options of tools/pnr_hooks.tcl.
SYNTH_RUN = gatesyn tools/synth.tcl
PNR_RUN = FLOW_HOOKS=tools/pnr_hooks.tcl laypnr -exit -no_splash

# The versions that tools/README.rst names
tools-check:
	@gatesyn --version | grep -q "^gatesyn 0.19.0 " || { echo "gatesyn is not 0.19.0"; exit 1; }
	@laypnr -version | grep -q "^0.25.0 " || { echo "laypnr is not 0.25.0"; exit 1; }
	@eqcheck --version | grep -q "^eqcheck 0.14.0 " || { echo "eqcheck is not 0.14.0"; exit 1; }
	@command -v openroad > /dev/null || { echo "openroad is missing"; exit 1; }
	@echo "tools: gatesyn 0.19.0, laypnr 0.25.0, eqcheck 0.14.0, openroad"

# EQUIVALENCE
# eqcheck proves the placed, stitched slice equal to its RTL, with scan_en held at 0 and the scan
# outputs taken off both sides, and each partition's final netlist, spare cells included, the same
# way. It refuses paths through links and inputs in its working folder, so it runs in the real build
# folder with its inputs one folder below.
.PHONY: equivalence ci-equiv tools-check equiv-final
equivalence: $(BUILD)/osb_slice/7_equiv.pass
ci-equiv: equivalence

# A level $(1), its stage $(2) and the name of the proof $(3)
define equiv_rules
$(BUILD)/$(1)/$(3).sum: FORCE $(BUILD)/$(1)/$(2).odb
	$$(call content_sum,$(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/1_synth.v $$(RTL_$(1)) \
	  tools/equiv.tcl flow/equiv_netlist.tcl flow/platform.tcl flow/$(1).tcl)
$(BUILD)/$(1)/$(3).pass: $(BUILD)/$(1)/$(3).sum
	@rm -rf $(BUILD)/$(1)/$(3) $$@
	@mkdir -p $(BUILD)/$(1)/$(3)/in
	$$(call run_stage,$(1),$(3)_reference,$$($(1)_ENV) EQUIV_WORK=$$(realpath $(BUILD))/$(1)/$(3) \
	  FLOW_SOURCES="$$(RTL_$(1))" gatesyn tools/equiv.tcl)
	$$(call run_stage,$(1),$(3)_netlist,$$($(1)_ENV) EQUIV_STAGE=$(2) \
	  EQUIV_NETLIST=$$(realpath $(BUILD))/$(1)/$(3)/in/net.v $$(PNR_RUN) flow/equiv_netlist.tcl)
	@cp -r $(BUILD)/$(1)/1_synth_stages $(BUILD)/$(1)/$(3)/in/stages
	$$(call run_stage,$(1),$(3),env -C $$(realpath $(BUILD))/$(1)/$(3) eqcheck --config job.yaml)
	@grep -h "Verdict" $(BUILD)/$(1)/$(3).log | sed 's/.*Verdict/Verdict/' | cut -c1-160
	@touch $$@
endef
$(eval $(call equiv_rules,osb_slice,5_place,7_equiv))
$(foreach level,$(PARTITIONS),$(eval $(call equiv_rules,$(level),6_final,7_equiv_final)))

# The final netlists beside sign-off's own proof, with the spare cells in: the partitions here, the
# release's top through equiv-top with its partitions as boxes. An ECO'd top is the base's netlist
# rewired, not the patched sources' synthesis, whose stages as hints left eqcheck with no relation
# between the registers (INCONCLUSIVE), so it goes without them.
equiv-final: $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/7_equiv_final.pass)
	@$(MAKE) -s equiv-top NETLIST=$(BUILD)/$(RELEASE_TOP)/6_final.v EQUIV_SOURCES="$(RELEASE_RTL_osb_top)" \
	  EQUIV_NAME=final $(if $(RELEASE_ECO),EQUIV_HINTS="")

# SIMULATION
# Four-state, from X, with the cells' timing blocks off. The scripts add -f FILES, the top and
# plusargs.
SIM_RUN = poppy sim
SIM_FLAGS = -nospecify --threads $(THREADS) --build-threads $(THREADS)
SIM_TOP = --top

# Proof of an ECO'd top against its RTL
include tools/equiv.mk

# The top's ECO stage takes the router's own ECO commands from a second hook file.
ECO_PNR_RUN = ECO_HOOKS=tools/eco_hooks.tcl $(PNR_RUN)
