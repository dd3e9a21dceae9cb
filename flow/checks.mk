# Checks beside the sign-off

CHECK_THREADS ?= 3
CHECK_OPENROAD = openroad -exit -no_init -threads $(CHECK_THREADS)

# Checks' own temporary files
CHECK_TMP := $(CURDIR)/build/checks/tmp
CHECK_TARGETS := check-four-state check-lanes4 check-gating check-vt check-power check-insertion check-scan \
  check-capture check-shift check-reset
$(CHECK_TARGETS): export TMPDIR := $(CHECK_TMP)
$(CHECK_TMP):
	mkdir -p $@

# Inputs are read as they stand: a missing one fails its check and never starts the flow.
CHECK_DESIGN ?= $(FLOW)/place/$(TOP).odb
CHECK_CTS ?= $(FLOW)/cts/$(TOP).odb
CHECK_SCAN ?= $(FLOW)/place/$(TOP).odb
CHECK_CAPTURE ?= $(FLOW)/cts/$(TOP).odb
CHECK_CASE ?= config
POWER_FULL ?= build/signoff_power/full/report.json
POWER_QUARTER ?= build/signoff_power/quarter/report.json
POWER_IDLE ?= build/signoff_power/idle/report.json

.PHONY: checks prove $(CHECK_TARGETS)
checks: $(CHECK_TARGETS)

# Four-state reset check
check-four-state: | $(CHECK_TMP)
	scripts/four_state.sh $(CHECK_CASE)

# Bench regression at LANES = 4
check-lanes4: | $(CHECK_TMP)
	env CHECK_THREADS=$(CHECK_THREADS) scripts/lanes4.sh

# RTL assertions in scan shift, LANES 2 and 4
check-shift: | $(CHECK_TMP)
	env CHECK_THREADS=$(CHECK_THREADS) scripts/scan_shift.sh

# m_axis through a one-cycle reset, LANES 2 and 4
check-reset: | $(CHECK_TMP)
	env CHECK_THREADS=$(CHECK_THREADS) scripts/reset_output.sh

# Gated flop share
check-gating: | $(CHECK_TMP)
	env CHECK_DESIGN=$(CHECK_DESIGN) $(CHECK_OPENROAD) scripts/gated_share.tcl

# SLVT share
check-vt: | $(CHECK_TMP)
	env CHECK_DESIGN=$(CHECK_DESIGN) $(CHECK_OPENROAD) scripts/vt_share.tcl

# Power ratios
check-power: | $(CHECK_TMP)
	python3 scripts/power_ratios.py $(POWER_FULL) $(POWER_QUARTER) $(POWER_IDLE)

# Insertion delay, SS and FF
check-insertion: | $(CHECK_TMP)
	env CHECK_DESIGN=$(CHECK_CTS) CHECK_CORNER=SS $(CHECK_OPENROAD) scripts/insertion_delay.tcl
	env CHECK_DESIGN=$(CHECK_CTS) CHECK_CORNER=FF $(CHECK_OPENROAD) scripts/insertion_delay.tcl

# Scan flush
check-scan: | $(CHECK_TMP)
	env CHECK_THREADS=$(CHECK_THREADS) scripts/scan_flush.sh $(CHECK_SCAN)

# Capture through the root clock gate
check-capture: | $(CHECK_TMP)
	env CHECK_THREADS=$(CHECK_THREADS) scripts/scan_capture.sh $(CHECK_CAPTURE)

# Root clock gate proof
prove:
	mkdir -p build/formal
	env SPD_FILES="$(RTL)" SPD_LANES=$(LANES) SPD_OUT=build/formal yosys -q -l build/formal/model.log -c scripts/root_gate_proof.tcl
	sby -f -d build/formal/prove scripts/root_gate_proof.sby
