# Router command and hook file for the hand-off views

include tools/pnr.mk

HANDOFF_THREADS ?= 3
HANDOFF_RUN = env PNR_HOOKS=$(PNR_HOOKS) $(PNR) -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
