# SYNTHESIS
# A Tcl script of the synthesis tool; its inputs come in the environment.
SYNTHESIS      = gatesyn tools/synth.tcl
SYNTH_VERSION  = $(shell gatesyn --version 2>&1 | head -1)

# PLACE AND ROUTE
# The router takes OpenROAD's command line and Tcl. Every run is pinned to a
# fixed thread count, since results depend on it.
LAYOUT         = laypnr -exit -no_init -no_splash -threads $(THREADS)
LAYOUT_VERSION = $(shell laypnr -version 2>&1 | head -1)
