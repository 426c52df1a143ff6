# Tool commands of the build. Everything else names these variables only.

THREADS := 8

SYNTH_RUN = gatesyn tools/synth.tcl
PNR_RUN = laypnr -threads $(THREADS) -exit
EQUIV_RUN = tools/eqcheck/run.sh
EQUIV_FILES = tools/eqcheck/run.sh
