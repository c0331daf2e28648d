# The layouts of the run records are made with 8 threads; the thread count is
# pinned so that a rebuild repeats them.
THREADS ?= 8

SYNTH_RUN = gatesyn tools/synth.tcl
PNR_RUN = laypnr -exit -threads $(THREADS)
SIM_RUN = poppy sim --threads 4 --build-threads 4
EQUIV_RUN = eqcheck --config

# simulator options that the project's own checks use
SIM_TOP = --top
