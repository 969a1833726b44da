# Tools, kit views and stage commands of the rut flow; included by the top Makefile.

# tools
GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
POPPY ?= poppy
EQCHECK ?= eqcheck
SIGNOFF ?= signoff
PYTHON ?= python3

# Thread count pinned so that runs are repeatable and fit beside other jobs.
THREADS ?= 8

# kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# LVT carries flops, clock gates and the clock tree; SLVT serves combinational cells on late paths.
LIBS_SS_LVT := $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
LIBS_SS_SLVT := $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
LIBS_FF_LVT := $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib
LIBS_FF_SLVT := $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz
MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram7_2048x39.lib
# The link macro's abstract is a derived copy (flow/derive_views.py), made by the top Makefile.
KIT_LINK_LEF := $(LEF_DIR)/fakeram7_2048x39.lef
LINK_LEF := build/kit/fakeram7_2048x39.lef
MACRO_LEFS := $(LEF_DIR)/fakeregfile_128x64.lef $(LINK_LEF)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

export PLATFORM_DIR THREADS
export LIBS_SS_LVT LIBS_SS_SLVT LIBS_FF_LVT LIBS_FF_SLVT MACRO_LIBS MACRO_LEFS TECH_LEF CELL_LEFS

# The clock-tree builder's own bounds on skew and clock slew (ps); without them it spends skew on
# timing, and setup after the tree fell from 118 to 66 ps.
CTS_TOOL_ARGS = -max_skew 25 -max_slew 60
export CTS_TOOL_ARGS

# stage commands
SYNTH_CMD = $(GATESYN) tools/synth.tcl
PNR_CMD = $(LAYPNR) -exit -no_init -threads $(THREADS)
PICTURE_CMD = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -gui
SIGNOFF_CMD = $(SIGNOFF) run
