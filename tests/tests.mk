# Tests and continuous integration

SIGNOFF_CONFIG = signoff/rs_frame_dec.toml
SIGNOFF_OUT = build/signoff

.PHONY: test bench units model signoff-sources early ci-flow ci signoff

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

# constraints at every mode and corner on the placed layout
early: $(BUILD)/3_2_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_2_place.def --out $(SIGNOFF_OUT)/early

# the layout stages that run at every landing: through detailed routing and the ECO
ci-flow: eco

ci:
	tests/ci.sh

# Both revisions from this checkout to GDS and hand-off views, the whole
# sign-off of each, one after the other, and the project's own layout
# checks. It runs for hours and outside CI; every step runs, and the
# target fails if any of them failed.
SIGNOFF_CORES ?= 6
signoff:
	$(MAKE) views views-b
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/rs_frame_dec || status=1; \
	signoff run signoff/rs_frame_dec_b.toml -D build=$(BUILD) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/rs_frame_dec-b || status=1; \
	for check in scan-flush clock-report equivalence equivalence-b hold-area-b clock-cells-b; do $(MAKE) $$check || status=1; done; \
	exit $$status
