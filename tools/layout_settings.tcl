# ----------------------------------------------------------------------------
# layout_settings.tcl    Repair settings of laypnr
# ----------------------------------------------------------------------------

# Repair may size, buffer and clone but keeps the netlist's logic and pins.
# Revision B is placed and repaired afresh from revision A's scan netlist,
# and its frozen logic is compared with revision A's cell for cell.
set_opt_config -keep_logic 1
