# PLACE AND ROUTE
# laypnr takes OpenROAD's command line and Tcl. It is pinned to a fixed set of
# cores, and the scripts set the same thread count, so runs repeat exactly.
PNR ?= laypnr
PNR_CPUS ?= $(call cpu_range,0,8)
PNR_RUN = taskset -c $(PNR_CPUS) $(PNR) -no_init -no_splash -exit

# Options of laypnr's own that the flow's OpenROAD commands take on top.
PNR_HOOKS ?= tools/pnr_hooks.tcl
