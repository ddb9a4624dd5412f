# ==============================================================================
# Makefile
# Flow stages of the BLUMENAU-MPC chip
# ==============================================================================

# Flow threads, pinned: a stage repeats exactly only at a fixed thread count.
# Fourteen of the machine's fifteen cores; CI runs its placement at eight
# beside the function checks.
NUM_CORES  ?= 14
BUILD_DIR  ?= build/flow
FLOW_HOME  ?= /opt/orfs/flow
PDK_ROOT   ?= /opt/pdk
PYTHON_EXE ?= python3

export NUM_CORES BUILD_DIR FLOW_HOME PDK_ROOT PYTHON_EXE

YOSYS    = yosys -q
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

STAMP_DIR  = $(BUILD_DIR)/stamps
LOG_DIR    = $(BUILD_DIR)/logs
REPORT_DIR = $(BUILD_DIR)/reports
STAGE_DIR  = flow/blumenau_chip

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

COMMON_TCL = flow/common/settings.tcl flow/common/procs.tcl $(STAGE_DIR)/setup.tcl
RTL_FILES  = $(wildcard design.json rtl/*.sv rtl/*.svh)
SDC_FILES  = $(wildcard constraints/*.sdc)

# The flow reads flow.sdc and what it sources, so only these stop placement
FLOW_SDC_FILES = $(addprefix constraints/,flow.sdc clocks.sdc adc.sdc gate.sdc status.sdc \
                 spi.sdc tap.sdc async.sdc crossings.sdc)

SYNTH_INPUTS     = $(RTL_FILES) $(COMMON_TCL) $(STAGE_DIR)/synth.tcl
SCAN_INPUTS      = $(BUILD_DIR)/1_synth.v $(COMMON_TCL) $(STAGE_DIR)/scan.tcl
FLOORPLAN_INPUTS = $(BUILD_DIR)/2_1_scan.odb $(COMMON_TCL) $(STAGE_DIR)/floorplan.tcl
PDN_INPUTS       = $(BUILD_DIR)/2_2_floorplan.odb $(COMMON_TCL) $(STAGE_DIR)/pdn.tcl
PLACE_INPUTS     = $(BUILD_DIR)/2_floorplan.odb $(COMMON_TCL) $(FLOW_SDC_FILES) $(STAGE_DIR)/place.tcl
STITCH_INPUTS    = $(BUILD_DIR)/3_2_place.odb $(COMMON_TCL) $(FLOW_SDC_FILES) $(STAGE_DIR)/stitch.tcl
CTS_INPUTS       = $(BUILD_DIR)/3_place.odb $(COMMON_TCL) $(SDC_FILES) $(CLOCK_TCL) \
                   $(STAGE_DIR)/clock.tcl
CLOCK_TCL        = flow/common/clock_procs.tcl flow/common/clock_route.tcl
ROUTE_INPUTS     = $(BUILD_DIR)/4_cts.odb $(COMMON_TCL) $(SDC_FILES) $(CLOCK_TCL) $(STAGE_DIR)/route.tcl
DETAIL_INPUTS    = $(BUILD_DIR)/5_1_global.odb $(COMMON_TCL) $(SDC_FILES) $(STAGE_DIR)/detail_route.tcl
EXTRACT_INPUTS   = $(BUILD_DIR)/5_route.odb $(COMMON_TCL) $(STAGE_DIR)/extract.tcl
EXTRACT2_INPUTS  = $(BUILD_DIR)/5_3_eco.odb $(COMMON_TCL) $(STAGE_DIR)/extract.tcl
ECO_INPUTS       = $(BUILD_DIR)/5_route.spef $(COMMON_TCL) $(SDC_FILES) $(CLOCK_TCL) $(STAGE_DIR)/eco.tcl
SHIFT_INPUTS     = $(BUILD_DIR)/5_3_eco.spef $(COMMON_TCL) $(SDC_FILES) $(CLOCK_TCL) $(STAGE_DIR)/eco.tcl
ANTENNA_INPUTS   = $(BUILD_DIR)/5_4_shift.odb $(COMMON_TCL) $(SDC_FILES) $(CLOCK_TCL) $(STAGE_DIR)/antenna.tcl \
                   flow/common/antenna_procs.tcl
FINISH_INPUTS    = $(BUILD_DIR)/5_5_antenna.odb $(COMMON_TCL) $(SDC_FILES) $(STAGE_DIR)/finish.tcl \
                   scripts/def_to_gds.py scripts/seal_ring.py scripts/fill.py

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp holds the hashes of a stage's inputs and is rewritten only when they
# change, so a stage reruns on new content and never on a new date alone.
define update_stamp
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Runs a tool with its log, and records the elapsed time in the log
define run_logged
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	$(2) > $(LOG_DIR)/$(1).log 2>&1; status=$$?; \
	echo "elapsed_seconds $$(( $$(date +%s) - start ))" >> $(LOG_DIR)/$(1).log; \
	if [ $$status -ne 0 ]; then tail -20 $(LOG_DIR)/$(1).log; exit $$status; fi
endef

.PHONY: all synth floorplan place cts route eco finish gds views check-floorplan lane-spread picture \
        early ci signoff clean FORCE

all: cts

synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place:     $(BUILD_DIR)/3_place.odb
cts:       $(BUILD_DIR)/4_cts.odb
route:     $(BUILD_DIR)/5_route.odb
finish:    $(BUILD_DIR)/6_final.odb
gds:       $(BUILD_DIR)/6_final.gds

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(STAMP_DIR)/synth.sum: $(SYNTH_INPUTS) FORCE
	$(call update_stamp,$@,$(SYNTH_INPUTS))

$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/synth.sum
	$(call run_logged,1_synth,$(YOSYS) -c $(STAGE_DIR)/synth.tcl)

$(STAMP_DIR)/scan.sum: $(SCAN_INPUTS) FORCE
	$(call update_stamp,$@,$(SCAN_INPUTS))

$(BUILD_DIR)/2_1_scan.odb: $(STAMP_DIR)/scan.sum
	$(call run_logged,2_1_scan,$(OPENROAD) $(STAGE_DIR)/scan.tcl)

$(STAMP_DIR)/floorplan.sum: $(FLOORPLAN_INPUTS) FORCE
	$(call update_stamp,$@,$(FLOORPLAN_INPUTS))

$(BUILD_DIR)/2_2_floorplan.odb: $(STAMP_DIR)/floorplan.sum
	$(call run_logged,2_2_floorplan,$(OPENROAD) $(STAGE_DIR)/floorplan.tcl)

$(STAMP_DIR)/pdn.sum: $(PDN_INPUTS) FORCE
	$(call update_stamp,$@,$(PDN_INPUTS))

$(BUILD_DIR)/2_floorplan.odb: $(STAMP_DIR)/pdn.sum
	$(call run_logged,2_3_pdn,$(OPENROAD) $(STAGE_DIR)/pdn.tcl)

$(STAMP_DIR)/place.sum: $(PLACE_INPUTS) FORCE
	$(call update_stamp,$@,$(PLACE_INPUTS))

$(BUILD_DIR)/3_2_place.odb: $(STAMP_DIR)/place.sum
	$(call run_logged,3_2_place,$(OPENROAD) $(STAGE_DIR)/place.tcl)

$(STAMP_DIR)/stitch.sum: $(STITCH_INPUTS) FORCE
	$(call update_stamp,$@,$(STITCH_INPUTS))

$(BUILD_DIR)/3_place.odb: $(STAMP_DIR)/stitch.sum
	$(call run_logged,3_3_stitch,$(OPENROAD) $(STAGE_DIR)/stitch.tcl)

$(STAMP_DIR)/cts.sum: $(CTS_INPUTS) FORCE
	$(call update_stamp,$@,$(CTS_INPUTS))

$(BUILD_DIR)/4_cts.odb: $(STAMP_DIR)/cts.sum
	$(call run_logged,4_cts,$(OPENROAD) $(STAGE_DIR)/clock.tcl)

$(STAMP_DIR)/route.sum: $(ROUTE_INPUTS) FORCE
	$(call update_stamp,$@,$(ROUTE_INPUTS))

$(BUILD_DIR)/5_1_global.odb: $(STAMP_DIR)/route.sum
	$(call run_logged,5_1_global,$(OPENROAD) $(STAGE_DIR)/route.tcl)

$(STAMP_DIR)/detail.sum: $(DETAIL_INPUTS) FORCE
	$(call update_stamp,$@,$(DETAIL_INPUTS))

$(BUILD_DIR)/5_route.odb: $(STAMP_DIR)/detail.sum
	$(call run_logged,5_2_detail,$(OPENROAD) $(STAGE_DIR)/detail_route.tcl)

# Repair rounds on the routed wires, each on a fresh extraction: functional
# repair, then shift-mode hold, then antenna rounds. They feed the finish
# stage.
eco: $(BUILD_DIR)/5_5_antenna.odb

$(STAMP_DIR)/extract.sum: $(EXTRACT_INPUTS) FORCE
	$(call update_stamp,$@,$(EXTRACT_INPUTS))

$(BUILD_DIR)/5_route.spef: $(STAMP_DIR)/extract.sum
	$(call run_logged,5_3_extract,env EXTRACT_STAGE=5_route $(OPENROAD) $(STAGE_DIR)/extract.tcl)

$(STAMP_DIR)/eco.sum: $(ECO_INPUTS) FORCE
	$(call update_stamp,$@,$(ECO_INPUTS))

$(BUILD_DIR)/5_3_eco.odb: $(STAMP_DIR)/eco.sum
	$(call run_logged,5_3_eco,env ECO_MODE=flow ECO_INPUT=5_route ECO_OUTPUT=5_3_eco \
	    $(OPENROAD) $(STAGE_DIR)/eco.tcl)

$(STAMP_DIR)/extract2.sum: $(EXTRACT2_INPUTS) FORCE
	$(call update_stamp,$@,$(EXTRACT2_INPUTS))

$(BUILD_DIR)/5_3_eco.spef: $(STAMP_DIR)/extract2.sum
	$(call run_logged,5_4_extract,env EXTRACT_STAGE=5_3_eco $(OPENROAD) $(STAGE_DIR)/extract.tcl)

$(STAMP_DIR)/shift.sum: $(SHIFT_INPUTS) FORCE
	$(call update_stamp,$@,$(SHIFT_INPUTS))

$(BUILD_DIR)/5_4_shift.odb: $(STAMP_DIR)/shift.sum
	$(call run_logged,5_4_shift,env ECO_MODE=shift ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_shift \
	    $(OPENROAD) $(STAGE_DIR)/eco.tcl)

$(STAMP_DIR)/antenna.sum: $(ANTENNA_INPUTS) FORCE
	$(call update_stamp,$@,$(ANTENNA_INPUTS))

$(BUILD_DIR)/5_5_antenna.odb: $(STAMP_DIR)/antenna.sum
	$(call run_logged,5_5_antenna,$(OPENROAD) $(STAGE_DIR)/antenna.tcl)

$(STAMP_DIR)/finish.sum: $(FINISH_INPUTS) FORCE
	$(call update_stamp,$@,$(FINISH_INPUTS))

$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds &: $(STAMP_DIR)/finish.sum
	$(call run_logged,6_finish,$(OPENROAD) $(STAGE_DIR)/finish.tcl)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEW_DIR     = $(BUILD_DIR)/views
VIEW_TOP     = $(VIEW_DIR)/blumenau_chip
VIEW_THREADS = 4

# Pinned at four threads whatever NUM_CORES asks, since the views share the
# machine with flow runs
VIEW_OPENROAD = env NUM_CORES=$(VIEW_THREADS) openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit
VIEW_SESSION  = $(VIEW_OPENROAD) $(STAGE_DIR)/views.tcl

VIEW_INPUTS = $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds $(REPORT_DIR)/scan_chains.txt \
              $(COMMON_TCL) $(SDC_FILES) $(STAGE_DIR)/extract.tcl $(STAGE_DIR)/views.tcl \
              scripts/views/scan_chains.py scripts/views/readme.py \
              scripts/checks/chain_lengths.py scripts/checks/common.py

$(STAMP_DIR)/views.sum: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds FORCE
	$(call update_stamp,$@,$(VIEW_INPUTS))

# One session at a time: extraction, physical views, each mode's constraints,
# then a timing model per corner
$(VIEW_DIR)/README.txt: $(STAMP_DIR)/views.sum
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)
	$(call run_logged,7_views_extract,env EXTRACT_STAGE=6_final $(VIEW_OPENROAD) $(STAGE_DIR)/extract.tcl)
	$(call run_logged,7_views_physical,env VIEW_STEP=physical $(VIEW_SESSION))
	$(call run_logged,7_views_func,env VIEW_STEP=mode VIEW_MODE=func $(VIEW_SESSION))
	$(call run_logged,7_views_shift,env VIEW_STEP=mode VIEW_MODE=shift $(VIEW_SESSION))
	$(call run_logged,7_views_capture,env VIEW_STEP=mode VIEW_MODE=capture $(VIEW_SESSION))
	$(call run_logged,7_views_mbist,env VIEW_STEP=mode VIEW_MODE=mbist $(VIEW_SESSION))
	$(call run_logged,7_views_jtag,env VIEW_STEP=mode VIEW_MODE=jtag $(VIEW_SESSION))
	$(call run_logged,7_views_slow,env VIEW_STEP=model VIEW_CORNER=slow $(VIEW_SESSION))
	$(call run_logged,7_views_typ,env VIEW_STEP=model VIEW_CORNER=typ $(VIEW_SESSION))
	$(call run_logged,7_views_fast,env VIEW_STEP=model VIEW_CORNER=fast $(VIEW_SESSION))
	cp $(BUILD_DIR)/6_final.gds $(VIEW_TOP).gds
	$(call run_logged,7_views_scan,$(PYTHON_EXE) scripts/views/scan_chains.py --netlist $(VIEW_TOP).v \
	    --definitions $(REPORT_DIR)/scan_chains.txt --clocks $(REPORT_DIR)/shift_clocks.txt \
	    --shift-sdc $(VIEW_TOP).shift.sdc --capture-sdc $(VIEW_TOP).capture.sdc \
	    --output $(VIEW_TOP).scan_chains.txt)
	$(call run_logged,7_views_readme,$(PYTHON_EXE) scripts/views/readme.py --views $(VIEW_DIR) \
	    --odb $(BUILD_DIR)/6_final.odb --gds $(BUILD_DIR)/6_final.gds --stamp $(STAMP_DIR)/views.sum)

views: $(VIEW_DIR)/README.txt

# ------------------------------------------------------------------------------
# Checks and pictures
# ------------------------------------------------------------------------------

CHECK_ODB     ?= $(BUILD_DIR)/3_place.odb
PICTURE_STAGE ?= 3_place

check-floorplan: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_floorplan.tcl

lane-spread: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) scripts/lane_spread.tcl

picture: $(BUILD_DIR)/$(PICTURE_STAGE).odb
	PICTURE_STAGE=$(PICTURE_STAGE) $(OPENROAD) scripts/layout_picture.tcl

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

early: $(BUILD_DIR)/3_place.odb
	signoff run signoff/blumenau_chip.toml -j $(NUM_CORES) --early $< --out build/signoff/blumenau_chip.early

# CI stops at global placement, and the function checks run beside the flow.
# The sub-make keeps going after a failure, so a failed check never stops the
# flow, and each part's output is printed whole when it ends.
CI_CHECK_JOBS   = 6
CI_FLOW_THREADS = 8

.PHONY: ci-placement ci-function

ci:
	$(MAKE) --no-print-directory --keep-going --output-sync=target -j 2 NUM_CORES=$(CI_FLOW_THREADS) \
	    ci-placement ci-function

$(BUILD_DIR)/3_1_global.odb: $(STAMP_DIR)/place.sum
	$(call run_logged,3_1_global_ci,env PLACE_GLOBAL_ONLY=1 $(OPENROAD) $(STAGE_DIR)/place.tcl)

ci-placement: $(BUILD_DIR)/3_1_global.odb
	@status=0; \
	CHECK_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	signoff run signoff/blumenau_chip.toml -j $(NUM_CORES) --early $< \
	    --out build/signoff/blumenau_chip.early || status=1; \
	exit $$status

ci-function:
	@status=0; \
	python3 model/test_model.py || status=1; \
	signoff run signoff/blumenau_chip.toml -j $(CI_CHECK_JOBS) --only lock,design,bench,mutants,coverage \
	    --out build/signoff/blumenau_chip.ci || status=1; \
	exit $$status

# The sign-off command and the project's own checks run side by side, the
# checks one after another at their own four threads, and the target fails
# after both if either failed. Each prints its start and end time.
SIGNOFF_JOBS = 11

signoff: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds
	@mkdir -p $(LOG_DIR)
	@echo "signoff: flow done $$(date -u +%FT%TZ)"
	@status=0; \
	( $(MAKE) --no-print-directory checks > $(LOG_DIR)/checks.log 2>&1; \
	  echo $$? > $(LOG_DIR)/checks.status; echo "checks: done $$(date -u +%FT%TZ)" ) & \
	signoff run signoff/blumenau_chip.toml -j $(SIGNOFF_JOBS) --out build/signoff/blumenau_chip || status=1; \
	echo "signoff: sign-off run done $$(date -u +%FT%TZ)"; \
	wait; \
	cat $(LOG_DIR)/checks.log; \
	[ "$$(cat $(LOG_DIR)/checks.status 2>/dev/null)" = 0 ] || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.v $(BUILD_DIR)/*.def $(BUILD_DIR)/*.gds \
	    $(STAMP_DIR) $(LOG_DIR) $(REPORT_DIR)

FORCE:

include scripts/checks.mk
