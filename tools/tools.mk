# Tool commands of the build. Everything else names these variables only.

THREADS := 8

SYNTH_RUN = gatesyn tools/synth.tcl
PNR_RUN = laypnr -threads $(THREADS) -exit
EQUIV_RUN = tools/eqcheck/run.sh
EQUIV_FILES = tools/eqcheck/run.sh

# Synthesis settings of the 1.25 GHz grade: logic mapped to LVT alone, at
# the higher effort, which saved 2.7% of the cells at placement
SYNTH_FAST_ENV := SYNTH_MAP_VT=LVT SYNTH_EFFORT=high 
