# Targets that the sign-off does not measure (Vt mix, utilization, pin sides, outline) and the clock tree
# figures, included by flow/flow.mk

METRICS_DB ?= $(FLOW_OUT)/6_final.odb
METRICS_FLOORPLAN_DB ?= $(FLOW_OUT)/2_2_scan.odb
METRICS_TEST_OUT ?= $(FLOW_OUT)/tests/metrics
CLOCK_DB ?= $(FLOW_OUT)/6_final.odb
CLOCK_SPEF_SS ?=
CLOCK_SPEF_FF ?=

DENSITY_DB ?= $(FLOW_OUT)/5_1_grt.odb

.PHONY: design_metrics design_metrics_bad_input clock_report clock_report_bad_input density

design_metrics: $(METRICS_FLOORPLAN_DB) $(METRICS_DB)
	METRICS_DB=$(METRICS_DB) METRICS_FLOORPLAN_DB=$(METRICS_FLOORPLAN_DB) $(OPENROAD) flow/design_metrics.tcl

# The metrics must fail on a copy of the design with half of its LVT and RVT cells made SLVT, vtx_in_data[0] on
# the color link's half and the core cut to its southern half, used also as the floorplan
design_metrics_bad_input: $(METRICS_DB)
	@mkdir -p $(METRICS_TEST_OUT)
	GOOD_DB=$(METRICS_DB) BAD_DB=$(METRICS_TEST_OUT)/bad_design.odb $(OPENROAD) tests/metrics/make_bad_design.tcl
	if FLOW_OUT=$(METRICS_TEST_OUT) METRICS_DB=$(METRICS_TEST_OUT)/bad_design.odb \
		METRICS_FLOORPLAN_DB=$(METRICS_TEST_OUT)/bad_design.odb $(OPENROAD) flow/design_metrics.tcl \
		> $(METRICS_TEST_OUT)/bad_design.log 2>&1; then echo "design_metrics passed a bad design"; exit 1; fi
	grep "^FAIL slvt_share" $(METRICS_TEST_OUT)/bad_design.log
	grep "^FAIL utilization" $(METRICS_TEST_OUT)/bad_design.log
	grep "^FAIL pin_sides.*vtx_in_data\[0\] at 0.9" $(METRICS_TEST_OUT)/bad_design.log
	grep "^FAIL core_outline" $(METRICS_TEST_OUT)/bad_design.log

# Insertion delay and skew at each corner in its own session, with SPEF where given
clock_report: $(CLOCK_DB)
	CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=ss CLOCK_SPEF_SS=$(CLOCK_SPEF_SS) $(OPENROAD) flow/clock_report.tcl
	CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=ff CLOCK_SPEF_FF=$(CLOCK_SPEF_FF) $(OPENROAD) flow/clock_report.tcl

# The clock report must fail on the placed design, whose clocks have no tree yet
clock_report_bad_input: $(FLOW_OUT)/3_place.odb
	@mkdir -p $(METRICS_TEST_OUT)
	if FLOW_OUT=$(METRICS_TEST_OUT) CLOCK_DB=$(FLOW_OUT)/3_place.odb CLOCK_CORNER=ss $(OPENROAD) flow/clock_report.tcl \
		> $(METRICS_TEST_OUT)/no_tree.log 2>&1; then echo "clock_report passed a design without a clock tree"; exit 1; fi
	grep "^FAIL core_clk: no clock tree" $(METRICS_TEST_OUT)/no_tree.log
	grep "^FAIL hclk: no clock tree" $(METRICS_TEST_OUT)/no_tree.log

# Cell area and pins in 10 um bins, densest first (a measurement, with no bound)
density: $(DENSITY_DB)
	DENSITY_DB=$(DENSITY_DB) $(OPENROAD) flow/density.tcl
