# the simulator and the router's views for the project's own checks (scripts/checks.mk)

# {top} and {files} stand for the top module and the file list
SIMULATE_RTL = poppy sim --threads $(CHECK_THREADS) --seed 1 --top {top} -f {files}
SIMULATE_GATES = poppy sim --threads $(CHECK_THREADS) -nospecify --seed 1 --top {top} -f {files}
export SIMULATE_RTL SIMULATE_GATES

# DEF and netlist of one of the router's databases: $(call CHECK_VIEWS,STAGE,DIR)
CHECK_VIEWS = mkdir -p $(2) && VIEW_DB=$(abspath $(ORFS_RESULTS))/$(1).odb VIEW_DIR=$(abspath $(2)) \
  $(PNR_TOOL) -exit -threads $(CHECK_THREADS) tools/views.tcl > $(2)/views.log 2>&1
