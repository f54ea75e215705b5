# Place and route tool

PNR := laypnr
PNR_THREADS ?= 4
PNR_FLAGS := -no_init -no_splash -threads $(PNR_THREADS) -exit

# Procedures that the stage scripts call for steps that only this tool has
PNR_HOOKS := tools/pnr_hooks.tcl
