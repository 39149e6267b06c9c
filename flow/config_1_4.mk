# Release 1.4 of rqt_lane: the 1.143 GHz grade of release 1.3's RTL, in release 1.3's outline
#
# Placement and clock-tree settings start from release 1.2's. The grade's constraints are read
# from synthesis on.

include $(dir $(lastword $(MAKEFILE_LIST)))config_1_2.mk

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/rqt_lane_1143.func.sdc
export RQT_FUNC_SDC = $(SDC_FILE)
