# TOOLS
SYNTH := gatesyn
PNR := laypnr
VIEWER := openroad
THREADS ?= 8

# ASAP7 VIEWS
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

lib_set = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz

# LVT leads, so flops and clock buffers come out LVT. The fast and typical sets serve hold repair
# and the partitions' timing views.
LIB_FILES := $(call lib_set,LVT,SS) $(call lib_set,SLVT,SS)
FAST_LIB_FILES := $(call lib_set,LVT,FF) $(call lib_set,SLVT,FF)
TYPICAL_LIB_FILES := $(call lib_set,LVT,TT) $(call lib_set,SLVT,TT)
MACRO_LIB_FILES := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_64x64.lib
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeregfile_64x64.lef

# Flops without a scan twin stay out, and flops stay LVT. Synthesis also leaves out the scan flops,
# which the layout swaps in for plain ones.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL* *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL
DONT_USE_CELLS := $(LAYOUT_DONT_USE) SDF*

export PLATFORM_DIR LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES MACRO_LIB_FILES TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE_CELLS LAYOUT_DONT_USE THREADS

# COMMAND LINES
SYNTH_CMD = $(SYNTH) tools/synth.tcl
PNR_CMD = $(PNR) -threads $(THREADS) -exit
IMAGE_CMD = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit

# LAYOUT HOOKS
# The layout scripts reach the router's own commands and options only through these procs.
LAYOUT_HOOKS := tools/layout.tcl
export LAYOUT_HOOKS
