# CROSSTALK DELAY BOUND
# Each level and the flat hierarchy with the coupling capacitance doubled on late paths and removed
# on early ones, beside the timing as extracted, at both grades. It reads the final views of
# CROSSTALK_BUILD, by default the release's, builds nothing else and writes only below SIGNOFF_WORK,
# so the base's views can be timed with
# make crosstalk CROSSTALK_BUILD=build SIGNOFF_WORK=build/scripts/base
CROSSTALK_BUILD ?= $(RELEASE_VIEWS)
CROSSTALK_ENV = BUILD=$(CROSSTALK_BUILD) CROSSTALK_TIMER="$(PNR_RUN)"

.PHONY: crosstalk crosstalk-data crosstalk-selftest crosstalk-table

# Runs the bound at each grade into $(SIGNOFF_WORK)/NAME and NAME_1250, gathers the grades' summaries
# in $(SIGNOFF_WORK)/NAME.csv and fails if any grade did. A grade left out of GRADES fails as well.
define crosstalk_grades
	@rm -f $(SIGNOFF_WORK)/$(1).csv; failed=""; summaries=""; \
	for grade in 1125 1250; do \
	  case " $(GRADES) " in *" $$grade "*) ;; *) echo "crosstalk: grade $$grade is not in GRADES"; failed="$$failed $$grade";; esac; \
	done; \
	for grade in $(GRADES); do \
	  work=$(SIGNOFF_WORK)/$(1)$$([ $$grade = 1250 ] && echo _1250); \
	  $(SIGNOFF_ENV) $(CROSSTALK_ENV) $(2) GRADE=$$grade scripts/timing/crosstalk.sh $$work || failed="$$failed $$grade"; \
	  [ -s $$work/summary.csv ] && summaries="$$summaries $$work/summary.csv"; \
	done; \
	if [ -n "$$summaries" ]; then \
	  awk 'FNR > 1 || NR == 1' $$summaries > $(SIGNOFF_WORK)/$(1).csv && echo "summary: $(SIGNOFF_WORK)/$(1).csv"; \
	fi; \
	if [ -n "$$failed" ]; then echo "failed at grade:$$failed"; exit 1; fi
endef

# The check. Every class must keep zero slack or more at the bound, or be listed in
# scripts/timing/crosstalk_misses.txt and be no worse than its figure there.
crosstalk: $(if $(filter $(RELEASE_VIEWS),$(CROSSTALK_BUILD)),release-views)
	$(call crosstalk_grades,crosstalk)

# The same bound on the data nets alone, the clock nets as extracted, to show how much of the shift
# comes from the clock tree. It is judged without the list and never passes, since it is not the check.
crosstalk-data: $(if $(filter $(RELEASE_VIEWS),$(CROSSTALK_BUILD)),release-views)
	$(call crosstalk_grades,crosstalk_data,CROSSTALK_CLOCKS=extracted CROSSTALK_MISSES=)

# Worst slack by class of two runs side by side, as an rst table, for example
# make crosstalk-table CROSSTALK_AFTER=build/xt15/crosstalk.csv CROSSTALK_NAMES="1.4 1.5"
CROSSTALK_BEFORE ?= runs/crosstalk-1.4.csv
CROSSTALK_AFTER ?= $(SIGNOFF_WORK)/crosstalk.csv
CROSSTALK_NAMES ?= before after
crosstalk-table:
	@python3 scripts/timing/crosstalk_table.py $(CROSSTALK_BEFORE) $(CROSSTALK_AFTER) --names $(CROSSTALK_NAMES)

# SELF-TEST
# The slice with its coupling capacitors cut, the slice with its SPEF cut short, the slice and
# crossbar without the crossbar's netlist, and the slice against lists of accepted misses that leave
# a miss out or hold one to a better figure. Passes only when each run fails and names its cause.
crosstalk-selftest:
	@$(SIGNOFF_ENV) $(CROSSTALK_ENV) tests/cases/crosstalk_bad_views.sh $(CROSSTALK_BUILD) $(SIGNOFF_WORK)/crosstalk_selftest
