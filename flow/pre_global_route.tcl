source $::env(FASTROUTE_TCL)
source $::env(SHIFT_MODE_TCL)
