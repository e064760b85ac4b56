BACKEND_THREADS ?= 12
BACKEND_CPUS ?= 0-11
OPENROAD_BACKEND := taskset -c $(BACKEND_CPUS) openroad -no_init -exit -threads $(BACKEND_THREADS)
# The views of the 117.5 MHz grade; 'make views VIEWS=build/views-130 VIEWS_SDC=constraints/mangabey_func_130.sdc'
# writes those of the 130 MHz grade from the same database.
VIEWS ?= build/views
VIEWS_SDC ?= constraints/mangabey_func.sdc
export VIEWS_SDC
VIEW_CORNERS := slow typ fast

.PHONY: cts route finish gds eco eco-gds eco_clock eco_clock-gds eco2 eco2-gds eco3 eco3-gds views
cts: $(BUILD)/cts/mangabey.odb
route: $(BUILD)/route/mangabey.odb
finish: $(BUILD)/final/mangabey.odb
gds: $(BUILD)/final/mangabey.gds
eco: $(BUILD)/eco/mangabey.odb
eco-gds: $(BUILD)/eco/mangabey.gds
eco2: $(BUILD)/eco2/mangabey.odb
eco2-gds: $(BUILD)/eco2/mangabey.gds
eco3: $(BUILD)/eco3/mangabey.odb
eco3-gds: $(BUILD)/eco3/mangabey.gds
views: $(VIEWS)/mangabey.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/mangabey_$(corner).lib) $(VIEWS)/mangabey.gds

$(BUILD)/cts/inputs.sha256: FORCE flow/cts.tcl flow/test_hold.tcl flow/record_timing.tcl flow/settings.tcl $(BUILD)/place/mangabey.odb \
    $(FUNC_SDC) constraints/mangabey_shift.sdc
	$(call stamp,kit cts test_hold record_timing)

# the tree with func repair, then hold repair with the shift constraints
$(BUILD)/cts/mangabey.odb: $(BUILD)/cts/inputs.sha256
	$(call timed,$(OPENROAD_BACKEND) flow/cts.tcl,cts)
	$(call timed,$(OPENROAD_BACKEND) flow/test_hold.tcl,test_hold)
	$(call timed,RECORD_CORNER=slow $(OPENROAD_BACKEND) flow/record_timing.tcl,record_slow)
	$(call timed,RECORD_CORNER=fast $(OPENROAD_BACKEND) flow/record_timing.tcl,record_fast)

$(BUILD)/route/inputs.sha256: FORCE flow/route.tcl flow/settings.tcl $(BUILD)/cts/mangabey.odb $(FUNC_SDC)
	$(call stamp,kit floorplan route)

$(BUILD)/route/mangabey.odb: $(BUILD)/route/inputs.sha256
	$(call timed,$(OPENROAD_BACKEND) flow/route.tcl,route)

# The routing session leaves both checks at the record outputs to one corner at a time, as on the tree.
$(BUILD)/route/record_%.rpt: $(BUILD)/route/mangabey.odb flow/record_timing.tcl
	$(call timed,RECORD_CORNER=$* RECORD_DB=$< RECORD_REPORT=$@ $(OPENROAD_BACKEND) flow/record_timing.tcl,record_$*)

$(BUILD)/final/inputs.sha256: FORCE flow/finish.tcl flow/settings.tcl $(BUILD)/route/mangabey.odb $(FUNC_SDC) \
    $(BUILD)/route/record_slow.rpt $(BUILD)/route/record_fast.rpt
	$(call stamp,kit finish extract)

$(BUILD)/final/mangabey.odb: $(BUILD)/final/inputs.sha256
	$(call timed,$(OPENROAD_BACKEND) flow/finish.tcl,finish)

$(BUILD)/final/mangabey.def $(BUILD)/final/mangabey.v: $(BUILD)/final/mangabey.odb

$(BUILD)/final/mangabey.gds: $(BUILD)/final/mangabey.def $(BUILD)/final/mangabey.odb flow/gds.py flow/settings.tcl
	$(call timed,$(PYTHON_EXE) flow/gds.py,gds)

$(BUILD)/eco/inputs.sha256: FORCE flow/eco.tcl flow/eco_targets.tcl flow/settings.tcl $(BUILD)/final/mangabey.odb $(FUNC_SDC)
	$(call stamp,kit route finish extract eco)

$(BUILD)/eco/mangabey.odb: $(BUILD)/eco/inputs.sha256
	$(call timed,$(OPENROAD_BACKEND) flow/eco.tcl,eco)

$(BUILD)/eco/mangabey.def: $(BUILD)/eco/mangabey.odb

$(BUILD)/eco/mangabey.gds: $(BUILD)/eco/mangabey.def $(BUILD)/eco/mangabey.odb flow/gds.py flow/settings.tcl
	$(call timed,$(PYTHON_EXE) flow/gds.py --def $< --output $@ --scratch build/backend/gds_eco,gds)

# registers on branch nets of the clock tree moved to their nearest leaf buffer, wires only, on the round's database
$(BUILD)/eco_clock/inputs.sha256: FORCE flow/eco_clock.tcl flow/eco_targets.tcl flow/settings.tcl $(BUILD)/eco/mangabey.odb $(FUNC_SDC)
	$(call stamp,kit route extract)

$(BUILD)/eco_clock/mangabey.odb: $(BUILD)/eco_clock/inputs.sha256
	$(call timed,$(OPENROAD_BACKEND) flow/eco_clock.tcl,eco_clock)

$(BUILD)/eco_clock/mangabey.def: $(BUILD)/eco_clock/mangabey.odb

$(BUILD)/eco_clock/mangabey.gds: $(BUILD)/eco_clock/mangabey.def $(BUILD)/eco_clock/mangabey.odb flow/gds.py flow/settings.tcl
	$(call timed,$(PYTHON_EXE) flow/gds.py --def $< --output $@ --scratch build/backend/gds_eco_clock,gds)

eco_clock: $(BUILD)/eco_clock/mangabey.odb
eco_clock-gds: $(BUILD)/eco_clock/mangabey.gds

# the second round, on the first round's database and its extraction
$(BUILD)/eco2/inputs.sha256: FORCE flow/eco2.tcl flow/eco.tcl flow/eco_targets.tcl flow/settings.tcl $(BUILD)/eco/mangabey.odb $(FUNC_SDC)
	$(call stamp,kit route finish extract eco eco2)

$(BUILD)/eco2/mangabey.odb: $(BUILD)/eco2/inputs.sha256
	$(call timed,$(OPENROAD_BACKEND) flow/eco2.tcl,eco2)

$(BUILD)/eco2/mangabey.def: $(BUILD)/eco2/mangabey.odb

$(BUILD)/eco2/mangabey.gds: $(BUILD)/eco2/mangabey.def $(BUILD)/eco2/mangabey.odb flow/gds.py flow/settings.tcl
	$(call timed,$(PYTHON_EXE) flow/gds.py --def $< --output $@ --scratch build/backend/gds_eco2,gds)

# the third round, on the second round's database and its extraction, with the extracted violators buffered first
$(BUILD)/eco3/inputs.sha256: FORCE flow/eco3.tcl flow/eco_targets.tcl flow/eco.tcl flow/settings.tcl $(BUILD)/eco2/mangabey.odb \
    $(FUNC_SDC)
	$(call stamp,kit route finish extract eco eco3)

$(BUILD)/eco3/mangabey.odb: $(BUILD)/eco3/inputs.sha256
	$(call timed,$(OPENROAD_BACKEND) flow/eco3.tcl,eco3)

$(BUILD)/eco3/mangabey.def: $(BUILD)/eco3/mangabey.odb

$(BUILD)/eco3/mangabey.gds: $(BUILD)/eco3/mangabey.def $(BUILD)/eco3/mangabey.odb flow/gds.py flow/settings.tcl
	$(call timed,$(PYTHON_EXE) flow/gds.py --def $< --output $@ --scratch build/backend/gds_eco3,gds)

# The abstract, netlist and constraints take one session, and each corner's model and parasitics one more.
# The views come from the signed-off stage, with its GDS, and the sensor's views go with them.
VIEWS_ODB := $(BUILD)/$(SIGNOFF_STAGE)/mangabey.odb
export VIEWS_ODB

$(VIEWS)/inputs.sha256: FORCE flow/views.tcl flow/settings.tcl $(VIEWS_ODB) $(VIEWS_SDC)
	$(call stamp,kit extract views)

$(VIEWS)/mangabey.lef: $(VIEWS)/inputs.sha256
	$(call timed,VIEWS_OUT=$(VIEWS) $(OPENROAD_BACKEND) flow/views.tcl,views)

$(VIEWS)/mangabey_%.lib: $(VIEWS)/inputs.sha256
	$(call timed,VIEWS_OUT=$(VIEWS) VIEWS_CORNER=$* $(OPENROAD_BACKEND) flow/views.tcl,views_$*)

$(VIEWS)/mangabey.gds: $(BUILD)/$(SIGNOFF_STAGE)/mangabey.gds
	@mkdir -p $(@D)
	cp $< $@
	cp views/temp_sensor.lef views/temp_sensor_*.lib views/temp_sensor_model.sv $(@D)/
