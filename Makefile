# vle

include flow/flow.mk
include eco/eco.mk
include flow/views.mk

.PHONY: test model_tables

# Everything CI runs, in order; tests/run_checks.sh prints one verdict a check and the totals
test:
	tests/run_checks.sh

# Generated RTL and cases, rebuilt from their generators
model_tables:
	python3 model/sfu_tables.py
	python3 model/schedule.py
	python3 model/gen_cases.py
	python3 model/eco_cases.py

# Sign-off of every revision: the flow from a clean checkout to GDS for the base design, the ECO stages of eco_a
# and eco_b on it, and for each revision the sign-off command with --record and the project's own checks
# (tests/signoff_all.sh). Under make -j 2 the revisions' syntheses run beside the base flow. An ECO stage (its
# router up to about 34 GB, its parent session 4 GB) and the previous revision's sign-off do not fit in 48 GB
# together: beside the base's sign-off (17 GB at that moment) the router was killed for memory at 27 GB (run so-9).
# So under this goal each ECO stage waits for the previous revision's sign-off. Every sign-off runs; the target
# fails at the end if any failed.
SIGNOFF_REVISIONS := base eco_a eco_b
SIGNOFF_CORES ?= 7
export SIGNOFF_CORES
.PHONY: signoff $(SIGNOFF_REVISIONS:%=signoff_%)
signoff: $(SIGNOFF_REVISIONS:%=signoff_%)
	@for revision in $(SIGNOFF_REVISIONS); do \
		echo "$$revision: $$(tail -n 1 build/checks/$$revision.out)"; \
	done
	@for revision in $(SIGNOFF_REVISIONS); do \
		test "$$(cat build/checks/$$revision.rc)" = 0 || exit 1; \
	done

signoff_base: $(FLOW_OUT)/6_final.gds
signoff_eco_a: $(ECO_ROOT)/eco_a/flow/6_final.gds
signoff_eco_b: $(ECO_ROOT)/eco_b/flow/6_final.gds
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
$(ECO_ROOT)/eco_a/flow/5_2_eco.odb: | signoff_base
$(ECO_ROOT)/eco_b/flow/5_2_eco.odb: | signoff_eco_a
endif
$(SIGNOFF_REVISIONS:%=signoff_%): signoff_%:
	@mkdir -p build/checks
	tests/signoff_all.sh $* > build/checks/$*.out 2>&1; echo $$? > build/checks/$*.rc; cat build/checks/$*.out
