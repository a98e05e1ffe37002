# Mismatch corrector build

SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= $(CURDIR)/build

export UNIT_BUILD := $(BUILD)/unit
export TOP_BUILD := $(BUILD)/top-tb
export FORMAL_BUILD := $(BUILD)/formal

.PHONY: test checks lint model-test flow-test shipping-compare unit top-test top-calibration top-control ci-flow formal-equiv mutants model model-long \
        pnr units unit-sizes bitstream shipping flash-image unit-full top-full top-locks rates four-state model-long-release release \
        coverage coverage-runs coverage-main coverage-control coverage-calibration coverage-unit \
        gate gate-rtl gate-run gate-plant model-tracking model-tracking-start results clean

# CI set, the README's test command. The simulations and the synthesis run
# side by side, and the planted faults after them.
test:
	$(MAKE) --no-print-directory -j8 --output-sync=target checks
	$(MAKE) --no-print-directory mutants
	@echo "make test: every step passed"

checks: lint model-test flow-test shipping-compare unit top-test top-calibration top-control ci-flow formal-equiv

lint:
	scripts/lint.sh

model-test:
	$(PYTHON) -m pytest -q tests/model tests/bench

unit:
	SIMULATORS=verilator sim/unit/run.sh

top-test:
	sim/top/run.sh ci

top-calibration:
	sim/top/run_calibration.sh ci

top-control:
	sim/top/run_control.sh ci

flow-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider flow/test_flow.py

# Pins, I/O standards, bank voltages, clocks and the shipping units'
# regions against release 1.2
shipping-compare:
	$(PYTHON) flow/shipping_compare.py

ci-flow:
	flow/ci.sh $(BUILD)/flow/ci

formal-equiv:
	tests/formal/equiv_reference.sh

# Planted faults, the rows flagged for CI
mutants:
	$(PYTHON) scripts/mutants.py run --ci --jobs 4

# Model runs, each writes its record under runs/
model:
	$(PYTHON) -m model.noise --blocks 200 --seed 1
	$(PYTHON) -m model.quality --full

# Default calibration at full length on three white seeds and a coloured one,
# hours on 15 cores, resumable from the saved pieces
model-long:
	for seed in 1 2 3; do \
		$(PYTHON) -m model.quality --long white --seed $$seed --prefixes --out $(BUILD)/quality/white-$$seed.json || exit 1; \
	done
	$(PYTHON) -m model.quality --long coloured --seed 1 --prefixes --out $(BUILD)/quality/coloured-1.json

# Tracking runs on the statistical form of the accumulation, four worker
# processes, resumable from the records in the folder
model-tracking:
	$(PYTHON) -m model.tracking_quality --run all --workers 4 --folder $(BUILD)/tracking/runs

# Tracking from the stronger starts: two-spectrum passes of seeds 1 to 3, a
# white pass of 2^26 blocks, then the run sets of each start. The worker
# counts are part of the record, because the model splits its blocks into
# jobs by them and each job draws its own noise.
START := $(BUILD)/start
STARTS := --start two-1=$(START)/two/two-1.json@65536 --start two-2=$(START)/two/two-2.json@65536 \
	--start two-3=$(START)/two/two-3.json@65536 --start one26-2=$(START)/one/white-2.json

model-tracking-start:
	for seed in 1 2 3; do \
		$(PYTHON) scripts/tracking_start.py --two-spectrum $$seed --blocks 1048576 --workers 1 --out $(START)/two || exit 1; \
	done
	$(PYTHON) -m model.quality --long white --seed 2 --blocks 67108864 --workers 3 --prefixes --out $(START)/one/white-2.json
	$(PYTHON) scripts/tracking_start.py $(STARTS) --track --workers 4 --folder $(START)/runs

# Whole design on the four seeds, with bitstreams, report and picture
pnr:
	flow/full.sh $(BUILD)/flow/mmc_top

# Each unit alone, out of context
units:
	flow/units.sh

# LUT4, FF, DP16KD and MULT18X18D of every unit against release 1.2, and
# the image's growth against a tenth of release 1.2
unit-sizes:
	$(PYTHON) flow/unit_sizes.py --build $(BUILD)/flow/sizes --markdown $(BUILD)/flow/sizes/summary.md

bitstream: pnr

# Shipping bitstream, rebuilt from an export of release 1.2 with that
# commit's own flow and required to match the release run bit for bit
SHIPPING_COMMIT := 404d457

shipping:
	SHIPPING_COMMIT=$(SHIPPING_COMMIT) flow/shipping.sh $(BUILD)/shipping

# Update image of the working tree at 0, shipping image as golden
flash-image: pnr shipping
	flow/flash_image.sh $(BUILD)/flow/mmc_top $(BUILD)/flow/mmc_top/seed$$(cut -d' ' -f1 flow/seeds.txt)/top.bit \
		$(BUILD)/shipping/top.bit

# Full-length simulations
unit-full:
	SIMULATORS="verilator icarus" sim/unit/run.sh
	UNIT_LENGTH=full SIMULATORS="verilator icarus" sim/unit/run.sh capture

top-full:
	sim/top/run.sh full
	sim/top/run_calibration.sh full
	sim/top/run_control.sh full

# Power-ups and relocks of the main-path testbench over every lock phase,
# in three parallel runs
top-locks:
	sim/top/run.sh locks

# Main path at full rate over 2000 blocks per input with a calibration,
# about half an hour of Verilator, record in runs/rates
rates:
	sim/top/run_rates.sh full

# Default calibration at full length, cited from its record while the files
# the record lists are unchanged and list every model module that
# model.quality imports, run again when a listed file changed
MODEL_RECORD := runs/model-default-calibration/model.sha256

model-long-release:
	@$(PYTHON) scripts/model_record.py $(MODEL_RECORD); status=$$?; \
	if [ $$status -eq 0 ]; then \
		echo "model-long: the record stands"; \
		echo "1 passed, 0 failed"; \
	elif [ $$status -eq 1 ]; then \
		echo "model-long: a listed model file changed, running make model-long"; \
		$(MAKE) --no-print-directory model-long && echo "1 passed, 0 failed" || { echo "0 passed, 1 failed"; exit 1; }; \
	else \
		echo "model-long: the record cannot be judged"; \
		echo "0 passed, 1 failed"; exit 1; \
	fi

# Release run from a clean checkout: it refuses uncommitted changes, empties
# the release folder and runs release-runs there
RELEASE := $(BUILD)/release
RELEASE_STEPS := test shipping-compare unit-sizes flash-image coverage gate top-locks rates unit-full four-state model-long-release
.PHONY: release-runs $(addprefix release-,$(RELEASE_STEPS))

release:
	@if [ -n "$$(git status --porcelain)" ]; then echo "release: the checkout has uncommitted changes"; exit 1; fi
	@rm -rf $(RELEASE)
	@$(MAKE) --no-print-directory release-runs

# Every release step side by side, each in its own build folder with one log,
# then the summary, which fails unless every step passed. Run alone, it keeps
# what the release folder holds, and the summary names the checkout's
# uncommitted changes beside its commit.
release-runs:
	@mkdir -p $(RELEASE)
	@commit=$$(git rev-parse HEAD) || exit 1; \
	if [ -n "$$(git status --porcelain)" ]; then commit="$$commit with uncommitted changes"; fi; \
	echo "$$commit" > $(RELEASE)/commit
	-$(MAKE) --no-print-directory -k -j12 $(addprefix release-,$(RELEASE_STEPS))
	$(PYTHON) scripts/release_summary.py $(RELEASE) $(RELEASE_STEPS) --commit "$$(cat $(RELEASE)/commit)" \
		--markdown $(RELEASE)/summary.md

# One release step, alone or within release-runs, exiting with the step's
# own exit code; a name that is not a release step has no rule
$(addprefix release-,$(RELEASE_STEPS)): release-%:
	@mkdir -p $(RELEASE)
	@rm -f $(RELEASE)/$*.log $(RELEASE)/$*.status
	@echo "release: $* started $$(date -u +%H:%M:%S)"
	@$(MAKE) --no-print-directory $* TOP_BUILD=$(RELEASE)/$*/top UNIT_BUILD=$(RELEASE)/$*/unit \
		GATE_DIR=$(RELEASE)/$*/gate > $(RELEASE)/$*.log 2>&1; echo $$? > $(RELEASE)/$*.status
	@echo "release: $* ended $$(date -u +%H:%M:%S) with exit $$(cat $(RELEASE)/$*.status)"
	@exit $$(cat $(RELEASE)/$*.status)

# Power-up to first data on both links in Icarus, no X or Z at any output
# port or in any register read after its domain's reset, 12 to 15 minutes
four-state:
	sim/top/run_four_state.sh


# Line coverage of the RTL from the full top-level runs, with the unit
# benches beside it. The calibration bench adds its CI run, because its full
# run is another sequence rather than a longer one. Its tracking group
# track_full stays out, because it runs for hours even without coverage,
# and the CI run's track group covers the tracking RTL. About an hour on four
# cores.
COVERAGE_BUILD := $(BUILD)/coverage
COVERAGE_RUN := COVERAGE=1 TOP_BUILD=$(COVERAGE_BUILD) TOP_JOBS=1 TOP_TIMEOUT=14400 CHECK_WORKERS=1

coverage:
	$(MAKE) --no-print-directory -j4 -k coverage-runs; runs=$$?; \
	$(PYTHON) scripts/coverage.py --out $(COVERAGE_BUILD)/merged \
		--beside $(COVERAGE_BUILD)/unit/coverage/*.dat -- \
		$(COVERAGE_BUILD)/main/coverage_full.dat $(COVERAGE_BUILD)/control/coverage_full.dat \
		$(COVERAGE_BUILD)/calibration/coverage_full.dat $(COVERAGE_BUILD)/calibration/coverage_ci.dat \
		&& [ $$runs -eq 0 ]

coverage-runs: coverage-main coverage-control coverage-calibration coverage-unit

# Tag each line with its run, because the runs print side by side
coverage-main:
	set -o pipefail; $(COVERAGE_RUN) sim/top/run.sh full 2>&1 | sed -u 's/^/main: /'

coverage-control:
	set -o pipefail; $(COVERAGE_RUN) sim/top/run_control.sh full 2>&1 | sed -u 's/^/control: /'

coverage-calibration:
	set -o pipefail; CAL_GROUPS=all $(COVERAGE_RUN) sim/top/run_calibration.sh full 2>&1 | sed -u 's/^/calibration: /'; full=$$?; \
	$(COVERAGE_RUN) sim/top/run_calibration.sh ci 2>&1 | sed -u 's/^/calibration ci: /' && [ $$full -eq 0 ]

coverage-unit:
	rm -rf $(COVERAGE_BUILD)/unit/coverage
	set -o pipefail; COVERAGE=1 UNIT_BUILD=$(COVERAGE_BUILD)/unit UNIT_JOBS=1 SIMULATORS=verilator sim/unit/run.sh 2>&1 \
		| sed -u 's/^/unit: /'

# Main-path CI case at the pins of the synthesized netlist, compared with
# the RTL run of the same case, and a netlist with one LUT inverted, which
# must fail its data check. The synthesis has its own folder, so it does not
# race the CI synthesis. About two hours, most of it the C++ compile.
GATE_DIR ?= $(BUILD)/gate
GATE_ENV := GATE_BUILD=$(GATE_DIR) GATE_SYNTH=$(GATE_DIR)/synth

gate:
	$(MAKE) --no-print-directory -j2 -k --output-sync=target gate-run gate-plant

gate-rtl:
	TOP_BUILD=$(GATE_DIR)/top-tb TOP_JOBS=2 sim/top/run.sh ci

gate-run: gate-rtl
	$(GATE_ENV) GATE_RTL_LOG=$(GATE_DIR)/top-tb/main/logs/run_ci_verilator.log sim/gate/run.sh run

gate-plant:
	$(GATE_ENV) sim/gate/run.sh plant

# Every result from committed files
results: test model model-long units unit-sizes pnr shipping flash-image unit-full top-full top-locks rates four-state coverage gate

clean:
	rm -rf $(BUILD)/unit $(BUILD)/top-tb $(BUILD)/flow $(BUILD)/gate $(BUILD)/shipping
