# ------------------------------------------------------------------------------
# region.sdc
# Synthesis constraints of the functional ECO's region logic
# ------------------------------------------------------------------------------

# Times in ps, loads in fF. The logic is combinational and sits between
# registers of the routed layouts. In the ECO revision at 675.6 ps the
# accumulators' D pins need their data about 605 ps after the launching
# clock, and register outputs settle about 100 ps after it (run f1). The
# logic is given 400 ps of that, which leaves about 100 ps for its wires.
# The frozen D data meets only the final select, so that it keeps the
# slack it had.

set register_inputs [get_ports {*_n reset}]
set data_inputs     [get_ports {c1_data* c2_data* refl_data* status_data id_data}]

set_max_delay 400 -from $register_inputs -to [all_outputs]
set_max_delay 30  -from $data_inputs     -to [all_outputs]

set_driving_cell -lib_cell INVx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2.0 [all_outputs]
