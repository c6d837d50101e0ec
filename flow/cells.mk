FCSA_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FCSA_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
FCSA_VTS = RVT LVT SLVT

# Slow-corner views of the three flavours, RVT first.
FCSA_SLOW_STD_LIBS = $(foreach vt,$(FCSA_VTS), \
  $(FCSA_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(FCSA_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(FCSA_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(FCSA_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(FCSA_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

FCSA_TECH_LEF = $(FCSA_LEF_DIR)/asap7_tech_1x_201209.lef
FCSA_CELL_LEFS = $(FCSA_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(FCSA_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FCSA_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

FCSA_SRAMS = fakeram_256x64 fakeregfile_64x64 fakeram7_256x32
FCSA_SRAM_LIBS = $(foreach m,$(FCSA_SRAMS),$(FCSA_LIB_DIR)/$(m).lib)
FCSA_SRAM_LEFS = $(foreach m,$(FCSA_SRAMS),$(FCSA_LEF_DIR)/$(m).lef)

# Every flop must have a scan twin: DFFHQNx1 to x3 swap to SDFHx1 to x3.
# DFFHQx4 and the falling-edge flops have none, so they are barred. Flops
# with an asynchronous reset stay allowed, because the reset synchronizers
# need them and are not scanned. Latches come only from cells that the RTL
# instantiates (lockup latches).
FCSA_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  DFFHQx4_* DFFLQ* DHL* DLL*

FCSA_TIE_HIGH = TIEHIx1_ASAP7_75t_R H
FCSA_TIE_LOW = TIELOx1_ASAP7_75t_R L

# SLVT is held under 28% of the cells. The leakage price steers synthesis
# away from SLVT where RVT or LVT meets the path.
FCSA_SLVT_MAX_PCT = 28
FCSA_LEAK_PRICE = 0.04
