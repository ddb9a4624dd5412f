# ==============================================================================
# checks.mk
# Project checks beyond sign-off, included by the Makefile
# ==============================================================================

CHECK_PYTHON  ?= python3
CHECK_THREADS ?= 4
CHECK_DIR     ?= build/checks

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

SCAN_NETLIST  ?= $(BUILD_DIR)/6_final.v
MBIST_NETLIST ?= $(BUILD_DIR)/6_final.v
XPROP_NETLIST ?= $(BUILD_DIR)/6_final.v
CHAIN_NETLIST ?= $(BUILD_DIR)/6_final.v
SCAN_CHAINS   ?= $(BUILD_DIR)/reports/scan_chains.txt
CLOCK_ODB     ?= $(BUILD_DIR)/6_final.odb
HOLD_ODB      ?= $(BUILD_DIR)/6_final.odb
FINAL_ODB     ?= $(BUILD_DIR)/6_final.odb
FLOORPLAN_ODB ?= $(BUILD_DIR)/2_floorplan.odb

export CHECK_THREADS CHECK_DIR SCAN_NETLIST MBIST_NETLIST XPROP_NETLIST CHAIN_NETLIST SCAN_CHAINS \
       CLOCK_ODB HOLD_ODB FINAL_ODB FLOORPLAN_ODB

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

CHECK_NAMES = chain_lengths scan_shift mbist_netlist xprop clock_insertion clock_skew hold_share utilization \
              signal_layers strict_antenna wide_space

.PHONY: checks $(addprefix check-,$(subst _,-,$(CHECK_NAMES))) check-wide-space-test

# Every check runs, and the target fails after the last one if any failed
checks: $(BUILD_DIR)/6_final.odb
	@status=0; \
	for check in $(CHECK_NAMES); do \
	    $(CHECK_PYTHON) scripts/checks/$$check.py || status=1; \
	done; \
	exit $$status

check-chain-lengths: $(BUILD_DIR)/6_final.odb
	$(CHECK_PYTHON) scripts/checks/chain_lengths.py

check-scan-shift: $(BUILD_DIR)/6_final.odb
	$(CHECK_PYTHON) scripts/checks/scan_shift.py

check-mbist-netlist: $(BUILD_DIR)/6_final.odb
	$(CHECK_PYTHON) scripts/checks/mbist_netlist.py

check-xprop: $(BUILD_DIR)/6_final.odb
	$(CHECK_PYTHON) scripts/checks/xprop.py

check-clock-insertion: $(BUILD_DIR)/6_final.odb
	$(CHECK_PYTHON) scripts/checks/clock_insertion.py

check-clock-skew: $(BUILD_DIR)/6_final.odb
	$(CHECK_PYTHON) scripts/checks/clock_skew.py

check-hold-share: $(BUILD_DIR)/6_final.odb
	$(CHECK_PYTHON) scripts/checks/hold_share.py

check-utilization: $(BUILD_DIR)/6_final.odb
	$(CHECK_PYTHON) scripts/checks/utilization.py

check-signal-layers: $(BUILD_DIR)/6_final.odb
	$(CHECK_PYTHON) scripts/checks/signal_layers.py

check-strict-antenna: $(BUILD_DIR)/6_final.gds
	$(CHECK_PYTHON) scripts/checks/strict_antenna.py

check-wide-space: $(BUILD_DIR)/6_final.gds
	$(CHECK_PYTHON) scripts/checks/wide_space.py

# The wide_space check on drawn layouts that break and keep TM2.bR
check-wide-space-test:
	$(CHECK_PYTHON) tests/checks/wide_space_test.py
