# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0

# The area script maps for delay on this kit and met the core period where the default script did not.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = $(shell awk '/create_clock/ && /clk_core/ {for (i = 1; i < NF; i++) if ($$i == "-period") print $$(i + 1) * 1000}' $(PROJECT_DIR)/constraints/ouse_acq_func.sdc)

# ABC leaves about one buffer per logic cell here; they are removed before the outline is sized.
export REMOVE_ABC_BUFFERS = 1
