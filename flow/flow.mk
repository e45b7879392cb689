FLOW_WORK ?= $(BUILD)/flow
FLOW_THREADS ?= $(THREADS)
FLOW_RESULTS = $(abspath $(FLOW_WORK))/results
FLOW_LOGS = $(abspath $(FLOW_WORK))/logs
FLOW_REPORTS = $(abspath $(FLOW_WORK))/reports

PLACED_ODB = $(FLOW_WORK)/results/3_3_place_gp.odb
PLACED_ODB_ARGS = --odb $(PLACED_ODB)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_WORK)) \
	RESULTS_DIR=$(FLOW_RESULTS) \
	LOG_DIR=$(FLOW_LOGS) \
	REPORTS_DIR=$(FLOW_REPORTS) \
	OBJECTS_DIR=$(abspath $(FLOW_WORK))/objects \
	NUM_CORES=$(FLOW_THREADS)

.PHONY: synth floorplan place place-report cts route final flow-clean

# STALE RESULTS
# The flow's own make tracks the RTL but not these files. A change to the settings or constraints reruns the flow
# from synthesis, a change to a hook script or the pad list from the floorplan. The report, check and picture
# scripts read the results and change none.
READ_ONLY_SCRIPTS = flow/scripts/check_place.tcl flow/scripts/report_place.tcl flow/scripts/picture.tcl
HOOK_SCRIPTS = $(filter-out $(READ_ONLY_SCRIPTS),$(wildcard flow/scripts/*.tcl))

$(FLOW_WORK)/settings.stamp: flow/config.mk $(wildcard flow/sdc/*.sdc)
	rm -rf $(FLOW_RESULTS)
	mkdir -p $(FLOW_WORK)
	touch $@

$(FLOW_WORK)/scripts.stamp: flow/pads.csv $(HOOK_SCRIPTS) | $(FLOW_WORK)/settings.stamp
	rm -f $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	touch $@

# STAGES
synth: $(FLOW_WORK)/settings.stamp $(FLOW_WORK)/scripts.stamp
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) 3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=3_9_check_place

# Two sessions on the placed database, neither saved: the first buffers wide nets only, the second also repairs
# setup as the clock tree step will.
place-report: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_9_report_place
	PLACE_REPORT_REPAIR=1 $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl \
	  RUN_LOG_NAME_STEM=3_9_report_place_repaired
	PICTURE_ODB=$(PLACED_ODB) PICTURE_FILE=$(FLOW_REPORTS)/3_place.ppm PICTURE_PIXELS=700 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/scripts/picture.tcl
	python3 flow/scripts/picture_png.py $(FLOW_REPORTS)/3_place.ppm $(FLOW_REPORTS)/3_place.png

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

flow-clean:
	rm -rf $(FLOW_WORK)
