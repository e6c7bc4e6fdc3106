# OWN SIGN-OFF SCRIPTS
# Targets that the sign-off command does not measure, on the final views of every level of the
# release and its sources. The scripts fail on a missing view and build nothing. For a trial on
# placed data:
# make flat-timing SIGNOFF_STAGE=5_place FLAT_PARASITICS=estimate
SIGNOFF_WORK ?= $(BUILD)/scripts
SIGNOFF_STAGE ?= 6_final
FLAT_PARASITICS ?= extracted
SIGNOFF_ENV = BUILD=$(RELEASE_VIEWS) SOURCES=$(RELEASE_SOURCES) FLAT_THROUGH="$(RELEASE_THROUGH)" SIGNOFF_STAGE=$(SIGNOFF_STAGE) FLAT_PARASITICS=$(FLAT_PARASITICS) THREADS=$(THREADS)
SIGNOFF_SIM_ENV = SIM_RUN="$(SIM_RUN)" SIM_FLAGS="$(SIM_FLAGS)" SIM_TOP="$(SIM_TOP)"

.PHONY: flat-timing skew channels idle-ratio latency power-groups

# Runs a check script once for each grade in GRADES, and fails if any run did. The 1,125 MHz
# grade keeps the plain work folder.
define each_grade
	@failed=""; for grade in $(GRADES); do \
	  work=$(SIGNOFF_WORK)/$(2)$$([ $$grade = 1250 ] && echo _1250); \
	  $(SIGNOFF_ENV) $(3) GRADE=$$grade $(1) $$work || failed="$$failed $$grade"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed at grade:$$failed"; exit 1; fi
endef

# Flat setup and hold of the whole hierarchy in every mode at SS and FF
flat-timing: release-views
	$(call each_grade,scripts/timing/flat_timing.sh timing,flat_timing)

# Core clock arrival at every register of the top and the partitions
skew: release-views
	$(call each_grade,scripts/timing/flat_timing.sh skew,skew)

# Plain channels between the partitions of the top
channels: release-views
	@mkdir -p $(SIGNOFF_WORK)
	@set -o pipefail; CHANNEL_DEF=$(RELEASE_VIEWS)/osb_top/$(SIGNOFF_STAGE).def CHANNEL_BOX_LEFS="$(BOX_LEFS)" \
	  openroad -no_init -no_splash -exit -threads 1 scripts/channel_widths.tcl 2>&1 | \
	  grep -v '^\[INFO\|^\[WARNING STA-1212' | tee $(SIGNOFF_WORK)/channels.log

# Idle over full-load standard-cell power from two windows of the testbench on the netlist
idle-ratio: release-views
	$(call each_grade,scripts/workload.sh idle-ratio,idle_ratio,$(SIGNOFF_SIM_ENV))

# Read latency of the workload run on the RTL and the netlist
latency: release-views
	$(call each_grade,scripts/workload.sh latency,latency,$(SIGNOFF_SIM_ENV))

# Standard-cell power and placed cells by cell group, which the idle-ratio runs write. The tables
# are shown even where the ratio fails.
power-groups:
	@status=0; $(MAKE) -s idle-ratio || status=1; \
	for grade in $(GRADES); do \
	  echo; cat $(SIGNOFF_WORK)/idle_ratio$$([ $$grade = 1250 ] && echo _1250)/groups.txt || status=1; \
	done; \
	exit $$status

# Crosstalk delay bound of every level and the flat hierarchy
include scripts/crosstalk.mk
