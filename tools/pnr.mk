# PLACE AND ROUTE
# Each stage of the layout flow is one Tcl script in OpenROAD's commands, run by laypnr.
PNR_EXE ?= laypnr
PNR_THREADS ?= 4
PNR_CPUS ?= 0-3

# $(call pnr_stage,SCRIPT,LOG)
pnr_stage = taskset -c $(PNR_CPUS) $(PNR_EXE) -threads $(PNR_THREADS) -no_splash -no_init \
  -log $(2) -exit $(1)
