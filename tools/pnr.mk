# Place and route tool

PNR := laypnr
PNR_THREADS ?= 4
PNR_FLAGS := -no_init -no_splash -threads $(PNR_THREADS) -exit
