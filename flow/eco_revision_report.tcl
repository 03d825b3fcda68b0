# The base's reports time the symbol ports at the base budgets.
source flow/eco_budgets.tcl
source flow/report_timing.tcl
