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
# outputs taken off both sides. It refuses paths through links and inputs in its working folder,
# so it runs in the real build folder with its inputs one folder below.
.PHONY: equivalence ci-equiv tools-check
equivalence: $(BUILD)/osb_slice/7_equiv.pass
ci-equiv: equivalence

EQUIV_WORK = $(realpath $(BUILD))/osb_slice/7_equiv

$(BUILD)/osb_slice/7_equiv.sum: FORCE $(BUILD)/osb_slice/5_place.odb
	$(call content_sum,$(BUILD)/osb_slice/5_place.odb $(BUILD)/osb_slice/1_synth.v $(RTL_osb_slice) \
	  tools/equiv.tcl flow/equiv_netlist.tcl flow/platform.tcl flow/osb_slice.tcl)
$(BUILD)/osb_slice/7_equiv.pass: $(BUILD)/osb_slice/7_equiv.sum
	@rm -rf $(EQUIV_WORK) $@
	@mkdir -p $(EQUIV_WORK)/in
	$(call run_stage,osb_slice,7_equiv_reference,$(osb_slice_ENV) EQUIV_WORK=$(EQUIV_WORK) \
	  FLOW_SOURCES="$(RTL_osb_slice)" gatesyn tools/equiv.tcl)
	$(call run_stage,osb_slice,7_equiv_netlist,$(osb_slice_ENV) EQUIV_NETLIST=$(EQUIV_WORK)/in/net.v $(PNR_RUN) flow/equiv_netlist.tcl)
	@cp -r $(BUILD)/osb_slice/1_synth_stages $(EQUIV_WORK)/in/stages
	$(call run_stage,osb_slice,7_equiv,env -C $(EQUIV_WORK) eqcheck --config job.yaml)
	@grep -h "Verdict" $(BUILD)/osb_slice/7_equiv.log | sed 's/.*Verdict/Verdict/' | cut -c1-160
	@touch $@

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
