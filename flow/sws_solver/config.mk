# sws_solver flow settings

FLOW_DESIGN := sws_solver
FLOW_BLOCK_DIR := flow/sws_solver
FLOW_DESIGN_JSON := design.json
FLOW_SDC := constraints/func.sdc
FLOW_SHIFT_SDC := constraints/shift.sdc
FLOW_SIGNOFF := signoff/sws_solver.toml
FLOW_CLOCK_PERIOD_NS := 7.5
FLOW_BLOCK_FILES := $(wildcard $(FLOW_BLOCK_DIR)/*.tcl)
