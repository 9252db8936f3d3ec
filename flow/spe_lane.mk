# Lane partition
export DESIGN_NAME = spe_lane
export DESIGN_NICKNAME = spe_lane
include $(dir $(DESIGN_CONFIG))orfs.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
