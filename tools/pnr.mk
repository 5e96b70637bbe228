# Place and route tool

PNR ?= laypnr
PNR_THREADS ?= 4
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(PNR_THREADS)
PNR_HOOKS ?= $(abspath tools/pnr_hooks.tcl)
