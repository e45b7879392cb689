FLOW_WORK ?= $(BUILD)/flow
FLOW_THREADS ?= $(THREADS)
FLOW_RESULTS = $(abspath $(FLOW_WORK))/results
FLOW_LOGS = $(abspath $(FLOW_WORK))/logs
FLOW_REPORTS = $(abspath $(FLOW_WORK))/reports

PLACED_ODB = $(FLOW_WORK)/results/3_3_place_gp.odb
PLACED_ODB_ARGS = --odb $(PLACED_ODB)
FINAL_ODB = $(FLOW_WORK)/results/6_final.odb
SEALED_GDS = $(FLOW_WORK)/results/6_sealed.gds

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_WORK)) \
	RESULTS_DIR=$(FLOW_RESULTS) \
	LOG_DIR=$(FLOW_LOGS) \
	REPORTS_DIR=$(FLOW_REPORTS) \
	OBJECTS_DIR=$(abspath $(FLOW_WORK))/objects \
	NUM_CORES=$(FLOW_THREADS)

.PHONY: synth floorplan place place-report place-all cts grt route eco eco-timing final gds sealed flow-clean

# STAGE KEYS
# A stage runs again when the content of its inputs changes, never on their dates alone, so a checkout laid
# anew keeps its results. Each key hashes the stage's settings and hook scripts with the key of the stage
# before it. The flow reads only the functional constraints, so the shift mode's file is no input. The stages
# call the flow's do- targets, which skip its own date checks.
stage_key = $(shell (echo $(1); cat $(2) 2>/dev/null) | sha1sum | cut -c1-16)
KEY_SYNTH := $(call stage_key,synth,flow/config.mk flow/settings/synth.mk rtl/*.sv flow/sdc/flow.sdc flow/sdc/func.sdc)
KEY_FLOORPLAN := $(call stage_key,$(KEY_SYNTH),flow/settings/floorplan.mk flow/pads.csv \
	flow/scripts/keep_clock_cells.tcl flow/scripts/pads.tcl flow/scripts/tracks.tcl flow/scripts/fastroute.tcl \
	flow/scripts/floorplan.tcl flow/scripts/macros.tcl flow/scripts/pdn.tcl)
KEY_PLACE_GP := $(call stage_key,$(KEY_FLOORPLAN),flow/settings/place.mk flow/scripts/scan.tcl \
	flow/scripts/regions.tcl flow/scripts/global_place.tcl)
KEY_PLACE := $(call stage_key,$(KEY_PLACE_GP),flow/scripts/region_groups.tcl flow/scripts/hold_regions.tcl)
KEY_CTS := $(call stage_key,$(KEY_PLACE),flow/settings/cts.mk flow/scripts/pre_cts.tcl \
	flow/scripts/cts_repair.tcl flow/scripts/cts_tree.tcl)
KEY_ROUTE := $(call stage_key,$(KEY_CTS),flow/settings/route.mk flow/scripts/route_layers.tcl \
	flow/scripts/macro_diodes.tcl)
KEY_ECO := $(call stage_key,$(KEY_ROUTE),flow/settings/eco.mk flow/scripts/eco_extract.tcl flow/scripts/eco_procs.tcl \
	flow/scripts/eco.tcl)
KEY_ECO_TIMING := $(call stage_key,$(KEY_ECO),flow/scripts/eco_timing.tcl)
KEY_FINISH := $(call stage_key,$(KEY_ECO_TIMING),flow/settings/finish.mk)
KEY_SEALED := $(call stage_key,$(KEY_FINISH),flow/scripts/seal_fill.py)
STAGE = flow/stage.sh

# STAGES
synth:
	$(STAGE) synth $(KEY_SYNTH) $(FLOW_RESULTS)/1_synth.odb \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: synth
	$(STAGE) floorplan $(KEY_FLOORPLAN) $(FLOW_RESULTS)/2_floorplan.odb $(ORFS) do-floorplan

# Global placement is where the landing checks stop. Its last step is the project's own (global_place.tcl).
place: floorplan
	$(STAGE) place_gp $(KEY_PLACE_GP) $(FLOW_RESULTS)/3_3_place_gp.odb bash -c 'set -e; \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/global_place.tcl RUN_LOG_NAME_STEM=3_3_place_gp'
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=3_9_check_place

place-all: place
	$(STAGE) place $(KEY_PLACE) $(FLOW_RESULTS)/3_place.odb \
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts: place-all
	$(STAGE) cts $(KEY_CTS) $(FLOW_RESULTS)/4_cts.odb $(ORFS) do-cts

grt: cts
	$(STAGE) grt $(KEY_ROUTE) $(FLOW_RESULTS)/5_1_grt.odb $(ORFS) do-5_1_grt

# The fill cells go in at the ECO stage, after the overlaps left at the tree are cleared.
route: grt
	$(STAGE) route $(KEY_ROUTE) $(FLOW_RESULTS)/5_route.odb bash -c 'set -e; \
	  $(ORFS) do-5_2_route; \
	  cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_route.odb; \
	  cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.sdc'

# The ECO's own settings reach its script through the environment. They stay out of the flow's configuration, so
# that the earlier stages' keys do not depend on them.
include flow/settings/eco.mk

# The ECO stage extracts the routed database in a session of its own, then changes, places and reroutes what
# its script names (flow/scripts/eco.tcl).
eco: route
	$(STAGE) eco $(KEY_ECO) $(FLOW_RESULTS)/5_5_eco.odb bash -c 'set -e; \
	  ECO_EXTRACT_STEM=5_route $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_5_eco'

# The second pass extracts the first pass's database and repairs setup on the nets as routed
# (flow/scripts/eco_timing.tcl).
eco-timing: eco
	$(STAGE) eco_timing $(KEY_ECO_TIMING) $(FLOW_RESULTS)/5_6_eco.odb bash -c 'set -e; \
	  ECO_EXTRACT_STEM=5_5_eco $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_eco_extract; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=5_6_eco'

# The finish starts from the ECO's database in place of the flow's density fill, which this platform leaves out.
final: eco-timing
	$(STAGE) final $(KEY_FINISH) $(FLOW_RESULTS)/6_final.gds bash -c 'set -e; \
	  cp $(FLOW_RESULTS)/5_6_eco.odb $(FLOW_RESULTS)/6_1_fill.odb; \
	  cp $(FLOW_RESULTS)/5_6_eco.sdc $(FLOW_RESULTS)/6_1_fill.sdc; \
	  $(ORFS) do-6_final.sdc do-6_report elapsed do-gds'

sealed: final
	$(STAGE) sealed $(KEY_SEALED) $(SEALED_GDS) \
	  bash -c 'set -o pipefail; PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	    klayout -n sg13g2 -zz -r flow/scripts/seal_fill.py -rd input=$(FLOW_RESULTS)/6_final.gds \
	    -rd output=$(SEALED_GDS) -rd threads=$(FLOW_THREADS) 2>&1 | tee $(FLOW_LOGS)/6_sealed.log'

# Two sessions on the placed database, neither saved: the first buffers wide nets only, the second also repairs
# setup as the clock tree step will.
place-report: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_9_report_place
	PLACE_REPORT_REPAIR=1 $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl \
	  RUN_LOG_NAME_STEM=3_9_report_place_repaired
	PICTURE_ODB=$(PLACED_ODB) PICTURE_FILE=$(FLOW_REPORTS)/3_place.ppm PICTURE_PIXELS=700 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/scripts/picture.tcl
	python3 flow/scripts/picture_png.py $(FLOW_REPORTS)/3_place.ppm $(FLOW_REPORTS)/3_place.png

flow-clean:
	rm -rf $(FLOW_WORK)

# A read-only timing report of a saved stage, for example make stage-report STAGE=4_cts.
stage-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl RUN_LOG_NAME_STEM=$(STAGE)_report REPORT_STAGE=$(STAGE)

# PER-BANK SLACK
# Reads the routed database by default. A placed database is given with BANK_SLACK_SPEF= BANK_SLACK_CLOCKS=ideal.
BANK_SLACK_ODB ?= $(FLOW_RESULTS)/6_final.odb
BANK_SLACK_SPEF ?= $(FLOW_RESULTS)/6_final.spef
BANK_SLACK_CLOCKS ?= propagated

.PHONY: bank-slack
bank-slack:
	mkdir -p $(FLOW_REPORTS)
	SLOW_LIB_FILES="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	BANK_SLACK_ODB=$(BANK_SLACK_ODB) BANK_SLACK_SPEF=$(BANK_SLACK_SPEF) BANK_SLACK_CLOCKS=$(BANK_SLACK_CLOCKS) \
	BANK_SLACK_FILE=$(FLOW_REPORTS)/bank_slack.rst \
	openroad -no_splash -exit flow/scripts/bank_slack.tcl

# Port timing of a saved stage at one corner, for example make port-report STAGE=4_cts CORNER=FAST.
CORNER ?= SLOW
port-report:
	PORTS_LIB_FILES="$$($(ORFS) print-$(CORNER)_LIB_FILES | sed -n 's/^$(CORNER)_LIB_FILES: //p')" \
	PORTS_ODB=$(FLOW_RESULTS)/$(STAGE).odb PORTS_SPEF=$(PORTS_SPEF) \
	openroad -no_splash -exit flow/scripts/report_ports.tcl 2>&1 | tee $(FLOW_REPORTS)/$(STAGE)_ports_$(CORNER).rpt

# HAND-OFF VIEWS
# Each timing view is written in a session of its own corner, since with both corners loaded the fast view
# takes the slow corner's clock-to-output delays. The views are written from a copy of the final stage under
# the committed functional constraints (flow.sdc), because the final stage's own SDC carries the false paths
# that keep out_data, out_valid and in_ready out of the flow's repair.
VIEWS = $(BUILD)/views
.PHONY: views
views: sealed
	mkdir -p $(VIEWS)
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_views.odb
	cp $(FLOW_RESULTS)/6_final.spef $(FLOW_RESULTS)/6_views.spef
	cp flow/sdc/flow.sdc $(FLOW_RESULTS)/6_views.sdc
	ABSTRACT_SOURCE=6_views $(ORFS) do-generate_abstract CORNERS=slow
	ABSTRACT_SOURCE=6_views $(ORFS) do-generate_abstract CORNERS=fast
	cp $(SEALED_GDS) $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.spef $(FLOW_RESULTS)/twe_chip.lef \
	  $(FLOW_RESULTS)/twe_chip_slow.lib $(FLOW_RESULTS)/twe_chip_fast.lib $(VIEWS)/
	cp flow/sdc/func.sdc flow/sdc/shift.sdc $(VIEWS)/
