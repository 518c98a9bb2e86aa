# Commands of the tools that run each step; the Makefile includes this file.

SYNTH_CMD = gatesyn tools/synth.tcl
SYNTH_EFFORT ?= 2
SDC_HELPER_DIR ?= /opt/signoff

PNR_CMD = laypnr -exit -no_init -no_splash -threads $(THREADS)

TOOL_VERSIONS = gatesyn --version; laypnr -version
