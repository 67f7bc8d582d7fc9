# Placement and routing run on laypnr, which takes OpenROAD's command line and
# Tcl, behind the stock flow's OPENROAD_EXE.

OPENROAD_EXE := $(shell command -v laypnr)
ifeq ($(OPENROAD_EXE),)
$(error laypnr is not on PATH)
endif
export OPENROAD_EXE
