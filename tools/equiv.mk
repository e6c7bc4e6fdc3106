# TOP EQUIVALENCE
# equiv-top proves a top netlist (NETLIST=path), by default the ECO'd top, equal to the RTL that it
# was made from, by default the patched copy of the sources. The synthesis stages beside the netlist
# serve as hints where they exist, and EQUIV_NAME tells apart runs on netlists of one folder.
.PHONY: equiv-top

NETLIST ?= $(ECO)/6_final.v
EQUIV_SOURCES ?= $(RTL_osb_top_eco)
EQUIV_HINTS ?= $(wildcard $(dir $(NETLIST))1_synth_stages)

EQUIV_NAME ?= $(notdir $(patsubst %/,%,$(dir $(NETLIST))))
equiv_work = $(realpath $(BUILD))/equiv-eco/$(1)-$(EQUIV_NAME)

# eqcheck refuses paths through links and inputs in its working folder, so it runs in the real
# build folder with its inputs one folder below. The netlist is no prerequisite, so that its
# level's rules never rebuild it.
equiv-top: equiv-%:
	@test -f $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; }
	@rm -rf $(call equiv_work,$*) $(BUILD)/equiv-eco/$*-$(EQUIV_NAME).pass
	@mkdir -p $(call equiv_work,$*)/in
	$(if $(EQUIV_HINTS),@cp -r $(EQUIV_HINTS) $(call equiv_work,$*)/in/stages)
	$(call run_stage,equiv-eco,$*-$(EQUIV_NAME)_reference,$(osb_top_ENV) EQUIV_WORK=$(call equiv_work,$*) \
	  EQUIV_SOURCES="$(EQUIV_SOURCES)" EQUIV_NETLIST=$(NETLIST) gatesyn tools/equiv_top.tcl)
	$(call run_stage,equiv-eco,$*-$(EQUIV_NAME),env -C $(call equiv_work,$*) eqcheck --config job.yaml)
	@grep -h "Verdict" $(BUILD)/equiv-eco/$*-$(EQUIV_NAME).log | sed 's/.*Verdict/Verdict/' | cut -c1-160
	@touch $(BUILD)/equiv-eco/$*-$(EQUIV_NAME).pass
