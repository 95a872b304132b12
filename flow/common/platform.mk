# Platform settings of every stage

export PLATFORM = asap7

# LVT first, since it gives the flip-flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# Slow corner for synthesis and placement
export CORNER = WC

export SKIP_REPORT_METRICS = 1
