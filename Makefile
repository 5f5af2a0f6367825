include $(sort $(wildcard flow/*.mk))
