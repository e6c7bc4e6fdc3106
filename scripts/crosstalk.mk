# CROSSTALK DELAY BOUND
# Each level and the flat hierarchy with the coupling capacitance doubled on late paths and removed
# on early ones, beside the timing as extracted, at both grades. It reads the final views of BUILD,
# builds nothing and writes only below SIGNOFF_WORK, so another folder's views can be timed with
# make crosstalk BUILD=FOLDER SIGNOFF_WORK=build/scripts
CROSSTALK_ENV = CROSSTALK_TIMER="$(PNR_RUN)"

.PHONY: crosstalk crosstalk-selftest

crosstalk:
	$(call each_grade,scripts/timing/crosstalk.sh,crosstalk,$(CROSSTALK_ENV))

# SELF-TEST
# The slice's views with its coupling capacitors cut, then with a SPEF cut short, and the full set
# with the crossbar's netlist missing; passes only when each fails and names its cause.
crosstalk-selftest:
	@$(SIGNOFF_ENV) $(CROSSTALK_ENV) tests/cases/crosstalk_bad_views.sh $(BUILD) $(SIGNOFF_WORK)/crosstalk_selftest
