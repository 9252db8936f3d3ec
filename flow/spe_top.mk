# Top level, with the partitions as black boxes
export DESIGN_NAME = spe_top
export DESIGN_NICKNAME = spe_top
include $(dir $(DESIGN_CONFIG))orfs.mk

export SYNTH_BLACKBOXES = spe_lane spe_eigen

# The partitions' SRAM wrappers are among the sources, so the SRAMs must be known cells.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
