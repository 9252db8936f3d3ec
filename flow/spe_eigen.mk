# Eigen partition
export DESIGN_NAME = spe_eigen
export DESIGN_NICKNAME = spe_eigen
include $(dir $(DESIGN_CONFIG))orfs.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
