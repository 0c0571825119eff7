# Tests and continuous integration

SIGNOFF_CONFIG = signoff/rs_frame_dec.toml
SIGNOFF_OUT = build/signoff

.PHONY: test bench units model signoff-sources early early-b ci-flow ci signoff

model:
	python3 -m pytest -q model/
	python3 model/make_cases.py --check

units:
	for runner in tb/unit/run_*.sh; do $$runner || exit 1; done

bench:
	tb/run_bench.sh

test: model units bench

# lock, design description, bench and mutants need only the sources
signoff-sources:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/sources

# constraints at every mode and corner on the placed layout of each level:
# revision A's placement and revision B's last ECO round here, each metal
# fix's layout in eco/metal_fix.mk
early: $(BUILD)/3_2_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_2_place.def --out $(SIGNOFF_OUT)/early
early-b: $(REVISION_B_FINAL).odb
	signoff run signoff/rs_frame_dec_b.toml --early $(REVISION_B_FINAL).def --out $(SIGNOFF_OUT)/early-b

# the layout stages that run at every landing: through detailed routing and the ECO
ci-flow: eco

ci:
	tests/ci.sh

# The release run of release 1.0 (make signoff-1-0): both revisions from
# this checkout to GDS and hand-off views, the whole sign-off of each with
# the release bars (nothing may be open; figures within 2% of
# runs/signoff.csv, which a release may not write), one after the other, and
# then every check of the project's own. It runs for hours and outside CI.
# Every step runs, each with its wall time and peak memory in
# $(RELEASE_STEPS)/steps.tsv, and the target fails if any of them failed.
# Four jobs keep a whole sign-off of a level within the machine's 47 GB: at
# eight the kernel's out-of-memory killer stopped level a1's run twice, and
# at six level b1's peaked at 45 GB.
SIGNOFF_CORES ?= 4
RELEASE_STEPS = $(SIGNOFF_OUT)/release
RELEASE_CHECKS = scan-flush check-targets clock-report equivalence \
  equivalence-b hold-area-b clock-cells-b \
  check-lef check-lef-b check-spef check-spef-b check-liberty check-liberty-b \
  check-netlist check-netlist-b test-view-checks insertion-delay timing-compare \
  mutant-proofs
.PHONY: signoff-a signoff-b signoff-1-0
signoff-1-0:
	rm -rf $(RELEASE_STEPS)
	status=0; \
	for step in test eco gds eco-b gds-b views views-b signoff-a signoff-b $(RELEASE_CHECKS); do \
	  tools/timed_step.sh $(RELEASE_STEPS) $$step $(MAKE) $$step || status=1; \
	done; \
	cat $(RELEASE_STEPS)/steps.tsv; exit $$status

# The release run of release 1.1 (make signoff): release 1.0's tests and the
# patched sources' tests; both revisions' release 1.0 layouts rebuilt from
# this checkout, their DEFs checked against release 1.0's SHA-256 sums; the
# two netlists compared; the metal fix on each, to GDS and hand-off views
# (release 1.0's views too, for the comparison); the whole sign-offs of
# levels a1 and b1, one after the other, with the release bars; then every
# own check on the two levels, the judgement of their layouts and the early
# checks first. Every step runs, each timed as above, and the
# target fails if any of them failed.
RELEASE_1_1_TESTS = test frame-good-sources frame-good-model frame-good-bench frame-good-units \
  frame-good-bench-1p0 frame-good-bench-bad-trailer
RELEASE_1_1_BUILD = eco eco-b checksums-1-0 frame-good-compare metal-fix-a1 gds-a1 metal-fix-b1 gds-b1 \
  views views-b views-a1 views-b1
RELEASE_1_1_CHECKS = judge-a1 judge-b1 early-a1 early-b1 \
  scan-flush-a1 scan-flush-b1 check-targets-a1 check-targets-b1 test-check-targets \
  equivalence-a1 equivalence-b1 hold-area-b1 \
  check-lef-a1 check-lef-b1 check-spef-a1 check-spef-b1 check-liberty-a1 check-liberty-b1 \
  check-netlist-a1 check-netlist-b1 test-view-checks insertion-delay compare-views-1-1 \
  test-compare-views-1-1 mutant-proofs-1-1
signoff:
	rm -rf $(RELEASE_STEPS)
	status=0; \
	for step in $(RELEASE_1_1_TESTS) $(RELEASE_1_1_BUILD) signoff-a1 signoff-b1 $(RELEASE_1_1_CHECKS); do \
	  tools/timed_step.sh $(RELEASE_STEPS) $$step $(MAKE) $$step SIGNOFF_BARS=--release || status=1; \
	done; \
	cat $(RELEASE_STEPS)/steps.tsv; exit $$status

signoff-a:
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_CORES) --release --out $(SIGNOFF_OUT)/rs_frame_dec
signoff-b:
	signoff run signoff/rs_frame_dec_b.toml -D build=$(BUILD) -j $(SIGNOFF_CORES) --release --out $(SIGNOFF_OUT)/rs_frame_dec-b
