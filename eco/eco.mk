# ECO revisions of vle, included by the top Makefile. Each revision is a copy of the frozen rtl/, tb/ and
# design.json with its patches applied in order under $(ECO_ROOT)/REVISION. Its design.json names the copies, and
# signoff/vle_REVISION.toml reads it from there. The frozen sources stay as they are.

ECO_ROOT ?= build/rev
ECO_REVISIONS := eco_a eco_b
ECO_PATCHES_eco_a := eco/eco_a.patch
ECO_PATCHES_eco_b := eco/eco_a.patch eco/eco_b.patch
ECO_BASE_SOURCES := $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv) design.json

# RTL files of a revision for the flow's synthesis: $(call eco_rtl_files,eco_a)
eco_rtl_files = $(filter-out %/vle_clock_gate.sv,$(sort $(wildcard $(ECO_ROOT)/$(1)/rtl/*.sv)))

.PHONY: eco_sources eco_lint eco_bench eco_function
eco_sources: $(foreach revision,$(ECO_REVISIONS),$(ECO_ROOT)/$(revision)/design.json)

# A revision's sources are built beside their place and moved in only once every patch has applied. Its flow
# folder stays.
define eco_revision_rule
$(ECO_ROOT)/$(1)/design.json: $(ECO_PATCHES_$(1)) $(ECO_BASE_SOURCES) eco/eco.mk
	rm -rf $(ECO_ROOT)/$(1).new
	mkdir -p $(ECO_ROOT)/$(1).new
	cp -r rtl tb design.json $(ECO_ROOT)/$(1).new/
	for patch_file in $(ECO_PATCHES_$(1)); do \
		patch -d $(ECO_ROOT)/$(1).new -p1 -s -N --no-backup-if-mismatch < $$$$patch_file || exit 1; \
	done
	sed -i 's#"rtl/#"$(ECO_ROOT)/$(1)/rtl/#; s#"tb/#"$(ECO_ROOT)/$(1)/tb/#' $(ECO_ROOT)/$(1).new/design.json
	mkdir -p $(ECO_ROOT)/$(1)
	rm -rf $(ECO_ROOT)/$(1)/rtl $(ECO_ROOT)/$(1)/tb $(ECO_ROOT)/$(1)/design.json
	mv $(ECO_ROOT)/$(1).new/rtl $(ECO_ROOT)/$(1).new/tb $(ECO_ROOT)/$(1).new/design.json $(ECO_ROOT)/$(1)/
	rmdir $(ECO_ROOT)/$(1).new
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_revision_rule,$(revision))))

# Lint of each revision's RTL with its macro models, as the base RTL is read
eco_lint: eco_sources
	for revision in $(ECO_REVISIONS); do \
		files=$$(python3 -c "import json; print(' '.join(json.load(open('$(ECO_ROOT)/'+'$$revision'+'/design.json'))['files']))") || exit 1; \
		models=$$(echo $(ECO_ROOT)/$$revision/rtl/models/*.sv); \
		verilator --lint-only --top-module vle --Mdir $(ECO_ROOT)/$$revision/lint $$files $$models || exit 1; \
		yosys -q -p "read_slang $$files $$models --top vle; hierarchy -check -top vle; proc" || exit 1; \
		echo "$$revision: lint passed"; \
	done

# Testbench, coverage and mutants of each revision through the sign-off
eco_function: eco_sources
	for revision in $(ECO_REVISIONS); do \
		signoff run signoff/vle_$$revision.toml --only lock,design,bench,coverage,mutants \
			-D rev=$(ECO_ROOT)/$$revision || exit 1; \
	done

# Testbench alone on each revision, for CI
eco_bench: eco_sources
	for revision in $(ECO_REVISIONS); do \
		signoff run signoff/vle_$$revision.toml --only lock,design,bench -D rev=$(ECO_ROOT)/$$revision \
			| tee $(ECO_ROOT)/$$revision.bench.out; \
		grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL)" $(ECO_ROOT)/$$revision.bench.out || exit 1; \
	done

# Layout of each revision: synthesis of its patched RTL by the flow's own script, the ECO stage on the previous
# revision's final database and netlist (which routes eco_a's whole block again and eco_b's changed nets alone,
# flow/eco.tcl), then the final views as the base flow writes them. Each step depends on a
# stamp of its inputs' content, as in flow/flow.mk.
ECO_START_eco_a := $(FLOW_OUT)/6_final.odb
ECO_START_eco_b := $(ECO_ROOT)/eco_a/flow/6_final.odb
ECO_PREVIOUS_eco_a := $(FLOW_OUT)/1_synth.v
ECO_PREVIOUS_eco_b := $(ECO_ROOT)/eco_a/flow/1_synth.v
ECO_INPUTS := $(FLOW_COMMON) flow/eco.tcl flow/eco_netlist.tcl flow/eco_reroute.tcl flow/route_eco_extract.tcl \
	flow/eco_route.tcl flow/eco_drt.tcl flow/eco_check.tcl flow/eco_wires.tcl
# The revisions' routed ECO: the base's scripts but for its own top-level script
ECO_REPAIR_INPUTS := $(FLOW_COMMON) flow/eco_repair.tcl flow/route_eco_extract.tcl flow/eco_route.tcl \
	flow/eco_drt.tcl flow/eco_check.tcl flow/eco_reroute.tcl flow/eco_wires.tcl flow/clock_slew_tt.tcl \
	flow/clock_tt_repair.tcl flow/eco_sizing.tcl
ECO_THREADS ?= 8
export ECO_THREADS

.PHONY: eco_synth eco_final
eco_synth: $(foreach revision,$(ECO_REVISIONS),$(ECO_ROOT)/$(revision)/flow/1_synth.v)
eco_final: $(foreach revision,$(ECO_REVISIONS),$(ECO_ROOT)/$(revision)/flow/6_final.gds)

# The stamp of one step of a revision: $(call eco_stamp,FILES)
eco_stamp = @mkdir -p $(@D); { echo "NUM_PIPES $(NUM_PIPES)"; sha256sum $(1); } | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define eco_flow_rule
$(ECO_ROOT)/$(1)/flow/stamps/synth.sha: content_changed $(ECO_ROOT)/$(1)/design.json
	$$(call eco_stamp,$$(call eco_rtl_files,$(1)) $(filter-out $(RTL_FILES),$(SYNTH_INPUTS)))

$(ECO_ROOT)/$(1)/flow/stamps/eco.sha: content_changed
	$$(call eco_stamp,$(ECO_INPUTS))

$(ECO_ROOT)/$(1)/flow/stamps/final.sha: content_changed
	$$(call eco_stamp,$(FINAL_INPUTS))

$(ECO_ROOT)/$(1)/flow/1_synth.v: private override FLOW_OUT = $(ECO_ROOT)/$(1)/flow
$(ECO_ROOT)/$(1)/flow/1_synth.v: private override RTL_FILES = $$(call eco_rtl_files,$(1))
$(ECO_ROOT)/$(1)/flow/1_synth.v: $(ECO_ROOT)/$(1)/flow/stamps/synth.sha
	$$(call run_stage,synth,$(YOSYS) -c flow/synth.tcl)

$(ECO_ROOT)/$(1)/flow/5_2_eco.odb: private override FLOW_OUT = $(ECO_ROOT)/$(1)/flow
$(ECO_ROOT)/$(1)/flow/5_2_eco.odb: $(ECO_START_$(1)) $(ECO_PREVIOUS_$(1)) $(ECO_ROOT)/$(1)/flow/1_synth.v \
		$(ECO_ROOT)/$(1)/flow/stamps/eco.sha
	$$(call run_stage,eco,ECO_REVISION=$(1) ECO_START=$(ECO_START_$(1)) ECO_PREVIOUS_NETLIST=$(ECO_PREVIOUS_$(1)) \
		ECO_NETLIST=$(ECO_ROOT)/$(1)/flow/1_synth.v $(OPENROAD) flow/eco.tcl)

$(ECO_ROOT)/$(1)/flow/stamps/repair.sha: content_changed
	$$(call eco_stamp,$(ECO_REPAIR_INPUTS))

# The revision's routed ECO on the stage's routed database, in a folder of its own (repair/) whose 5_route.odb
# is that database: extracted timing, and where setup, hold or electrical limits are missed, up to two repair
# rounds of threshold-voltage swaps, which keep every wire, and of new and resized cells, whose nets are routed
# beside the held wiring of all others, or with the whole block along its guides where that fails
# (flow/eco_repair.tcl, grown from the base's flow/route_eco.tcl, which stays as the base was built with it)
$(ECO_ROOT)/$(1)/flow/repair/5_2_eco.odb: private override FLOW_OUT = $(ECO_ROOT)/$(1)/flow/repair
$(ECO_ROOT)/$(1)/flow/repair/5_2_eco.odb: $(ECO_ROOT)/$(1)/flow/5_2_eco.odb $(ECO_ROOT)/$(1)/flow/stamps/repair.sha
	@mkdir -p $(ECO_ROOT)/$(1)/flow/repair/reports
	ln -sfn ../5_2_eco.odb $(ECO_ROOT)/$(1)/flow/repair/5_route.odb
	$$(call run_stage,route_eco,ROUTE_ECO_ROUNDS=2 $(OPENROAD) flow/eco_repair.tcl)

$(ECO_ROOT)/$(1)/flow/6_final.gds: private override FLOW_OUT = $(ECO_ROOT)/$(1)/flow
$(ECO_ROOT)/$(1)/flow/6_final.gds: $(ECO_ROOT)/$(1)/flow/repair/5_2_eco.odb $(ECO_ROOT)/$(1)/flow/stamps/final.sha
	$$(call run_stage,final,FINAL_INPUT=$(ECO_ROOT)/$(1)/flow/repair/5_2_eco.odb QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) flow/final.tcl)
	$$(call run_stage,gds,flow/gds.sh)

$(ECO_ROOT)/$(1)/flow/6_final.odb $(ECO_ROOT)/$(1)/flow/6_final.def $(ECO_ROOT)/$(1)/flow/6_final.v: \
		$(ECO_ROOT)/$(1)/flow/6_final.gds ;
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_flow_rule,$(revision))))
