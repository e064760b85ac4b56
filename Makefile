SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD := build/flow
RTL_FILES := $(shell jq -r '.files[]' design.json)
# The flow repairs against the faster grade's func SDC (130 MHz); both grades' sign-offs judge its database.
FUNC_SDC := constraints/mangabey_func_130.sdc
SENSOR_VIEWS := views/temp_sensor.lef views/temp_sensor_slow_1p08V_125C.lib views/temp_sensor_fast_1p32V_m40C.lib
OPENROAD := openroad -no_init -exit
export FUNC_SDC

.PHONY: all synth floorplan scan pdn place ci-flow ci-flow-selftest clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(BUILD)/synth/mangabey.v
floorplan: $(BUILD)/floorplan/mangabey.odb
scan: $(BUILD)/scan/mangabey.odb
pdn: $(BUILD)/pdn/mangabey.odb
place: $(BUILD)/place/mangabey.odb

# A stage reruns only when the digest of its inputs and of its settings changes, never on dates alone.
# $(1) names the settings groups that the stage reads.
define stamp
	@mkdir -p $(@D)
	@echo 'source flow/settings.tcl; foreach group {$(1)} { foreach name [lsort [info vars $${group}_*]] { puts "$$name [set $$name]" } }' > $@.tcl
	@{ sha256sum $(filter-out FORCE,$^); tclsh $@.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef
define timed
	@mkdir -p $(@D)
	@start=$$(date +%s); $(1) > $(@D)/$(2).log 2>&1 || { tail -20 $(@D)/$(2).log; exit 1; }; \
	  echo "$(2) took $$(( $$(date +%s) - start )) s" | tee $(@D)/runtime.txt
endef

$(BUILD)/synth/inputs.sha256: FORCE design.json flow/synth.tcl $(RTL_FILES)
	$(call stamp,kit synth)

$(BUILD)/synth/mangabey.v: $(BUILD)/synth/inputs.sha256
	$(call timed,RTL_FILES="$(RTL_FILES)" yosys -q -l $(@D)/yosys.log -c flow/synth.tcl,synth)

$(BUILD)/floorplan/inputs.sha256: FORCE flow/floorplan.tcl $(BUILD)/synth/mangabey.v $(SENSOR_VIEWS)
	$(call stamp,kit flow floorplan)

$(BUILD)/floorplan/mangabey.odb: $(BUILD)/floorplan/inputs.sha256
	$(call timed,$(OPENROAD) flow/floorplan.tcl,floorplan)

$(BUILD)/scan/inputs.sha256: FORCE flow/scan.tcl $(BUILD)/floorplan/mangabey.odb
	$(call stamp,kit flow)

$(BUILD)/scan/mangabey.odb: $(BUILD)/scan/inputs.sha256
	$(call timed,$(OPENROAD) flow/scan.tcl,scan)

$(BUILD)/pdn/inputs.sha256: FORCE flow/pdn.tcl $(BUILD)/scan/mangabey.odb
	$(call stamp,kit flow floorplan pdn)

$(BUILD)/pdn/mangabey.odb: $(BUILD)/pdn/inputs.sha256
	$(call timed,$(OPENROAD) flow/pdn.tcl,pdn)

$(BUILD)/place/inputs.sha256: FORCE flow/place.tcl flow/stitch.tcl flow/picture.py $(BUILD)/pdn/mangabey.odb $(FUNC_SDC)
	$(call stamp,kit flow floorplan scan place)

$(BUILD)/place/mangabey.odb: $(BUILD)/place/inputs.sha256
	$(call timed,$(OPENROAD) flow/place.tcl,place)

# checks through global placement, each seen to fail on a bad copy of its input
ci-flow: $(BUILD)/place/mangabey.odb
	$(OPENROAD) flow/checks.tcl 2>&1 | tee $(BUILD)/checks.log
	$(MAKE) ci-flow-selftest

ci-flow-selftest: $(BUILD)/place/mangabey.odb
	@mkdir -p $(BUILD)/selftest
	@for case in sdc_unmatched sdc_unconstrained macro_overlap supply_open; do \
	  SELFTEST=$$case $(OPENROAD) flow/selftest.tcl > $(BUILD)/selftest/$$case.prepare.log 2>&1 \
	    || { echo "$$case: the bad input could not be made"; exit 1; }; \
	  source $(BUILD)/selftest/$$case.env; \
	  if CHECK_ODB=$$CHECK_ODB CHECK_SDC=$$CHECK_SDC $(OPENROAD) flow/checks.tcl > $(BUILD)/selftest/$$case.log 2>&1; then \
	    echo "$$case: the checks passed a bad input"; exit 1; \
	  fi; \
	  sed -n "/^FAIL $$EXPECT/,/^[A-Z[]/p" $(BUILD)/selftest/$$case.log | grep -qF "$$ITEM" \
	    || { echo "$$case: $$EXPECT did not fail on $$ITEM"; exit 1; }; \
	  echo "$$case: $$EXPECT failed on $$ITEM as it must"; \
	done

# continuous integration: each step runs even when an earlier one failed, and the tally closes the log
CI_STEPS := ci-function ci-grade ci-unit ci-four-state ci-sensor-band ci-flow ci-early ci-model ci-floorplan ci-pinout ci-place-timing ci-formal

.PHONY: ci ci-function ci-unit ci-four-state ci-sensor-band ci-early ci-model ci-floorplan ci-pinout ci-place-timing ci-formal
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run signoff/mangabey.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function

# The 130 MHz grade: its func SDC and design description are what scripts/grade_sdc.py writes from the 117.5 MHz
# ones, the generator stops on a base SDC without the core clock, and the locked bench passes at 7.69 ns.
ci-grade:
	python3 scripts/grade_sdc.py --check constraints/mangabey_func.sdc 7.69 constraints/mangabey_func_130.sdc \
	  design.json design-130.json
	@mkdir -p $(BUILD)/selftest
	@grep -v "^create_clock -name clk " constraints/mangabey_func.sdc > $(BUILD)/selftest/func_without_clk.sdc
	@if python3 scripts/grade_sdc.py $(BUILD)/selftest/func_without_clk.sdc 7.69 $(BUILD)/selftest/func_bad.sdc \
	    2> $(BUILD)/selftest/grade_sdc.log; then echo "grade_sdc: a base SDC without the core clock passed"; exit 1; fi
	@grep -q "rewrote" $(BUILD)/selftest/grade_sdc.log \
	  || { echo "grade_sdc: a base SDC without the core clock did not stop on it"; exit 1; }
	@echo "grade_sdc: a base SDC without the core clock stopped the generator as it must"
	signoff validate signoff/mangabey-130.toml
	signoff run signoff/mangabey-130.toml --only lock,design,bench -j 8 --out build/signoff/ci-function-130

# the periphery unit benches (the ring and event input tests at the pins, the FIFO assertion and its inject)
ci-unit:
	tests/unit/periphery/run.sh 2>&1 | tee $(BUILD)/unit_periphery.log

# the four-state simulation of the RTL in Icarus (make check-four-state)
ci-four-state:
	FOUR_STATE_WORK=$(BUILD)/four_state scripts/four_state_sim.sh

# The sensor abstract routed alone: every pin is reached on Metal2 from the north edge and nothing else lies over
# the outline on Metal2 to Metal5; a copy with one Metal3 wire across the north band must fail.
SENSOR_BAND_WORK := $(BUILD)/selftest/sensor_band
SENSOR_BAND := python3 scripts/sensor_band.py --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  --macro-lef views/temp_sensor.lef

ci-sensor-band:
	@mkdir -p $(SENSOR_BAND_WORK)
	SENSOR_BAND_WORK=$(SENSOR_BAND_WORK) $(OPENROAD) -threads 1 tests/sensor_band/route.tcl > $(SENSOR_BAND_WORK)/route.log 2>&1 \
	  || { tail -20 $(SENSOR_BAND_WORK)/route.log; exit 1; }
	@grep -q "Number of violations = 0\.$$" $(SENSOR_BAND_WORK)/route.log \
	  || { echo "sensor band: the probe did not route without violations"; exit 1; }
	$(SENSOR_BAND) --def $(SENSOR_BAND_WORK)/sensor_probe.def --check
	@$(SENSOR_BAND) --def $(SENSOR_BAND_WORK)/sensor_probe.def --bad-copy $(SENSOR_BAND_WORK)/bad.def > /dev/null
	@if $(SENSOR_BAND) --def $(SENSOR_BAND_WORK)/bad.def --check > $(SENSOR_BAND_WORK)/bad.log 2>&1; then \
	  echo "sensor band: a copy with a Metal3 wire across the band passed"; exit 1; fi
	@echo "sensor band: the copy with a Metal3 wire across the band failed as it must: $$(tail -n 1 $(SENSOR_BAND_WORK)/bad.log)"

ci-early: $(BUILD)/place/mangabey.odb
	signoff run signoff/mangabey.toml --early $(BUILD)/place/mangabey.odb --out build/signoff/ci-early

ci-model:
	python3 -m pytest -q model

ci-floorplan: $(BUILD)/place/mangabey.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# The placed pads must agree with the committed pinout, and a copy with two signal pads swapped must fail on them.
ci-pinout: $(BUILD)/place/mangabey.odb
	@mkdir -p $(BUILD)/selftest
	PINOUT_DB=$< PINOUT_COMPARE=doc/pinout.rst $(OPENROAD) scripts/pinout.tcl 2>&1 | tee $(BUILD)/place/pinout.log
	@PINOUT_DB=$< PINOUT_SWAP="u_pad_evt_in_data_0 u_pad_evt_in_data_1" PINOUT_SWAP_DB=$(BUILD)/selftest/pinout_swapped.odb \
	  $(OPENROAD) scripts/pinout.tcl > $(BUILD)/selftest/pinout_swap.log 2>&1 \
	  || { echo "pinout: the copy with two pads swapped could not be made"; exit 1; }
	@if PINOUT_DB=$(BUILD)/selftest/pinout_swapped.odb PINOUT_COMPARE=doc/pinout.rst $(OPENROAD) scripts/pinout.tcl \
	    > $(BUILD)/selftest/pinout.log 2>&1; then \
	  echo "pinout: a copy with two pads swapped passed"; exit 1; fi
	@grep -q "FLW-0712.*has 'u_pad_evt_in_data_1'.*has 'u_pad_evt_in_data_0'" $(BUILD)/selftest/pinout.log \
	  || { echo "pinout: the copy with two pads swapped did not fail on those pads"; exit 1; }
	@echo "pinout: the copy with two pads swapped failed as it must: $$(grep -o 'pad 44 differs.*' $(BUILD)/selftest/pinout.log)"

# Placed setup at the slow corner with the forwarded clock's own path counted (the placement stage judges every
# clock as ideal), against the placement target; then once against a target of 0 ns, which it must fail.
ci-place-timing: $(BUILD)/place/mangabey.odb
	@mkdir -p $(BUILD)/selftest
	$(OPENROAD) scripts/place_record_timing.tcl 2>&1 | tee $(BUILD)/place/record_timing.log
	@if PLACE_SETUP_TARGET=0 PLACE_RECORD_REPORT=$(BUILD)/selftest/place_timing.rpt $(OPENROAD) \
	    scripts/place_record_timing.tcl > $(BUILD)/selftest/place_timing.log 2>&1; then \
	  echo "place timing: a target of 0 ns passed"; exit 1; fi
	@grep -q "FLW-0132" $(BUILD)/selftest/place_timing.log \
	  || { echo "place timing: a target of 0 ns did not fail on the slack"; exit 1; }
	@echo "place timing: a target of 0 ns failed on the slack as it must"

# The mutants that the testbench leaves are proved equivalent to the RTL, each unit with a control mutation that
# must give a counterexample.
ci-formal:
	FORMAL_WORK=$(BUILD)/formal scripts/prove_mutants.sh 2>&1 | tee $(BUILD)/formal.log

clean:
	rm -rf $(BUILD)

# the routed stage that sign-off judges: eco_clock, the repair round on the routed database (eco) with three
# registers moved off branch nets of the clock tree (final before them; eco2 and eco3 are further rounds)
SIGNOFF_STAGE ?= eco_clock
export SIGNOFF_STAGE

# clock tree, routing and the later stages
-include flow/backend.mk

# the project's own sign-off scripts
-include scripts/checks.mk

# jobs of one sign-off run; 7 lets the two grades' runs go side by side on 15 cores
SIGNOFF_JOBS ?= 12

# the whole sign-off: rebuild to GDS, run the command, then the own scripts, which read its output, and the
# hand-off views once both pass
.PHONY: signoff
signoff: $(BUILD)/$(SIGNOFF_STAGE)/mangabey.gds
	mkdir -p build/signoff; status=0; signoff run signoff/mangabey.toml -D stage=$(SIGNOFF_STAGE) -j $(SIGNOFF_JOBS) --record --out build/signoff/mangabey \
	  | tee build/signoff/verdict.log || status=$$?; \
	$${MAKE:-make} --no-print-directory -k checks || status=1; \
	if [ $$status -eq 0 ] && tail -n 1 build/signoff/verdict.log | grep -q "^SIGNOFF PASS"; then \
	  $${MAKE:-make} --no-print-directory views || status=1; \
	else echo "views not written: the sign-off did not pass"; fi; exit $$status

# The 130 MHz grade's sign-off on the same database and GDS, then the own checks that depend on the grade (the
# clock tree against its SDC, and current density from its run's power), and its hand-off views once both pass.
# Scan, four-state, routing layers and stranded diodes use no clock period, and 'make signoff' runs them on
# the same database.
.PHONY: signoff-130 checks-130
signoff-130: $(BUILD)/$(SIGNOFF_STAGE)/mangabey.gds
	mkdir -p build/signoff; status=0; signoff run signoff/mangabey-130.toml -D stage=$(SIGNOFF_STAGE) -j $(SIGNOFF_JOBS) --record \
	  --out build/signoff/mangabey-130 | tee build/signoff/verdict-130.log || status=$$?; \
	$${MAKE:-make} --no-print-directory -k checks-130 || status=1; \
	if [ $$status -eq 0 ] && tail -n 1 build/signoff/verdict-130.log | grep -q "^SIGNOFF PASS"; then \
	  $${MAKE:-make} --no-print-directory views VIEWS=build/views-130 VIEWS_SDC=constraints/mangabey_func_130.sdc || status=1; \
	else echo "views not written: the sign-off did not pass"; fi; exit $$status

checks-130:
	$${MAKE:-make} --no-print-directory -k check-clock check-current-density CHECKS=build/checks-130 \
	  CHECK_SDC=constraints/mangabey_func_130.sdc SIGNOFF_OUT=build/signoff/mangabey-130

# excerpt of a sign-off run's timing for runs/, with the port and sensor budgets timed again one corner a session
TIMING_RUN ?= build/signoff/mangabey
TIMING_OUT ?= build/timing/$(notdir $(TIMING_RUN))-timing.txt
# the 130 MHz grade: TIMING_RUN=build/signoff/mangabey-130 TIMING_SDC=constraints/mangabey_func_130.sdc
TIMING_SDC ?= constraints/mangabey_func.sdc

.PHONY: timing-excerpt
timing-excerpt:
	python3 scripts/timing_excerpt.py --run $(TIMING_RUN) --out $(TIMING_OUT) --sdc $(TIMING_SDC) \
	  --openroad "$(OPENROAD) -no_splash -threads 1"

# failing setup endpoints of a sign-off run's database against a grade's func SDC at the slow corner, in a session
# set up as the sign-off run times it, summarized by kind and unit with a slack histogram
GRADE_RUN ?= build/signoff/mangabey
GRADE_SDC ?= constraints/mangabey_func_130.sdc
GRADE_OUT ?= build/timing/$(notdir $(GRADE_RUN))-grade

.PHONY: grade-endpoints
grade-endpoints:
	@mkdir -p $(dir $(GRADE_OUT))
	GRADE_RUN=$(GRADE_RUN) GRADE_CORNER=slow_1p08V_125C GRADE_SDC=$(GRADE_SDC) GRADE_OUT=$(GRADE_OUT).tsv GRADE_SLACK_MAX=0.3 \
	  $(OPENROAD) -no_splash -threads 4 scripts/grade_endpoints.tcl
	python3 scripts/grade_summary.py $(GRADE_OUT).tsv | tee $(GRADE_OUT).txt

# the README picture of the judged stage: pads, macros by bank, sensor, hub and routing
PICTURE_STAGE ?= $(SIGNOFF_STAGE)

.PHONY: picture
picture: $(BUILD)/$(PICTURE_STAGE)/mangabey.gds
	@mkdir -p build/picture
	DIE_BOXES_DB=$(BUILD)/$(PICTURE_STAGE)/mangabey.odb DIE_BOXES_JSON=build/picture/die_boxes.json $(OPENROAD) scripts/die_boxes.tcl
	$(PYTHON_EXE) scripts/die_picture.py $< build/picture/die_boxes.json doc/layout.png
