# Constraints from an older netlist: the first reference register of the
# port budgets has another name, and the port budget helper is sourced
# again by its path on this machine
0,/-reference_pin \[get_pins {\([^}]*\)\/\([A-Z]*\)}\]/s//-reference_pin [get_pins {\1_old\/\2}]/
$a source /opt/signoff/sdc.tcl
