# CROSSTALK DELAY BOUND
# Each level and the flat hierarchy with the coupling capacitance doubled on late paths and removed
# on early ones, beside the timing as extracted, at both grades. It reads the final views of
# CROSSTALK_BUILD, by default the release's, builds nothing else and writes only below SIGNOFF_WORK,
# so the base's views can be timed with
# make crosstalk CROSSTALK_BUILD=build SIGNOFF_WORK=build/scripts/base
CROSSTALK_BUILD ?= $(RELEASE_VIEWS)
CROSSTALK_ENV = BUILD=$(CROSSTALK_BUILD) CROSSTALK_TIMER="$(PNR_RUN)"

.PHONY: crosstalk crosstalk-data crosstalk-selftest

crosstalk: $(if $(filter $(RELEASE_VIEWS),$(CROSSTALK_BUILD)),release-views)
	$(call each_grade,scripts/timing/crosstalk.sh,crosstalk,$(CROSSTALK_ENV))

# The same bound on the data nets alone, the clock nets as extracted, to show how much of the shift
# comes from the clock tree
crosstalk-data: $(if $(filter $(RELEASE_VIEWS),$(CROSSTALK_BUILD)),release-views)
	$(call each_grade,scripts/timing/crosstalk.sh,crosstalk_data,$(CROSSTALK_ENV) CROSSTALK_CLOCKS=extracted)

# SELF-TEST
# The slice with its coupling capacitors cut, the slice with its SPEF cut short, and the slice and
# crossbar without the crossbar's netlist. Passes only when each run fails and names its cause.
crosstalk-selftest:
	@$(SIGNOFF_ENV) $(CROSSTALK_ENV) tests/cases/crosstalk_bad_views.sh $(CROSSTALK_BUILD) $(SIGNOFF_WORK)/crosstalk_selftest
