# the sensor abstract alone in a small die, every pin routed to the die edge above it
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set work $::env(SENSOR_BAND_WORK)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef views/temp_sensor.lef
read_verilog tests/sensor_band/sensor_probe.v
link_design sensor_probe

initialize_floorplan -die_area {0 0 300 260} -core_area {10 10 290 250} -site CoreSite
make_tracks

set sensor [[ord::get_db_block] findInst u_sensor]
$sensor setOrigin 30720 30240
$sensor setOrient R0
$sensor setPlacementStatus FIRM

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2
set_routing_layers -signal Metal2-Metal5
global_route
detailed_route -output_drc $work/route_drc.rpt

write_def $work/sensor_probe.def
