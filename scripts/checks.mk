.PHONY: checks check-scan check-scan-placed check-scan-routed check-four-state check-clock check-current-density check-routing-layers check-stranded-diodes check-sensor-band \
  check-tm2-wide-space

CHECKS ?= build/checks
SIGNOFF_OUT ?= build/signoff/mangabey
# the func SDC of the grade that the clock check judges (the flow's FUNC_SDC is that of the 130 MHz grade)
CHECK_SDC ?= constraints/mangabey_func.sdc

checks: check-scan check-four-state check-clock check-current-density check-routing-layers check-stranded-diodes check-sensor-band \
  check-tm2-wide-space

# The placed netlist, made before the clock tree and the repairs, gives the expected capture of the routed one.
# Both keep the chain report of placement, because no later stage restitches the chains.
SCAN_CHECKS := $(CHECKS)/scan

check-scan: check-scan-placed check-scan-routed
	python3 scripts/scan_capture_compare.py $(SCAN_CHECKS)/place/capture.txt \
	  $(SCAN_CHECKS)/$(SIGNOFF_STAGE)/capture.txt 2>&1 | tee $(CHECKS)/scan_compare.log

check-scan-placed: $(BUILD)/place/mangabey.odb
	@mkdir -p $(CHECKS)
	SCAN_DB=$< SCAN_WORK=$(SCAN_CHECKS) scripts/scan_shift_sim.sh 2>&1 | tee $(CHECKS)/scan.log

check-scan-routed: $(BUILD)/$(SIGNOFF_STAGE)/mangabey.odb
	@mkdir -p $(CHECKS)
	SCAN_DB=$< SCAN_WORK=$(SCAN_CHECKS) scripts/scan_shift_sim.sh 2>&1 | tee $(CHECKS)/scan_routed.log

check-four-state:
	@mkdir -p $(CHECKS)
	scripts/four_state_sim.sh 2>&1 | tee $(CHECKS)/four_state.log

# the routed tree of the signed-off stage, with extracted parasitics
check-clock: $(BUILD)/$(SIGNOFF_STAGE)/mangabey.odb
	@mkdir -p $(CHECKS)
	ROUTED_DB=$< FUNC_SDC=$(CHECK_SDC) CLOCK_WORK=$(CHECKS)/clock $(OPENROAD) scripts/check_clock.tcl 2>&1 | tee $(CHECKS)/clock.log

# reads the IR check's files, so a full signoff run must come first
check-current-density:
	@mkdir -p $(CHECKS)
	python3 scripts/check_current_density.py $(SIGNOFF_OUT) --work $(CHECKS)/current_density 2>&1 | tee $(CHECKS)/current_density.log

# The specification keeps every signal and clock wire on Metal1 to Metal5, and the sign-off routing check has no
# item for it, so this one judges the routed wires. It must also fail once with the top layer lowered to Metal4.
ROUTE_LAYERS := $(shell echo 'source flow/settings.tcl; puts $$route_signal_layers' | tclsh)

check-routing-layers: $(BUILD)/$(SIGNOFF_STAGE)/mangabey.def
	@mkdir -p $(CHECKS)
	@{ python3 scripts/check_routing_layers.py --def $< --layers $(ROUTE_LAYERS) 2>&1 && \
	  if python3 scripts/check_routing_layers.py --def $< --layers Metal2-Metal4 > $(CHECKS)/routing_layers_bad.log 2>&1; \
	  then echo "FAIL routing layers: passed with the top layer lowered to Metal4"; exit 1; \
	  else echo "bad input caught: $$(grep -m1 FAIL $(CHECKS)/routing_layers_bad.log)"; fi; } | tee $(CHECKS)/routing_layers.log

# no net whose antenna diodes lie far beyond its logic loads, left behind by a repair that split the net
check-stranded-diodes: $(BUILD)/$(SIGNOFF_STAGE)/mangabey.odb
	@mkdir -p $(CHECKS)
	NET_PINS_STRANDED=1 NET_PINS_DB=$< $(OPENROAD) scripts/net_pins.tcl 2>&1 | tee $(CHECKS)/stranded_diodes.log

# nothing over the sensor on Metal2 to Metal5 but its own nets' Metal2 wires to its pins, and a copy with one
# Metal3 wire across its north band must fail
check-sensor-band: $(BUILD)/$(SIGNOFF_STAGE)/mangabey.def
	@mkdir -p $(CHECKS)/sensor_band
	@{ $(SENSOR_BAND) --def $< --check && \
	  $(SENSOR_BAND) --def $< --bad-copy $(CHECKS)/sensor_band/bad.def > /dev/null && \
	  if $(SENSOR_BAND) --def $(CHECKS)/sensor_band/bad.def --check > $(CHECKS)/sensor_band/bad.log 2>&1; \
	  then echo "FAIL sensor band: passed with a Metal3 wire across the band"; exit 1; \
	  else echo "bad input caught: $$(tail -n 1 $(CHECKS)/sensor_band/bad.log)"; fi; } 2>&1 | tee $(CHECKS)/sensor_band.log

# The kit's rule TM2.bR (5 um beside a TopMetal2 line wider than 5 um, over a run of more than 50 um) on the
# judged stage's GDS; the sign-off DRC does not report it. A planted layout with five markers must give five.
check-tm2-wide-space: $(BUILD)/$(SIGNOFF_STAGE)/mangabey.gds
	@mkdir -p $(CHECKS)/tm2_wide_space
	@{ $(PYTHON_EXE) scripts/tm2_wide_space.py --gds $< && \
	  $(PYTHON_EXE) scripts/tm2_wide_space.py --plant $(CHECKS)/tm2_wide_space/planted.gds > /dev/null && \
	  if $(PYTHON_EXE) scripts/tm2_wide_space.py --gds $(CHECKS)/tm2_wide_space/planted.gds > $(CHECKS)/tm2_wide_space/planted.log 2>&1; \
	  then echo "FAIL TM2.bR: passed the planted layout"; exit 1; \
	  elif ! grep -qx "FAIL TM2.bR: 5 markers" $(CHECKS)/tm2_wide_space/planted.log; \
	  then echo "FAIL TM2.bR: the planted layout did not give its five markers"; cat $(CHECKS)/tm2_wide_space/planted.log; exit 1; \
	  else echo "bad input caught: $$(tail -n 1 $(CHECKS)/tm2_wide_space/planted.log)"; fi; } 2>&1 | tee $(CHECKS)/tm2_wide_space.log
