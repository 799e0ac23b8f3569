# pimc_top C0, stages after placement: as A0
include $(PROJECT_ROOT)/flow/pimc_top/finish.mk
