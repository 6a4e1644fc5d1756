source flow/tpe_top_1ghz/finish.tcl

# SLVT cells need fillers of their own threshold beside them
lappend fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
