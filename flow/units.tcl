# ------------------------------------------------------------------------------
# units.tcl
# Units of the block by instance name
# ------------------------------------------------------------------------------

# Synthesis flattened the netlist, so a unit is known only by the names of
# its instances. A cell belongs to the first unit, in this order, with a
# pattern that matches its name. The colours are those of the floorplan
# picture, whose module view takes the GUI's palette in this order.
set units {
    output          {u_output*}            {255 140 0}
    "base sum"      {u_base*}              {255 215 0}
    "reflection sum" {u_refl_sum*}         {0 255 0}
    selection       {u_select*}            {148 0 211}
    input           {u_input*}             {0 250 154}
    taps            {taps*}                {220 20 60}
    candidates      {u_candidates*}        {0 255 255}
    coefficients    {u_coef*}              {0 191 255}
    adaptation      {u_adapt*}             {0 0 255}
    "register port" {u_regs* u_reg_cdc*}   {173 255 47}
}
