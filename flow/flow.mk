# Flow targets of vle, included by the top Makefile. Outputs go to $(FLOW_OUT), logs and stage times to
# $(FLOW_OUT)/logs, reports to $(FLOW_OUT)/reports.

NUM_PIPES ?= 4
FLOW_OUT ?= build/flow
RTL_FILES ?= $(filter-out rtl/vle_clock_gate.sv,$(wildcard rtl/*.sv))
OPENROAD ?= openroad -no_init -no_splash -exit
YOSYS ?= yosys

FLOW_COMMON := flow/settings.tcl flow/load.tcl flow/checks.tcl constraints/vle_func.sdc

export FLOW_OUT NUM_PIPES RTL_FILES

# A stage runs with its log in logs/STAGE.log and its wall time in logs/STAGE.seconds
define run_stage
	@mkdir -p $(FLOW_OUT)/logs
	@echo "stage $(1)"
	@start=$$(date +%s); \
	if $(2) > $(FLOW_OUT)/logs/$(1).log 2>&1; then \
		echo $$(( $$(date +%s) - start )) > $(FLOW_OUT)/logs/$(1).seconds; \
	else \
		grep -E "ERROR|Error|error:" $(FLOW_OUT)/logs/$(1).log | tail -20; \
		echo "stage $(1) failed, see $(FLOW_OUT)/logs/$(1).log"; \
		exit 1; \
	fi
endef

.PHONY: synth floorplan gplace stitch place report cts route route_eco final check_floorplan check_floorplan_bad_input

synth: $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_2_scan.odb
gplace: $(FLOW_OUT)/3_1_gplace.odb
stitch: $(FLOW_OUT)/3_2_stitch.odb
place: $(FLOW_OUT)/3_place.odb $(FLOW_OUT)/reports/place_summary.txt
cts: $(FLOW_OUT)/4_cts.odb
route: $(FLOW_OUT)/5_route.odb
route_eco: $(FLOW_OUT)/5_2_eco.odb
final: $(FLOW_OUT)/6_final.gds

# Each stage depends on a stamp that holds a hash of its inputs' content and is rewritten only when that hash
# changes, so a fresh checkout beside a kept build folder redoes only the stages whose inputs really changed
STAMPS := $(FLOW_OUT)/stamps
SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl flow/settings.tcl flow/vle_clock_gate.v flow/abc.script flow/cell_report.tcl
FLOORPLAN_INPUTS := $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl flow/pins.cfg
SCAN_INPUTS := $(FLOW_COMMON) flow/scan.tcl
GPLACE_INPUTS := $(FLOW_COMMON) flow/gplace.tcl
STITCH_INPUTS := $(FLOW_COMMON) flow/stitch.tcl
PLACE_INPUTS := $(FLOW_COMMON) flow/place.tcl
CTS_INPUTS := $(FLOW_COMMON) flow/cts.tcl flow/repair_margins.tcl
ROUTE_GLOBAL_INPUTS := $(FLOW_COMMON) flow/route_global.tcl flow/repair_margins.tcl
ROUTE_INPUTS := $(FLOW_COMMON) flow/route.tcl
ROUTE_ECO_INPUTS := $(FLOW_COMMON) flow/route_eco.tcl flow/route_eco_extract.tcl flow/eco_route.tcl flow/eco_drt.tcl \
	flow/eco_check.tcl flow/eco_reroute.tcl flow/clock_slew_tt.tcl flow/clock_tt_repair.tcl flow/eco_sizing.tcl
FINAL_INPUTS := $(FLOW_COMMON) flow/final.tcl flow/gds.sh
REPORT_INPUTS := $(FLOW_COMMON) flow/report.tcl flow/cell_report.tcl constraints/vle_shift.sdc

.PHONY: content_changed
content_changed:

$(STAMPS)/%.sha: content_changed
	@mkdir -p $(STAMPS)
	@{ echo "NUM_PIPES $(NUM_PIPES)"; sha256sum $($(shell echo $* | tr a-z A-Z)_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_OUT)/1_synth.v: $(STAMPS)/synth.sha
	$(call run_stage,synth,$(YOSYS) -c flow/synth.tcl)

$(FLOW_OUT)/2_1_floorplan.odb: $(FLOW_OUT)/1_synth.v $(STAMPS)/floorplan.sha
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOW_OUT)/2_2_scan.odb: $(FLOW_OUT)/2_1_floorplan.odb $(STAMPS)/scan.sha
	$(call run_stage,scan,$(OPENROAD) flow/scan.tcl)

$(FLOW_OUT)/3_1_gplace.odb: $(FLOW_OUT)/2_2_scan.odb $(STAMPS)/gplace.sha
	$(call run_stage,gplace,$(OPENROAD) flow/gplace.tcl)

$(FLOW_OUT)/3_2_stitch.odb: $(FLOW_OUT)/3_1_gplace.odb $(STAMPS)/stitch.sha
	$(call run_stage,stitch,$(OPENROAD) flow/stitch.tcl)

$(FLOW_OUT)/3_place.odb: $(FLOW_OUT)/3_2_stitch.odb $(STAMPS)/place.sha
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)

$(FLOW_OUT)/4_cts.odb: $(FLOW_OUT)/3_place.odb $(STAMPS)/cts.sha
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)

$(FLOW_OUT)/5_1_grt.odb: $(FLOW_OUT)/4_cts.odb $(STAMPS)/route_global.sha
	$(call run_stage,route_global,$(OPENROAD) flow/route_global.tcl)

$(FLOW_OUT)/5_route.odb: $(FLOW_OUT)/5_1_grt.odb $(STAMPS)/route.sha
	$(call run_stage,route,$(OPENROAD) flow/route.tcl)

$(FLOW_OUT)/5_2_eco.odb: $(FLOW_OUT)/5_route.odb $(STAMPS)/route_eco.sha
	$(call run_stage,route_eco,$(OPENROAD) flow/route_eco.tcl)

# Database, DEF and netlist, then the GDS streamed from the DEF with the kit's cell layouts
$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/5_2_eco.odb $(STAMPS)/final.sha
	$(call run_stage,final,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/final.tcl)
	$(call run_stage,gds,flow/gds.sh)

# The layout picture needs Qt without a display
$(FLOW_OUT)/reports/place_summary.txt: $(FLOW_OUT)/3_place.odb $(STAMPS)/report.sha
	$(call run_stage,report,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/report.tcl)

report: $(FLOW_OUT)/reports/place_summary.txt

# The final database, DEF and netlist come with the GDS
$(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.def $(FLOW_OUT)/6_final.v: $(FLOW_OUT)/6_final.gds ;

# Floorplan and scan targets, on the floorplan and on a later database. Chains are judged only once they are
# stitched (CHECK_CHAINS=1); before that the check says plainly that it left them out.
CHECK_ODB ?= $(FLOW_OUT)/3_place.odb
CHECK_CHAINS ?= 0
check_floorplan: $(FLOW_OUT)/2_2_scan.odb $(CHECK_ODB)
	CHECK_STAGE=floorplan CHECK_DB=$(FLOW_OUT)/2_2_scan.odb CHECK_CHAINS=0 $(OPENROAD) flow/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DB=$(CHECK_ODB) CHECK_CHAINS=$(CHECK_CHAINS) $(OPENROAD) flow/check_floorplan.tcl

# The floorplan check must fail on a floorplan with one color link pin moved to the west edge and a die one site
# wider than the fixed outline
check_floorplan_bad_input: $(FLOW_OUT)/2_2_scan.odb
	@mkdir -p $(FLOW_OUT)/logs
	GOOD_DB=$(FLOW_OUT)/2_2_scan.odb BAD_DB=$(FLOW_OUT)/bad_pin.odb $(OPENROAD) tests/floorplan/move_pin.tcl
	if CHECK_STAGE=floorplan CHECK_DB=$(FLOW_OUT)/bad_pin.odb CHECK_CHAINS=0 $(OPENROAD) flow/check_floorplan.tcl \
		> $(FLOW_OUT)/logs/bad_input.log 2>&1; then echo "check_floorplan passed a bad floorplan"; exit 1; fi
	grep "FAIL pins:.*col_out_valid is not on the north edge" $(FLOW_OUT)/logs/bad_input.log
	grep "FAIL outline:.*die 255.474 x 128.790" $(FLOW_OUT)/logs/bad_input.log

include flow/metrics.mk
