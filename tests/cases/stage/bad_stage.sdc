# -----------------------------------------------------------------------------
# bad_stage.sdc  Module constraints with an exception that matches nothing
# -----------------------------------------------------------------------------
source constraints/d2d_module.func.sdc

# No register of this name exists
set_false_path -from [get_cells u_no_such_register*]
