# Release 1.1, frame-good flag: patched copies of the model, the benches and
# the cases under $(FRAME_GOOD), and the benches run on them. The patched
# RTL in $(FRAME_GOOD)/rtl comes from its own rule; the 1.0 files under
# model/, tb/ and tests/cases/ are never written.

FRAME_GOOD = $(BUILD)/frame_good
FRAME_GOOD_ROOT = $(abspath $(FRAME_GOOD))
FRAME_GOOD_CASES = $(FRAME_GOOD)/cases
FRAME_GOOD_RUNS = frame_good_corrected frame_good_failed_row frame_good_unsolved frame_good_no_pass frame_good
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

.PHONY: frame-good-sources frame-good-model frame-good-bench frame-good-units frame-good-bench-1p0 \
  frame-good-bench-bad-trailer

frame-good-sources: $(FRAME_GOOD)/model/make_cases.py $(FRAME_GOOD)/tb/rs_frame_dec_tb.sv \
  $(FRAME_GOOD_CASES)/frame_good.meta.hex $(FRAME_GOOD_CASES)/unit/store_output.hex

# patched copies
$(FRAME_GOOD)/model/make_cases.py: $(wildcard model/*.py) eco/frame_good_model.patch eco/frame_good_cases.patch
	rm -rf $(FRAME_GOOD)/model
	mkdir -p $(FRAME_GOOD)/model
	cp model/*.py $(FRAME_GOOD)/model/
	patch -p0 -d $(FRAME_GOOD) --no-backup-if-mismatch -i $(abspath eco/frame_good_model.patch)
	patch -p0 -d $(FRAME_GOOD) --no-backup-if-mismatch -i $(abspath eco/frame_good_cases.patch)

$(FRAME_GOOD)/tb/rs_frame_dec_tb.sv: $(wildcard tb/*.sv tb/*.sh tb/unit/*.sv tb/unit/*.sh) \
  eco/frame_good_bench.patch eco/frame_good_unit.patch
	rm -rf $(FRAME_GOOD)/tb
	mkdir -p $(FRAME_GOOD)
	cp -r tb $(FRAME_GOOD)/tb
	patch -p0 -d $(FRAME_GOOD) --no-backup-if-mismatch -i $(abspath eco/frame_good_bench.patch)
	patch -p0 -d $(FRAME_GOOD) --no-backup-if-mismatch -i $(abspath eco/frame_good_unit.patch)

# every case of the top-level bench, the 1.0 ones with the new trailer word 0
$(FRAME_GOOD_CASES)/frame_good.meta.hex: $(FRAME_GOOD)/model/make_cases.py
	mkdir -p $(FRAME_GOOD_CASES)
	rm -f $(FRAME_GOOD_CASES)/*.hex
	CASE_DIRECTORY=$(abspath $(FRAME_GOOD_CASES)) python3 $(FRAME_GOOD)/model/make_cases.py
	CASE_DIRECTORY=$(abspath $(FRAME_GOOD_CASES)) python3 $(FRAME_GOOD)/model/make_cases.py --list $(FRAME_GOOD_RUNS)

# vectors of the output unit's bench
$(FRAME_GOOD_CASES)/unit/store_output.hex: $(FRAME_GOOD)/model/make_cases.py
	python3 $(FRAME_GOOD)/model/store_vectors.py $(FRAME_GOOD_CASES)/unit

frame-good-model: frame-good-sources
	cd $(FRAME_GOOD) && CASE_DIRECTORY=$(abspath $(FRAME_GOOD_CASES)) python3 -m pytest -q -p no:cacheprovider model/
	CASE_DIRECTORY=$(abspath $(FRAME_GOOD_CASES)) python3 $(FRAME_GOOD)/model/make_cases.py --check

# Every run of the patched bench on the patched RTL, with the file list of
# the 1.1 design description
frame-good-bench: frame-good-sources $(FRAME_GOOD)/rtl/out_unit.sv
	RTL_FILES="$(abspath $(call design_files,eco/design_a1.json))" BENCH_DIR=bench/rtl_1p1 \
	  BENCH_PLUSARGS=+cases=cases $(FRAME_GOOD)/tb/run_bench.sh

# The output unit's bench is the only unit bench whose RTL changed
frame-good-units: frame-good-sources $(FRAME_GOOD)/rtl/out_unit.sv
	UNIT_WORK=$(FRAME_GOOD_ROOT)/bench/units UNIT_CASES=$(FRAME_GOOD_ROOT)/cases/unit SIMULATOR="$(SIMULATOR)" \
	  $(FRAME_GOOD)/tb/unit/run_store.sh out_unit_tb

# The new cases on the 1.0 RTL, which always sends 0 in bit 31. A case with
# bit 31 set in some trailer word 0 must fail there, on that bit; a case
# with it clear in every frame must pass. The expectation is read from the
# case's own words.
FRAME_GOOD_1P0 = $(FRAME_GOOD)/bench/rtl_1p0
frame-good-bench-1p0: frame-good-sources
	rm -rf $(FRAME_GOOD_1P0)
	mkdir -p $(FRAME_GOOD_1P0)
	RTL_FILES="$(abspath $(call design_files,design.json))" BENCH_DIR=bench/rtl_1p0 \
	  BENCH_PLUSARGS=+cases=cases $(FRAME_GOOD)/tb/run_bench.sh $(FRAME_GOOD_RUNS) > $(FRAME_GOOD_1P0)/runs.txt 2>&1 || true
	cat $(FRAME_GOOD_1P0)/runs.txt
	for run in $(FRAME_GOOD_RUNS); do \
	  words=$(FRAME_GOOD_CASES)/$$run.out.hex; \
	  log=$(FRAME_GOOD_1P0)/logs/$$run.log; \
	  if awk '/^[0-9a-f]/ { trailer = substr($$0, 1, 1) == "1"; \
	         if (trailer && !previous && substr($$0, 3, 1) ~ /[89a-f]/) found = 1; previous = trailer } \
	         END { exit !found }' $$words; then \
	    if grep -q 'trailer word 0 frame_good (bit 31) expected 1, got 0' $$log 2>/dev/null \
	        && grep -q '^BENCH FAIL' $$log; then \
	      echo "$$run: bit 31 expected 1 in some frame; fails on bit 31 of trailer word 0, as required"; \
	    else \
	      echo "$$run: bit 31 expected 1 in some frame; did NOT fail on bit 31 of trailer word 0"; \
	    fi; \
	  elif [ -f $$log ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "$$run: bit 31 expected 0 in every frame; passes, as required"; \
	  else \
	    echo "$$run: bit 31 expected 0 in every frame; did NOT pass"; \
	  fi; \
	done | tee $(FRAME_GOOD_1P0)/summary.txt; \
	! grep -q 'did NOT' $(FRAME_GOOD_1P0)/summary.txt

# The bench's check of bits 30:27 of trailer word 0, seen to fail: the
# patched RTL with bit 30 set in that word (a deliberate fault, in a copy)
FRAME_GOOD_BAD = $(FRAME_GOOD)/bench/bad_trailer
frame-good-bench-bad-trailer: frame-good-sources $(FRAME_GOOD)/rtl/out_unit.sv
	rm -rf $(FRAME_GOOD_BAD)
	mkdir -p $(FRAME_GOOD_BAD)/rtl
	cp $(FRAME_GOOD)/rtl/*.sv $(FRAME_GOOD_BAD)/rtl/
	sed -i 's/{frame_good, 4.d0, passes_run/{frame_good, 4'"'"'d8, passes_run/' $(FRAME_GOOD_BAD)/rtl/out_unit.sv
	grep -q "{frame_good, 4'd8, passes_run" $(FRAME_GOOD_BAD)/rtl/out_unit.sv
	RTL_FILES="$(addprefix $(abspath $(FRAME_GOOD_BAD))/rtl/,$(notdir $(call design_files,eco/design_a1.json)))" \
	  BENCH_DIR=bench/bad_trailer BENCH_PLUSARGS=+cases=cases $(FRAME_GOOD)/tb/run_bench.sh frame_good_corrected \
	  > $(FRAME_GOOD_BAD)/runs.txt 2>&1 || true
	cat $(FRAME_GOOD_BAD)/runs.txt
	grep -q 'trailer word 0 bits 30:27 are 1000, not 0000' $(FRAME_GOOD_BAD)/logs/frame_good_corrected.log
	grep -q '^BENCH FAIL' $(FRAME_GOOD_BAD)/logs/frame_good_corrected.log
	@echo "frame_good_corrected: fails on bits 30:27 of trailer word 0 with bit 30 set, as required"

# the proofs of the four mutants that the bench cannot see
# (tests/mutants/mutants.mk), on the patched RTL
.PHONY: mutant-proofs-1-1
mutant-proofs-1-1: $(FRAME_GOOD)/rtl/out_unit.sv
	$(MAKE) --no-print-directory mutant-proofs MUTANT_RTL_ROOT=$(FRAME_GOOD)/rtl MUTANT_PROOFS=$(CHECKS)/mutants_1_1
