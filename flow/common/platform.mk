# Platform settings of every stage

export PLATFORM = asap7

# LVT first, since it gives the flip-flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# Slow corner for synthesis
export CORNER = WC

# Slow and fast corners from the clock tree on, each with the SRAM's typical view
export SLOW_LIB_FILES ?= $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES ?= $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export SKIP_REPORT_METRICS = 1
