# OWN SIGN-OFF SCRIPTS
# Targets that the sign-off command does not measure, on the final views of every level. The
# scripts fail on a missing view and build nothing. For a trial on placed data:
# make flat-timing SIGNOFF_STAGE=5_place FLAT_PARASITICS=estimate
SIGNOFF_WORK ?= $(BUILD)/scripts
SIGNOFF_STAGE ?= 6_final
FLAT_PARASITICS ?= extracted
SIGNOFF_ENV = BUILD=$(BUILD) SIGNOFF_STAGE=$(SIGNOFF_STAGE) FLAT_PARASITICS=$(FLAT_PARASITICS) THREADS=$(THREADS)
SIGNOFF_SIM_ENV = SIM_RUN="$(SIM_RUN)" SIM_FLAGS="$(SIM_FLAGS)" SIM_TOP="$(SIM_TOP)"

.PHONY: flat-timing skew channels idle-ratio latency

# Flat setup and hold of the whole hierarchy in every mode at SS and FF
flat-timing:
	@$(SIGNOFF_ENV) scripts/timing/flat_timing.sh timing $(SIGNOFF_WORK)/flat_timing

# Core clock arrival at every register of the top and the partitions
skew:
	@$(SIGNOFF_ENV) scripts/timing/flat_timing.sh skew $(SIGNOFF_WORK)/skew

# Plain channels between the partitions of the top
channels:
	@mkdir -p $(SIGNOFF_WORK)
	@set -o pipefail; CHANNEL_DEF=$(BUILD)/osb_top/$(SIGNOFF_STAGE).def CHANNEL_BOX_LEFS="$(BOX_LEFS)" \
	  openroad -no_init -no_splash -exit -threads 1 scripts/channel_widths.tcl 2>&1 | \
	  grep -v '^\[INFO\|^\[WARNING STA-1212' | tee $(SIGNOFF_WORK)/channels.log

# Idle over full-load standard-cell power from two windows of the testbench on the netlist
idle-ratio:
	@$(SIGNOFF_ENV) $(SIGNOFF_SIM_ENV) scripts/workload.sh idle-ratio $(SIGNOFF_WORK)/idle_ratio

# Read latency of the workload run on the RTL and the netlist
latency:
	@$(SIGNOFF_ENV) $(SIGNOFF_SIM_ENV) scripts/workload.sh latency $(SIGNOFF_WORK)/latency
