# ------------------------------------------------------------------------------
# reset_read_logic.sdc
# Synthesis constraints of the functional ECO's reset read logic
# ------------------------------------------------------------------------------

# Times in ps, loads in fF. The logic is combinational and sits in front of
# the core side's read data registers. The address crossing is bounded to
# one core period less 50 ps in the layout, and the logic is given 250 ps
# of it, which leaves the rest for the wires from the register side. The
# frozen D data meets only the final select, so that it keeps the slack it
# had.

set register_inputs [get_ports {*_n reset}]
set data_inputs     [get_ports {data*}]

set_max_delay 250 -from $register_inputs -to [all_outputs]
set_max_delay 30  -from $data_inputs     -to [all_outputs]

set_driving_cell -lib_cell INVx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2.0 [all_outputs]
