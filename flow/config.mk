# Kit and cell choices shared by every stage and level

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
MACRO_NAMES = fakeram_256x128 fakeram7_64x256 fakeram7_256x256
MACRO_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
WIRE_RC = $(PLATFORM_DIR)/setRC.tcl
TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
LAYER_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds

# LVT throughout: flops and clock tree by the plan, logic until a path needs more
CELL_LIBS_SS = $(foreach g,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(g)_LVT_SS_nldm_2*.lib.gz)) \
               $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
CELL_LIBS_FF = $(foreach g,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(g)_LVT_FF_nldm_2*.lib.gz)) \
               $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib
CELL_LIBS_TT = $(foreach g,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(g)_LVT_TT_nldm_2*.lib.gz)) \
               $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
MACRO_LIBS = $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)

# Cells kept out of synthesis and repair:
#   DFFHQx4        has no scan twin, while every DFFHQN swaps to the SDFH of its drive
#   DFFL*, SDFL*   falling-edge flops, which the design does not use
#   SDF*           scan flops come from the swap after the floorplan
#   ICG*           clock gates come only from the clock gate wrapper, which instantiates its cell
DONT_USE = DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
