include $(dir $(lastword $(MAKEFILE_LIST)))config_1g1.mk

# release 3.0: the grade's flow with mbist_en timed at its pin
export IMR_FLOW_SDC = $(IMR_ROOT)/constraints/imr_fix_flow.sdc
