# Router command for the hand-off views

include tools/pnr.mk

HANDOFF_THREADS ?= 3
HANDOFF_RUN = $(PNR) -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
