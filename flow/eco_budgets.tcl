# The ECO's symbol port budgets: 320 ps in and 347 ps out, against 267 ps in
# the base constraints (plan, section ECO provision). The clock tree is
# frozen for the ECO, so the stages that repair timing aim at these harder
# budgets, and the base layout meets both. The constraints read the two
# variables where they are set; sign-off and the flow's own reports of the
# base mode take the base budgets.
set ::sym_in_delay 320
set ::sym_out_delay 347
