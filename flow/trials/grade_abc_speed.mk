# Trial of the grade: ABC's delay script in place of the area script, which ignores the clock period
include $(dir $(lastword $(MAKEFILE_LIST)))../config_1_4.mk
export ABC_AREA = 0
