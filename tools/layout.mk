# Layout tool

# The layout tool takes OpenROAD's command line, Tcl commands and the
# flow's OPENROAD_EXE, so everything under flow/ stays tool-neutral.
LAYOUT_EXE ?= /usr/local/bin/laypnr
LAYOUT_THREADS ?= 4
LAYOUT_RUN = $(LAYOUT_EXE) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit
